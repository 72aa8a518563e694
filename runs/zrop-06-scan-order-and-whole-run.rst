Scan order by clock leaf, and the whole sign-off run
====================================================

This record covers a trial of the top's scan chains ordered by clock leaf, which was taken out of the flow again,
and the whole ``make signoff`` from a clean clone that followed. The flow of that run is the one that the trial
top of *Stations in their streets and the clock trimmed on the routed top* used.

Scan order by clock leaf
------------------------

The chains are stitched along the core after global placement, before the tree exists. At the clock-tree stage
of the clean run of 23 December, nearly every hold repair was on a scan link: of the 3,830 hold buffers placed
there, 3,070 were the last buffer in front of a flop's ``SI`` pin. Two flops on different leaves of the top's
deep tree see the skew and the OCV of the tree below their common branch, and a link from ``QN`` to the next
``SI`` has no logic to absorb it.

Commit 835f385 added a step at the end of the top's clock-tree hook, ahead of timing repair. Each chain kept its
flops and its ports and visited them leaf by leaf: the leaves in the order of their flops' mean place on the
stitched chain, each leaf's flops in their stitched order. It wrote the new order beside the database, and the
scan shift simulation read that table for the routed top. The trial ran the top from the clean run's placed
database through the clock-tree, global-route, detailed-route and final stages, at 8 threads as the flow does::

   SCAN ORDER chain 0 (scan_in[11]): 1321 flops on 131 leaves
   SCAN ORDER chain 3 (scan_in[14]): 1321 flops on 169 leaves
   SCAN ORDER chain 4 (scan_in[15]): 128 flops on 16 leaves
   SCAN ORDER links between two leaves: 4373 stitched, 644 by leaf
   [INFO RSZ-0046] Found 438 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 511 hold buffers.

==============================================  ======================  ======================
Top, clock-tree and global-route stages         stitched order          ordered by leaf
==============================================  ======================  ======================
links between two leaves                        4,373                   644
hold endpoints before repair (10 ps margin)     3,114                   438
worst hold before repair                        -18.5 ps                -13.9 ps
hold TNS before repair                          -6,009 ps               -517 ps
hold buffers after the clock-tree stage         3,830                   511
hold buffers after global route                 3,916                   521
setup after the clock-tree stage                +13.3 ps                +13.3 ps
HPWL after legalization                         159,592 um              163,654 um
routed wire length                              185,324 um              189,146 um
==============================================  ======================  ======================

The stitched column is the clean run of 23 December, whose top was routed at 8 threads from the same placed
database. Ordering by leaf took 87% of the hold buffers out for 2% more wire.

The final stage then stopped in its second clock-trim round::

   ECO clock_again: 121 cells new, resized or moved; 140 nets routed again
   [ERROR DRT-1231] Pin g_channel\[1\].u_s1/u_lane.spare_data\[61\]$_DFFE_PP_/SE does not have access point

The first round neither moved that flop nor its neighbours in the row, and after it each of the 80,264
connected pins of the top's standard cells had a preferred access point in the database. The router's own pin
access in the second round also reported none without one (``#stdCellPinNoAp = 0``) before the error. The
database of the second round was not written, so what changed around the flop in that round was not seen. The
padding of new cells (724d908) prevents the case seen before, a new hold buffer beside an old flop; it did not
prevent this one.

A second trial of the final stage, on the same routed database, caught the error inside the ECO round: it read
the pin's name from the stage's log, moved that cell by one site to the side where its row had room, took the
wires off its nets and routed again. The second clock round then completed, and so did the repair round and the
stage::

   ECO clock_again: g_channel\[1\].u_s1/u_lane.spare_data\[61\]$_DFFE_PP_/SE had no access point (attempt 0); gaps 324 and 54, now at 60696 130680
   ECO clock_again: setup 41.0 ps, hold -8.1 ps, 0 slew and 0 capacitance violations
   [INFO RSZ-0032] Inserted 68 hold buffers.

==============================================  ======================  ======================
Top, final stage (flow's report)                stitched order          ordered by leaf
==============================================  ======================  ======================
setup WNS at SS                                 +49.1 ps                +38.7 ps
hold WNS at FF                                  +7.1 ps                 +10.1 ps
hold buffers at the top                         4,345 (8.1% of area)    589 (1.2% of area)
top cells, without fill and taps                26,327                  22,652
partition clock pins after the clock rounds     11.1 ps apart           14.7 ps apart
top flops after the clock rounds (late, SS)     378.3 to 407.0 ps       381.3 to 414.8 ps
==============================================  ======================  ======================

The stitched column is the trial top of the previous record, on the clean run's routed top; the flow of the
whole run below builds the same. The share of hold buffers is that of the top's own cell area, as the flow
reports it; the own target is judged flat, over both levels.

The own flat scripts were run on the trial top, with the partitions' sign-off runs of the clean run and the
top's parasitics from ``signoff run --only parasitics``; sign-off did not judge it otherwise.

==============================================  ======================  ======================
Flat, both levels                               stitched order          ordered by leaf
==============================================  ======================  ======================
func setup at SS                                +59.7 ps                +45.4 ps
hold at FF, func and shift                      +6.6 ps                 +4.8 ps
insertion at SS with OCV                        421.5 ps                428.4 ps
skew at SS with OCV (limit 100 ps)              89.9 ps                 97.9 ps
skew at SS without OCV                          38.5 ps                 45.0 ps
skew at FF with OCV, for the record             67.5 ps                 77.8 ps
==============================================  ======================  ======================

Both tops pass, but the order by leaf leaves 2 ps of the skew limit. Its worst flat hold is from the port
``hit2_data[48]`` to a skid register in the ingress, which follows the ingress's clock pin and not the scan
order. Its partition clock pins came out further apart, with bank 0's pin 14.7 ps after the earliest, so the
order by leaf needs the clock trim to land the pins closer before it can replace the stitched order. Both
changes alter the top's clock-tree and final stages, and the whole run below had started on the stitched order
(d93cc5b) before the retry was seen to work, so neither is in the flow. The order by leaf is commit 835f385. The
retry was written in the trial's copy of flow/scripts/final_zrop.tcl and is not committed: it put the ECO round's
``detailed_route`` in a loop of at most five tries, and on ``DRT-1231`` took the last pin name from the stage's
log, moved that cell one site (54 nm) towards a row gap of at least two sites, destroyed the wires of its nets
between ``global_route -start_incremental`` and ``-end_incremental``, and ran ``pin_access`` again. Reading the
name from the log is fragile; a committed version should find the pin from the database instead.

The whole run
-------------

``make signoff`` was started at 06:48 UTC on a clean clone of commit d93cc5b, with an empty ``build/`` (a link to
a cache folder), an empty ``HOME`` and the pinned thread counts (four a partition, eight for the top). It ended
at 09:18 UTC with every step passing.

- Both partitions were rebuilt. Their final DEFs, netlists, LEFs and Liberty views are byte for byte those of the
  databases signed off on 22 December, and so are the top's placed and clock-tree databases those of the clean
  run of the previous record. The top's global route gave the same figures as there.
- The top's final stage ran both clock rounds and the repair round, and completed::

     TRIM before: partition pins 176.7 198.2 191.8 198.0 173.7 ps, spread 24.5 ps
     TRIM clock_again: partition pins 202.6 198.2 193.7 198.1 191.4 ps, spread 11.1 ps
     TRIM clock_again: 5287 top flops 378.3 to 407.0 ps, mean 395.6 ps
     ECO repair: 430 cells new, resized or moved; 860 nets routed again
     slow: setup WNS 48.8 ps, TNS 0.0 ps, hold WNS 22.6 ps, TNS 0.0 ps
     fast: setup WNS 278.7 ps, TNS 0.0 ps, hold WNS 7.0 ps, TNS 0.0 ps
     hold buffers 4345, 8.1% of cell area; SLVT 13.2% of cells

- Sign-off, with ``--record``::

     SIGNOFF PASS zrop_bank-final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS zrop_ingress-final: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS zrop-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

  The partitions' figures equal those already in ``signoff.csv``. The top's are new: setup +48.8 ps at SS, hold
  +7.0 ps, IR drop 1.58%, 272.3 mW. ``lock`` had nothing to compare in the clone, which has no locked limits
  beside it; ``signoff lock`` in the project's own folder passed.
- The own scripts::

     SCAN-SHIFT PASS zrop: 16 chains, 18050 flops
     LATENCY worst 11 cycles, limit 13
     RESET-X PASS after 158 core and 44 ring cycles
     CHECK FLOORPLAN zrop_bank: 5 passed, 0 failed
     CHECK FLOORPLAN zrop_ingress: 3 passed, 0 failed, 1 open
     CHECK FLOORPLAN zrop: 6 passed, 0 failed, 1 open
     FLAT-TIMING PASS zrop (final)
     INSERTION PASS zrop: insertion 421.5 ps, skew 89.8 ps
     OWN-CHECKS PASS: 7 passed, 0 failed

  Flat timing gives func setup +56.5 ps at SS and hold +6.5 ps at FF in both modes; the excerpts in
  ``runs/excerpts`` are from this run. The own targets: hold buffers 6.67% of cell area flat, SLVT 13.1%, IR drop
  2.39% together, utilization 53.3% and 50.9% on the final databases, and the widest plain channel 11.98 um. The
  two open items are the chains of the ingress (1,302 flops each) and of the top's core (1,321 each), listed in
  ``signoff/pending``.

The run's own reports name "commit d93cc5b with uncommitted changes": the one change is ``runs/signoff.csv``,
which sign-off's ``--record`` had just written.

Release
-------

``signoff run --release`` was run on the same build and checkout, each level into a folder of its own
(``build/signoff/LEVEL-release``), the partitions at four threads and the top at eight::

     SIGNOFF PASS zrop_bank-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS zrop_ingress-final: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
     SIGNOFF PASS zrop-final: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Each report gives ``release: true`` and the verdict PASS. The top's figures equal those of ``zrop-final`` above.
Commit d93cc5b carries the annotated tag ``v1.0``. ``make handoff`` then built every view of the three levels from
the same build, with their manifests.

Worst paths of the whole run
----------------------------

The three worst setup paths at SS and hold paths at FF of each mode, from the sign-off runs of the whole run
(``make worst-paths``).

::

   ``zrop_bank``, sign-off run ``zrop_bank-final`` (signoff 1.6d, verdict PASS).
   Its report.json holds no date or commit and was written 2026-12-23 08:31 UTC.

   =====  ========  ========  ==========================================  ===================================  ==========
   Mode   Check     Group     Start point                                 End point                            Slack (ps)
   =====  ========  ========  ==========================================  ===================================  ==========
   func   setup SS  clk_core  ``u_issue.u_input.out_data[72]$_DFFE_PP_``  ``u_queue.entry_key[32]$_DFFE_PP_``       214.8
   func   setup SS  clk_core  ``u_issue.u_input.out_data[72]$_DFFE_PP_``  ``u_queue.entry_key[33]$_DFFE_PP_``       215.0
   func   setup SS  clk_core  ``u_issue.u_input.out_data[72]$_DFFE_PP_``  ``u_queue.entry_key[35]$_DFFE_PP_``       215.4
   func   hold FF   clk_core  ``u_rmw.fetch_key[26]$_DFF_P_``             ``u_rmw.data_key[26]$_DFF_P_``             12.5
   func   hold FF   clk_core  ``u_rmw.data_key[38]$_DFF_P_``              ``u_rmw.read_data[38]$_DFF_P_``            15.6
   func   hold FF   clk_core  ``u_rmw.fetch_key[35]$_DFF_P_``             ``u_rmw.data_word[17]$_DFF_P_``            16.5
   shift  setup SS  clk_core  ``u_rmw.read_data[5]$_DFF_P_``              ``read_data[5]``                         6429.4
   shift  setup SS  clk_core  ``u_rmw.read_data[2]$_DFF_P_``              ``read_data[2]``                         6461.3
   shift  setup SS  clk_core  ``u_rmw.read_data[11]$_DFF_P_``             ``read_data[11]``                        6463.0
   shift  hold FF   clk_core  ``u_rmw.fetch_key[26]$_DFF_P_``             ``u_rmw.data_key[26]$_DFF_P_``             12.5
   shift  hold FF   clk_core  ``u_rmw.data_key[38]$_DFF_P_``              ``u_rmw.read_data[38]$_DFF_P_``            15.6
   shift  hold FF   clk_core  ``u_rmw.fetch_key[35]$_DFF_P_``             ``u_rmw.data_word[17]$_DFF_P_``            16.5
   =====  ========  ========  ==========================================  ===================================  ==========

   Paths in the reports: func setup 5 (clk_core); func hold 5 (clk_core); shift setup 5 (clk_core); shift hold 5 (clk_core).


   ``zrop_ingress``, sign-off run ``zrop_ingress-final`` (signoff 1.6d, verdict PASS).
   Its report.json holds no date or commit and was written 2026-12-23 08:35 UTC.

   =====  ========  ========  ==========================================  ====================================================  ==========
   Mode   Check     Group     Start point                                 End point                                             Slack (ps)
   =====  ========  ========  ==========================================  ====================================================  ==========
   func   setup SS  clk_core  ``bank_ready[3]``                           ``u_xbar.g_bank[3].u_output.out_data[43]$_DFFE_PP_``       168.6
   func   setup SS  clk_core  ``bank_ready[3]``                           ``u_xbar.g_bank[3].u_output.out_data[47]$_DFFE_PP_``       168.9
   func   setup SS  clk_core  ``bank_ready[3]``                           ``u_xbar.g_bank[3].u_output.out_data[41]$_DFFE_PP_``       169.3
   func   hold FF   clk_core  ``u_coalescer.head_slot[3][10]$_DFFE_PP_``  ``u_coalescer.head_slot[0][6]$_DFFE_PP_``                   15.4
   func   hold FF   clk_core  ``u_coalescer.pend_key[1][47]$_DFF_P_``     ``u_coalescer.e1_key[3][9]$_DFFE_PP_``                      15.5
   func   hold FF   clk_core  ``u_coalescer.resolve_key[1][30]$_DFF_P_``  ``u_coalescer.resolve_key[3][31]$_DFF_P_``                  16.5
   shift  setup SS  clk_core  ``bank_ready[3]``                           ``u_xbar.g_bank[3].u_output.out_data[43]$_DFFE_PP_``      6362.6
   shift  setup SS  clk_core  ``bank_ready[3]``                           ``u_xbar.g_bank[3].u_output.out_data[47]$_DFFE_PP_``      6362.9
   shift  setup SS  clk_core  ``bank_ready[3]``                           ``u_xbar.g_bank[3].u_output.out_data[41]$_DFFE_PP_``      6363.3
   shift  hold FF   clk_core  ``scan_in[1]``                              ``u_coalescer.resolve_key[2][19]$_DFF_P_``                   4.4
   shift  hold FF   clk_core  ``u_coalescer.head_slot[3][10]$_DFFE_PP_``  ``u_coalescer.head_slot[0][6]$_DFFE_PP_``                   15.4
   shift  hold FF   clk_core  ``u_coalescer.pend_key[1][47]$_DFF_P_``     ``u_coalescer.e1_key[3][9]$_DFFE_PP_``                      15.5
   =====  ========  ========  ==========================================  ====================================================  ==========

   Paths in the reports: func setup 5 (clk_core); func hold 5 (clk_core); shift setup 5 (clk_core); shift hold 5 (clk_core).


   ``zrop``, sign-off run ``zrop-final`` (signoff 1.6d, verdict PASS).
   Its report.json holds no date or commit and was written 2026-12-23 08:59 UTC.

   =====  ========  ==========  =====================================================  ======================================================  ==========
   Mode   Check     Group       Start point                                            End point                                               Slack (ps)
   =====  ========  ==========  =====================================================  ======================================================  ==========
   func   setup SS  clk_core    ``readout_ready``                                      ``g_channel[2].u_slice.u_out_gate.u_icg``                     48.8
   func   setup SS  clk_core    ``readout_ready``                                      ``g_channel[3].u_slice.count[2]$_SDFF_PN0_``                  49.7
   func   setup SS  clk_core    ``readout_ready``                                      ``g_channel[1].u_slice.u_out_gate.u_icg``                     62.7
   func   hold FF   clk_core    ``u_tile_ctrl.force_close$_SDFF_PN0_``                 ``u_regs.g_counter[0].value[18]$_SDFF_PP0_``                   7.0
   func   hold FF   clk_core    ``g_channel[0].u_slice.g_entry[8].value[29]$_DFF_P_``  ``g_channel[0].u_slice.g_entry[10].value[28]$_DFF_P_``         9.9
   func   hold FF   clk_core    ``g_channel[0].u_slice.g_entry[9].value[57]$_DFF_P_``  ``g_channel[0].u_slice.g_entry[0].value[61]$_DFF_P_``         10.0
   shift  setup SS  path delay  ``core_rst_n$_DFF_P_``                                 ``u_ring_node.u_core_ready_sync.sync_stage1$_DFF_P_``        787.4
   shift  setup SS  path delay  ``u_cdc.response_data[0]$_SDFFCE_PN0P_``               ``u_ring_node.data_q[0]$_DFFE_PP_``                          971.9
   shift  setup SS  path delay  ``u_cdc.response_data[15]$_SDFFCE_PP0P_``              ``u_ring_node.data_q[15]$_DFFE_PP_``                         972.9
   shift  hold FF   clk_core    ``u_tile_ctrl.force_close$_SDFF_PN0_``                 ``u_regs.g_counter[0].value[18]$_SDFF_PP0_``                   7.0
   shift  hold FF   clk_core    ``g_channel[0].u_slice.g_entry[8].value[29]$_DFF_P_``  ``g_channel[0].u_slice.g_entry[10].value[28]$_DFF_P_``         9.9
   shift  hold FF   clk_core    ``g_channel[0].u_slice.g_entry[9].value[57]$_DFF_P_``  ``g_channel[0].u_slice.g_entry[0].value[61]$_DFF_P_``         10.0
   =====  ========  ==========  =====================================================  ======================================================  ==========

   Paths in the reports: func setup 15 (path delay, clk_core, clk_ring); func hold 10 (clk_core, clk_ring); shift setup 15 (path delay, clk_core, clk_ring); shift hold 10 (clk_core, clk_ring).
   Warning in the func setup, func hold reports: ``[WARNING STA-1010] No common period was found between clocks clk_core and clk_ring.``
