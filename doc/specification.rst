Saltation-ZROP specification
============================

Saltation-ZROP is the depth unit of one raster engine, and the chip carries twelve. For every sample of a 32 x 32
pixel tile with four samples a pixel (4,096 samples) it keeps the nearest hit that the ray-intersection units
report. A hit carries a 64-bit key, the FP32 distance above a 32-bit primitive ID. The block keeps the unsigned
minimum key of each sample, so a nearer hit wins and equal distances go to the lower ID.

Four ray-intersection units send hits on four 80-bit valid/ready ports. When all four have ended the tile, the
block streams the 1,024 pixels out on a 256-bit valid/ready port, empties every sample in one cycle and opens the
next tile. Configuration and counters are reached over a daisy-chained register ring on a clock of its own.

The pins, the hit word, the readout order, the register map and what each reset looks like at the ports are
specified in the note *Saltation-ZROP interface*. This note describes how the block is built and derives its sizes
and margins. The kit is ASAP7, and the flow is ORFS through synthesis followed by our own OpenROAD and Python
stages.

Data flow
---------

A hit passes through these units in order:

- a two-entry skid buffer on its port,
- the coalescer, a window in which hits to one sample merge by min while they wait for their bank,
- the 4x4 crossbar, with one round-robin arbiter for each bank,
- station S1 in the hub and station S2 in front of the bank,
- the bank's issue stage and conflict queue, and then a read-compare-write pipeline over eight SRAMs.

Bank b holds sample b of every pixel, so the four samples of one pixel fall in four different banks. Inside a
bank the 10-bit pixel index {y, x} selects the SRAM with bits [9:7] and the row with bits [6:0]. Each SRAM
therefore holds four pixel rows.

Every hop of the hit path is a two-entry skid buffer whose ready comes from a flop. No combinational path crosses
a partition boundary, and each lane moves one hit a cycle. The block takes four hits a cycle when the four hits
of each cycle fall in four different banks and no bank is sent a sample that was among the previous four hits sent
to that bank, from any port. Hits to one bank share that bank's one hit a cycle.

A closer repeat misses the requirement of four hits a cycle whenever they fall in different banks. The repeat waits
in the bank's conflict queue, and when it issues it holds back a hit without a conflict for one cycle. The lane
whose head waits blocks the hits behind it, the lanes' heads fall out of step, and while every port sends every
cycle they often stay so. With the four banks in a new order each cycle and bank 0 repeating the previous cycle's
sample every 100 cycles, the block took about 2.8 to 3.3 hits a cycle (``make throughput``). Meeting the
requirement needs a change in the partitions, the crossbar's head-of-line blocking or a conflict that costs no
cycle, and the partitions are frozen at release 1.1.

Levels
------

The block is hardened in three levels. The bank partition is placed four times in the same orientation, and the
top holds the hub, the stations and the readout slices between the partitions.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Own cells (estimate)
     - Macros
     - Target utilization
   * - top
     - ``zrop``
     - 1
     - 10,000
     - the five partitions
     - none
   * - ingress partition
     - ``zrop_ingress``
     - ``u_ingress``
     - 20,000
     - none
     - 52%
   * - bank partition
     - ``zrop_bank``
     - ``u_bank0`` to ``u_bank3``
     - 19,000
     - 8 x ``fakeregfile_128x64``
     - 54%

The whole block was estimated at about 106,000 cells and 32 SRAMs as placed. The trial synthesis gave 13,467
cells for the bank, its 8 SRAMs included, 19,957 for the top and 33,048 for the ingress at 14 window entries,
106,873 in all. Each level has its own sign-off configuration, which includes that level's locked limits. The
window size is the parameter ``COALESCE_ENTRIES`` in ``zrop_pkg``. It is 14, the setting from 8 to 32 whose
synthesis comes nearest the planned total (Cell count at synthesis, in the run records).

Utilization is the area of standard cells (without fill, decap and taps) plus macros, over the core area, taken
on the final routed database. Our floorplan check holds each partition within 2 points of its target.

Units
~~~~~

Each module is in a file of its own. SRAMs, clock gates and synchronizers sit behind wrappers.

.. list-table::
   :header-rows: 1

   * - Level
     - Modules
   * - top
     - ``zrop``, ``zrop_station``, ``zrop_tile_ctrl``, ``zrop_readout``, ``zrop_readout_slice``, ``zrop_regs``,
       ``zrop_ring_node``, ``zrop_cdc_handshake``, ``zrop_reset_sync``
   * - ingress
     - ``zrop_ingress``, ``zrop_coalescer``, ``zrop_xbar``, ``zrop_rr_arbiter``
   * - bank
     - ``zrop_bank``, ``zrop_bank_issue``, ``zrop_conflict_queue``, ``zrop_bank_rmw``, ``zrop_valid_array``,
       ``zrop_sram_2p128x64``
   * - shared
     - ``zrop_pkg``, ``zrop_skid``, ``zrop_sync2``, ``zrop_clock_gate``

Counters live in the top. The partitions send one-cycle event pulses to it through the stations.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Drives
   * - ``clk_core``
     - 1.176 ns (850 MHz)
     - 10 ns
     - everything except the ring node
   * - ``clk_ring``
     - 4.0 ns (250 MHz), asynchronous to ``clk_core``
     - 10 ns
     - the ring node and its side of the crossing

There are two modes. In ``func``, ``scan_en`` and ``scan_mode`` are 0. In ``shift`` both are 1 and both clocks
run at 100 MHz. Every clock carries 35 ps of setup and 8 ps of hold uncertainty in both modes, and every path
carries 5% OCV. Targets stand at the SS corner (0.63 V, 100 C), and hold is also checked at FF. TT is timed as well.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low. Each is asserted asynchronously and released through a
``zrop_reset_sync`` in its own domain. Both flops of a reset synchronizer are non-scan flops with an asynchronous
clear, and they are the only flops in the design with an asynchronous reset. Every other flop that needs a reset
has a synchronous one, because the kit's scan flop has no asynchronous reset. In ``scan_mode`` the synchronizers
are bypassed, so the reset comes straight from the pin.

Reset pipeline
~~~~~~~~~~~~~~

The synchronizer's output is registered once more before it reaches any logic. The synchronizer clears
asynchronously and the next flop does not, so the domain sees the reset at the first rising edge after the pin
falls, and its port gates close on that edge rather than at an arbitrary time inside the consumer's cycle.

In the core domain this reset flop starts a short pipeline:

- The reset travels to each bank beside the hit lane, through a flop in S1 and one in S2, and the bank registers
  it once more. The station flops have no reset of their own, so the reset keeps moving while the stations are
  held. The ingress, which sits next to the hub, gets the reset through two flops in the top.
- A four-flop delay line in the hub matches that path. The top's own core logic takes its reset from the AND of
  the delay line, registered once more, and so leaves reset one edge after the last partition.
- The port gates (``hitN_ready`` and ``readout_valid``, and ``readout_ready`` inside) are open only when both
  the reset flop and the top's reset are released. They close at the first edge of a reset and open at the end
  of it.

When the reset is asserted the ports close at the first edge, the top's logic is reset at the third, the
ingress at the fourth and the banks at the fifth. Nothing can reach the partitions in between, because the
ports are closed and the stations are in reset. When it is released, no partition is still in reset when the
ports open, and no station can hold a beat from before the reset, because the stations leave reset after the
partitions.

.. list-table::
   :header-rows: 1

   * - Edge after ``rst_core_n`` rises
     - Released
   * - 1, 2
     - synchronizer stages
   * - 3
     - reset flop
   * - 4
     - S1 reset flop, first ingress reset flop
   * - 5
     - S2 reset flop (bank ``rst_n``), ingress ``rst_n``
   * - 6
     - bank reset flop, ingress skid buffers raise their ready
   * - 7
     - top core logic and port gates, ``hitN_ready`` high
   * - 8
     - first edge at which a hit can be taken

The ports therefore open after edge 7 of the release, as the interface note specifies. The ring domain has the
synchronizer and the reset flop only, so ``ring_out_valid`` and the node are released at the third ring edge and
take beats from the fourth.

Core reset alone
~~~~~~~~~~~~~~~~

- From the first core edge after the pin falls, every ``hitN_ready`` and ``readout_valid`` is low.
- Every valid bit is cleared, so every sample reads as empty. The coalescer window, the conflict queues, the
  stations, the bank pipelines and the readout buffer are emptied. The readout of a tile in progress is
  abandoned.
- The tile tag returns to 0, the tile state to accumulate, and the core registers and counters to their reset
  values.
- The ring node, which keeps running, sees the top's core reset through a two-flop synchronizer. It answers
  every request addressed to it with the error flag set until three ring edges after that synchronizer shows the
  core out of reset, a few ring cycles after the hit ports have opened.
- After the reset the core keeps ack low for 16 core cycles. A req that is high at their end is answered with the
  error flag and not executed, because the core may have executed it already (Register ring and crossing).
- The ray-intersection units restart their tile count on the same reset, so their first tile carries tag 0. This
  is an integration rule. Otherwise a ring write to ``TILE_TAG`` realigns the block.

Ring reset alone
~~~~~~~~~~~~~~~~

- From the first ring edge after the pin falls, ``ring_out_valid`` is low and beats arriving on the ring are
  not taken.
- A request held by the node is abandoned without a response, and req falls.
- The request words have no reset, so they stay still under a core access that is already under way. The core
  finishes that access and returns its side of the crossing to idle once it sees req low, so a write in flight
  may or may not take effect.
- The ring-side ack synchronizer has no reset. The first request after the ring reset therefore waits until the
  core's real ack has fallen, and can never pick up the answer to an earlier request.
- Tiles in the core continue without a pause.

Hit pipeline
------------

The edges below are counted from the edge at which the port takes the hit. Each row names what is registered at
that edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered
     - Unit
     - Level
   * - E0
     - hit in its port's two-entry skid buffer
     - ``zrop_skid``
     - ingress
   * - E1
     - hit, with one window slot and one E1 hit that match its sample
     - ``zrop_coalescer``
     - ingress
   * - E2
     - hit allocated a window slot, or its merge into a matching slot registered
     - ``zrop_coalescer``
     - ingress
   * - E3
     - crossbar output register of the hit's bank
     - ``zrop_xbar``
     - ingress
   * - E4
     - station S1, in the hub
     - ``zrop_station``
     - top
   * - E5
     - station S2, in front of the bank
     - ``zrop_station``
     - top
   * - E6
     - bank input port register, a two-entry skid buffer
     - ``zrop_bank_issue``
     - bank
   * - E7
     - issue decision
     - ``zrop_bank_issue``
     - bank
   * - E8
     - SRAM read edge
     - ``zrop_bank_rmw``
     - bank
   * - E9
     - read data and the sample's valid bit
     - ``zrop_bank_rmw``
     - bank
   * - E10
     - compare, new key in the write register
     - ``zrop_bank_rmw``
     - bank
   * - E11
     - SRAM write edge, valid bit set
     - ``zrop_bank_rmw``, ``zrop_valid_array``
     - bank

A hit that meets no contention must be written into its SRAM no later than 13 edges after the edge at which its
port took it. Contention here means another lane competing for the bank's crossbar output, a full window, a
stalled bank or a sample that is in flight or queued in the bank. The pipeline above writes at E11, so the rule
holds with two edges to spare. We keep the two spare edges for timing closure, for instance an extra station on
the path to the far banks. Our latency check sends a lone hit from every port to every bank on the RTL and
measures 11 edges in each case.

Skid buffers and stations
~~~~~~~~~~~~~~~~~~~~~~~~~

The port skid buffers take only hits of the current tile. A beat with a stale tag, a reserved opcode or an end
without a hit (opcode 2) is transferred and counted, but never enters the buffer. The buffer's ready is a flop
that is high while its spare entry is empty. A beat taken while the output stalls goes to the spare entry, and
ready falls at that edge, so no beat is ever refused after it has been taken.

A station is the same two-entry skid buffer on the hit lane, with plain flops beside it for the rest of the
bank's channel. Each bank has its own S1 and S2. Toward the bank they carry the clear, the readout reads and the
bank's reset, and back from it the ``drain_done`` pulse and the event pulses. The read data does not pass the
stations. It goes from each bank straight to its readout slice in front of it.

Coalescer
---------

The window has ``COALESCE_ENTRIES`` entries in fixed slots, shared by the four lanes. Each slot holds a valid bit,
a 12-bit sample (pixel index and sample number) and a key. Each lane keeps its own age order of the slots that
it allocated, and its oldest entry is its head, offered to the crossbar. An entry leaves the window at the edge at
which its head is granted. Merging therefore happens only while hits wait, and in a stall-free stream the window
is nearly empty.

E1 compares each lane's incoming hit against every valid slot and against the hits now held in E1, which are not
yet in the window. It registers one matching slot, the lowest numbered, and one matching E1 hit, the one on the
lowest-numbered lane. For that E1 hit it also registers both slots in which the hit can end up, the slot it would
merge into and the free slot it would take, so E2 has only a two-way choice to make.

The hits in E1 enter the window together at E2, once at least four slots are free. Each entering hit is written
into a free slot of its own whether it merges or not, which keeps the wide write enables off the merge decision,
and the slot becomes valid only if the hit allocates. The hit's target is the slot in which its matched E1 hit
ended up, if that hit entered at the last edge, and otherwise the window slot it matched. The hit merges into the
target if the target

- is still valid,
- is not a lane head that its bank's output register could take in this cycle, and
- is not also the target of a lower-numbered lane.

In every other case the hit allocates its slot and joins the tail of its lane's age order. Allocating instead of
merging is always safe, because min does not depend on order, and the bank applies both keys. A target that is
still valid still holds the same sample. Slots are allocated only at an edge at which every E1 hit enters, so no
slot is refilled between a hit's compare and its merge.

When the window cannot take the four E1 hits, E1 holds, the skid buffers fill and the port readies fall. Nothing
is dropped.

Merge timing
~~~~~~~~~~~~

The 64-bit key compare is kept off the arbiter path and off the write enables. A merged key therefore reaches its
slot two edges after E2.

.. list-table::
   :header-rows: 1

   * - Edge
     - Merge into slot k
   * - E2
     - hit's key and slot k registered as pending. The hit's own slot stays invalid.
   * - E2 + 1
     - compare of the key with slot k's key registered. The free count gets the hit's own slot back.
   * - E2 + 2
     - the smaller key written into slot k

The compare beside slot k takes the key that is being written into k in the same cycle, so merges into one slot can
follow each other every cycle. A lane head whose slot an entering hit names, or whose slot has a merge pending, is
held back from the crossbar for the next cycle. Slot k therefore cannot leave between the merge decision and the
write, and is granted at E2 + 3 at the earliest. A held head whose bank can take a beat refuses new merges, so it
leaves at most two cycles late even while hits to its sample keep arriving. This delay occurs only under contention
and does not touch the 13-edge rule.

Hazards
~~~~~~~

A sample may hold several entries. Slot k can be granted between two hits to the same sample one cycle apart while
the bank stalls, so the second hit allocates. Two hits to one sample in the same cycle on different lanes also
allocate two entries. Because E1 picks exactly one slot, a merge never combines the keys of two entries. A one-hot
select into an AND-OR mux would OR them instead. With keys 5 and 10 in the window and a hit of 12, it would write 12
over both and lose 5 (R2-2 in *Saltation-ZROP design review*).

The rules above handle these cases:

- The matched slot is granted, or its slot reused, between the compare and the merge (DR-6). The hit allocates.
- A hit to the same sample one cycle ahead is still in E1. The compare against E1 and the two registered slots
  follow it into the window.
- A slot would leave while a merged key is being compared. Its head is held back.
- Two hits name one slot in the same cycle. The lower-numbered lane merges and the others allocate.
- Merges into one slot come in consecutive cycles. The compare takes the key being written.

Assertions check that a merge has one target at most and keeps its sample, that a slot with a merge pending stays
valid and neither leaves nor is refilled, that no slot has two writers in a cycle, and that the free count and the
age order agree with the valid slots.

Crossbar
--------

Each bank has a round-robin arbiter over the four lane heads whose sample falls in that bank. The search starts
just above the last grant, so every lane is served within four grants. A grant is given only when the bank's
output register can take the beat, and the granted head leaves the window at that edge (E3). The output register
is a two-entry skid buffer toward S1.

A lane whose head waits for a busy bank blocks the hits behind it in that lane. Hits of other lanes go on. The
round-robin order between ports is not visible at the readout, because min does not depend on order.

Bank
----

Issue stage and conflict queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank's input port register (E6) is a two-entry skid buffer. The issue decision closes in one cycle and loads
the issue register (E7). A sample is in flight from its issue edge until its write edge (E11), which covers the
issue, read, data and write registers. The hit at the head of the input buffer is compared against these four
in-flight samples and the eight queue entries.

The rules are:

1. A queue entry whose sample has left the in-flight stages is ready, and a ready entry issues at once.
2. Otherwise the head issues if its sample is neither in flight nor queued. While a queue entry issues, a head
   with no conflict waits one cycle in the input buffer.
3. A head whose sample is in flight goes to the queue. It merges by min into the entry of the same sample, or
   takes the lowest free slot if there is none.
4. The sample of the entry that issues counts as in flight for the head. A head of that sample takes a slot, the
   freed one if the queue is full, and never merges into the issuing entry, which leaves with its old key (DR-4
   in *Saltation-ZROP design review*).
5. A head that finds no slot stays in the input buffer, which fills and drops ``hit_ready``. Nothing is dropped.

Only the write stage retires a sample at each edge, and a ready entry issues at once, so at most one entry is
ever ready and the queue needs no age order. Readiness is registered a cycle ahead, which keeps the index
compares off the issue decision. Every other entry waits on one of the four in-flight samples, which are all
different, so at most five of the eight entries are ever occupied. An assertion checks that bound. The queue
therefore never fills, and the input buffer stalls only for the cycle in which a queue entry issues.

A hit that waits in the queue raises ``event_queued``, and one that merges raises ``event_merged`` as well.

The in-flight window is one edge longer than the SRAM needs, since a hit issued at the edge of an earlier write
of its sample would read one edge after that write. We keep it because it costs a repeated sample only one
cycle.

Read-compare-write
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Hit
     - Readout read
   * - E7
     - issue register, read enable of SRAM ``index[9:7]`` at row ``index[6:0]``
     - same
   * - E8
     - SRAM read, index copied for the valid-bit lookup
     - same
   * - E9
     - SRAM word and valid bit registered
     - same
   * - E10
     - hit key in the write register, write enabled if the valid bit is clear or the key is smaller
     - stored word, or all ones for an empty sample, on ``read_data``
   * - E11
     - SRAM write and valid bit set, when enabled
     - none

A hit that does not lower the stored key writes nothing. The valid-bit lookup has its own copy of the index, to
keep its large select fanout off the in-flight compares.

Valid bits and clear
~~~~~~~~~~~~~~~~~~~~

Each bank keeps 1,024 valid bits in flops, one for each of its samples, in 32 groups of 32. Each group has its
own clock gate, opened by a write into the group, by the clear and during reset. The clear pulse is registered at
the bank's port and empties every group in one cycle. The SRAM contents are not cleared. A sample whose valid bit
is clear reads as all ones and takes the key of its first hit. An assertion checks that a clear never meets a
write, which the tile sequence ensures.

Readout reads and drain
~~~~~~~~~~~~~~~~~~~~~~~

Readout reads have their own port register and then take the issue register and the pipeline. A read returns
on ``read_data`` four edges after its port register, with ``read_data_valid`` and without backpressure. Reads
come only while the bank is empty, which an assertion checks.

The drain token leaves the input buffer like a hit. The bank sends ``drain_done`` once the token has been taken
and the input buffer, the queue and all four stages are empty.

Tile sequence
-------------

1. Accumulate (state 0). Each port sends hits and then ends the tile, by opcode 1 on its last hit or by a
   separate opcode 2. From the cycle after its end the port's ready stays low until the next tile opens. The
   tile control moves to drain once every port has ended.
2. Drain (state 1). The ingress waits until every port has ended and the skid buffers, E1 and the window are
   empty. It then puts one drain token on each of the four bank channels at once, behind any hit still in a
   crossbar output register. A bank sends a ``drain_done`` pulse once the token has arrived and its queue and
   pipeline are empty, and the pulse returns through S2 and S1.
3. Readout (state 2). With all four banks drained, the sequencer reads pixel k from every bank and the slices
   assemble beat k.
4. Clear (state 3). After beat 1,023 has been transferred, the tile control sends one clear to all banks and one
   tile-open pulse to the ingress, advances the tag by one (modulo 4) and counts the tile in ``TILES``. It
   returns to accumulate once the ingress has opened the ports.

The ends do not travel as markers in the lanes. An ended port takes nothing more, so once its skid buffer and E1
are empty, every hit it sent has passed E2 and is in the window or beyond. Each port's last hit is therefore
ahead of the drain token on its bank channel (DR-3).

The clear must reach every bank before any hit of the next tile. It passes S1, S2 and the bank's port register
in three edges. The tile-open pulse takes two edges to raise the ingress's ready, and a hit taken after that
needs six more edges to reach the bank's port register.

The tile state is visible in ``STATUS``.

Readout
~~~~~~~

The readout buffer is split into four 64-bit slices of 12 entries, one for each bank. Slice 0 sits in the hub
and slices 1 to 3 in the south street in front of their banks, each driving ``readout_data[64s+63:64s]`` from
its output register on pins just below it. The banks return their reads in the same cycle and every slice sees
the same ``readout_ready``, so the four slices move in step and slice 0 drives ``readout_valid``.

The sequencer counts the reads in flight plus the entries held in a slice, and issues a read only while that
count is under 12. A return therefore always finds a free entry, and the banks' read path has no backpressure.
The round trip from the sequencer's read to the slice's pop is 9 edges (the read register, S1, S2, the bank's
port register, four bank stages and the slice). The 12 entries cover it with 3 to spare, so the port can send a
beat every cycle while ``readout_ready`` is high. Each entry and the output register are clock gated and
clocked only when written.

Force-close
~~~~~~~~~~~

A ring write to ``FORCE_CLOSE`` closes a tile for a unit that never sends its end. The write carries the number of
the tile to close, which software reads at the same address, and takes effect only if that tile is current and
still open for hits. That is the case while the tile accumulates with some port not ended, and also in the clear
state, where the number has already advanced to the tile that is about to open. The tile control keeps the number
in a 32-bit register beside the tag. It resets to 0 with the core and advances with the tag at the end of each
readout, but a ``TILE_TAG`` write leaves it alone. The tile control then sends one force pulse to the ingress, one edge
after any tile-open pulse, and the ingress ends every port that has not ended. Their readies fall at that edge,
the hits they transferred before it are kept, and the drain follows as usual.

A late write, which arrives after its tile has closed, finds another number current and does nothing (R2-3). The
tag alone would not do, because it comes round every fourth tile, and a write four tiles late would close the tile
under way. The number comes round only after 2^32 tiles, over an hour at the fastest tile rate. The write is
answered normally in every case.

Register ring and crossing
--------------------------

The ring node ``zrop_ring_node`` runs on ``clk_ring``. It takes a request whose node field equals
``ring_node_id``, passes every other beat one ring cycle later, and holds one request at a time. A second request
to this node while it holds one, or any request while the core is not ready, is answered at once with the error
flag, in the output slot that the request would have used. The packet format and the answers are in the
interface note.

The core's reset state ``core_rst_n`` reaches the node through two flops, and the node counts the core as ready
only once that synchronized state has been high for three more ring edges. The node therefore still takes a
request at the first two or three ring edges after ``rst_core_n`` falls (four with the synchronizer's extra
cycle), before it sees the reset. The core side answers such a request with the error flag once its reset has
ended, and never executes it, by a quiet time after every core reset.

- The latest such take comes 1.2 ns plus three ring periods after the pin falls, and its req rises one ring period
  later. With the core side's two synchronizer flops and one more for a late capture, that req is visible in the
  core within 5.9 ns plus four ring periods of the fall, 21.9 ns at 250 MHz.
- The core side leaves reset at the seventh core edge at which the pin is sampled high, the eighth core edge after
  the fall at the earliest, and its quiet time ends 17 edges later, 28.2 ns after the fall at the shortest. A req high then
  is answered with the error flag.
- A new request is taken at the sixth ring edge after the core leaves reset at the earliest, so its req rises six
  ring periods after that and is visible two core edges later. With the quiet time's 17 edges (20.0 ns) before it,
  that needs a ring period over 2.94 ns. The first bound needs one under 5.57 ns. At 250 MHz each side has over
  6 ns of margin.

The node hands its request to the core through a four-phase req/ack handshake. Only req and ack and the core's
reset cross through synchronizers. The request words (write, address, data) and the response words (error, data)
are held still while req or ack is high, and are captured only after the handshake signal has passed two flops.

.. list-table::
   :header-rows: 1

   * - Side
     - State
     - Action
   * - ring
     - hold
     - request words captured, waits until the synchronized ack is low
   * - ring
     - request
     - req high, waits for the synchronized ack
   * - ring
     - respond
     - response words captured and req low, the answer goes out in the first cycle without an incoming beat
   * - core
     - quiet
     - 16 cycles after every core reset with ack low, then a req that is high is acked with the error flag and not
       executed
   * - core
     - idle, capture, access
     - on a synchronized req, the request words are captured, the access is made in ``zrop_regs`` and the
       response words are registered
   * - core
     - ack
     - ack high until the synchronized req is low

A register access takes about six ring cycles from the take to the answer, most of it in the two synchronizers.

Memories
--------

Each bank has eight ``fakeregfile_128x64`` two-port register files, 128 words of 64 bits, behind the wrapper
``zrop_sram_2p128x64``.

.. list-table::
   :header-rows: 1

   * - Property
     - Value
   * - size
     - 8.36 x 33.6 um
   * - pins
     - 212 signal pins on M4, all on the west edge
   * - obstructions
     - M1 to M4
   * - read
     - on ``rclk``, 218 ps from clock to data
   * - write
     - on ``wclk``
   * - setup and hold on inputs
     - 50 ps each
   * - timing views
     - typical only

Both clock pins are on ``clk_core``. The write mask is tied to all ones. Write data, write address and read
address are shared by the eight SRAMs of a bank, and each SRAM has its own read and write enable. In
``scan_mode`` the enables are held low.

Because the Liberty view is typical only, the SRAM's delays carry a 10% derate (instead of 5%), and every
figure that rests on them is an estimate. We write the simulation model ourselves. A read of a row that is
written on the same edge returns X, which the issue stage's in-flight rule prevents. The kit ships no GDS for the
SRAM, so the layout holds its abstract only.

Scan and clock gating
---------------------

Our own odb script replaces every flop with the kit's scan flop of the same drive, except the first stage of
each synchronizer and both flops of each reset synchronizer, and stops on any other flop that has no scan twin. A
second script stitches the chains by location after global placement. Every chain stays inside one clock domain
and one level, so no lockup latch is needed. The kit's scan flop has only an inverted output, so the data
inverts at each stage of a chain, and the scan shift simulation allows for it.

Once the clock tree is built, each chain is ordered again by clock leaf at every level: it keeps its flops and
its ports, and visits them leaf by leaf, the leaves in the order of their flops' mean place on the stitched chain
and each leaf's flops in their stitched order, which follows placement. A link between two flops of one leaf sees
no skew, so it seldom needs a hold buffer. The clock-tree stage writes the new order beside its database
(``build/LEVEL/scan_chains_cts.tsv``), and the scan shift simulation of the routed levels follows it.

.. list-table::
   :header-rows: 1

   * - Chains
     - Level
     - Clock
     - ``scan_in`` and ``scan_out`` bits
     - Flops a chain
   * - 2 in each bank, 8 in all
     - bank
     - ``clk_core``
     - 0 to 7, bank b on 2b and 2b+1
     - 1,091 and 1,092
   * - 3
     - ingress
     - ``clk_core``
     - 8 to 10
     - 1,302
   * - 4
     - top core logic
     - ``clk_core``
     - 11 to 14
     - 1,321
   * - 1
     - ring node
     - ``clk_ring``
     - 15
     - 128

The figures are the stitched chains of the placed databases (``build/LEVEL/scan_chains.tsv``). Ordering by leaf
changes no chain's length. Each chain holds at most 1,350 flops, 13.5 us a load at 100 MHz, and the chains of one
level differ by at most one flop. The own floorplan check holds every level to both. The longest chains, the
top's, take 13.2 us to load.

Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind ``zrop_clock_gate``, with the test enable on ``scan_en`` so
that every gated register shifts. They cover the valid-bit groups, the conflict queue, each entry and the output
register of the readout slices, and each counter.

Floorplan
---------

The outline is a rectangle of 243.648 x 310.176 um (75,574 um2) whose northeast quarter belongs to the
ray-traversal unit's shared cache. That quarter carries hard placement and routing blockages on every layer, and
nothing of ours is routed through it. Banks 0 and 1 stand in the north row. The south row holds, from west to
east, the ingress, the hub of top logic, and banks 2 and 3. Hit pins sit on the west edge, and readout, ring,
clock, reset and scan pins on the south edge.

Release 1.0 had the ingress and bank 0 in the north row, which set the die at 272.160 x 311.904 um
(84,887.8 um2). With two banks in the north row the die is 11.0% smaller. Release 1.1 holds the die's bounding
box to at most 78,000 um2. The figures in this section come from the run of the flow at commit 375cd95: the
partitions' floorplan logs, and the top's floorplan, pin placement and first global route.

::

   y=310.2 +-----------------------------+
           | 8.2 um to the north edge    |
   y=302.0 +--------------+--------------+
           | BANK0        | BANK1        |   x > 121.82, y > 155.09
           | 59.2 x 135   | 59.2 x 135   |   belong to the neighbor
   y=167.0 +--------------+--------------+
           | mid street, 12 um           |
   y=155.0 +-----------------+-----------+--------------+--------------+
           | INGRESS         | HUB       | BANK2        | BANK3        |
           | 68.3 x 134.7    | 50.1 wide | 59.2 x 135   | 59.2 x 135   |
   y=20.0  +-----------------+-----------+--------------+--------------+
           | south street, 20 um                                       |
   y=0     +-----------------------------------------------------------+ x=243.6

The floorplan script derives the outline from the partition sizes in their abstracts and places the partitions by
rule, so it follows any change of size. Every partition is placed in orientation R0.

.. list-table::
   :header-rows: 1

   * - Region
     - Placement rule
     - Faces
   * - ``u_bank0``, ``u_bank1``
     - in the north row on the mid street, bank 0 at the west die margin, bank 1 one 0.864 um channel east of it
       and at least 2.16 um west of the neighbor's quarter
     - mid street
   * - ``u_ingress``
     - at the west end of the south row, behind a 1 um row halo and 2.16 um of rows for the hit-pin buffers,
       rounded up to the 0.432 um grid
     - hit pins to the west, lanes of banks 0 and 1 to the north, the rest to the east
   * - hub (top logic)
     - the rest of the south row, between the ingress and bank 2, at least 40 um wide
     - the ingress, both streets
   * - ``u_bank2``, ``u_bank3``
     - in the south row on the south street, bank 3 2.16 um from the east edge, bank 2 one 0.864 um channel
       west of it
     - south street
   * - mid street (top logic)
     - between the two rows
     -
   * - south street (top logic)
     - below the south row
     -

Partition origins sit on a grid of 0.432 um in x and 0.048 um in y, which keeps the sites and the M4 and M5
tracks of both levels in step. Plain channels between partitions carry wires only. The script stops if the
ingress is taller than a bank, if either row reaches into the neighbor's quarter, if the hub is narrower than
40 um, if less than 1 um of rows is left west of the ingress, or if a channel is wider than the 12 um allowed.
Rows that reach above the quarter's south edge end 2 um short of its west edge.

- Bank. A logic spine runs between two columns of four SRAMs, which are flush with the bank's west and east
  edges. The west column is mirrored, so that both columns' pins face the spine. The bank's ports are on its
  south edge, within the spine.
- Ingress. Its hit pins are on its west edge, beside the top's hit pins. The lanes of banks 0 and 1 leave its
  north edge across the mid street, and the lanes of banks 2 and 3 leave its east edge into the hub with its
  other ports. Its clock pin is on its south edge at the east corner, where the top's trunk reaches it along the
  south street.
- Top logic. It has no placement regions, and the placer decides where it goes. In the placed top of that run,
  the tile control, the readout sequencer, the registers and counters and readout slices 0 and 1 are in the
  hub, and the ring node and both reset synchronizers are in the south street below the hub. The stations of
  banks 0 and 1 are mostly in the mid street below their banks, and those of banks 2 and 3 in the south third
  of the hub, except bank 3's S2, which is spread along the south street below bank 2. Slices 2 and 3 are
  mostly in the south street near their pins.

Partitions route on M1 to M6 and bring their power pins out on M6. The top routes signals up to M7 and carries
power on M8 and M9, fed from bump sites on a 45 um pitch for each rail.

Outline
~~~~~~~

The neighbor's quarter is the northeast quadrant, so the north row, which holds banks 0 and 1 west of the
quarter, sets half the width, and the south row sets half the height. Either side is raised where the other row
needs more. Both are rounded up to 0.864 um, so that the quarter's edges fall on the 0.432 um grid.

.. list-table::
   :header-rows: 1

   * - Width, north row from the west edge
     - um
   * - die margin
     - 0.432
   * - ``u_bank0``
     - 59.184
   * - channel
     - 0.864
   * - ``u_bank1``
     - 59.184
   * - gap to the quarter
     - 2.160
   * - north row
     - 121.824
   * - die width, twice the row on the 0.864 um grid
     - 243.648

With a hub of 40 um the south row would need only 233.536 um, so the north row sets the width, and the hub
takes the rest of the south row.

.. list-table::
   :header-rows: 1

   * - Width, south row from the west edge
     - um
   * - die margin
     - 0.432
   * - row halo (1 um) and rows for the hit-pin buffers (2.16 um), to the 0.432 um grid
     - 3.456
   * - ``u_ingress``
     - 68.256
   * - hub
     - 50.112
   * - ``u_bank2``
     - 59.184
   * - channel
     - 0.864
   * - ``u_bank3``
     - 59.184
   * - gap to the east edge
     - 2.160
   * - die width
     - 243.648

The hub is therefore 50.112 x 135 um, and 2.456 um of rows stand west of the ingress.

.. list-table::
   :header-rows: 1

   * - Height from the south edge
     - um
   * - south street (20 um on the 0.048 um grid)
     - 20.016
   * - south row, banks 2 and 3 (the ingress is 134.730 um tall)
     - 135.000
   * - mid street (12 um rounded down to the 0.048 um grid, since it is a maximum)
     - 11.976
   * - north row, banks 0 and 1
     - 135.000
   * - gap to the north edge, at least
     - 2.160
   * - north row top with its gap
     - 304.152
   * - die height, twice the south row top (155.016 um) on the 0.864 um grid
     - 310.176

The south row sets the height, since twice its top (310.032 um) is more than the north row needs. The north row
therefore has 8.184 um above it. The quarter starts at x = 121.824 and y = 155.088 um, 0.072 um above the south
row. The ingress is 0.27 um lower than the banks, so the mid street is 12.246 um deep above it.

Partition area
~~~~~~~~~~~~~~

Each partition's floorplan script takes the cell area from synthesis, adds the exact area of the scan swap and an
allowance for growth, adds the macros and divides by the target utilization. The height is fixed, and the width
follows from that area, rounded up to the 0.432 um grid.

- The bank's height is its SRAM columns, four SRAMs of 33.6 um from the first M4 track inside the core, on the
  0.27 um row grid (a core of 134.46 um), plus a row at the south and north edges.
- The ingress is given the bank's height of 135 um, so that it stands in the south row, and comes out at
  134.73 um (a core of 134.19 um). Its core keeps a side margin of 0.432 um at the west and east edges.

The growth allowance is what each partition's cells grew from the scan netlist to the clock-tree stage, with the
chains ordered by clock leaf and hold repaired to the partitions' 15 ps margin: 6% in the bank (1,915 to
2,025 um2) and under 1% in the ingress (4,639 to 4,666 um2).

.. list-table::
   :header-rows: 1

   * - Item
     - Bank
     - Ingress
   * - cells from synthesis, um2
     - 1,756.1
     - 4,353.8
   * - scan swap, um2
     - 159.1
     - 284.7
   * - growth allowance
     - 6%
     - 1%
   * - after growth, um2
     - 2,030.2
     - 4,685.0
   * - macros, um2
     - 2,247.2
     - 0
   * - core area at target, um2
     - 7,921.0 at 54%
     - 9,009.6 at 52%
   * - core height, um
     - 134.46
     - 134.19
   * - outline, um
     - 59.184 x 135.000
     - 68.256 x 134.730

After routing, the same run reports 54% utilization in the bank and 52% in the ingress, tap cells included.

Streets
~~~~~~~

East-west signals in the streets run on M2, M4 and M6. The streets report of the top's first global route draws
a line across a street at a partition's edge and counts, on each of those layers, the nets whose route guides
cross it. It sets them against the tracks that the router offers there after its 25% adjustment. The south
street is 20.016 um deep and the mid street, measured above the ingress, 12.246 um.

.. list-table::
   :header-rows: 1

   * - Cut
     - x, um
     - M2, nets / tracks
     - M4, nets / tracks
     - M6, nets / tracks
   * - south street, at the west edge of bank 2
     - 122.256
     - 167 / 417
     - 181 / 312
     - 96 / 234
   * - south street, at the west edge of bank 3
     - 182.304
     - 185 / 417
     - 125 / 312
     - 36 / 234
   * - mid street, at the east edge of the ingress
     - 72.144
     - 90 / 255
     - 123 / 191
     - 29 / 143
   * - mid street, at the west edge of bank 1
     - 60.480
     - 77 / 255
     - 92 / 191
     - 20 / 143

The fullest cut is M4 in the mid street at the ingress's east edge, with 64% of its tracks, and no other layer of
any cut uses more than 58%. The global route ended with no overflow on any layer, so both street widths stand.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Span
   * - top, west
     - hit ports
     - 328
     - beside the ingress, y = 20.016 to 154.746 um
   * - top, south
     - ring, ``clk_ring``, resets, scan, ``readout_valid``, ``readout_ready``
     - 139
     - below the hub, x = 72.144 to 122.256 um
   * - top, south
     - ``readout_data[127:0]``, slices 0 and 1
     - 128
     - below the hub
   * - top, south
     - ``readout_data[191:128]``, slice 2
     - 64
     - below bank 2
   * - top, south
     - ``readout_data[255:192]``, slice 3
     - 64
     - below bank 3
   * - top, south
     - ``clk_core``
     - 1
     - x = 74.124 um, within the hub's span
   * - ingress, west
     - hit ports
     - 328
     - 134.73 um
   * - ingress, north
     - lanes of banks 0 and 1
     - 154
     - 68.26 um
   * - ingress, east
     - lanes of banks 2 and 3, tile control, events, reset, scan
     - 188
     - 134.73 um
   * - ingress, south
     - ``clk_core``
     - 1
     - at the east corner, 2 to 6 um from the east edge
   * - bank, south
     - every port
     - 165
     - below the spine less 2 um at each end, x = 10.36 to 48.82 um

The top's ``clk_core`` is placed where the longest trunk run to a partition clock pin, north and then along a
street, is shortest, kept 2 um inside the hub's span and on an M5 track. The trunk then runs north through the
hub, where the top has rows, and the clock-tree stage stops with an error if a trunk repeater would fall over a
partition. In the run the pin stands at x = 74.124 um, 221.3 um of run from the farthest partition clock pin.

Pins on the north and south edges are on M5, and pins on the west and east edges on M4, at every level.

Clock tree
----------

``clk_core`` enters on the south edge below the hub. The top builds a trunk that reaches the five partition clock
pins with the same latency, within 15 ps, so every bank sees one context and one set of partition constraints
holds for all four. Each partition builds its own tree to one internal latency target, 200 ps within 10 ps,
which is the same for both partitions. The top's own flops are clocked at the pin latency plus the partition
latency, so they land with the partitions' flops. The top's final stage takes the partition latency as routed,
the mean of the flops' arrivals that each partition's abstract stage reports, since the partitions' constraints
count their port delays from that mean.

SRAM clock pins may lead the flops of their bank by at most 15 ps. A lead helps the SRAMs' hold, but it shrinks
at FF to about half, while the 50 ps hold does not. The SRAM inputs therefore get hold cells, about 100 nets a
bank (64 write data, 7 write address and 7 read address bits shared by the eight SRAMs, and 16 enables).

``clk_ring`` drives only the ring node and its side of the crossing, in the hub, and has a small tree of its own.

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - clock port and root
     - 30 ps
   * - top trunk to the partition pins
     - 200 ps at most, pins matched within 15 ps
   * - partition pin to sinks
     - 200 ps, within 10 ps
   * - insertion delay, all sinks
     - 430 ps nominal, 451 ps with 5% late OCV, against 595 ps allowed
   * - skew, all flops and SRAM clock pins, flat, SS with OCV
     - 100 ps

The 100 ps of skew is spent as follows.

.. list-table::
   :header-rows: 1

   * - Share
     - ps
     - Made of
   * - inside a partition
     - 30
     - flops within 10 ps of the target, SRAM lead up to 15 ps, 5 ps for the four bank contexts
   * - between partition clock pins
     - 15
     - trunk matching
   * - between top and partition flops
     - 15
     - the top's flops at pin latency plus partition latency
   * - OCV on unshared branches
     - 40
     - 5% early and 5% late on up to 400 ps of unshared tree

Two sinks in different partitions share only the root and the start of the trunk. With 5% derate on each side,
the pessimism is 10% of the unshared delay, so 40 ps covers 400 ps of unshared tree. Of the 430 ps insertion,
at least 30 ps must therefore be common to every sink, which the clock port and root buffer provide. The 144 ps
between 451 ps and 595 ps is the margin for the trees to miss their targets.

We hand over a report of the insertion delay at the port registers and SRAM clock pins of every placed instance,
taken from flat timing with extracted parasitics.

Timing budgets
--------------

Hops
~~~~

Every partition port is registered inside the partition, so each hop across a boundary runs from flop to flop.
At SS a scan flop into a small load takes about 80 ps from clock to output and needs about 40 ps of setup.
Between a top station and a partition flop the clocks may differ by the 15 ps top share plus the 40 ps OCV share
of the skew budget. Of the 1,176 ps cycle, 35 ps go to uncertainty, 120 ps to the flops and 55 ps to skew, and
5% derate on the rest leaves about 920 ps for wire and logic.

The longest hop is from S1 in the hub to S2 in front of bank 3, about 320 um. Two ``BUFx4f`` repeaters at about
80 ps each and about 37 ps of M4 wire for each 160 um put it at about 235 ps (estimate), a quarter of the time
available. The crossbar wires around the L therefore fit in one cycle each, and the 13-edge rule needs none of
its spare edges for them.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, as sign-off measures them, so clock
insertion delay does not use up the I/O budget. Only a port register's distance from the mean does.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay, max
     - Min
   * - ``hitN_valid``, ``hitN_data``, ``hitN_ready``
     - ``clk_core``
     - 470 ps
     - 0
   * - ``readout_valid``, ``readout_data``, ``readout_ready``
     - ``clk_core``
     - 590 ps
     - 0
   * - ``ring_in_*``, ``ring_out_*``, ``ring_node_id``
     - ``clk_ring``
     - 1.6 ns
     - 0
   * - every port in ``shift``
     - both
     - 3.0 ns
     - 0

Every port is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. The partitions' own port budgets split
each boundary hop between the two levels, and are derived in the note *Partition port budgets*.
Hold is expected to be tightest at the partition port registers beside the stations, where a station's clock to
output at FF is close to the clock difference that a boundary hop can see, and at the SRAM inputs.

Hold is budgeted at FF from zero slack in sign-off and in flat timing. Each level's hold repair therefore works
to a margin that covers what its paths lose after the repair, and no more, since every picosecond of margin costs
buffers on nearly every scan link.

.. list-table::
   :header-rows: 1

   * - Level
     - Repaired on
     - Loss after repair, release 1.0
     - Margin
   * - bank, ingress
     - placement and global-route parasitics
     - routing and extraction 7.5 ps (bank) and 4.6 ps (ingress), flat timing against the partition alone up
       to 6 ps
     - 15 ps
   * - top
     - extracted parasitics, in the final stage
     - final stage to sign-off 3.0 ps, flat timing 0.5 ps
     - 10 ps

The losses are those of the whole ``make signoff`` of release 1.0, from the flow's own reports to sign-off and
flat timing. With the chains ordered by clock leaf, a bank placed in trials needed 229, 284, 451 and 1,715 hold
buffers at margins of 5, 10, 15 and 20 ps.

Exceptions
~~~~~~~~~~

- The paths between ``clk_core`` and ``clk_ring`` carry a maximum delay of one core period (1.176 ns) without
  clock latency, and no hold check, because the handshake holds its words stable while they are sampled.
- The reset pins carry the same bound, and no hold check, because the synchronizers take the release.

There are no multicycle paths inside a clock domain.

Power
-----

Static IR drop is limited to 3% of the supply a rail at SS, 18.9 mV at 0.63 V. The drops of the two levels add,
so the limit is shared out.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - mV at SS
     - Measured from
   * - top
     - 2%
     - 12.6
     - the bumps to every partition's M6 pins and the top's own cells
   * - each partition
     - 1%
     - 6.3
     - the partition's M6 pins to its cells and SRAMs

Every SRAM is assumed to draw 3 mW, 24 mW a bank and 96 mW for the block. That is 38 mA a bank at 0.63 V before
any logic, on about 8,300 um2, so the bank's M6 grid carries the densest current in the block.

The top's IR-drop analysis must carry each partition instance's power at SS, spread over that instance's M6
supply pins. Without it the top sees only its own cells, and every level can pass its share while the sum exceeds
3% (R2-5 in *Saltation-ZROP design review*). Sign-off's IR check of the top takes each partition's power from that
partition's own sign-off run, whose power includes the bank's 8 x 3 mW of SRAM, so the top's grid carries the
partitions' current. The bumps are on a 45 um pitch for each rail, about 34 a rail over the 69,300 um2 of the L
(estimate).

Both levels use the same cell grid up to M6: rails on M1 and M2, and straps on M5 and M6 every 5.4 um. A
partition's M6 straps are its supply pins, and the SRAMs' M4 supply bars are reached from the M5 straps above
them. The top adds groups of straps on M8 and M9 every 22.5 um, half the bump pitch, with three 1.8 um M8 straps
and four 1.8 um M9 straps a rail in each group. They cross the partitions' M6 pins and feed both levels. A single
strap a rail on M9 dropped 8.5% from the bumps, and the kit allows no M9 strap wider than 2 um.

SLVT cells are limited to 28% of the cells, and hold buffers to 10% of the cell area.

Release 1.2: readout stall counter and two repairs
--------------------------------------------------

Release 1.2 adds the counter ``READOUT_STALLS`` at 0x1E and changes ``ID`` to 0x5A520002, as the interface note
specifies. It also repairs two faults of release 1.1 in the top: a ring request taken at the start of a core reset
was executed after it (Register ring and crossing above), and a ``FORCE_CLOSE`` that came four tiles late closed the
tile under way, because the write named its tile by the two-bit tag (Force-close above). ``FORCE_CLOSE`` now reads
the current tile's number and a write carries it. No port changes. The partitions are not touched: their databases,
GDS, abstracts and timing views are release 1.1's.

Sources
~~~~~~~

The RTL, testbench, reference model and cases of release 1.1 stay as they are, so make still builds release 1.1
from the same checkout. The change is a patch series in ``eco/``: the RTL (``zrop_pkg``, ``zrop_regs``,
``zrop_tile_ctrl``, ``zrop_ring_node``, ``zrop_cdc_handshake`` and the wiring in ``zrop``), the reference model and
the testbench. Make applies it to a copy of the sources under ``build/eco/src``, where the copy's model writes the
copy's cases and the copy's design file points every bench run at them (``+cases=``). The bench keeps its twelve
runs, and the changes are checked inside them.

- The readout backpressure run counts the stall edges at the ports itself and compares ``READOUT_STALLS`` with that
  count once the readout has finished. Both reset runs check that a core reset clears it and a ring reset keeps it,
  and the ring run reads ``ID`` and 0x1E without the error flag.
- The ring reset run sends a ``TILE_TAG`` write to each of the first three ring edges after ``rst_core_n`` falls,
  for reset pulses of one to six core edges at four phases of the ring clock (72 cases), and requires the error
  flag and ``TILE_TAG`` at 0 afterwards. Every write that crosses a core reset is read back.
- The core reset run checks the window's end: requests up to the fifth ring edge after the ports open are refused
  at once, and one at the seventh is executed.
- The tags run lets a ``FORCE_CLOSE`` for a tile arrive four tiles late, while a tile with the same tag
  accumulates, and requires ``STATUS`` unchanged and every hit of that tile in its readout. Every run reads the
  tile number at 0x03 with the counters.

In the RTL the counter is a fourteenth counter of ``zrop_regs``, with its own clock gate and an event register
(``readout_stall_q``) that registers ``readout_valid & ~readout_ready``. It is read, cleared by a write, reset with
the core and wraps like the other counters.

Layout
~~~~~~

The repairs change logic of the routed top: the crossing's states, the ring node's refusal, the force's compare and
the read mux. A functional ECO on release 1.1's routed top would have to remove and replace released cells there,
so the copy's top is laid out again instead. It is synthesized as release 1.1's top was, with the partitions as
black boxes, and its netlist is the reference for equivalence. The top's flow then takes it from the floorplan to
GDS with release 1.1's scripts and settings, on release 1.1's partition abstracts, in a workspace of its own
(``build/eco-top``, ``make eco-top``). Only global placement differs: instead of placing the pins after a first
placement, it gives every pin the layer, place and size that it has in release 1.1's routed top. The outline, the
ports, their pins and their order therefore stay release 1.1's, and the sign-off configuration
``signoff/zrop_eco.toml`` (name ``zrop-eco``) holds them frozen against release 1.1's routed top. The top gains 98 flops: 33 for the counter, 32 for the tile number, 30 for the bits of the captured
request word that the force now compares, and three in the ring node. Its four core chains grow from 1,321 flops
to 1,344 or 1,345 each, within the bound of 1,350, and the ring chain from 128 to 131.

The counter alone was first added as a functional ECO on release 1.1's routed top, a scripted stage that locked
every released cell and placed and routed only new ones. Its scripts stay in the tree (``mk/flow_eco.mk``,
``flow/scripts/eco_*.tcl``) outside the build, and run at the commit that the README names. The run record
*Release 1.2: the counter as an ECO on the routed top* describes the stage and its results.

Verification
------------

The self-checking testbench drives all four hit ports, the readout and the ring, and checks the block against a
Python reference model. It is written from this note and the interface note by someone other than the RTL's
author. Its sustained workload sends four hits a cycle to four different banks and prints
``FIGURE hits_per_kcycle N``, the hits accepted in 1,000 steady cycles. It must reach 4,000.

Our own scripts cover scan shift through every chain, the four-state reset simulation (no control output unknown
after reset), flat timing across the hierarchy, the 13-edge latency rule, the insertion-delay report and the
targets that sign-off does not measure. Their results are kept with the runs.

Model checking
--------------

Two Murphi models cover the parts of the design where requests collide, each at the smallest size at which they
collide. ``make model`` compiles each with rumur and runs it outside CI, and a model must finish within five
minutes. Each model is then run once for each of its seeded faults, kept with the test cases, and must stop on
every one with the expected message.

.. list-table::
   :header-rows: 1

   * - Model
     - Covers
     - Size
     - Checks
   * - ``bank_pipeline``
     - One bank, one core edge a step, as the RTL has it: the two-entry input buffer, the issue decision, the
       conflict queue, the issue, read, data and write registers, the SRAM and valid bits, the clear, readout
       reads and the drain token.
     - Three samples, keys of four values (the largest standing for all ones), two queue entries, five hits a
       tile.
     - The lowest key held anywhere in the bank for each sample equals the minimum of its accepted hits, so no
       hit is lost. One queue entry a sample, one ready entry at most, no sample issued while in flight, no SRAM
       read of a row written on the same edge, no readout read while hits are in the bank, no clear during a
       write, no overflow. Each readout read returns the minimum or all ones, and the bank drains within 16
       edges of the token.
   * - ``tile_ring``
     - The tile protocol and the ring crossing, as messages between units. They share only the core reset and the
       ``FORCE_CLOSE`` write, so each is explored from a start state of its own with the other idle.
     - Tile: two ports with lanes two deep, one window entry a port, one bank behind a station two deep, one hit
       a port a tile, stale tags, a force-close and a core reset at any time. Ring: two request numbers, three or
       four core edges a ring edge, both resets asserted and released at any time, the core reset's pin with its
       delays to ``core_rst_n`` as the RTL has them, and a synchronizer that may capture one edge late.
     - The readout holds exactly the hits accepted in the tile, and no hit reaches the bank behind the drain
       token. No request is executed twice, a request taken after ``rst_core_n`` fell and before the refusal
       ended is never executed, a request taken with the core ready is not refused as stale, an answer without
       the error flag belongs to a request executed once and carries its own result, the request word is still
       while the core captures it, and the response word has been still for a ring period when the ring captures
       it. Every tile closes and the ring node returns to
       idle.

The results below come from ``make model`` on 24 December 2026 (``tile_ring`` as it models release 1.2's crossing),
with Debian's rumur 2025.02.02 on two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
     - Seeded faults caught
   * - ``bank_pipeline``
     - 1,211,758
     - 2,786,692
     - 50 s
     - no error
     - 5 of 5
   * - ``tile_ring``
     - 6,107,096
     - 20,408,827
     - 76 s
     - no error
     - 7 of 7

.. list-table::
   :header-rows: 1

   * - Seeded fault
     - Model
     - Stops with
   * - data register left out of the in-flight set
     - ``bank_pipeline``
     - a sample is issued at most once while in flight
   * - ``drain_done`` without waiting for the queue
     - ``bank_pipeline``
     - key wrong at drain_done
   * - a hit merges into the queue entry that issues (DR-4)
     - ``bank_pipeline``
     - every accepted hit is held until it is written
   * - ``hit_ready`` never rises again
     - ``bank_pipeline``
     - deadlock
   * - a hit to a written sample writes whatever its key
     - ``bank_pipeline``
     - every accepted hit is held until it is written
   * - readout while the bank still holds a hit
     - ``tile_ring``
     - readout does not hold exactly the tile's accepted hits
   * - drain once every port has ended, without waiting for the lanes and the window (DR-3)
     - ``tile_ring``
     - readout does not hold exactly the tile's accepted hits
   * - 3 quiet cycles after a core reset, stale checks off
     - ``tile_ring``
     - response word changed less than a ring period before capture
   * - a req still high after a core reset is executed (DR-2), the new invariant off
     - ``tile_ring``
     - request executed twice
   * - no history flops in the ring node (release 1.1)
     - ``tile_ring``
     - request taken with the core ready refused as stale
   * - the first look after a reset goes idle when req is low (release 1.1)
     - ``tile_ring``
     - a request taken in a core reset is never executed
   * - 8 quiet cycles instead of 16 (release 1.1)
     - ``tile_ring``
     - a request taken in a core reset is never executed

Findings
~~~~~~~~

The models confirmed DR-2, DR-3 and DR-4 of *Saltation-ZROP design review*: each fix is needed, and the faults
above that undo them are caught. Writing them also settled the following.

- After a core reset the core keeps ack low for 16 core cycles before it looks at req. The ack synchronizer in the
  ring domain has no reset, so it can still show an ack from before the reset. With 3 cycles or fewer the ring side
  can miss the fall of ack and capture a response word that has just changed.
- Release 1.1's crossing, without the ring node's history flops and with one look at req right after the reset,
  executes a request taken at the start of a short core reset (15,625 states). In the model 10 to 19 quiet cycles
  pass, 9 execute such a request and 20 refuse a new one. The model covers ring periods of three to four core
  periods (3.5 to 4.7 ns) only, so the third history flop, which matters below three, and the wider range that
  Register ring and crossing derives are not checked there.
- The node stays in reset for two ring edges after req falls in the model, as in the RTL. With one, and a
  synchronizer that captures late, a req pulse shorter than a ring period left a late ack that the next request
  took as its own.
- The write register (E10) need not be in the in-flight set. A hit that issues at the edge at which its sample is
  written reads the SRAM one edge later and sees the new word. The bank model with the write register left out
  passed (886,864 states in 37 s, a separate run on the same day). We keep it in the set, which costs a repeated
  sample one cycle. The data register (E9) must stay, as the first seeded fault shows.
- The conflict queue holds at most five of its eight entries. At most one entry is ready, and every other entry
  waits on one of the four in-flight samples, which are all different. An RTL assertion checks the bound. The
  model's two entries can fill, so it also covers the full-queue stall, which the RTL never reaches.
- The queue needs no age order. Only the write stage retires a sample at an edge and a ready entry issues at
  once, so at most one entry is ever ready and the oldest-first rule never has to choose. The model asserts this.

What the models leave out does not change these properties at their size.

- ``bank_pipeline`` has three samples, declared as a scalarset, so only equality between samples matters to it.
  It has no SRAM rows or index bits, and it receives any hit stream that ``hit_ready`` allows, without the
  coalescer, crossbar or stations in front.
- ``tile_ring`` has two ports instead of four and one bank. Its ends travel as markers in the lanes. The RTL
  replaces them by an equivalent wait: an ended port takes nothing more, so once its skid buffer and E1 are empty,
  every hit it sent has passed E2. A register access carries only its request number, and the tile half resets
  the core at once, without a clock. The coalescer's merge timing is reduced to one merge flag.

Each counterexample became a bench case. The ``core_reset`` run sweeps a core reset across a ring write in
flight (DR-2), the ``hazards`` run ends a port with its last hit after the others have ended (DR-3), the
``bank`` run sends a third hit to a sample in the cycle its queued second hit issues (DR-4), and on release 1.2's
copy the ``ring_reset`` run sends writes at the first ring edges of short core resets.
