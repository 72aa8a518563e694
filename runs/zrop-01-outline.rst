Top outline from the partitions' sizes
======================================

The top's outline was a fixed 296 x 312 um with the neighbor's quarter at x > 148, y > 156. It
followed the first synthesis and would not have moved with the partitions. The floorplan script
now derives it from the partitions' LEF sizes and the plan's streets and channels:

- The north row (a strip for the hit-pin buffers, the ingress, a channel, bank 0 and a 2.16 um gap
  to the quarter) sets the width at twice its own length, since the neighbor takes the northeast
  quarter. A bank row with a hub narrower than the plan's 40 um would raise it instead.
- The south street (20 um), the bank row and the mid street (12 um) below the north row set the
  height. Twice the bank row's top would raise it if the quarter reached down into the banks.
- Both sides are kept on a 0.864 um grid, so the quarter's edges fall on the 0.432 um grid of the
  sites and M5 tracks.

Run: ``make place-zrop`` on the placed partitions' views (bank 61.344 x 135.000 um, ingress
79.920 x 142.290 um).

::

   OUTLINE zrop 296.352 x 311.904 um
   QUARTER x > 148.176, y > 155.952 um
   STREETS south 20.02 um, mid 12.02 um, hub 106.70 um, west of the ingress 2.02 um
   CHANNELS ingress to bank 0 1.30 um, between banks 0.86 um, to the quarter 2.16 um, north 2.57 um

Grid channels
-------------

With the old 2 um channels between partitions, pdngen stopped on the new outline::

   [WARNING PDN-0178] Remaining channel (232.9840, 4.8700) - (233.1440, 163.1700) on M8 for nets: VSS
   [ERROR PDN-0179] Unable to repair all channels.

The rows stop 1 um from a partition, so a 2 um channel holds no cells, but the partition grid's
0.5 um halo left a 0.16 um sliver between banks 2 and 3 where one VSS strap of the M5 cell grid
survived with nothing to connect it. Whether a strap lands in such a sliver depends on where the
banks fall on the 5.4 um strap pitch, so it came and went with the outline. The channels are now
0.864 um, which the two halos cover. They carry no wires either way: every bank port is on the
south edge, and the top's signals cross the partitions on M7. The north row gets 1.30 um, where the
two placements round down to the 0.432 um grid, and its pdngen run is clean.

=========================  ===================  =====================
                           fixed outline        derived outline
=========================  ===================  =====================
outline, um                296 x 312            296.352 x 311.904
quarter, um                x > 148, y > 156     x > 148.176, y > 155.952
channels, um               2.16 everywhere      0.86 banks, 1.30 north
pdngen                     PDN-0179             clean, all shapes connected
placed cells               19,730               19,824
utilization                52%                  51.9%
setup WNS at placement     +73 ps               +87.6 ps
=========================  ===================  =====================

Utilization counts the partitions as macros over the whole core, the quarter included, as the
placement report does. The top's own cells are 3,284 um2, so the hub (106.7 um wide) is far
larger than the top needs. The width is set by the north row, and a narrower die needs a taller,
narrower ingress.

The outline follows the partitions without an edit. On the routed partitions' views (ingress
73.44 x 142.29 um) the same script gives 283.392 x 311.904 um, the quarter at x > 141.696, and a
hub of 93.3 um.

Unchecked: the slack rests on the placed partitions' views. No shape lies in the quarter on any
layer, and no cell or pin (checked on placed.odb). The grid's via spacing (V6, V8) is not yet
checked by the rule deck.
