Cell count at synthesis
=======================

The specification plans about 106,000 cells: four banks of 19,000, an ingress of 20,000 and a top of
10,000. ``COALESCE_ENTRIES`` may be set anywhere from 8 to 32 once the first synthesis has counted cells,
to come nearest that figure. We count the cells that Yosys reports after ORFS synthesis at SS
(``reports/synth_stat.txt``), before scan, tree and repair. The top is synthesized with the partitions as
black boxes, so its count holds its own logic and the eight stations.

The counts are from ``make synth`` at commit c5e4cba. The ingress was also synthesized at 12 and 14
entries from the same commit with only the parameter changed. The bank and the top do not depend on it.

================ ========= ======== ======== ========
Level            Estimate  12       14       16
================ ========= ======== ======== ========
zrop_bank (x4)   76,000    53,868   53,868   53,868
zrop_ingress     20,000    29,935   33,048   35,606
zrop             10,000    19,957   19,957   19,957
Sum              106,000   103,760  106,873  109,431
Off the plan               -2.1%    +0.8%    +3.2%
================ ========= ======== ======== ========

The window was at 16 entries from the first synthesis. Fourteen entries come nearest the plan, so
``COALESCE_ENTRIES`` is now 14. The bench passes all twelve runs at 14, and the workload run still gives
``FIGURE hits_per_kcycle 4000``.

No level is near its own estimate. A bank is 13,467 cells, 29% under its 19,000. The ingress is 65% over
its 20,000 at 14 entries, and the top is twice its 10,000, of which the eight stations are 5,592 cells
(699 each). Nothing was padded or cut to meet the estimates.
