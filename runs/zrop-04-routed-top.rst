Routed top and its sign-off
===========================

The top was taken from placement to GDS on the routed partitions' views (both rebuilt with SLVT trees, see
*Partition clock trees of SLVT buffers, at 200 ps*), with ``make final-zrop`` at eight threads, and judged with
``signoff run signoff/zrop.toml``.

Clock tree and hold
-------------------

The top's flops sit on a deeper tree than the partitions' (about 400 ps at SS), and each scan link from QN to the
next SI has only 29 ps of delay at FF. With the flow's 20 ps hold margin, repair wanted a buffer on nearly every
chain link and stopped at its 20% allowance (RSZ-0060, 7,358 buffers in a trial at 40%). The top now repairs to
10 ps (``FLOW_HOLD_MARGIN``), which the routed bank supports: its flow and sign-off both read 18.0 ps of hold at FF.
The SLVT tree also shortened the top's own branches, and hold before repair went from -50.6 to -27.4 ps::

   TRUNK final: partition pins 197.9 199.3 188.6 194.7 197.0 ps, spread 10.7 ps
   TRUNK final: 5287 top flops, mean 396.5 ps, 385.2 to 409.8 ps, 201.0 ps after the pins against 204.4
   [INFO RSZ-0046] Found 2751 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3782 hold buffers.

The trunk's pin padding had stopped after six rounds with the pins 20 ps apart, since a stage (16 to 20 ps) was
inserted for a pin half a stage early and overshot. A pin is now padded only when three quarters of a stage
early, for up to twelve rounds.

First route and what sign-off found
-----------------------------------

The first detailed route stopped at the clock pin (``DRT-0255``, no path from ``clk_core`` to the trunk's first
buffer): the pin had been placed on a 48 nm grid from x = 0, while the M5 tracks start at 12 nm. The pin now
snaps to the layer's track grid. The next route completed, and sign-off found five faults beside the stale rows
of ``signoff/pending``:

=====================================  ==================================================  ==========================
Finding                                Cause                                               Fix
=====================================  ==================================================  ==========================
``crossings``: 46 unlisted crossings   entries named ``req``, ``ack``; the netlist names   hierarchical names in the
                                       the registers ``u_ring_node.req``, ``u_cdc.ack``     ``[[crossing]]`` entries
``electrical``: 7 pins over 320 ps     S2 of bank 3 placed in the hub, driving bank 3's    repeaters on wires over
slew at SS                             pins 140 um away with an INVx2                      80 um before global route
``slack``: hold -6.1 ps, shift, FF     ``scan_in[14]`` to its first flop, within the       ECO on the routed top
                                       flow's 10 ps margin before routing
``drc``: M6.W.2 (209), M7.W.2 (92)     via stacks under the 0.8 um M8 and 1.6 um M9        at most 4 x 4 cuts
                                       straps left landings up to 0.74 and 1.54 um wide    a stack
``ir``: VDD 3.09% over the top's 2%    with the M9 straps fed along their whole length;    M9 and M8 in groups
                                       with the bumps as sources, 8.5% VDD, 4.4% VSS       (below)
=====================================  ==================================================  ==========================

Power grid
----------

Sign-off fed the grid over the top's M9 pin shapes, which are the straps themselves, so every strap was a source
along its whole length. The top's ``[power]`` now names the bumps as sources: one every 45 um both ways for each
rail, VDD and VSS columns alternating every 22.5 um, each bump feeding its rail's M9 straps under its pad at three
points (``scripts/bump_sources.tcl``). With those sources, one 1.6 um M9 strap a rail dropped 8.5%. Each bank draws
64.5 mW in its own run (the SRAM model's 4.7 mW each, plus the specification's 3 mW each that the locked limits add),
a quarter of the die's 272 mW on a tenth of its area. The kit allows M8 and M9 no wider than 2 um and asks for 1 um
between long straps, so the grid now has groups every 22.5 um of four 1.8 um M9 straps a rail and three 1.8 um M8
straps a rail. An own estimate (the partitions' power only, on the new grid, with sign-off's layer resistances)
gave:

====================================  ==========  ==========
Grid, bumps as sources                VDD         VSS
====================================  ==========  ==========
one M9 strap a rail (sign-off)        8.51%       4.43%
three M9 straps, 4 x 4 via stacks     2.37%       2.03%
five M9 straps at 0.45 um spacing     1.60%       1.68%
four M9 straps, three M8 straps       1.58%       1.33%
====================================  ==========  ==========

Five straps at 0.45 um would break M9.S.8, so four were kept.

ECO on the routed top
---------------------

The top's final stage runs ``flow/scripts/final_zrop.tcl`` after fill: it extracts a copy of the routed database
in a session of its own (extraction drops the router's patches from the database it runs on, and a first trial
that extracted in place crashed the router), repairs slew and hold on those parasitics, legalizes only the new
and resized cells, and routes again only their nets. On the final run::

   ECO before: setup 42.0 ps, hold 3.0 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 200 hold buffers.
   ECO 200 cells new, resized or moved; 400 nets routed again

Results
-------

``zrop-final``, built with the flow of commit 5729560, gives SIGNOFF PASS and is recorded in ``runs/signoff.csv``:

=================================  ==========================================
Figure                             ``zrop-final``
=================================  ==========================================
setup, SS                          +49.0 ps (func), +920.4 ps (shift)
hold, FF                           +10.0 ps (func), +0.5 ps (shift)
IR drop                            1.58% VDD, 1.48% VSS (limit 2%)
clock latency, skew, port skew     347.2 ps, 43.7 ps, 22.5 ps
utilization                        55.4%
power                              272.0 mW, 266.1 mW of it in the partitions
DRC, LVS, routing                  clean (60,340 markers in stock rules)
=================================  ==========================================

The project's own checks on the same databases: flat timing passes (func setup +39.1 ps at SS, hold +8.4 ps at FF,
shift hold +0.5 ps at FF), scan shift passes through all 16 chains (18,050 flops), hold buffers are 6.6% of the flat
cell area, SLVT 13.0% of the cells, and IR drop of top plus partition 2.39% on VDD and 2.29% on VSS. The insertion
delay is 418.4 ps, but the flat skew with OCV is 119.2 ps against 100 ps, and the street between bank 0 and bank 1
is 12.02 um against 12 um. Both stand in ``signoff/pending``.

The flat timing first failed on its own annotation check: with the top's SPEF read after the partitions', 4,487
drivers on nets across a partition's edge had no parasitics. The top's SPEF is now read first, and every driver is
annotated.

The flow's own final report::

   slow: setup WNS 41.3 ps, TNS 0.0 ps, hold WNS 20.1 ps, TNS 0.0 ps
   fast: setup WNS 267.7 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
   cells 25899, 3896.6 um2, macros 42776.4 um2, core 84457.2 um2, utilization 55.3%
   hold buffers 4129, 7.7% of cell area; SLVT 12.4% of cells

Global route ended with no overflow on any layer (M2 15%, M3 16.5%), and detailed route with no violation in
8.5 minutes.

Left as found: the S2 stations and readout slices of banks 1 to 3 were placed in the hub rather than in the south
street in front of their banks, as the floorplan plan has them, so their wires to the banks run up to 140 um and
now carry repeaters. Region constraints for them were not tried.
