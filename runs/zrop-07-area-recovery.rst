Area recovery: scan order by leaf, smaller partitions and the compact top
=========================================================================

This record covers the trials that set release 1.1's flow and the whole ``make signoff`` that signed it off.
Release 1.0 spent 6.67% of the flat cell area on hold buffers, and its north row of the ingress and bank 0 set
the die's width at twice its own.

Hold margin and scan order in the partitions
--------------------------------------------

The partitions' clock-tree stage was run again on release 1.0's placed partitions, with the chains ordered by
clock leaf after the tree is built (commit 87f8218) and the hold-repair margin set on the command line. Ordering
by leaf cut the links between two leaves from 1,193 to 186 in the bank and from 2,528 to 155 in the ingress, but
at the 20 ps margin most scan links still needed a buffer, since a ``QN`` to ``SI`` link within one leaf has
about 29 ps of delay at FF::

   SCAN ORDER links between two leaves: 1193 stitched, 186 by leaf
   [INFO RSZ-0032] Inserted 1715 hold buffers.

==============================================  ==========  ==========
Hold buffers after the clock-tree stage          Bank        Ingress
==============================================  ==========  ==========
stitched order, 20 ps (release 1.0)              2,054       3,136
by leaf, 20 ps                                   1,715       2,759
by leaf, 15 ps                                   451         922
by leaf, 10 ps                                   284         643
by leaf, 5 ps                                    229         --
==============================================  ==========  ==========

Release 1.0 lost 7.5 ps of hold in the bank and 4.6 ps in the ingress between the global-route repair and
sign-off, and flat timing reads a partition's paths up to 6 ps worse than the partition alone. The
specification therefore sets 15 ps, which keeps both losses and cuts the partitions' buffers by three quarters.
The cells grew 6% from the scan netlist in the bank and under 1% in the ingress at that margin, and the
outline allowances were set to those figures.

The compact top on placed partitions
------------------------------------

A trial top was floorplanned in the new arrangement around abstracts written from the new partitions' placed
databases (commit 375cd95's flow, run stage by stage at 4 threads), with release 1.0's timing views. The die came
out at 243.648 x 310.176 um with a 50.1 um hub, ``clk_core`` at x = 74.1 um, and no trunk repeater over a
partition. Global routing ended without overflow::

   Total          2286218        279008           12.20%             0 /  0 /  0
   worst slack max 21.52
   worst slack min 10.02

The guide map showed the crossbar's lanes leaving the ingress north across the mid street and east into the
hub, and the hub's east half nearly empty. No second or third attempt at the arrangement was needed.

The first run of the new flow
-----------------------------

The flow of commit 375cd95 was then run from synthesis on the new partitions and top (``make abstract`` and
``make final-zrop`` in a clone). Both partitions routed, and the top routed globally without overflow (setup
+10.6 ps, hold +9.9 ps at global route). Two faults came out of it.

- The bank's sign-off failed the IR check::

     fail drop/VDD: 1.0849 % (at most 1), 6.84 mV at g_sram[6].u_sram.u_macro (55.004, 84.432)
     fail drop/VSS: 1.1354 % (at most 1), 7.15 mV at g_sram[6].u_sram.u_macro (55.004, 84.048)

  An SRAM is 8.36 um wide, and its M4 supply bars are reached only from the M5 straps on a 5.4 um pitch. In the
  59.184 um bank the east column's SRAMs stood under a single strap pair, where the 61.344 um bank of release 1.0
  had two. The partition grid now searches the M5 offset on the track grid for the most whole pairs over every
  SRAM (commit 4c673a4). An offset of 2.268 um gives two pairs over each.
- The top's final stage stopped in its repair round::

     ECO repair: 117 cells new, resized or moved; 224 nets routed again
     [ERROR DRT-1231] Pin g_channel\[0\].u_slice.g_entry\[1\].value\[5\]$_DFF_P_/SE does not have access point

  On a replay of the earlier trial's failing round, the pin had a preferred access point in the database before
  and after the error, and the router's own pin access reported none without one. The router stops when a
  routing window holds part of a pin but none of its access points, which the database does not show. The
  committed retry (commit 58f640f) therefore moves the cells of pins that the database shows without access,
  computes access again with six points a pin if the router still stops, and as a last step routes every signal
  net again on its guides, once, before the stage fails. A replay showed that the second step alone does not
  clear the error.

The fine trim at the partition pins was replayed on the earlier trial's routed top: the pins went from 14.7 ps
apart to 0.8 ps after routing and extraction, and to 0.6 ps after the repair round, with hold at +10.1 ps.

The whole run
-------------

``make signoff`` was started at 17:35 UTC on a clean clone of commit 58f640f, with an empty ``build/`` (a link to
a cache folder), an empty ``HOME`` and the pinned thread counts. Every level was rebuilt to GDS by 19:48.

- The partitions' clock-tree stages::

     PDN M5 straps at offset 2.268 um, at least 2 pairs over every SRAM
     SCAN ORDER links between two leaves: 1538 stitched, 191 by leaf      (bank)
     [INFO RSZ-0032] Inserted 455 hold buffers.

- The top's final stage stopped twice on ``DRT-1231`` in its second clock round, and the last step of the retry
  completed it. Its repair round then routed at the first try::

     ECO clock_again: detailed_route stopped (DRT-1231), 0 pins without an access point after it
     ECO RETRY: clock_again, pin not in the database, access computed again with 6 points a pin
     ECO clock_again: detailed_route stopped (DRT-1231), 0 pins without an access point after it
     ECO RETRY: clock_again, pin not in the database, the wires of all 22394 signal nets routed again
     ECO clock_again: setup 47.0 ps, hold -3.8 ps, 0 slew and 0 capacitance violations
     TRIM clock_again: partition pins 196.4 199.8 202.9 199.1 190.5 ps, spread 12.4 ps
     TRIM clock_fine: partition pins 202.8 203.0 203.9 202.2 202.3 ps, spread 1.8 ps
     TRIM clock_fine: 5287 top flops 371.9 to 406.6 ps, mean 392.6 ps
     [INFO RSZ-0032] Inserted 217 hold buffers.

- Sign-off, with ``--record``::

     SIGNOFF FAIL zrop_bank-final (not signed off): 26 passed; failed: electrical; ...
             fail slew/func/SS: 39 pins over; worst _23610_/B 0.3621 ns (at most 0.32), _23611_/A2 0.362 ns (at most 0.32)
     SIGNOFF PASS zrop_ingress-final: 26 passed; ...

  The bank's IR check passed at 0.85% with the new strap offset. ``make signoff`` does not judge the top once a
  partition fails, so the top's run and the own timing scripts were started by hand on the same build::

     SIGNOFF FAIL zrop-final (not signed off): 27 passed; failed: levels; ...
             fail zrop_bank: .../signoff/zrop_bank-final/report.json says FAIL

- The own scripts::

     SCAN-SHIFT PASS zrop: 16 chains, 18050 flops
     LATENCY worst 11 cycles, limit 13
     RESET-X PASS after 158 core and 44 ring cycles
     FLAT-TIMING PASS zrop (final)
     skew 102.9 ps, u_ingress/u_coalescer.resolve_key[3][26]$_DFF_P_/CLK late against g_channel[2].u_slice.g_entry[10].value[3]$_DFF_P_/CLK early, common path to <root>; limit 100 ps
     INSERTION FAIL zrop: skew over the limit
     PASS  hold_buffers         1.56% of cell area (3509 cells), at most 2%
     PASS  die_area             75,573.8 um2, at most 78,000 um2  [the top's bounding box, 243.648 x 310.176 um]
     OWN-CHECKS PASS: 8 passed, 0 failed

  The floorplan check passed at every level, the chains at 1,302 and 1,321 flops included.

==============================================  ======================  ======================
Whole run                                        release 1.0 (d93cc5b)   release 1.1 (58f640f)
==============================================  ======================  ======================
hold buffers flat                               15,882 (6.67%)          3,509 (1.56%)
cells flat                                      125,161                 112,478
die                                             84,887.8 um2            75,573.8 um2
top setup / hold in sign-off                    +48.8 / +7.0 ps         +44.4 / +9.9 ps
flat setup / hold                               +56.5 / +6.5 ps         +33.9 / +7.2 ps
flat skew with OCV / without                    89.8 / 38.4 ps          102.9 / 47.6 ps
flat insertion                                  421.5 ps                435.1 ps
top wire                                        185,849 um              162,028 um
==============================================  ======================  ======================

Three items stay open, listed in ``signoff/pending``:

- The bank's slew. The failing net is one of placement's buffer trees, a BUFx10 with 100 loads across the valid
  array. Its slew at ``_23610_/B`` reads 143 ps on placement estimates and 362 ps extracted. The previous bank
  of the same flow at another strap offset passed, so the miss depends on the placement. A trial on this run's
  bank that set a fanout limit of 32 before the global-route repair (``set_max_fanout 32``) reduced it to 26
  pins at 0.331 ns, which does not clear it, and was not committed.
- The top's ``levels`` check, which follows from the bank.
- Flat skew. The partition pins land 1.8 ps apart, but the ingress's own tree came out at 210.3 ps against the
  partitions' 200 ps, and the top's flops spread over 35 ps after the trim. The late end is an ingress flop at
  435.1 ps, the early end a top slice flop. A trial top of the same arrangement on the earlier partitions read
  101.8 ps.

Not run for release 1.1: ``signoff run --release``, ``make handoff`` and the port-budget table. The top's final
stage at 8 threads does not repeat run to run (*Repeatability* in the README), so a rebuild can differ from these
figures by a few picoseconds.
