Routed ingress and its sign-off
===============================

The ingress runs through the same stages after placement as the bank
(``zrop_bank-02-route-and-signoff``).
It has 3,906 flops and no clock gate, so its tree needs no gate moved up and no branch delayed.
On the final core the tree builder gives a flops' mean of 192.7 ps at the slow corner with the
late derate, the root buffer at the clock pin takes it to 218.6 ps, and one BUFx4 at the root
pads it toward the 240 ps latency (252 ps with the derate)::

   CLOCK lifted max: 3906 flops, mean 218.6 ps, 212.2 to 224.2 ps, skew 11.9 ps
   CLOCK balance pass 1: target 224.2 ps, 0 buffers
   CLOCK root pad 1: flops' mean was 218.6 ps
   CLOCK balanced max: 3906 flops, mean 245.2 ps, 238.8 to 250.7 ps, skew 11.9 ps

The first route still balanced toward the level's latency and delayed one small branch, which
left 26.5 ps of spread. The balancing now aims at the latest sink, and a tree that is shorter than
the level's latency gets buffers at its root instead. At 250 ps that padded the ingress by one
BUFx4, 26 ps. Extracted, though, the bank's tree comes out 19 ps below its placement estimate and
the ingress's 6 ps above, so the padded ingress would have lain about 30 ps behind the bank.
Both partitions now take 240 ps. Extracted, the ingress's flops' mean is 247.5 ps at the slow
corner against the bank's 249.7 ps, and sign-off's clock latencies are 234 ps and 241 ps.

The first sign-off of the ingress also failed the slew limit of the slow corner on 33 pins (worst
``place3396/A``, 357 ps against 320 ps), all on nets that ``repair_design`` had passed on
global-route estimates. Global routing now repairs with 20% slew and capacitance margins. The
shift-mode hold at ``scan_in`` failed as in the bank (-33.6 ps) and has the same fix.

The routed ingress stood at 47.7% utilization against the specification's 52%. Its core had been
sized for 15% growth from the scan netlist, and it grew 6% (4,632 to 4,907 um2). With 6% the core
shrinks from 10,288 to 9,442 um2 (the die from 73.4 to 67.8 um wide, at the same height), and the
routed ingress stands at 51.7%. Global routing still leaves no overflow, and detailed routing
took 26 minutes on four threads, as before.

=================================  ===============  ===============  ===============
Figure                             first route      240 ps tree      6% growth
=================================  ===============  ===============  ===============
core area                          10,288 um2       10,288 um2       9,442 um2
utilization (sign-off)             --               48.1%            51.7%
global-route usage, M2 / M3        54% / 60%        53% / 65%        62% / 60%
setup, slow corner                 +86.2 ps         +88.1 ps         +166.2 ps
hold, fast corner                  -26.7 ps         +14.3 ps         +0.6 ps
slew misses                        33               0                0
clock latency (sign-off)           --               252 ps           234 ps
clock skew / port skew             --               31 / 13 ps       18 / 9 ps
=================================  ===============  ===============  ===============

The hold row is the worst of both modes. On the final core it is the shift mode's, +0.6 ps at
the fast corner (+3.3 ps at the slow one), against +14.3 ps in function mode.

Every check of the last run passes but ``structure``, ``gatesim`` and ``record``.
``structure`` finds ``scan_mode`` unread: the ingress has no reset synchronizer or SRAM for it to
bypass, and the configuration lists no ``[[allow]]`` for it. ``gatesim`` fails from random starts
in an assertion of the bank's RTL (``zrop_bank_issue``), on the synthesized netlist as well.

The configuration now allows ``scan_mode`` unread, with that reason, and the checks of the RTL wait for the reset
to hold for two edges (commit 903be17). On the same databases the whole run then passes every check, recorded in
``signoff.csv``::

   SIGNOFF PASS zrop_ingress-final: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The netlists came from the RTL before that commit, and sign-off's ``equiv`` passed between the new RTL and both.

Unchecked: the DRC deck ran on 36 of the die's windows. The shift-mode hold margin is thin,
and flat timing at the top is expected to read 4 to 6 ps worse inside a block. Each run leaves
about 3,400 hold buffers (5.1% of the cell area), most of them on scan paths.

.. image:: img/zrop_ingress.png
