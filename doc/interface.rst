Saltation-ZROP interface
========================

Saltation-ZROP keeps the nearest ray hit of each of the 4,096 samples of one tile (32 x 32 pixels, four samples a pixel).
Hits arrive on four valid/ready ports, the finished tile leaves on one 256-bit valid/ready port, and configuration and
counters are reached over a register ring on a clock of its own. This note gives what is seen at the ports and in the
registers, enough to verify the block from.

Transfers
---------

Every valid/ready port moves one beat at a rising edge of its clock at which both valid and ready are high. Valid never
waits for ready. Once valid is high, the sender holds valid and data until the transfer. Ready may rise and fall at any
time. No output depends on an input in the same cycle. ``hitN_ready``, ``readout_valid`` and ``ring_out_valid`` are each
the AND of the port's own register and its domain's reset gate, and every other output comes straight from a register.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 850 MHz
   * - ``clk_ring``
     - in
     - 1
     -
     - register ring clock, 250 MHz, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_ring_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``hitN_valid``, N = 0 to 3
     - in
     - 1
     - ``clk_core``
     - hit port N carries a beat
   * - ``hitN_ready``
     - out
     - 1
     - ``clk_core``
     - hit port N can take a beat
   * - ``hitN_data``
     - in
     - 80
     - ``clk_core``
     - hit word
   * - ``readout_valid``
     - out
     - 1
     - ``clk_core``
     - readout beat available
   * - ``readout_ready``
     - in
     - 1
     - ``clk_core``
     - consumer takes the beat
   * - ``readout_data``
     - out
     - 256
     - ``clk_core``
     - the four samples of one pixel
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - ring beat arriving
   * - ``ring_in_data``
     - in
     - 47
     - ``clk_ring``
     - ring packet
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - ring beat leaving
   * - ``ring_out_data``
     - out
     - 47
     - ``clk_ring``
     - ring packet
   * - ``ring_node_id``
     - in
     - 4
     - static
     - this node's address on the ring
   * - ``scan_en``
     - in
     - 1
     - static in ``func``
     - scan shift enable, 0 in function
   * - ``scan_mode``
     - in
     - 1
     - static in ``func``
     - test mode, 0 in function
   * - ``scan_in``
     - in
     - 16
     - both
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - both
     - scan chain outputs, no function in ``func``

The ring has no ready. A ring node takes every beat that arrives.

Hit word
--------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``[63:0]``
     - key
     - ``{distance[31:0], primitive[31:0]}``, the FP32 hit distance above the primitive ID
   * - ``[65:64]``
     - sample
     - sample s within the pixel
   * - ``[70:66]``
     - x
     - pixel column
   * - ``[75:71]``
     - y
     - pixel row
   * - ``[77:76]``
     - tag
     - tile tag, two bits
   * - ``[79:78]``
     - opcode
     - 0 hit, 1 hit that is the port's last of the tile, 2 end of tile without a hit, 3 reserved

The block keeps, for each sample, the unsigned minimum of the keys of the hits it has accepted in the tile. Distances are
non-negative, so the unsigned order of the key is the order of distance, and equal distances resolve to the lowest
primitive ID. Two hits with equal keys leave that key.

A beat is handled as follows.

- Opcode 3 is dropped and counted in ``DROPPED_OPCODE`` alone, whatever its tag.
- A beat whose tag differs from the current tile tag is dropped and counted in ``DROPPED_TAG``. A dropped end does not
  end the port.
- Opcode 0 or 1 with the current tag is a hit and is counted in ``HITS_PORTn``.
- Opcode 1 or 2 with the current tag ends the port for the tile. From the next cycle on, ``hitN_ready`` stays low until
  the next tile opens.

A dropped beat is still transferred. The ready of a port that has not ended does not fall for it.

Readout
-------

The tile is read out in 1,024 beats, pixel k = 32 y + x in beat k (raster order, y then x). Bits ``[64s+63:64s]`` of a
beat hold the key of sample s of that pixel. A sample that no hit reached reads as all ones. The consumer may hold
``readout_ready`` low for any time, and no beat is lost or repeated.

Tile sequence
-------------

After a core reset the tile tag is 0, every sample is empty and every hit port is open.

1. Accumulate. Each port sends hits and then ends the tile, with opcode 1 on its last hit or with a separate opcode 2.
2. Drain. Once all four ports have ended, the block finishes every hit it has accepted. Hits that each port sent before
   its end are all included in the tile.
3. Readout. The 1,024 beats leave on the readout port.
4. Clear. After beat 1,023 has been transferred, every sample is emptied, the tile tag advances by one (modulo 4), the
   tile number by one, and all four hit ports open together for the next tile. A hit can first be taken at the fourth
   ``clk_core`` edge after the edge that transfers beat 1,023.

A port that has ended keeps its ready low through drain, readout and clear, so no hit of the next tile can meet the
readout. A port that has not ended may see beats of the next tag arrive early. They are dropped as stale, because the
tag has not advanced yet. The ray-intersection units are expected to send the next tile only to a port that has opened.

A ray-intersection unit that never ends its tile is closed from the ring by ``FORCE_CLOSE``. Software reads the
current tile's number there and writes it back. Every port that has not ended then has its ready fall and counts as
ended. Hits it transferred before that are kept, including one transferred at the edge at which its ready falls. A
force that lands in the clear step closes the next tile's ports one or two cycles after they open, and the hits taken in
those cycles are kept. The tile number is 32 bits wide, so a late write never matches a later tile.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Hits to the same sample on several ports in one cycle
     - All are taken. The sample keeps the minimum key. The order in which they are applied is free.
   * - A hit to a sample that is already waiting in the coalescer or the bank
     - Taken. The minimum key wins. Counted in ``WINDOW_MERGES`` or ``QUEUE_MERGES`` when it merged with a waiting hit,
       but whether it merged depends on timing, so these two counters are statistics only.
   * - A hit to a sample that is being written
     - Taken, held in the bank's conflict queue until the write is done, then applied. Counted in ``QUEUED_BANKb``,
       which is a statistic like the merge counters, because whether the sample is still in flight depends on timing.
   * - Equal distances
     - The lower primitive ID wins.
   * - Equal keys
     - The sample holds that key.
   * - Bank conflict queue full, or coalescer window full
     - The hit ports' ready falls until there is room. Nothing is dropped.
   * - Two ports with hits for one bank
     - Served in round-robin order. The order is free as seen from the readout.
   * - Readout consumer stalls
     - ``readout_valid`` stays high with the same data.
   * - Hit with the next tile's tag on a port that has not ended
     - Dropped and counted in ``DROPPED_TAG``.
   * - End with a stale tag
     - Dropped and counted. The port stays open.
   * - ``FORCE_CLOSE`` with a number other than the current tile's, or after all ports have ended
     - No effect. The write is answered normally.
   * - Ring request to this node while it holds one
     - Answered at once with the error flag set and not executed.
   * - Ring request to this node while the core is in reset
     - Answered with the error flag set and not executed. The core's reset state reaches the ring through a synchronizer,
       so the window runs from the first ``clk_ring`` edge after ``rst_core_n`` falls to the fifth ``clk_ring`` edge
       after the hit ports open (the sixth when the synchronizer adds a cycle). A request in that window is answered at
       once, or, if it arrived at one of the first three ``clk_ring`` edges after ``rst_core_n`` fell (four when the
       synchronizer adds a cycle), once the reset has ended.
   * - Request to an unmapped address, or a write to ``ID`` or ``STATUS``
     - Answered with the error flag set. Nothing changes.

Resets
------

Each clock domain is reset alone by its own pin. Both resets are asserted asynchronously and released through a
synchronizer in their own domain. A reset pulse must be low for at least one rising edge of its clock. The edge counts
below hold when the pin changes outside the setup window of an edge. Otherwise the synchronizer can add one cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - At the port
     - Inside
   * - ``rst_core_n`` low
     - Takes effect at the first rising ``clk_core`` edge after the pin falls. From then on ``hitN_ready`` and
       ``readout_valid`` are low. A beat transferred at that edge belongs to the tile that the reset discards.
     - Every sample is emptied, the tile tag returns to 0, core registers and counters return to their reset values and
       the readout is abandoned. The ring node answers requests to this node with the error flag.
   * - ``rst_core_n`` high again
     - Call the first rising ``clk_core`` edge at which the pin is sampled high edge 1. All four ``hitN_ready`` rise
       together just after edge 7 and ``readout_valid`` may rise from then on. A beat can first be transferred at edge
       8, and it belongs to tile 0.
     - A ring request that was already waiting in the core when the reset ended is answered with the error flag and not
       executed.
   * - ``rst_ring_n`` low
     - Takes effect at the first rising ``clk_ring`` edge after the pin falls. From then on ``ring_out_valid`` is low.
       A request held by this node is abandoned without a response.
     - The core finishes any register access it has started, so a write in flight may or may not take effect. The core
       returns its side of the crossing to idle.
   * - ``rst_ring_n`` high again
     - Call the first rising ``clk_ring`` edge at which the pin is sampled high edge 1. The node takes and passes beats
       that arrive at edge 4 and later, and drops those that arrive earlier. A request taken at edge 4 is answered, and
       its response never carries the result of a request from before the reset.
     -

The ray-intersection units restart their tile count with a core reset (an integration rule), so that their first tile
after it carries tag 0. A ring write to ``TILE_TAG`` realigns the block to them otherwise.

In ``scan_mode`` the reset synchronizers are bypassed and the SRAM enables are held low.

Register ring
-------------

Ring packet, one beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - ``[46]``
     - response (0 request, 1 response)
   * - ``[45]``
     - write
   * - ``[44]``
     - error
   * - ``[43:40]``
     - node
   * - ``[39:32]``
     - word address
   * - ``[31:0]``
     - data

The node takes a request (response 0) whose node field equals ``ring_node_id``. Every other beat, responses included,
leaves on ``ring_out`` exactly one ``clk_ring`` cycle after it arrived. The node holds one request at a time and
answers it in the first cycle in which no beat is passed through. The response carries response 1, the node's own ID,
the request's write bit and address, the error flag, and the data: the register's value for a read, the request's data
as sent for a write, and 0 with the error flag. A request that is taken leaves no beat of its own, so the output cycle that it
frees is the one that carries an error answer sent at once.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``ID``
     - read
     - 0x5A520002
     - block identifier: 0x5A520001 in release 1.1, 0x5A520002 from release 1.2
   * - 0x01
     - ``STATUS``
     - read
     - 0
     - ``[1:0]`` tile tag, ``[3:2]`` tile state (0 accumulate, 1 drain, 2 readout, 3 clear), ``[7:4]`` ports ended
       (bit 4 + n for port n), ``[11:8]`` banks drained (bit 8 + b for bank b). In the clear state it shows the
       advanced tag and no bank drained, and every port ended until the ports open.
   * - 0x02
     - ``TILE_TAG``
     - read, write
     - 0
     - ``[1:0]`` current tile tag. A write sets it at once.
   * - 0x03
     - ``FORCE_CLOSE``
     - read, write
     - 0
     - A read gives the current tile's number, 32 bits, which counts the tiles whose readout has finished since the
       core reset and advances with the tag. A write names the tile to close by that number. It takes effect only while
       that tile is current and some port has not ended, which includes the clear step once the number has advanced.
       The ready of every closed port is low by the time the response leaves. From release 1.2. Release 1.1 reads 0
       and compares only the write's ``[1:0]`` with the tag.
   * - 0x10 to 0x13
     - ``HITS_PORTn``
     - read, write clears
     - 0
     - hits accepted on port n
   * - 0x14
     - ``DROPPED_TAG``
     - read, write clears
     - 0
     - beats dropped for a stale tag, all ports
   * - 0x15
     - ``DROPPED_OPCODE``
     - read, write clears
     - 0
     - beats dropped for opcode 3, all ports
   * - 0x16
     - ``WINDOW_MERGES``
     - read, write clears
     - 0
     - hits merged in the coalescer window
   * - 0x18 to 0x1B
     - ``QUEUED_BANKb``
     - read, write clears
     - 0
     - hits that waited in bank b's conflict queue
   * - 0x1C
     - ``QUEUE_MERGES``
     - read, write clears
     - 0
     - hits merged into a queued entry, all banks
   * - 0x1D
     - ``TILES``
     - read, write clears
     - 0
     - tiles whose readout has finished
   * - 0x1E
     - ``READOUT_STALLS``
     - read, write clears
     - 0
     - ``clk_core`` cycles at whose rising edge ``readout_valid`` is high and ``readout_ready`` is low. From
       release 1.2. Release 1.1 answers 0x1E as unmapped, with the error flag.

Unused bits read 0, and a write to ``TILE_TAG`` keeps only its two low bits. ``STATUS[11:8]`` sets a bank's bit when
that bank has written every hit of the tile and clears all four at the clear step. A response is ready within 24
``clk_ring`` cycles of the take and leaves in the first free output slot after that. A request that meets a core reset
is answered as Meeting requests gives.

Counters are 32 bits wide and wrap. A read returns the register as it stands at one ``clk_core`` edge between the take
and the response. An exact counter counts an event at most three ``clk_core`` edges after it occurs at the ports, and
``STATUS`` shows a port's end from the edge that transfers it. A write to a counter clears it, whatever the data. An event in the cycle of the clear
may or may not be counted. Counters reset with the core, and a ring reset alone leaves them as they are. Any other
address is unmapped. Software tells the releases apart by ``ID``.

Throughput
----------

With every port sending one hit a cycle, the block accepts four hits a cycle when the four hits of each cycle go to
four different banks and no bank is sent a sample that was among the previous four hits sent to that bank, from any
port. The count is per bank, and which port sends to which bank is free. A closer repeat costs that bank a cycle and
can slow every port for the rest of the tile, to under three hits a cycle. Hits from several ports to one bank share
that bank's one hit a cycle.
