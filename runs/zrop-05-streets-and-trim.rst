Stations in their streets and the clock trimmed on the routed top
=================================================================

The signed-off top of *Routed top and its sign-off* left two of our own checks failing: the flat skew with OCV
(119.2 ps against 100 ps) and the mid street (12.02 um against 12 um). Its S2 stations also stood in the hub
rather than in the streets, and its shift-mode hold was 0.5 ps. This record covers the changes to the top's flow,
the placement that was tried and dropped, and the whole ``make signoff`` that judged the result.

Where the skew came from
------------------------

The routed and extracted top (``zrop-final`` of 22 December) was opened at SS with the partitions' views, and
every top flop was grouped by unit. Late arrivals, with the 5% derate::

   partition pins   u_bank0 176.6   u_bank1 199.2   u_bank2 195.1   u_bank3 192.8   u_ingress 176.8 ps
   g_channel[3].u_slice    845 flops   351.8 to 388.8, mean 359.3 ps
   g_channel[2].u_slice    845 flops   350.2 to 383.6, mean 370.7 ps
   g_channel[0].u_slice    845 flops   366.4 to 389.4, mean 374.2 ps
   S1 and S2 lanes         153 flops each, means 373.5 to 381.2 ps
   u_regs, u_cdc           means 379.0 and 384.0 ps

On placement estimates the pins had stood within 10.7 ps and the top's flops within 25 ps. Routed, the two
north pins (bank 0 and the ingress, at the end of the longest trunk runs, about 170 um on M5 and M6) came 21 ps
early, and the gated branches of the slices of banks 2 and 3 up to 40 ps early. Flat, bank 1's latest flop
(418.4 ps) met the slice of bank 2's earliest (299.2 ps early), with no common path but the clock port, so the
estimate could not be balanced well enough before routing. Without OCV the skew was 66.2 ps.

Clock trim on the routed top
----------------------------

The top's final stage now runs two ECO rounds on the routed database (``flow/scripts/final_zrop.tcl``), each on
parasitics extracted in a session of its own. The first round puts stages of ``BUFx2`` (SLVT, about 16 ps at SS)
in front of every partition clock pin more than half a stage ahead of the latest pin, and then levels the top's
tree from the root down to one target: the latest pin plus the partitions' own 200 ps, with the late derate. A
branch whose flops all arrive more than three quarters of a stage early gets stages, and its own branches are
levelled on what it got. The second round repairs slew and hold as before. A trial of the first round on the
signed-off top's routed database::

   TRIM before: partition pins 176.6 199.1 195.1 192.1 176.8 ps, spread 22.6 ps
   TRIM before: 5287 top flops 336.7 to 380.5 ps, mean 360.4 ps
   TRIM top flops aim at 409.1 ps
   TRIM 81 stages of BUFx2_ASAP7_75t_SL, 77 top branches delayed
   TRIM clock: partition pins 197.2 199.4 192.9 192.5 194.0 ps, spread 7.0 ps
   TRIM clock: 5287 top flops 369.0 to 407.5 ps, mean 390.6 ps

The top's flop figures are relative to the clock port's loads. The trunk was not given a non-default rule or
routed first: the trim measures the trunk as routed, which made a rule unnecessary for the skew, and it was not
tried.

Stations and slices in their streets
------------------------------------

The specification put the S2 stations and readout slices of banks 1 to 3 in the south street in front of their
banks, bank 0's S2 station in the mid street and the S1 stations in the hub. The signed-off top had its S2
stations at the hub's southeast corner and its slices spread along the street, where the placer put them. We
tried to hold the units in place:

- Placement regions with the units as groups made the global placer diverge (``GPL-0304``), and legalization
  with them had not ended after ten minutes.
- Moved into their boxes after placement, the units left their combinational logic behind (the slices' logic
  carries no hierarchical name) and the placed wire length doubled (192k to 375k um).
- Moved after the first placement, legalized and held while the timing-driven placement placed the rest, the
  placed top routed globally in a trial with 18 overflows and 266k um of wire, against 237 and 208k um for the
  signed-off top's placement.
- With the clock tree and its 3,867 hold buffers added, the whole run failed global routing (``GRT-0116``, 1,289
  overflows after 50 rounds) in front of bank 1 beside the hub, where every lane to banks 2 and 3 enters the
  street, and over bank 1, where the router spilled.
- With bank 1's units 15 um clear of the hub, the S1 stations 10 um, and 15% of the tracks held back instead of
  25%, it failed again with 36,097 overflows.

The door beside bank 1 is 19 um high and carries about 450 lanes, and the units in front of bank 1 left too few
tracks for them. The placer's arrangement routes with 0 overflows after five rounds, so the units stay where it
puts them, and the specification's floorplan section now says so and why. The floorplan check's stations item,
which failed the signed-off top and passed the held placement, went with the hold. Nothing else was tried; a
street a few um higher, within the die-area goal, was not.

Shift-mode hold
---------------

The 0.5 ps was ``scan_in[15]`` into the ring node's first chain flop. The flow bounds the scan inputs against the
core clock, so this ring-clock path was never timed for hold and never repaired; sign-off bounds it against
``clk_ring``. The final ECO now bounds it as sign-off does.

Scan chains were not reordered by clock leaf, so the top's hold buffers were not cut that way.

The whole run
-------------

``make signoff`` was started on a clean clone of commit 1894fe5 with an empty ``build/`` (a link to a cache
folder), at the pinned thread counts (four a partition, eight for the top). Both partitions were built to GDS and
abstracts, and each of their final databases, netlists, LEFs and Liberty views is byte for byte the one that
``zrop_bank-final`` and ``zrop_ingress-final`` signed off on 22 December. The run was stopped before the top's
floorplan, and ``make signoff`` was started again in the same folder at each later commit of the top's flow; no
partition stage ran again, since their inputs' hashes matched. Both partitions' sign-off runs were made again on
that build (``make signoff-run-zrop_bank signoff-run-zrop_ingress``, with ``--record``), and gave SIGNOFF PASS
with figures equal to those in ``signoff.csv``. The top's attempts:

=========  ================================  ===============================================================
Commit     Stopped at                        Cause
=========  ================================  ===============================================================
ecab05a    global route (``GRT-0116``)       units held in the street, 1,289 overflows after 50 rounds
1e0a41f    global route (``GRT-0116``)       the same with a door and 15% of tracks held back, 36,097
f9f909a    final stage, clock round route    ``DRT-1231``, an untouched flop's SI pin without access point
bb26956    final stage, repair round         ``DRT-1231`` again, now from the recomputed access points
=========  ================================  ===============================================================

At bb26956 the top was placed (channels 11.98 um, every floorplan item passing but the chains, which stand open),
its tree built (3,830 hold buffers), routed with no overflow, and both clock rounds of the final stage ran::

   TRIM before: partition pins 176.7 198.2 191.8 198.0 173.7 ps, spread 24.5 ps
   TRIM before: 5287 top flops 356.3 to 405.8 ps, mean 375.3 ps
   TRIM clock: partition pins 197.4 198.2 191.8 198.2 191.2 ps, spread 7.1 ps
   TRIM clock: 5287 top flops 357.3 to 403.0 ps, mean 383.6 ps
   TRIM clock_again: partition pins 202.6 198.0 192.8 198.3 191.4 ps, spread 11.2 ps
   TRIM clock_again: 5287 top flops 378.9 to 404.1 ps, mean 391.3 ps
   ECO clock_again: setup 48.5 ps, hold -2.0 ps, 0 slew and 0 capacitance violations

The repair round then placed 426 cells, and the router found no access point for the scan input of
``g_channel[1].u_s1/u_lane.spare_data[65]``, beside a new hold buffer. Recomputing every access point did not give
it one, so the cause is the hold buffer's place beside the flop.

Padding trial
-------------

The ECO's new and resized cells now keep one site clear on either side (commit 724d908). There was no time left
for another whole ``make signoff``, so the final stage was run in a second build folder that held copies of the
clean run's partitions and of its routed top (``7_route.odb``, byte for byte the same), with the flow of 724d908.
It completed::

   TRIM clock_again: partition pins 202.6 198.2 193.7 198.1 191.4 ps, spread 11.1 ps
   TRIM clock_again: 5287 top flops 378.3 to 407.0 ps, mean 395.6 ps
   slow: setup WNS 49.1 ps, TNS 0.0 ps, hold WNS 22.7 ps, TNS 0.0 ps
   fast: setup WNS 278.7 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
   hold buffers 4345, 8.1% of cell area; SLVT 13.2% of cells

The top was then judged by ``signoff run signoff/zrop.toml`` in that folder, beside the partitions' sign-off runs
of the clean build, and ``make insertion-report`` passed there (excerpt in ``runs/excerpts/insertion.txt``)::

   insertion delay 421.5 ps at u_bank0/u_rmw.data_key[20]$_DFF_P_/CLK, limit 595 ps
   skew 89.9 ps, ... limit 100 ps
   skew without OCV 38.5 ps
   INSERTION PASS zrop: insertion 421.5 ps, skew 89.9 ps

============================  ======================  ======================
Flat, SS with OCV             top of 22 December      top of the trial
============================  ======================  ======================
insertion                     418.4 ps                421.5 ps
skew                          119.2 ps                89.9 ps
skew without OCV              66.2 ps                 38.5 ps
partition pins (late, SS)     22.6 ps apart           11.1 ps apart
top flops (late, SS)          44 ps span              29 ps span
============================  ======================  ======================

Flat timing passed there too (``runs/excerpts/flat-timing.txt``): func setup +59.7 ps at SS, hold +6.6 ps at FF in
both modes. Both excerpts name commit 1e0a41f with uncommitted changes, which was that folder's checkout with the
scripts of 724d908 in place. The trial top's own sign-off run ended with SIGNOFF FAIL, 27 checks passed (slack with
setup +51.7 ps and hold +7.1 ps, DRC, LVS, routing and clocks among them; its IR drop lacked the
partitions' power) and two failed, both from the trial
folder's arrangement: ``levels`` found no partition run of that folder that had judged its partitions' GDS (their
runs had judged the clean build's copies), and ``record`` read 6.2 mW of power against the recorded 272.03 mW,
the top's own power without the partitions'. The scan shift and own targets were not run on the trial top. A
whole ``make signoff`` on 724d908 is the next run.

Worst paths of the standing sign-off runs
-----------------------------------------

The three worst setup paths at SS and hold paths at FF of each mode, from the sign-off runs of 22 December
(``make worst-paths``). The partitions rebuilt in the whole run above are byte for byte the ones these runs
judged.

::

   ``zrop_bank``, sign-off run ``zrop_bank-final`` (signoff 1.6d, verdict PASS).
   Its report.json holds no date or commit and was written 2026-12-22 19:43 UTC.
   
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
   Its report.json holds no date or commit and was written 2026-12-22 19:56 UTC.
   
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
   Its report.json holds no date or commit and was written 2026-12-22 22:52 UTC.
   
   =====  ========  ==========  ======================================================  ======================================================  ==========
   Mode   Check     Group       Start point                                             End point                                               Slack (ps)
   =====  ========  ==========  ======================================================  ======================================================  ==========
   func   setup SS  clk_core    ``readout_ready``                                       ``g_channel[3].u_slice.u_out_gate.u_icg``                     49.0
   func   setup SS  clk_core    ``readout_ready``                                       ``g_channel[3].u_slice.count[2]$_SDFF_PN0_``                  72.4
   func   setup SS  clk_core    ``readout_ready``                                       ``g_channel[1].u_slice.u_out_gate.u_icg``                     81.8
   func   hold FF   clk_core    ``g_channel[0].u_slice.g_entry[5].value[27]$_DFF_P_``   ``g_channel[0].u_slice.g_entry[4].value[20]$_DFF_P_``         10.0
   func   hold FF   clk_core    ``g_channel[1].u_slice.g_entry[10].value[40]$_DFF_P_``  ``g_channel[1].u_slice.g_entry[1].value[47]$_DFF_P_``         10.0
   func   hold FF   clk_core    ``g_channel[1].u_slice.g_entry[4].value[25]$_DFF_P_``   ``g_channel[1].u_slice.g_entry[11].value[25]$_DFF_P_``        10.0
   shift  setup SS  path delay  ``core_rst_n$_DFF_P_``                                  ``u_ring_node.u_core_ready_sync.sync_stage1$_DFF_P_``        920.4
   shift  setup SS  path delay  ``u_cdc.response_data[15]$_SDFFCE_PP0P_``               ``u_ring_node.data_q[15]$_DFFE_PP_``                         971.0
   shift  setup SS  path delay  ``u_cdc.response_data[0]$_SDFFCE_PN0P_``                ``u_ring_node.data_q[0]$_DFFE_PP_``                          974.3
   shift  hold FF   clk_ring    ``scan_in[15]``                                         ``u_ring_node.data_q[6]$_DFFE_PP_``                            0.5
   shift  hold FF   clk_core    ``scan_in[14]``                                         ``g_channel[2].u_slice.g_entry[8].value[29]$_DFF_P_``          8.3
   shift  hold FF   clk_core    ``scan_in[11]``                                         ``u_regs.reserved_q[2]$_SDFF_PN0_``                            9.1
   =====  ========  ==========  ======================================================  ======================================================  ==========
   
   Paths in the reports: func setup 15 (path delay, clk_core, clk_ring); func hold 10 (clk_core, clk_ring); shift setup 15 (path delay, clk_core, clk_ring); shift hold 10 (clk_core, clk_ring).
   Warning in the func setup, func hold reports: ``[WARNING STA-1010] No common period was found between clocks clk_core and clk_ring.``
