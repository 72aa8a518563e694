Saltation-ZROP integration notes
================================

Saltation-ZROP is handed to chip integration as three hardened levels: the top ``zrop``, the ingress partition
``zrop_ingress`` (``u_ingress``) and the bank partition ``zrop_bank``, placed four times (``u_bank0`` to
``u_bank3``). The chip places the top as one block. The partitions come with their own views, so that the top can
be opened and timed flat. What the block does at its ports is given in *Saltation-ZROP interface*, and the plan
behind the figures below in *Saltation-ZROP specification*.

These notes describe release 1.2, whose top is laid out again from the patched copy of the sources on release
1.1's partitions (commit 272c4c0's levels). For the chip, release 1.2 changes the following, and nothing else:

- The register map gains ``READOUT_STALLS`` at 0x1E, and ``ID`` reads 0x5A520002.
- ``FORCE_CLOSE`` reads the current tile's number, and a write must carry that number instead of the tag
  (*Saltation-ZROP interface*, Register ring). Software written for release 1.1 writes the tag, which release 1.2
  ignores unless the number happens to match.
- The ring refuses requests for three ring cycles more after a core reset, and the refusal window needs the ring
  clock conditions under Clocks below.
- The top's GDS, netlists, SPEF, Liberty and LEF views are new (``build/handoff/zrop-eco``). The outline, the
  ports, the pin positions, the bump sites, the I/O budgets, the resets and the scan protocol are release 1.1's.
  The top's core chains hold 1,344 or 1,345 flops and its ring chain 131.

The partitions and release 1.1's top were built in a clean clone of commit 85b413a and release 1.2's top on them
at commit ee34519. Sign-off gave SIGNOFF PASS at ``zrop-eco-final`` and, on the same build, at
``zrop_bank-final``, ``zrop_ingress-final`` and ``zrop-final``, and every own script passed on release 1.2's top.
The tables below give release 1.1's top (``zrop-final`` and the own scripts on it) where they name it. Release
1.2's top differs there by these figures, and by nothing that the chip budgets for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's top
     - Run
   * - setup and hold slack, top alone
     - +54.9 ps at SS, +9.0 ps at FF
     - ``zrop-eco-final``
   * - setup and hold slack, flat
     - +50.9 ps at SS, +0.9 ps at FF
     - ``make flat-timing`` on release 1.2's top
   * - insertion and skew, flat with OCV at SS
     - 433.4 ps and 90.5 ps
     - ``make insertion-report`` on release 1.2's top
   * - IR drop, top alone and with a partition
     - 1.86% VDD and 1.90% VSS alone, 2.66% VDD and 2.76% VSS with the bank
     - ``zrop-eco-final``, ``make own-checks`` on release 1.2's top
   * - power, whole block at SS
     - 271.9 mW
     - ``zrop-eco-final``

Outline
-------

The die is a 243.648 x 310.176 um rectangle whose northeast quarter (x > 121.824 um, y > 155.088 um) belongs to
the ray-traversal unit's shared cache. The quarter carries routing blockages on every layer from M1 to M9 and a
placement blockage, and the block has no cell, wire, via or pin in it. The L that remains is 56,680 um2.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Size (um)
   * - ``u_ingress``
     - 3.888, 20.016
     - 68.256 x 134.730
   * - ``u_bank0``
     - 0.432, 166.992
     - 59.184 x 135.000
   * - ``u_bank1``
     - 60.480, 166.992
     - 59.184 x 135.000
   * - ``u_bank2``
     - 122.256, 20.016
     - 59.184 x 135.000
   * - ``u_bank3``
     - 182.304, 20.016
     - 59.184 x 135.000

All five partitions are placed in the same orientation (R0). Banks 0 and 1 stand in the north row. The south row
holds, from west to east, the ingress, the hub (top logic, 50.112 um wide) and banks 2 and 3. The south street is
the 20 um below the south row, and the mid street the 11.976 um between the rows. The north row sets the die's
width and the south row its height (*Saltation-ZROP specification*, Floorplan).

Pins
----

Signal pins are on the west and south edges of the die, read from the top's placed database in that run. The
north and east edges and the quarter's edges carry none. Every pin of the south edge but the readout data of banks
2 and 3 lies below the hub (x = 72.144 to 122.256 um).

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``hitN_valid``, ``hitN_ready``, ``hitN_data`` (328)
     - M4
     - y = 88.7 to 153.5, beside the ingress
   * - south
     - ``readout_data[64s+63:64s]`` of slice s (256)
     - M5
     - x = 72.2 to 79.3 (s = 0) and 89.2 to 110.5 below the hub, 122.3 to 143.9 below bank 2, 182.4 to 209.1
       below bank 3
   * - south
     - ``readout_valid``, ``readout_ready``
     - M5
     - x = 84.9, 79.4
   * - south
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, ``ring_node_id`` (100)
     - M5
     - x = 101.8 to 114.0
   * - south
     - ``clk_ring``, ``rst_ring_n``, ``clk_core``, ``rst_core_n``
     - M5
     - x = 101.7, 102.7, 74.1, 84.8
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (34)
     - M5
     - x = 72.7 to 122.2
   * - top face
     - ``VDD``, ``VSS``
     - M9
     - the M9 straps of the grid (43 and 44 shapes)

Signals of the top route up to M7. Inside the top, the banks' pins are on M5 at their south edges. The ingress
has its hit pins on M4 at its west edge, the lanes of banks 0 and 1 on M5 at its north edge, its other ports on M4
at its east edge, and its clock pin on M5 at its south edge, 6 um from the east corner.

Power
-----

The top's grid carries power on M8 and M9 in groups every 22.5 um, with three 1.8 um M8 straps and four 1.8 um M9
straps a rail in each group. The top's cells reach it from M5 straps every 5.4 um. Each partition's M6 straps are
its supply pins, and via stacks join them to the M9 straps that cross them. There are no supply straps over the
quarter.

The chip must feed the block from bumps on a 45 um pitch for each rail, as the top's IR-drop sign-off assumes.
VDD and VSS columns alternate every 22.5 um, and each bump's 16 um pad feeds its rail's M9 straps under it. That is
30 VDD and 27 VSS bumps:

- VDD columns at x = 16.6, 61.6 and 106.6 um, rows at y = 22.5 + 45k um for k = 0 to 6.
- VDD columns at x = 151.6, 196.6 and 241.6 um, rows at y = 22.5, 67.5 and 112.5 um. The column at x = 241.6 um
  reaches only two straps, because the die ends at x = 243.648 um.
- VSS columns 19.7 um east of each VDD column but the last (x = 36.3, 81.3, 126.3, 171.3 and 216.3 um), on the
  same rows.

Above the quarter's south edge, the pads of the VSS column at x = 126.3 um lie mostly over the quarter. The
sign-off feeds each of these four bumps through the one strap west of the quarter (x = 117.9 um).

Static IR drop is limited to 3% a rail at SS (18.9 mV at 0.63 V), shared as 2% for the top and 1% inside each
partition, since the drops of the levels add.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Measured
     - Run
   * - ``zrop_bank``
     - 1%
     - 0.79% VDD, 0.85% VSS
     - ``zrop_bank-final``
   * - ``zrop_ingress``
     - 1%
     - 0.21% VDD, 0.21% VSS
     - ``zrop_ingress-final``
   * - ``zrop``
     - 2%
     - 1.86% VDD, 1.90% VSS
     - ``zrop-final``
   * - top and partition together
     - 3%
     - 2.66% VDD, 2.76% VSS
     - ``make own-checks``

The block draws 271.9 mW at SS in the sign-off workload, 266.1 mW of it in the partitions and 64.5 mW in each bank
(``zrop-final``, ``zrop_bank-final``, ``zrop_ingress-final``). Every IR run counts 7.7 mW for each of the 32
SRAMs: the 4.7 mW of the SRAM's own model and the specification's 3 mW, which the locked limits add on top. The
specification assumed 3 mW in all, so the drops above are pessimistic for the SRAMs, and the 4.7 mW itself comes
from the SRAM's typical-only view.

Clocks
------

``clk_core`` (850 MHz) and ``clk_ring`` (250 MHz, asynchronous to it) enter on the south edge below the hub.
Both run at 100 MHz in shift mode. ``clk_ring`` may stop in ``func``. The core goes on, and a ring access under way
completes when the clock runs again. The ring's refusal window at a core reset (*Saltation-ZROP interface*, Meeting
requests) needs a ``clk_ring`` period of 3.0 to 5.5 ns and the clock running for the first five ``clk_ring`` cycles
after ``rst_core_n`` falls. The block's I/O budgets (470 ps at the hit ports, 590 ps at the readout, 1.6 ns
at the ring) count from the mean clock arrival at the block's registers, not from the clock pin. The chip must
therefore clock its registers that face the block about one mean latency after the block's clock pin, or take
the difference out of its own side of each budget.

.. list-table::
   :header-rows: 1

   * - Clock
     - Figure
     - SS
     - TT
     - FF
     - Run
   * - ``clk_core``
     - mean arrival at the top's port registers
     - 384.0 ps
     - 294.7 ps
     - 245.1 ps
     - ``zrop-final``
   * - ``clk_core``
     - mean arrival at each partition instance's clock sinks, flat
     - 385.2 to 395.0 ps
     - --
     - --
     - ``make insertion-report``
   * - ``clk_core``
     - partition latency, trunk's last output to the registers, flat without OCV
     - 197.9 to 199.0 ps in the banks, 208.1 ps in the ingress
     - --
     - --
     - ``make insertion-report``
   * - ``clk_core``
     - latest insertion delay, flat with OCV
     - 433.4 ps
     - --
     - 286.9 ps
     - ``make insertion-report``
   * - ``clk_core``
     - skew of all registers and SRAM clock pins, flat with OCV
     - 90.2 ps
     - --
     - 69.6 ps
     - ``make insertion-report``
   * - ``clk_ring``
     - mean arrival at the ring node's port registers
     - 67.3 ps
     - 50.9 ps
     - 41.9 ps
     - ``zrop-final``

The top's trunk reaches the five partition clock pins within 1.3 ps at SS, routed and extracted, after the final
stage's clock trim, and each partition builds its own tree to 200 ps. The trim sets the top's flops at the pin
latency plus the partitions' mean latency as routed, which is 199.2 ps in the bank and 209.5 ps in the ingress
(slow corner, extracted, without derates, from each partition's abstract stage). The two clocks meet only at the
ring crossing, whose paths are bounded to one core period without clock latency and have no hold check.

Resets
------

``rst_core_n`` and ``rst_ring_n`` are active low, asserted asynchronously and released through a synchronizer in
their own domain. Each resets its own domain alone, and the chip needs no order between them. A reset pulse must
cover at least one rising edge of its clock, and the clock must run through the reset, because every flop but the
synchronizers resets synchronously. The reset pins carry a maximum delay of one core period and no hold check.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
   * - ``rst_core_n`` low
     - From the first ``clk_core`` edge, ``hitN_ready`` and ``readout_valid`` are low. Every sample is emptied,
       the tile tag returns to 0, the core registers and counters are reset and a readout in progress is
       abandoned. The ring node answers requests to this node with the error flag.
   * - ``rst_core_n`` high again
     - ``hitN_ready`` rise together after edge 7, and the first hit can be taken at edge 8, in tile 0. A ring
       request that was waiting when the reset ended is answered with the error flag and not executed.
   * - ``rst_ring_n`` low
     - From the first ``clk_ring`` edge, ``ring_out_valid`` is low and ring beats are not taken. A request held
       by the node is abandoned without a response, and a write already in the core may or may not take effect.
       Tiles continue.
   * - ``rst_ring_n`` high again
     - The node takes and passes beats from edge 4. Its first response never carries the result of a request
       from before the reset.

The ray-intersection units must restart their tile count on the same core reset, so that their first tile after
it carries tag 0. Otherwise a ring write to ``TILE_TAG`` realigns the block. In ``scan_mode`` the synchronizers
are bypassed.

Scan
----

There are 16 chains, each in one clock domain and one level, so no lockup latch is needed. The chip's test
controller holds ``scan_en``, ``scan_mode`` and ``scan_in`` low in function mode. In shift mode it holds
``scan_en``, ``scan_mode``, ``rst_core_n`` and ``rst_ring_n`` high and runs both clocks at 100 MHz. The top's
scan pins then take 3.0 ns of input and output delay. The kit's scan flop has only an inverted output, so a chain
of an odd number of flops inverts the pattern.

.. list-table::
   :header-rows: 1

   * - ``scan_in``, ``scan_out`` bit
     - Chain
     - Clock
     - Flops
     - Pattern out
   * - 2b, 2b + 1 (b = 0 to 3)
     - bank b, chains 0 and 1
     - ``clk_core``
     - 1,091 and 1,092
     - inverted on 2b
   * - 8 to 10
     - ingress, chains 0 to 2
     - ``clk_core``
     - 1,302 each
     - as shifted in
   * - 11 to 14
     - top core logic
     - ``clk_core``
     - 1,321 each
     - inverted
   * - 15
     - ring node
     - ``clk_ring``
     - 128
     - as shifted in

The chains hold 18,050 flops, as stitched by each level's placement and ordered by clock leaf in its clock-tree
stage, and none is longer than the specification's 1,350 flops. The longest chain takes 13.2 us to load at
100 MHz. Every flop of all 16 chains was shifted through in simulation on the routed netlists (``make scan-shift``).

Register ring
-------------

The block is one node of the daisy-chained register ring on ``clk_ring``. ``ring_in_*`` comes from the previous
node and ``ring_out_*`` goes to the next, with 1.6 ns of input and output delay. ``ring_node_id`` is a static
strap that sets this node's address. Every beat that the node does not take leaves one ``clk_ring`` cycle after it
arrived. The packet, the response time and the register map are in *Saltation-ZROP interface*, Register ring.

Port budgets
------------

The partition SDCs of function and shift mode are the budgets that integration receives for the partitions.
They are derived in *Partition port budgets* and did not change in release 1.1. The top's own SDCs give the
block's I/O budgets above. *Partition port budgets*, In flat timing, compares them with release 1.1's routed
levels in flat timing (``make port-budgets``).

Hand-off views
--------------

``make handoff`` writes one folder for each level under ``build/handoff``, with a manifest that records the
commit, a checksum of every source and how each file was made. For release 1.1 it was run on the release build,
and each manifest names commit 272c4c0 with uncommitted changes (the sign-off figures that ``--record`` wrote).

.. list-table::
   :header-rows: 1

   * - View
     - Partitions
     - Top
   * - GDS
     - copy of the routed stream. The SRAM is an empty cell, because the kit ships no layout for it.
     - copy of the routed stream, which holds the partitions' layouts merged by the stream stage. The manifest
       checks each partition's shape and instance count against its own GDS.
   * - LEF abstract
     - from the flow's abstract stage, supply pins on M6
     - ``write_abstract_lef`` on the routed database, supply pins on M9
   * - Liberty, SS, TT and FF
     - from the flow's abstract stage, on the routed database and its SPEF
     - ``write_timing_model``, one corner a session, on the routed database and its SPEF, no driver on the clock
       ports and no derates, which are left to the chip
   * - Verilog, logical
     - copy of the final netlist, without taps, fill, decap or supply pins
     - the same
   * - Verilog, physical
     - ``write_verilog -include_pwr_gnd``, with taps, fill, decap and supply pins
     - the same
   * - SPEF
     - copy of the final extraction
     - the same
   * - SDC, ``func`` and ``shift``
     - the level's constraints read on the routed database and written by ``write_sdc``, with propagated clocks
     - the same

The kit has one set of extraction rules, so one SPEF serves every corner, and the three Liberty views all read
it. In the written SDCs the port delays count from the clock pin of the register nearest the mean clock arrival.

Estimates
---------

Some figures rest on models that are not sign-off quality, and are estimates:

- Everything that passes through an SRAM rests on its typical-only Liberty view, derated by 10% early and late at
  every corner: the bank's read path, the hold at the SRAM inputs, the SRAM clock pins in the skew, the bank's
  Liberty views and the SRAM's 4.7 mW.
- The top's own sign-off (``zrop-final``) sees the partitions only through their abstracts. Its timing, its
  clock latency and its IR drop, which takes the partitions' power from their own runs, are estimates, and so
  are the top's Liberty views.
- Flat timing and the insertion report read the partitions' own netlists and parasitics. They rest on the SRAM
  view alone.
- The pin-matching figure of the top's trunk comes from the final stage's own extraction, with the partitions'
  abstracts.

Open items
----------

Release 1.0's two open items, the chains of the ingress (1,302 flops) and of the top (1,321 flops) against 1,300
a chain, are closed. The specification now bounds a chain at 1,350 flops (*Saltation-ZROP specification*, Scan and
clock gating), and the own floorplan check holds every level to it (``make check-floorplan``).

The flat skew, which read 102.9 ps at SS with OCV in an earlier build of release 1.1 (commit 58f640f), is
90.2 ps in this run against 100 ps (``make insertion-report``). Its early end was a top slice flop, and the flow of
commit 76efebc aims the top's flops at the partitions' routed mean latency instead (Clocks above). Release 1.1 has
no open item.

The mid street is 11.976 um wide against the 12 um allowed, read from the top's placed database. The flat check
of the port budgets shows the top over its share at some ports and below zero for hold at others (*Partition port
budgets*, In flat timing). No flat slack is negative there, so these are not open items.
