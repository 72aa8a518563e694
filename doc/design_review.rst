Saltation-ZROP design review
============================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each finding
below comes with a case that was worked by hand and fails on the plan as it then stood. A second review of the
corrected plan added the R2 rows. Every fix is now part of the specification.

Status of the covering test or run is one of planned (not yet written), written (exists, not yet run), run (ran,
result still open) or passing. An assertion counts as written until a run with assertions enabled has passed. The
statuses below come from ``make sim`` (the twelve bench runs, with the RTL assertions enabled), ``make model`` and
the four-state reset simulation, all run on 22 December 2026 on the RTL as it stands. DR-10 to DR-13 come from the whole ``make signoff`` runs of release 1.1 on 23 and 24 December (commits 58f640f and 272c4c0).

.. list-table::
   :header-rows: 1
   :widths: 5 35 7 33 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by, and status
   * - DR-1
     - The ports keep taking beats after the core reset is asserted. If the second synchronizer flop is a scan flop
       and ready is registered, ``hit0_ready`` is still high at two edges after ``rst_core_n`` falls, and the hits
       taken then are wiped by the reset.
     - high
     - Both reset-synchronizer flops are non-scan flops with an asynchronous clear, and the top gates
       ``hitN_ready``, ``readout_valid`` and ``ring_out_valid`` with its domain's reset. R2-1 and R2-4 refine
       where the gate takes the reset from.
     - Bench runs with a core reset and a ring reset in mid-traffic, valid held high, checking that nothing is
       taken during the reset and that an access in the first cycle after it is taken and written (passing). The
       four-state reset simulation (passing).
   * - DR-2
     - The ring crossing fails across a reset of one side. A core reset just after the core executes write W
       clears ack before the ring has seen it, and the core leaves reset with req still high and executes W a
       second time. A ring reset shorter than a ring cycle leaves a stale ack in the ring's synchronizer, so the
       next request receives the previous answer.
     - high
     - A req that is high at the end of the core side's quiet time after a reset is answered with the error flag
       and not executed. From release 1.2 that time follows every core reset, and the ring node takes requests
       only once the core has been ready for five ring cycles, so that a request the node took at the start of a
       reset, before it saw the reset, is refused too (release 1.1 executed it after a short reset). The ring-side
       ack synchronizer has no reset, so the first request after a ring reset waits for the real ack to fall.
     - Murphi model of the tile protocol and the ring crossing with both resets (passing). Bench runs with a ring
       write in flight at each reset, checking the register and the response, and on release 1.2's copy writes at
       the first three ring edges of core resets of one to six core edges (passing).
   * - DR-3
     - The drain token overtakes the last hit of the tile. Port 3 has its last hit (opcode 1) accepted at edge 100
       while the window is empty, the drain starts at 101, and the hit reaches its bank behind the token. It is
       then read out as empty or meets a readout read. A force-close has the same fault.
     - high
     - An ended port takes nothing more, and the drain tokens leave only after every port has ended and the skid
       buffers, E1 and the window are empty. Each port's last hit is therefore ahead of the token on its bank
       channel. A force-close ends every open port the same way.
     - Murphi model of the tile protocol (passing). Bench case in which the last hit and the end arrive in one
       beat on one port after the other ports have ended (passing).
   * - DR-4
     - A hit is lost in the bank when it merges into the queued entry that issues in the same cycle. The entry
       leaves with its old key, and the merged key is written into a slot that has just been freed.
     - high
     - The sample of the entry chosen to issue counts as in flight for the incoming hit, which takes the freed
       slot instead of merging.
     - Murphi model of the bank pipeline, cycle by cycle (passing). Bench case with a queued entry and a nearer
       hit to its sample arriving in the cycle it issues (passing).
   * - DR-5
     - A core reset alone returns the tile tag to 0 while the ray-intersection units keep their count. Every later
       hit is dropped as stale and the tile never closes.
     - high
     - The ray-intersection units restart their tile count on the same reset, as an integration rule.
       ``TILE_TAG`` can also be written over the ring to realign the block.
     - Bench core-reset run that continues with tag 0, and a ring write of ``TILE_TAG`` followed by hits with the
       new tag. Passing.
   * - DR-6
     - The coalescer's match registered at E1 is stale at E2. The matched entry can be granted out, or its slot
       reused, between the two edges, so a hit is lost or merged into another sample.
     - high
     - Slots are fixed. E1 registers the matched slot and also compares against the hits held between E1 and E2.
       E2 merges only into a slot that is still valid, still holds the same sample and cannot be granted in that
       cycle, and allocates otherwise. R2-2 corrects the claim that a sample then has a single entry.
     - Assertions in the coalescer that a merge has at most one target slot and keeps its sample, and that no slot
       has two writers (passing). ``hazards`` run: same-sample hits one and two cycles apart while another lane
       keeps the bank busy (passing).
   * - DR-7
     - A 12 um south street cannot carry the east-west traffic. About 465 wires run to banks 1 to 3 against about
       385 usable tracks on M4 and M6, and the stations and the readout buffer sit in the same street.
     - high
     - The readout buffer is split into four 64-bit slices, each in front of its bank with its ``readout_data``
       bits pinned below it. The south street is 20 um. The outline, then 240 x 312 um, is now about 296 x 312
       um for the larger ingress.
     - First global route of the top, with its congestion map, recorded among the runs: no overflow on any
       layer, and 284 nets on M4 and M6 at the south street's busiest cut in 546 usable tracks (passing, on the
       placed partitions with a trial tree).
   * - DR-8
     - The skew budget left no room for OCV. It was 40 + 15 + 40 ps nominal, and 10% OCV on about 420 ps of
       unshared branches adds about 42 ps. A 40 ps SRAM clock lead also shrinks to about 18 ps at FF, while the
       SRAMs' 50 ps hold does not.
     - high
     - SRAM clock pins lead the flops by at most 15 ps, and hold cells on the SRAM inputs cover their hold. Both
       partitions build to one latency target of 200 ps. Skew is split 30, 15, 15 and 40 ps, the last for OCV.
     - Flat insertion-delay and skew report at SS with OCV, and hold at FF at the SRAM inputs. Planned.
   * - DR-9
     - The readout output budget appeared to cap clock insertion at about 430 ps.
     - none
     - No change. Port budgets count from the mean clock arrival at the port registers, so insertion delay
       cancels out. The specification states this.
     - The ``sdc`` and ``slack`` checks of sign-off on the readout ports. Planned.
   * - R2-1
     - The partitions leave the core reset after the hit ports have opened, so the first hit is lost. After a
       short reset, station S1 can also take an old hit that reaches its bank after the bank has been reset.
     - high
     - Fixed. The top's core logic and port gates are held in reset until every partition has left it. The ports
       open after edge 7 of the release and take their first beat at edge 8.
     - ``core_reset`` run: the ports stay closed through edge 7, all four are open at edge 8, and a hit taken in
       the first open cycle is read out. Passing.
   * - R2-2
     - A sample can hold two coalescer entries. Slot k is granted between two hits to the same sample one cycle
       apart while the bank stalls, so the second hit allocates. A one-hot select into an AND-OR key mux then
       ORs the two keys. With keys 5 and 10 in the window and a hit of 12, the mux gives 15, the merge writes 12
       over both entries and 5 is lost.
     - high
     - Fixed. A sample may hold several entries. E1 selects one matching slot by fixed priority (the lowest
       numbered), so a merge never combines the keys of two entries.
     - Coalescer assertion ``merge_one_slot`` (passing). ``hazards`` run: keys 5, 10 and 12 to one sample on
       three ports while a fourth keeps the bank busy (passing).
   * - R2-3
     - A force-close write that arrives late closes the next tile.
     - high
     - Fixed. The ``FORCE_CLOSE`` write carries the number of the tile to close, 32 bits from release 1.2 (the
       two-bit tag of release 1.1 let a write four tiles late close the tile under way). It is ignored unless that
       tile is current and still open for hits, with some port not yet ended.
     - ``tags`` run: force-close writes with a wrong number, for the previous tile, after every port has ended and
       four tiles late with the same tag current, each checked in ``STATUS`` and the readout. Passing on release
       1.2's copy (``zrop-eco`` bench).
   * - R2-4
     - A core reset drops ``readout_valid`` asynchronously, inside the consumer's setup window. ``ring_out_valid``
       has the same fault on a ring reset.
     - high
     - Fixed. Each reset synchronizer is followed by one flop, and the domain's logic and port gates take the
       reset from that flop, so assertion follows the clock.
     - ``make reset-edge``: the pin falls 5 ps after an edge, mid-period and 5 ps before an edge, and every port
       of the domain must fall exactly at the first rising edge after it, and rise again at the edge the
       interface names (passing, nine trials). ``make reset-edge-bad`` applies four patches that take the gate
       from the synchronizer or a later flop, and each must fail in its own domain (passing).
   * - R2-5
     - The top's IR-drop check draws no current for the partitions. Each level can pass its share while the
       total drop exceeds 3% a rail.
     - high
     - Sign-off's IR check of the top takes each hardened partition's power from that partition's own sign-off
       run by default (its ``[power] macro_mw``, where the bank includes 8 x 3 mW of SRAM), so the top's grid
       carries the partitions' current.
     - The top's ``ir`` check, with each bank at the 64.5 mW of its own run and the bumps as sources: 1.58% on VDD and 1.48% on VSS against
       the top's 2%, 2.39% and 2.29% with the bank's own drop against 3% (passing, ``zrop-final``, *Routed top and its sign-off*).
   * - DR-10
     - The leaf order stops the top's routed ECO. With the top's chains ordered by clock leaf, the final stage's
       detailed route ended with ``DRT-1231`` (no access point) on an untouched flop's ``SE`` pin, and the
       stage finished only with a retry that read the pin from the log.
     - high
     - The final stage finds pins without a preferred access point in the database before each detailed route,
       moves their cells to a free site beside them and routes their nets again, five tries at most. Where the
       router still stops on a pin that the database gives access, every signal net is routed again once,
       before the stage fails. A middle step of release 1.1, access computed again with 6 points a pin, never
       cleared such a stop and was dropped after that run.
     - The whole ``make signoff`` of release 1.1 with the leaf order at all three levels; its run record names
       each retry. Run: in the run of commit 58f640f the second clock round stopped on ``DRT-1231`` twice with no pin shown in the database, and the last step, routing every signal net again, completed the stage. In the release run (commit 272c4c0) every round routed at the first try. The cell move has not fired in any run.
   * - DR-11
     - Trunk repeaters over the ingress. In the compact arrangement the 1.0 clock-pin rule puts ``clk_core``
       below the ingress, and the trunk's repeaters would fall inside it, where the top has no rows. Two scripts
       also located the hub and the south street from ``u_bank1``, which moves to the north row.
     - medium
     - ``clk_core`` is held within the hub's span (x = 74.1 um), and the trunk stops with an error if a
       repeater would fall over a partition. The floorplan, pin and street scripts and the floorplan check find
       the hub, rows and streets from the partitions' places.
     - The top's clock-tree stage (no repeater over a partition, or it stops), and ``make check-floorplan``,
       whose bad case with ``clk_core`` below bank 2 fails on the pin. Passing: ``clk_core`` at x = 74.1 um, no repeater stopped the stage, and the floorplan check passes at every level.
   * - DR-12
     - Skew margin under the leaf order. A trial reached 97.9 ps of flat skew with OCV against 100 ps, with the
       partition pins 14.7 ps apart. One trim stage is about 16 ps, so the trim left a pin up to half a stage
       early.
     - medium
     - A last trim round resizes the buffers in front of each partition clock pin on the extracted parasitics,
       to land the pins within about 5 ps. On the trial top the pins went from 14.7 ps apart to 0.8 ps.
     - ``make insertion-report`` on the whole ``make signoff`` of release 1.1. Passing in the release run (commit
       272c4c0): the pins landed 1.3 ps apart and flat skew is 90.2 ps against 100 ps, once the trim aimed the top's
       flops at the partitions' routed mean latency. The run of commit 58f640f read 102.9 ps, with the pins 1.8 ps
       apart.
   * - DR-13
     - The hold-buffer inventory of the plan came from earlier builds, and the partitions repaired hold with a
       20 ps margin against the top's 10 ps. With 20 ps, even links within one leaf needed buffers.
     - low
     - Figures restated from the release database. The specification derives each level's margin from the
       losses after repair that release 1.0 showed: 15 ps in the partitions, 10 ps in the top.
     - ``make own-checks``, hold-buffer share by level and flat, on the whole ``make signoff`` of release 1.1.
       Passing: 1.56% flat (bank 1.67%, ingress 1.39%, top 1.53%) against 2%.
   * - DR-14
     - The ECO's bench fails on its own cases. The expected values come from the reference model through the
       cases: ``ring.hex`` and ``mixed.hex`` expect ``ID`` 0x5A520001, and the ring run reads and writes 0x1E
       expecting the error flag. The bench reads ``tests/cases`` unless ``+cases=`` is given, and already has
       twelve runs, the limit.
     - high
     - The model and the testbench go into the ``eco/`` patch series with the RTL, the copy's model writes the
       copy's cases, and the copy's design file gives every run ``+cases=`` at them. The counter is checked inside
       existing runs, the bench counting stall edges itself.
     - The ECO configuration's bench, gatesim, mutants and coverage checks, in CI and in the sign-off run.
       Passing in ``zrop-eco-final`` on release 1.2's laid-out top, and release 1.1's bench still passes on the
       frozen sources (``zrop-final`` of the same build).
   * - DR-15
     - The new clock gate would drive 32 flops alone. An ``ICGx1`` with about 29 fF of clock pins and wire rises
       in about 200 ps against about 70 ps for a gate and a leaf buffer, which puts the new flops near 530 ps and
       the flat skew with OCV near 190 ps.
     - high
     - The new branch copies counter 12's: the same gate on the same tree net, two leaf buffers of the tree's cell
       with 16 flops each, flops within 50 um. Its latency is logged against the trim's aim before repair.
     - The in-place stage's log gave the routed branch a mean of 419.1 ps against the trim's aim of 411.8 ps
       (run record *Release 1.2: the counter as an ECO on the routed top*). Release 1.2's top is laid out again,
       so the tree builder clocks the new counter like the others, and ``make insertion-report`` on that top
       covers it. Passing: flat skew 90.5 ps at SS with OCV against 100 ps, and the ``clocks`` check of ``zrop-eco-final``.
   * - DR-16
     - The routing retry breaks the frozen placement. The release's ECO routing moves the cell that owns a pin
       without an access point, and its last resort routes every signal net again. Stitching 33 flops rewires
       released flops' SI pins, the recorded trigger. A released cell resized by hold repair is left unlocked.
     - medium
     - Every released cell stays locked and do-not-touch through the stage. A retry moves only new cells, routes a
       released cell's nets again once, and otherwise stops the stage with an error.
     - Passing in the in-place stage's first sign-off run: frozen placement, and goals of 245 cells added, none
       moved, resized or removed, and 386 nets routed again. Release 1.2's top is laid out again, and its
       ``frozen`` check keeps release 1.1's ports, pins, pin order and outline (passing in ``zrop-eco-final``).
   * - DR-17
     - The stall event loads the top's worst setup net. The worst setup path starts at ``readout_ready`` (+48.8 ps
       into a readout slice's clock gate). An AND and an event register near the register block add about 100 um
       of wire, about 17 fF, and 27 to 54 ps at the port's input buffer.
     - medium
     - The event's gates and register stand beside the input buffer and only the registered event travels. Setup
       and hold are checked over the whole top after the ECO and repaired with new cells.
     - The ``slack`` check of ``zrop-eco-final`` and ``make flat-timing`` on release 1.2's top, which was placed
       again with the event's gates. Passing: setup +54.9 ps at the top and +50.9 ps flat, the worst path still from ``readout_ready`` into a slice's clock gate.
   * - DR-18
     - The ECO's targets rest on a misstated inventory (about 150 cells, called 200 and 2% of the top, where the top
       synthesizes to 19,957 cells and the leaf buffers were missing).
     - low
     - The specification counts the inventory from the stage's own cone and logic steps (238 cells before repair)
       and derives the targets from it before the first routing run. They stay in the ECO's own configuration and
       are not locked, since the locked top limits carry every target of the block.
     - The goals held in the in-place stage's first sign-off run (run record *Release 1.2: the counter as an ECO
       on the routed top*). Release 1.2's top is laid out again and has no ECO goals. Passing for the in-place
       stage.
