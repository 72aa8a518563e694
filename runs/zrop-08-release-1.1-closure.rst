Release 1.1 closure: slew on the routed bank and the top's clock trim
=====================================================================

Release 1.1's whole run (commit 58f640f, record *Area recovery: scan order by leaf, smaller partitions and the
compact top*) left two misses: 39 pins over the slew limit in the bank, and 102.9 ps of flat skew against 100 ps.
This record covers their diagnosis on a rebuild, the fixes, and the whole run that followed.

The bank's slew
---------------

A clone of commit 523e300 (the flow of 58f640f) rebuilt the bank to its routed database, and the miss came back
with the release run's figures, 0.362 ns at ``_23610_/B``::

   _23610_/B ^ 232.76:362.09 v 225.88:349.42          extracted, slow corner
   place1427/Y ^ 77.27:114.61 v 56.01:81.59
   _23610_/B ^ 120.15:177.45 v 107.65:157.84          global-route estimate

The net is ``net1424``, a BUFx10 from placement's buffering with 99 loads (NAND2x1 and OA211x2 inputs) in a
10 x 11 um patch of the valid array. Its routed wire holds only 14.5 fF (19.6 fF estimated), but the extracted
tree has 277 resistor segments, 8.7 kOhm in all, and the slew grows from 115 ps at the driver to 362 ps at the
loads. The global-route estimate gave 177 ps, well inside the repair's 20% margin, so no repair before routing
saw it. A fanout limit of 32 at global route had left 26 pins at 0.331 ns in release 1.1.

The partition's final stage now extracts the routed database, and while slew or capacitance misses remain, runs
``repair_design`` on the extracted parasitics in an ECO round, three at most. The ECO rounds, the extraction and
the ``DRT-1231`` retry moved from the top's final stage to a file that both use. On the rebuilt bank one round
inserted one buffer and cleared every miss::

   ECO routed: setup 203.7 ps, hold 9.2 ps, 42 slew and 0 capacitance violations
   [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
   ECO electrical_1: 1 cells new, resized or moved; 2 nets routed again
   ECO electrical_1: setup 203.7 ps, hold 9.2 ps, 0 slew and 0 capacitance violations

The round took 14 minutes at four threads, most of it in pin access and detailed routing of the whole bank.

The top's clock trim
--------------------

The early end of release 1.1's flat skew was a top slice flop. The final stage's trim aimed each top branch's
latest flop at the latest partition pin plus the plan's 200 ps with the late derate, so the top's flops stood a
mean of about 21 ps below that aim after the trim::

   TRIM clock_fine: partition pins 202.8 203.0 203.9 202.2 202.3 ps, spread 1.8 ps
   TRIM clock_fine: 5287 top flops 371.9 to 406.6 ps, mean 392.6 ps

The partitions' flops sit around their mean latency instead, and their constraints count port delays from that
mean. The trim now aims each branch's mean flop at the latest pin plus the partitions' mean latency as routed,
which each partition's abstract stage reports (slow corner, extracted, no derates)::

   CLOCK view max: 2183 flops, mean 199.2 ps, 185.5 to 210.3 ps, skew 24.8 ps      (bank)

The bank's routed tree is 199.2 ps from its clock pin. The 208.7 ps given for it in release 1.1 was sign-off's
latency figure, which counts from the constraints' driving cell (a BUFx2) on the clock port. Its sinks read 9.5 to
11.1 ps later there than in the abstract stage, about the same at the earliest and the latest, so the difference
lies ahead of the tree. The bank's port drives its BUFx16f root buffer directly. The ingress's port drives a small
pad buffer ahead of its root, and its two figures differ by under 1.2 ps (209.5 ps from the pin, 210.3 ps in
sign-off).

The insertion report now also takes each partition instance's latency in flat timing, the mean arrival at its
registers less the arrival at the trunk's last output, both without OCV, and fails outside 200 ps within 10 ps.

The retry step that computed pin access again with six points a pin was dropped. It never cleared a stop in the
release 1.1 run or its replays, and cost a detailed route of about 7 minutes.

The whole run
-------------

A clean clone of commit 76efebc was made at 22:29 UTC on 23 December, with an empty ``build/`` (a link to a cache
folder), an empty ``HOME`` and the pinned thread counts, and ``make signoff`` was started in it.

- The partitions repeated release 1.1's stages up to routing. The bank's final stage then repaired its slew in one
  round, as on the rebuild, and the ingress's extraction found nothing to repair::

     ECO electrical_1: setup 203.7 ps, hold 9.2 ps, 0 slew and 0 capacitance violations      (bank)
     ECO routed: setup 52.9 ps, hold 10.2 ps, 0 slew and 0 capacitance violations            (ingress)

- A sign-off run of the bank alone, into a folder of its own, passed every check but ``electrical``, which failed
  only because ``signoff/pending`` still held the bank's slew row with nothing left under it. Commit 272c4c0 took
  that row and the top's ``levels`` row out, and the clone was brought to it before the first sign-off run of the
  whole run. Between the two commits only ``signoff/pending``, the insertion report and documents changed, so no
  stage's inputs changed.
- At 23:55 the ``make signoff`` process was stopped by hand, to run the sign-off runs outside its sequence. Its
  make processes ended, but the ingress's detailed route, already 57 minutes in, ran on to completion.
  ``make signoff-build`` was then started again and went on from the routed ingress, with no stage run again.
  The sign-off runs and the own scripts were started by hand with the commands of ``make signoff``, each level's
  ``signoff run --release`` into ``build/signoff/LEVEL-release`` after its sign-off run. The top was built by
  01:55 UTC on 24 December.
- The top's final stage routed every round at the first try. Its trim put two stages ahead of the whole top tree
  and the fine trim sized ten buffers ahead of the partition pins::

     TRIM before: partition pins 196.5 199.5 201.3 196.5 190.6 ps, spread 10.7 ps
     TRIM before: 5287 top flops 354.6 to 387.8 ps, mean 367.1 ps
     TRIM partition latency as routed: 199.2 199.2 199.2 199.2 209.5 ps, mean 201.3 ps (plan 200.0 ps)
     TRIM top flops aim at 412.6 ps; 2 stages of BUFx2_ASAP7_75t_SL so far, 1 top branches delayed now
     TRIM clock_fine: partition pins 199.2 200.5 200.2 199.6 200.2 ps, spread 1.3 ps
     TRIM clock_fine: 5287 top flops 386.7 to 419.9 ps, mean 399.2 ps
     [INFO RSZ-0032] Inserted 103 hold buffers.

- Sign-off, with ``--record``::

     SIGNOFF PASS zrop_bank-final: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS zrop_ingress-final: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS zrop-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

- The own scripts::

     SCAN-SHIFT PASS zrop: 16 chains, 18050 flops
     LATENCY worst 11 cycles, limit 13
     RESET-X PASS after 158 core and 44 ring cycles
     FLAT-TIMING PASS zrop (final)
     INSERTION PASS zrop: insertion 433.4 ps, skew 90.2 ps, partition latency 197.9 to 208.1 ps
     OWN-CHECKS PASS: 8 passed, 0 failed

  The floorplan check passed at every level. The skew's late end is an ingress flop at 432.9 ps and its early end
  a top slice flop at 342.7 ps. The slow-tree bad case of the insertion report (``make insertion-report-bad``),
  run on the same build, failed as it must, the new partition latency with it (262.1 to 268.1 ps)::

     INSERTION FAIL zrop: insertion, skew and partition latency over the limit

==============================================  ======================  ======================
Whole run                                        release 1.1 (58f640f)   release 1.1 (272c4c0)
==============================================  ======================  ======================
bank slew misses                                39 (0.362 ns)           0
top flops after the trim, late at SS            371.9 to 406.6 ps       386.7 to 419.9 ps
partition pins after the fine trim              1.8 ps apart            1.3 ps apart
flat skew with OCV / without                    102.9 / 47.6 ps         90.2 / 32.7 ps
flat insertion                                  435.1 ps                433.4 ps
flat setup / hold                               +33.9 / +7.2 ps         +45.7 / +7.0 ps
top setup / hold in sign-off                    +44.4 / +9.9 ps         +48.8 / +10.0 ps
hold buffers flat                               3,509 (1.56%)           3,395 (1.51%)
top wire                                        162,028 um              161,975 um
==============================================  ======================  ======================

Release
-------

``signoff run --release`` was run on the same build and checkout, each level into a folder of its own
(``build/signoff/LEVEL-release``), the partitions at four threads and the top at eight::

     SIGNOFF PASS zrop_bank-final: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS zrop_ingress-final: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
     SIGNOFF PASS zrop-final: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Each report gives ``release: true`` and the verdict PASS. ``make handoff`` then built every view of the three
levels from the same build, with their manifests, and
``make port-budgets`` compared the partitions' budgets with the routed levels in flat timing (*Partition port
budgets*, In flat timing). No tag was made: a clone carries none, and the README names release 1.1 by its commit.
