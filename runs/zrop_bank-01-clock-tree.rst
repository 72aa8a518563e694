Clock tree of the bank
======================

The plan builds each partition's tree to one internal latency, with the SRAM clock pins at most
15 ps ahead of the flops. The bank has 2,183 flops, 33 clock gates (32 valid-bit groups of 32
flops and the conflict queue's gate over 609 flops) and 16 SRAM clock pins. The figures below are
clock arrivals at the slow corner with the 5% late derate, counted from the clock pin's first load,
on placement estimates with clock wires at M5's resistance (``5_cts.log``), unless marked as
extracted.

The tree builder put the clock gates on a macro tree of their own and then balanced the free
flops against the slowest gate with a chain of delay buffers at the root of the register tree.
The balance was coarse, and every flop ended behind the conflict queue's gate::

   CLOCK built max: 2183 flops, mean 302.8 ps, 273.4 to 338.9 ps, skew 65.6 ps

The queue's branch is the long one: three levels of the gates' tree, the gate, then three levels
for its 609 flops (about 290 ps without any delay buffer). The stage now takes the 15 delay
buffers out, puts one BUFx16f at the clock pin, and moves the latest clock gate up one level at a
time while its own sinks get earlier and no other sink gets later. A move that fails is taken
back::

   CLOCK u_queue.u_gate.u_icg up one level: 323.6 to 285.8 ps
   CLOCK u_queue.u_gate.u_icg up one level: 285.8 to 248.2 ps
   CLOCK u_valid.g_group\[23\].u_gate.u_icg up one level: 270.3 to 226.4 ps
   CLOCK u_valid.g_group\[27\].u_gate.u_icg up one level: 271.1 to 233.5 ps
   CLOCK u_valid.g_group\[24\].u_gate.u_icg up one level: 271.3 to 234.7 ps
   CLOCK lifted max: 2183 flops, mean 239.7 ps, 195.1 to 272.2 ps, skew 77.1 ps

Further moves made other sinks later and were taken back, so 272.2 ps is the latest sink that the
balancing starts from.

After that, every branch whose sinks all arrive three quarters of a step (26 ps, one BUFx4)
before the latest sink gets a BUFx4 in front of it, from the root down. The SRAM clock pins are
taken off the tree before it is built, get one BUFx8 each beside the macro, hung on the nearest
branch net of the free-running tree, and are balanced with the flops at 5 ps ahead.

=================================  ==================  ==================
Slow corner, late                  tree builder        this stage
=================================  ==================  ==================
flops' mean                        302.8 ps            268.7 ps
flops' spread                      65.6 ps             29.4 ps
SRAM clock pins ahead of the mean  30.7 to 142.4 ps    1.6 to 17.5 ps
delay and balance buffers          15                  39
=================================  ==================  ==================

Extracted from the routed bank (``final_summary.rpt``), the flops' mean is 249.7 ps at the slow
corner (228.8 to 262.4 ps) and 127.7 ps at the fast one (spread 22.4 ps), and the SRAM pins are
-0.9 to 11.9 ps and -3.3 to 4.0 ps ahead, inside the plan's 15 ps. Sign-off gives a clock
latency of 241 ps, 31 ps of clock skew and 18 ps of port skew (``zrop_bank-final``). The slow
view's clock tree paths run from 204 to 243 ps.

The plan's 200 ps is not reached. The queue's gate and its three levels take about 200 ps at the
slow corner behind the root buffer, and the valid-bit gates, hung from the gates' own tree, land
later still. Both partitions are therefore built to 240 ps
(``FLOW_CLOCK_LATENCY``), and the ingress, which has no clock gate, is padded at its root only if
it lands shorter. At 240 ps inside each partition the insertion delay is about 470 ps nominal,
inside the 595 ps limit, but 440 ps of unshared tree needs 44 ps of OCV share against the plan's
40.

Unchecked: the plan's four bank contexts, and the flat skew at the top, wait for the top's tree.
Splitting the queue's gate into several gates would shorten the tree further, but that is an RTL
change.
