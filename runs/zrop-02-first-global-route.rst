First global route of the top
=============================

The design review doubted that a 12 um south street could carry the east-west traffic to banks 1
to 3 (about 465 wires against about 385 usable tracks on M4 and M6). The plan widened the street
to 20 um, moved the readout buffer into four slices in front of their banks, and left the first
global route of the top to confirm both streets. This is that route, on the derived outline of
``zrop-01-outline``.

The database is the placed top (``make place-zrop``) on the placed partitions' views. A placed
partition's view loads its clock pin with the whole unbuffered clock net (0.7 pF) and gives a
clock tree path of 1.8 ns, which made the stage's tree builder clock the partition pins
nanoseconds late. For this route the tree was therefore built for the top's own flops alone, with
each partition clock pin on a buffer of its own, and global routing ran without timing repair,
with the stage's layers (M2 to M7, clock on M5 to M7) and its 25% layer adjustment. The figures
are for judging the streets, not timing.

::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              652187         80157           12.29%             0 /  0 /  0
   M3              857297        107852           12.58%             0 /  0 /  0
   M4              654613         51729            7.90%             0 /  0 /  0
   M5              628790         49825            7.92%             0 /  0 /  0
   M6              448880         25097            5.59%             0 /  0 /  0
   M7              453356           154            0.03%             0 /  0 /  0
   Total          3695123        314814            8.52%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 221650 um

No layer overflows, so the router writes no congestion markers. The street report
(``make streets-zrop``, ``reports/streets.rpt``) counts the nets whose guide crosses a vertical
line through a street, on each horizontal layer, against the street's tracks after the 25%
adjustment:

==================================  ===========  ===========  ===========
Cut                                 M2           M4           M6
==================================  ===========  ===========  ===========
south street, hub to bank 1         153 / 417    176 / 312    108 / 234
south street, bank 1 to bank 2      173 / 417    149 / 312    106 / 234
south street, bank 2 to bank 3      154 / 417    122 / 312     54 / 234
mid street, ingress to bank 0        53 / 250     75 / 187      3 / 140
==================================  ===========  ===========  ===========

At its busiest cut the south street carries 284 nets on M4 and M6, near the plan's 270, in 546
usable tracks (52%). M2 carries the street cells' own wiring as well. The 20 um south street and the
12 um mid street both hold, and the outline can be locked on this count.

.. image:: img/zrop-grt.png

The picture shows the guides on M4 (blue) and M6 (orange) over the partitions (gray) and the
neighbor's quarter (hatched). The top's logic gathers in a column along bank 1's west edge, between
the ingress's south edge and the south street, and leaves most of the 107 um hub empty.

The same database then routed in detail with no violation left (``detailed_route`` with
``-droute_end_iter 64``, 14 minutes on four threads, 6.7 GB).

Unchecked: the route has no tree on the partition pins that a routed partition's view would give,
and no timing repair, so hold buffers at the partition ports are missing from the count. The
route is to be repeated with the stage's own tree on the routed partitions' views.
