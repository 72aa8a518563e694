Routed bank and its sign-off
============================

The bank runs from its placed database through the stages after placement: the clock tree
(``5_cts``, see ``zrop_bank-01-clock-tree``), global routing with repair (``6_grt``), detailed
routing (``7_route``) and fill, extraction and stream (``final``). Repair runs at the slow and the
fast corner together, with 10 ps of setup and 20 ps of hold margin.

Global routing leaves no overflow. M2 and M3 carry most of the wire, and M6, which holds the supply
pins, stays nearly empty::

   M2              154588         49827           32.23%             0 /  0 /  0
   M3              205625         84138           40.92%             0 /  0 /  0
   M4              161200         23773           14.75%             0 /  0 /  0
   M5              178844         24441           13.67%             0 /  0 /  0
   M6              132500          1264            0.95%             0 /  0 /  0

Detailed routing ends with no violation after four passes (4,025, 490, 301, 0).

The first whole sign-off (``zrop_bank-final``) failed hold in shift mode on two endpoints, the
first flop of each chain::

   fail hold/shift/SS: -0.036764 ns (at least 0), scan_in[1] to u_queue.entry_key[89]$_DFFE_PP_/SI

The flow reads the function constraints only, which hold ``scan_in`` constant, so its repair
never saw these paths. In shift mode they start at the mean clock arrival with no minimum delay
and end on a flop clocked later than the mean. The stages after placement now give ``scan_in``
the shift constraints' minimum delay before hold repair.

==================================  ==========  ==========
Sign-off figure                     first run   fixed
==================================  ==========  ==========
hold, shift, slow corner            -36.8 ps    +25.8 ps
hold, shift, fast corner            -27.2 ps    +10.0 ps
setup, function, slow corner        +219.9 ps   +218.1 ps
==================================  ==========  ==========

Hold in function mode is +18.0 ps at the fast corner. The fixed run gives 16,307 cells and 53.9% utilization, 2,342 hold buffers (7.9% of the cell
area), clock skew 31 ps and port skew 18 ps, 0.81% of static drop, and no DRC or router marker.
Every check passes but ``gatesim`` and ``record``. ``gatesim`` fails from the first cycles of
every run, on the synthesized netlist as much as on the final one, in an assertion of the
ingress's RTL (``zrop_coalescer``, ``merge_same_sample``), so it does not come from the layout.
``record`` wants the first row of ``runs/signoff.csv``.

The assertions that failed ``gatesim`` were disabled only by their module's reset, which is itself unknown
until the reset pipeline has filled. Once the checks waited for the reset to hold for two edges (commit
903be17), the same databases gave a whole run with every check passing, recorded in ``signoff.csv``::

   PASS  gatesim      24 of 24 items passed, 415 s
   SIGNOFF PASS zrop_bank-final: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The netlists came from the RTL before that commit. The change adds only flops that the checks read, which
synthesis removes, and sign-off's ``equiv`` passed between the new RTL and both netlists.

Unchecked: the DRC deck ran on 36 of the die's 98 windows, as it does by default.

.. image:: img/zrop_bank.png
