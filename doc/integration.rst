Saltation-ZROP integration notes
================================

Saltation-ZROP is handed to chip integration as three hardened levels: the top ``zrop``, the ingress partition
``zrop_ingress`` (``u_ingress``) and the bank partition ``zrop_bank``, placed four times (``u_bank0`` to
``u_bank3``). The chip places the top as one block. The partitions come with their own views, so that the top can
be opened and timed flat. What the block does at its ports is given in *Saltation-ZROP interface*, and the plan
behind the figures below in *Saltation-ZROP specification*.

These notes describe release 1.0 (tag ``v1.0``, commit d93cc5b). One ``make signoff`` from a clean clone of that
commit rebuilt every level and gave SIGNOFF PASS at each, and the own scripts passed; two misses of the own
floorplan check are listed at the end. Figures name the run that made them. ``zrop_bank-final``,
``zrop_ingress-final`` and ``zrop-final`` are that run's sign-off runs, and the ``make`` targets are the project's
own checks on the same databases.

Outline
-------

The die is a 272.160 x 311.904 um rectangle whose northeast quarter (x > 136.080 um, y > 155.952 um) belongs to
the ray-traversal unit's shared cache. The quarter carries routing blockages on every layer from M1 to M9 and a
placement blockage, and the block has no cell, wire, via or pin in it. The L that remains is 63,666 um2.

.. list-table::
   :header-rows: 1

   * - Instance
     - Origin (um)
     - Size (um)
   * - ``u_ingress``
     - 3.456, 167.040
     - 67.824 x 142.290
   * - ``u_bank0``
     - 72.576, 167.040
     - 61.344 x 135.000
   * - ``u_bank1``
     - 84.240, 20.016
     - 61.344 x 135.000
   * - ``u_bank2``
     - 146.448, 20.016
     - 61.344 x 135.000
   * - ``u_bank3``
     - 208.656, 20.016
     - 61.344 x 135.000

All five partitions are placed in the same orientation (R0). The hub (top logic) fills the south row west of bank 1,
the south street is the 20 um below the bank row, and the mid street the 12 um between the bank row and the north
row. The outline is wider than the plan's 240 um because the ingress as placed is about twice its planned width
(*Saltation-ZROP specification*, Outline).

Pins
----

Signal pins are on the west and south edges of the die, read from the routed top. The north and east edges and
the quarter's edges carry none.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Position (um)
   * - west
     - ``hitN_valid``, ``hitN_ready``, ``hitN_data`` (328)
     - M4
     - y = 191.8 to 305.6, beside the ingress
   * - south
     - ``readout_data[64s+63:64s]`` below slice s (256)
     - M5
     - x = 66.9 to 84.2 (s = 0), 88.1 to 128.0, 146.5 to 179.2, 208.7 to 229.5
   * - south
     - ``readout_valid``, ``readout_ready``
     - M5
     - x = 78.2, 78.4
   * - south
     - ``ring_in_valid``, ``ring_in_data``, ``ring_out_valid``, ``ring_out_data``, ``ring_node_id`` (100)
     - M5
     - x = 39.1 to 48.8
   * - south
     - ``clk_ring``, ``rst_ring_n``, ``clk_core``, ``rst_core_n``
     - M5
     - x = 39.2, 46.5, 48.2, 51.0
   * - south
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out`` (34)
     - M5
     - x = 0.7 to 83.6
   * - top face
     - ``VDD``, ``VSS``
     - M9
     - the M9 straps of the grid (48 and 49 shapes)

Signals of the top route up to M7. Inside the top, the partitions' pins are on M5 at their south edges, and the
ingress's hit pins on M4 at its west edge.

Power
-----

The top's grid carries power on M8 and M9 in groups every 22.5 um, with three 1.8 um M8 straps and four 1.8 um M9
straps a rail in each group. The top's cells reach it from M5 straps every 5.4 um. Each partition's M6 straps are
its supply pins, and via stacks join them to the M9 straps that cross them. There are no supply straps over the
quarter.

The chip must feed the block from bumps on a 45 um pitch for each rail, as the top's IR-drop sign-off assumes.
VDD and VSS columns alternate every 22.5 um, and each bump's 16 um pad feeds its rail's M9 straps under it. That is
30 bumps a rail:

- VDD columns at x = 16.6, 61.6 and 106.6 um, rows at y = 22.5 + 45k um for k = 0 to 6.
- VDD columns at x = 151.6, 196.6 and 241.6 um, rows at y = 22.5, 67.5 and 112.5 um.
- VSS columns 19.7 um east of each VDD column (x = 36.3, 81.3, 126.3, 171.3, 216.3 and 261.3 um), on the same rows.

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
     - 0.81%
     - ``zrop_bank-final``
   * - ``zrop_ingress``
     - 1%
     - 0.26%
     - ``zrop_ingress-final``
   * - ``zrop``
     - 2%
     - 1.58% VDD, 1.48% VSS
     - ``zrop-final``
   * - top and partition together
     - 3%
     - 2.39% VDD, 2.29% VSS
     - ``make own-checks``

The block draws 272.0 mW at SS in the sign-off workload, 266.1 mW of it in the partitions and 64.5 mW in each
bank (``zrop-final``, ``zrop_bank-final``). Every IR run counts 7.7 mW for each of the 32 SRAMs: the 4.7 mW of
the SRAM's own model and the specification's 3 mW, which the locked limits add on top. The specification assumed
3 mW in all, so the drops above are pessimistic for the SRAMs, and the 4.7 mW itself comes from the SRAM's
typical-only view.

Clocks
------

``clk_core`` (850 MHz) and ``clk_ring`` (250 MHz, asynchronous to it) enter on the south edge below the hub.
Both run at 100 MHz in shift mode. The block's I/O budgets (470 ps at the hit ports, 590 ps at the readout, 1.6 ns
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
     - 380.9 ps
     - 293.0 ps
     - 245.0 ps
     - ``zrop-final``
   * - ``clk_core``
     - mean arrival at each partition instance, flat
     - 365.8 to 374.5 ps
     - --
     - 232.0 to 248.9 ps
     - ``make port-budgets``
   * - ``clk_core``
     - latest insertion delay, flat with OCV
     - 421.5 ps
     - --
     - 276.3 ps
     - ``make insertion-report``
   * - ``clk_core``
     - skew of all registers and SRAM clock pins, flat with OCV
     - 89.8 ps
     - --
     - 67.5 ps
     - ``make insertion-report``
   * - ``clk_ring``
     - mean arrival at the ring node's port registers
     - 67.0 ps
     - 50.6 ps
     - 41.6 ps
     - ``zrop-final``

The top's trunk reaches the five partition clock pins within 11.1 ps at SS, routed and extracted, after the
final stage's clock trim, and each partition builds its own tree to 200 ps. The two clocks meet only at the ring
crossing, whose paths are bounded to one core period without clock latency and have no hold check.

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
scan pins then take 3.0 ns of input and output delay. The kit's scan flop has only an inverted output, so some
chains invert the pattern.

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

The chains hold 18,050 flops, and every one was shifted through in simulation on the routed netlists
(``make scan-shift``). The longest chain takes 13.2 us to load at 100 MHz.

Register ring
-------------

The block is one node of the daisy-chained register ring on ``clk_ring``. ``ring_in_*`` comes from the previous
node and ``ring_out_*`` goes to the next, with 1.6 ns of input and output delay. ``ring_node_id`` is a static
strap that sets this node's address. Every beat that the node does not take leaves one ``clk_ring`` cycle after it
arrived, and a request is answered within 24 ``clk_ring`` cycles once an output slot is free. The packet and the
register map are in *Saltation-ZROP interface*, Register ring.

Port budgets
------------

The partition SDCs of function and shift mode are the budgets that integration receives for the partitions.
They are derived, and compared with the routed top in flat timing, in *Partition port budgets*. The top's own SDCs
give the block's I/O budgets above.

Hand-off views
--------------

``make handoff`` writes one folder for each level under ``build/handoff``, with a manifest that records the
commit, a checksum of every source and how each file was made.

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
- Flat timing, the insertion report and the port budgets in flat timing read the partitions' own netlists and
  parasitics. They rest on the SRAM view alone.
- The pin-matching figure of the top's trunk (11.1 ps) comes from the final stage's own extraction, with the
  partitions' abstracts.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Limit
     - Run
   * - scan chains of the ingress
     - three chains of 1,302 flops each; the specification gives the ingress three of the sixteen chains
     - 1,300 a chain
     - ``make check-floorplan-zrop_ingress``
   * - scan chains of the top
     - four core-clock chains of 1,321 flops each; the sixteen scan ports fix the count of chains
     - 1,300 a chain
     - ``make check-floorplan-zrop``

Both stand in the sign-off's open items. Every other target passed in the whole ``make signoff`` of 23 December
(commit d93cc5b), which is release 1.0: flat skew 89.8 ps at SS with OCV against 100 ps, insertion 421.5 ps
against 595 ps, and the mid street 11.98 um against 12 um. The flat check of the port budgets also shows the top
over its share at some ports and below zero for hold at others (*Partition port budgets*, In flat timing). No
flat slack is negative there, so these are not open items.
