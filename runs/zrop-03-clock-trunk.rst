Top clock trunk
===============

The plan clocks the five partition clock pins within 15 ps of each other, and the top's own
flops a partition latency after them, so that they land with the partitions' flops. The
clock-tree stage's hook for the top (``flow/scripts/cts_zrop.tcl``) builds this on the tree
that the stage's tree builder leaves:

- The top's flops are levelled by the partitions' balancing steps, with the partition clock
  pins left out and no latency target.
- The partition pins leave the tree builder's nets for a trunk of their own: a BUFx16f beside
  the flops' root buffer at the clock pin, and a BUFx8 in front of each partition. The two
  sides then share only the clock port's net.
- Early partition pins get delay stages beside them, and the flops get stages at their root
  until their mean is a partition latency after the pins' mean. A stage (BUFx2, RVT) is about
  25 ps at the slow corner.
- The partition latency is read from the routed partitions' views, as the clock pin's latest
  tree path.

The clock pin itself is placed on the south edge where the longest run to a partition clock pin
is shortest (x = 49.5 um, 212 um to bank 3), instead of the hub's west corner (265 um).

Runs: ``make cts-zrop`` on the routed partitions' views (bank tree path 204 to 243 ps, ingress
218 to 256 ps). The first run took the midpoint of the tree path (226 ps) as the latency.

::

   TRUNK pins 0: partition pins 267.6 194.2 214.9 222.0 281.6 ps, spread 87.5 ps
   TRUNK final: partition pins 346.0 343.4 340.4 347.7 360.3 ps, spread 19.9 ps
   TRUNK final: 5287 top flops, mean 564.8 ps, 550.6 to 579.1 ps, 217.3 ps after the pins against 226.3
   TRUNK 27 delay stages of BUFx2_ASAP7_75t_R
   worst slack min -64.12
   [ERROR RSZ-0060] Max buffer count reached.

Two faults showed. The pin padding allowed 10 ps between pins with 25 ps stages, so the pins took
turns at being the latest and climbed from about 270 to 350 ps, which leaves the partitions'
flops near 590 ps against the 595 ps insertion limit. A pin is now padded only when it is more
than half a stage early. Hold before repair was worst at the hit data ports, which enter the
ingress directly: their input delay counts from the top flops' mean, 20 to 40 ps before the
ingress flops' own arrival, and hold repair then ran out of its 20% buffer allowance. Taking the
latest tree path as the latency moves the top's flops 17 ps later, toward the partitions' flops.

The second run (latest tree path, 245.6 ps, and the new padding rule) met the trunk's own
targets at the slow corner and still failed hold repair::

   TRUNK pins 0: partition pins 267.6 194.2 214.9 222.0 281.6 ps, spread 87.5 ps
   TRUNK final: partition pins 321.6 319.0 316.0 323.4 311.4 ps, spread 12.0 ps
   TRUNK final: 5287 top flops, mean 564.8 ps, 550.6 to 579.1 ps, 246.5 ps after the pins against 245.6
   worst slack min -62.88
   tns min -16725.33
   [ERROR RSZ-0060] Max buffer count reached.

The worst hold paths (``reports/cts_trunk_hold.rpt``) run from the hit data ports into the
ingress at the fast corner::

   185.5  208.6 ^ clkbuf_trunk_4/Y (BUFx8_ASAP7_75t_L)
    21.0  229.6 ^ clkdelay_72220/Y (BUFx2_ASAP7_75t_R)
     0.3  229.9 ^ u_ingress/clk_core (zrop_ingress)
    95.8  333.8   library hold time
         -39.6   slack (VIOLATED)

The offset was set at the slow corner only, and the two sides scale differently with the corner.
The trunk's runs to the partitions are single wires of up to 210 um, whose delay (185 ps at the
fast corner) hardly shrinks, while the flops' side is a chain of RVT buffers that shrinks by more
than half. At the fast corner the top's flops therefore come only about 50 ps after the partition
pins instead of a partition latency, and every path from a top flop or a hit port into a partition
misses hold. The trunk's runs now get a BUFx8 repeater every 45 um, and the delay stages are LVT, as the
trees' buffers are. The third run::

   TRUNK final: partition pins 230.0 234.1 227.2 227.4 230.6 ps, spread 6.9 ps
   TRUNK final: 5287 top flops, mean 475.7 ps, 461.5 to 490.0 ps, 245.9 ps after the pins against 245.6
   worst slack min -50.59
   tns min -6705.35
   [INFO RSZ-0046] Found 4900 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5155 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The pins are now 90 ps earlier and within 7 ps, and hold TNS fell from -16.7 to -6.7 ns, but the
worst hold paths moved inside the top. They run between entries of a readout slice, which sit on
different clock-gate branches, and the gated branches, balanced at the slow corner only, are 61 ps
apart at the fast corner::

    0.4  248.2 ^ g_channel[0].u_slice.g_entry[9].value[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.4  309.1 ^ g_channel[0].u_slice.g_entry[3].value[38]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
         -30.2   slack (VIOLATED)

The next step is the top's own gated branches: balancing them at the fast corner as well, or
hanging the readout slices' clock gates on one level of the tree, before hold repair.

=================================  ===================  ===================  ===================  ===================
slow corner, late                  tree builder only    trunk (midpoint)     trunk (latest)       trunk (repeaters)
=================================  ===================  ===================  ===================  ===================
partition pin spread               71 ps                19.9 ps              12.0 ps              6.9 ps
top flops, spread                  26 ps                28.5 ps              28.5 ps              28.5 ps
top flops after the pins           80 ps                217 ps               246.5 ps             245.9 ps
top flops' mean arrival            410 ps               565 ps               565 ps               476 ps
hold WNS before repair             -94 ps               -64 ps               -63 ps               -51 ps
hold TNS before repair                                  -24.7 ns             -16.7 ns             -6.7 ns
=================================  ===================  ===================  ===================  ===================

Unchecked: the stage stops at hold repair, so no clock-tree database of the top exists yet, and
nothing after it was run on the routed views. Flat timing across the levels was not run. The
insertion delay at the slow corner is now about 476 ps for the top's flops and the partitions'
flops, against the 595 ps limit, from the trunk's figures and not from a flat report.
