Runs
====

One row for each run that decided something, newest last. Slack is at SS for setup and at FF for hold, with
5% OCV and the specification's uncertainty. Figures from a placed or unrouted database come from the flow's own
reports, and those of the routed partitions from sign-off. Each record below gives the commands, the tool's
lines and what went unchecked.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - synthesis at 12, 14 and 16 window entries
     - all
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 106,873 cells at 14
     - Cell count at synthesis
   * - bank placement, commit c5e4cba
     - ``zrop_bank``
     - detailed placement
     - +253.6
     - 0
     - --
     - --
     - --
     - core 8,248 um2, 50.6%
     - Placed timing at every level
   * - ingress placement, commit c5e4cba, 16 entries
     - ``zrop_ingress``
     - detailed placement
     - +128.5
     - 0
     - --
     - --
     - --
     - core 11,206 um2, 45.0%
     - Placed timing at every level
   * - first global route of the top
     - ``zrop``
     - detailed route (trial tree)
     - --
     - --
     - --
     - 0
     - 0 router markers
     - 8.5% of tracks
     - First global route of the top
   * - top outline derived from the partitions
     - ``zrop``
     - detailed placement
     - +87.6
     - 0
     - --
     - --
     - --
     - 296.4 x 311.9 um, 51.9%
     - Top outline from the partitions' sizes
   * - bank clock tree, one gate for each queue entry
     - ``zrop_bank``
     - clock tree (trial RTL)
     - --
     - --
     - --
     - --
     - --
     - --
     - Bank clock tree with one gate for each queue entry
   * - ``zrop_bank-final``
     - ``zrop_bank``
     - GDS, whole sign-off
     - +218.1
     - 0
     - +10.0 (shift)
     - 0
     - 0
     - core 8,248 um2, 53.9%
     - Clock tree of the bank; Routed bank and its sign-off
   * - ``zrop_ingress-final``
     - ``zrop_ingress``
     - GDS, whole sign-off
     - +166.2
     - 0
     - +0.6 (shift)
     - 0
     - 0
     - core 9,492 um2, 51.7%
     - Routed ingress and its sign-off
   * - top clock trunk
     - ``zrop``
     - clock tree, stopped at hold repair
     - -1.8 before repair
     - --
     - -50.6 before repair
     - --
     - --
     - --
     - Top clock trunk
   * - ``zrop_bank-final``, SLVT tree at 200 ps
     - ``zrop_bank``
     - GDS, whole sign-off
     - +214.8
     - 0
     - +12.5
     - 0
     - 0
     - core 8,248 um2, 53.7%
     - Partition clock trees of SLVT buffers, at 200 ps
   * - ``zrop_ingress-final``, SLVT tree at 200 ps
     - ``zrop_ingress``
     - GDS, whole sign-off
     - +168.6
     - 0
     - +4.4 (shift)
     - 0
     - 0
     - core 9,492 um2, 51.4%
     - Partition clock trees of SLVT buffers, at 200 ps
   * - first routed top, ``zrop-final`` before the fixes
     - ``zrop``
     - GDS, whole sign-off (FAIL)
     - +38.5
     - 0
     - -6.1 (shift)
     - 0
     - 301 (M6.W.2, M7.W.2)
     - core 84,457 um2, 55.1%
     - Routed top and its sign-off
   * - ``zrop-final``
     - ``zrop``
     - GDS with ECO, whole sign-off
     - +49.0
     - 0
     - +0.5 (shift)
     - 0
     - 0
     - core 84,457 um2, 55.4%
     - Routed top and its sign-off
   * - top with the stations held in their streets, commit ecab05a
     - ``zrop``
     - global route (failed, ``GRT-0116``)
     - +14.8 (clock stage)
     - 0
     - +5.0 (clock stage)
     - 1,289
     - --
     - core 84,457 um2
     - Stations in their streets and the clock trimmed on the routed top
   * - the same, bank 1's units 15 um from the hub, 15% of tracks held back, commit 1e0a41f
     - ``zrop``
     - global route (failed, ``GRT-0116``)
     - +29.1 (clock stage)
     - 0
     - +6.1 (clock stage)
     - 36,097
     - --
     - core 84,457 um2
     - Stations in their streets and the clock trimmed on the routed top
   * - ``make signoff`` at bb26956 (partitions from 1894fe5, unchanged)
     - ``zrop``
     - final stage, repair round (failed, ``DRT-1231``)
     - +48.5 (after the clock rounds)
     - 0
     - -2.0 (before hold repair)
     - 0
     - --
     - core 84,457 um2
     - Stations in their streets and the clock trimmed on the routed top
   * - top with scan order by clock leaf, commit 835f385, from the clean run's placement
     - ``zrop``
     - final stage, second clock round (failed, ``DRT-1231``)
     - +50.4 (after the first clock round)
     - 0
     - -15.4 (before hold repair)
     - 0
     - --
     - 511 hold buffers at the clock stage, against 3,830
     - Scan order by clock leaf, and the whole sign-off run
   * - the same, final stage with a retry on ``DRT-1231`` (trial only)
     - ``zrop``
     - final stage, then flat timing and insertion
     - +38.7 (flow), +45.4 flat
     - 0
     - +10.1 (flow), +4.8 flat
     - 0
     - --
     - 589 hold buffers at the top, 1.2% of its cell area
     - Scan order by clock leaf, and the whole sign-off run
   * - ``make signoff`` from a clean clone at d93cc5b, then ``--release``
     - ``zrop_bank``
     - SIGNOFF PASS, release PASS
     - +214.8
     - 0
     - +12.5
     - --
     - clean
     - core 8,248 um2, 53.7%
     - Scan order by clock leaf, and the whole sign-off run
   * - the same
     - ``zrop_ingress``
     - SIGNOFF PASS, release PASS
     - +168.6
     - 0
     - +4.4
     - --
     - clean
     - core 9,492 um2, 51.4%
     - Scan order by clock leaf, and the whole sign-off run
   * - the same
     - ``zrop``
     - SIGNOFF PASS, release PASS
     - +48.8 (+56.5 flat)
     - 0
     - +7.0 (+6.5 flat)
     - 0
     - clean
     - core 84,457 um2, 55.3%
     - Scan order by clock leaf, and the whole sign-off run
   * - partition clock-tree stage on 1.0's placements, chains by leaf, hold margins 5 to 20 ps
     - partitions
     - clock tree
     - --
     - --
     - margin met
     - --
     - --
     - 451 and 922 hold buffers at 15 ps
     - Area recovery: scan order by leaf, smaller partitions and the compact top
   * - compact top on placed partitions, commit 375cd95
     - ``zrop``
     - global route
     - +21.5
     - 0
     - +10.0
     - 0
     - --
     - die 75,574 um2
     - Area recovery: scan order by leaf, smaller partitions and the compact top
   * - first run of the 1.1 flow, commit 375cd95
     - all
     - bank sign-off (IR 1.08% FAIL), top final stage (DRT-1231)
     - +181.1 bank
     - 0
     - +8.6 bank
     - 0
     - clean
     - bank 59.184 x 135 um
     - Area recovery: scan order by leaf, smaller partitions and the compact top
   * - whole ``make signoff``, clean clone of 58f640f
     - ``zrop_bank``
     - SIGNOFF FAIL (slew)
     - +202.2
     - 0
     - +6.4
     - 0
     - clean
     - core 7,958 um2, 53.7%
     - Area recovery: scan order by leaf, smaller partitions and the compact top
   * - the same
     - ``zrop_ingress``
     - SIGNOFF PASS
     - +48.8
     - 0
     - +10.2
     - 0
     - clean
     - core 9,043 um2, 51.8%
     - Area recovery: scan order by leaf, smaller partitions and the compact top
   * - the same, sign-off by hand
     - ``zrop``
     - SIGNOFF FAIL (levels)
     - +44.4 (+33.9 flat)
     - 0
     - +9.9 (+7.2 flat)
     - 0
     - clean
     - die 75,574 um2
     - Area recovery: scan order by leaf, smaller partitions and the compact top
   * - bank rebuilt from a clone of 523e300
     - ``zrop_bank``
     - final stage, then the final stage of 76efebc
     - +203.7 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - --
     - 42 slew misses, then 0
     - Release 1.1 closure: slew on the routed bank and the top's clock trim
   * - whole ``make signoff``, clean clone of 76efebc brought to 272c4c0, then ``--release``
     - ``zrop_bank``
     - SIGNOFF PASS, release PASS
     - +202.2
     - 0
     - +6.4
     - 0
     - clean
     - core 7,958 um2, 53.7%
     - Release 1.1 closure: slew on the routed bank and the top's clock trim
   * - the same
     - ``zrop_ingress``
     - SIGNOFF PASS, release PASS
     - +48.8
     - 0
     - +10.2
     - 0
     - clean
     - core 9,043 um2, 51.8%
     - Release 1.1 closure: slew on the routed bank and the top's clock trim
   * - the same
     - ``zrop``
     - SIGNOFF PASS, release PASS
     - +48.8 (+45.7 flat)
     - 0
     - +10.0 (+7.0 flat)
     - 0
     - clean
     - die 75,574 um2
     - Release 1.1 closure: slew on the routed bank and the top's clock trim
   * - in-place ECO of the counter, first build, commit 0d48bba
     - ``zrop-eco``
     - SIGNOFF FAIL (port skew, frozen exceptions, power workload, record)
     - --
     - --
     - --
     - 0
     - clean
     - 245 cells added, 386 nets routed again
     - Release 1.2: the counter as an ECO on the routed top
   * - clean clone of 85b413a: partitions and release 1.1's top, sign-off at commit 933a7a5
     - ``zrop_bank``
     - SIGNOFF PASS
     - +202.2
     - 0
     - +6.4
     - 0
     - clean
     - core 7,958 um2, 53.7%
     - Release 1.2: the patched top laid out again
   * - the same
     - ``zrop_ingress``
     - SIGNOFF PASS
     - +48.8
     - 0
     - +10.2
     - 0
     - clean
     - core 9,043 um2, 51.8%
     - Release 1.2: the patched top laid out again
   * - the same
     - ``zrop``
     - SIGNOFF PASS
     - +48.8 (+45.7 flat)
     - 0
     - +10.0 (+7.0 flat)
     - 0
     - clean
     - die 75,574 um2
     - Release 1.2: the patched top laid out again
   * - release 1.2's top, first layout, commit 6d110fd
     - ``zrop-eco``
     - SIGNOFF FAIL (frozen: 336 pins moved)
     - +41.7
     - 0
     - +10.0
     - 0
     - clean
     - die 75,574 um2
     - Release 1.2: the patched top laid out again
   * - release 1.2's top with release 1.1's pins, layout at commit ee34519, sign-off at 2ff9ed7
     - ``zrop-eco``
     - SIGNOFF PASS
     - +54.9 (+50.9 flat)
     - 0
     - +9.0 (+0.9 flat)
     - 0
     - clean
     - die 75,574 um2
     - Release 1.2: the patched top laid out again

The sign-off figures of the whole runs are kept in ``signoff.csv``, which the command writes with ``--record``.
