Partition port budgets
======================

Every port of ``zrop_bank`` and ``zrop_ingress`` has a register right behind it inside the
partition. On the top side most ports meet a register too: the S1 stations in the hub, the S2
stations in the streets, tile control, the readout slices and the counters. Such a hop is flop
to flop across a channel, so the 1,176 ps core period is shared between the two levels. The hit
ports of the ingress are the exception. They run from the top's hit pins straight to the ingress
skid buffers (E0), so the ingress inherits the top's own 470 ps.

Port delays count from the mean clock arrival at the registers, as they do at the top. The top
trunk gives the five partition clock pins one latency, so the four bank instances share one set
of budgets.

The hop
-------

We sized a hop at SS (0.63 V, 100 C) with the kit's RVT Liberty and a 60 um channel wire on M4
(about 11 fF):

.. list-table::
   :header-rows: 1

   * - Part of the hop
     - Side
     - ps
   * - Station register, clock to output (SDFHx1, small load)
     - top
     - 77
   * - Channel driver (BUFx4 into 60 um)
     - top
     - 64
   * - Port buffer at the partition pin
     - partition
     - 46
   * - Port register setup
     - partition
     - 40
   * - Skew between the two registers, from the clock budget (15 between levels, 40 for OCV)
     - both
     - 55
   * - Setup uncertainty
     - both
     - 35

With the 5% late derate the top side needs about 150 ps and the partition side about 90 ps. The
whole hop needs about 330 ps of the 1,176.

We give each side half of the period after setup uncertainty, (1,176 - 35) / 2, rounded to
570 ps. Each side then keeps over 400 ps for detours, repair buffers and the skew, and the flat
hop keeps over 800 ps. A partition port therefore gets an input or output delay of 570 ps.

Hold is budgeted from zero. The partition assumes that an input can change right at the mean
clock arrival, so its own hold repair covers the port registers. At FF a station's clock to
output is about 35 ps, which covers the 15 ps between the levels' registers. The top holds a
partition output from its Liberty view.

The hit ports
-------------

The hit inputs of the ingress take the top's 470 ps and the top-level path in front of them: the
input buffer at the top pin (34 ps for BUFx2) and a few micrometres of wire, about 40 ps with the
derate. The hit ready outputs are gated at the top with the synchronized core reset, so behind the
ingress pin come an AND2x2 (27 ps), the output buffer into the 5 fF load (40 ps) and the wire,
about 70 ps with the derate. ``hitN_valid`` passes the same kind of gate on its way in, so its
top-level path is about 30 ps longer than the data's and it takes 540 ps against the data's 510.

Shift mode
----------

In shift mode the clock runs at 10 ns and the top gives every pin 3.0 ns. Each partition port
gets 3.2 ns, which adds 200 ps for the top-level wire from the scan pins with repeaters. Hops
between registers have far more room than that at 10 ns.

Budgets
-------

The minimum delay of every port is 0 ps in both modes. Maximum delays in function mode:

.. list-table:: ``zrop_bank``
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Delay (ps)
   * - Hit channel from S2
     - ``hit_valid``, ``hit_drain``, ``hit_index``, ``hit_key``
     - in
     - 570
   * - Hit channel from S2
     - ``hit_ready``
     - out
     - 570
   * - Reset and tile control
     - ``rst_n``, ``clear``
     - in
     - 570
   * - Reset and tile control
     - ``drain_done``
     - out
     - 570
   * - Readout slice
     - ``read_valid``, ``read_index``
     - in
     - 570
   * - Readout slice
     - ``read_data_valid``, ``read_data``
     - out
     - 570
   * - Counters
     - ``event_queued``, ``event_merged``
     - out
     - 570

.. list-table:: ``zrop_ingress``
   :header-rows: 1

   * - Interface
     - Ports
     - Direction
     - Delay (ps)
   * - Hit ports
     - ``hit_data``
     - in
     - 510
   * - Hit ports
     - ``hit_valid``
     - in
     - 540
   * - Hit ports
     - ``hit_ready``
     - out
     - 540
   * - Reset and tile control
     - ``rst_n``, ``tile_tag``, ``tile_open``, ``force_close``
     - in
     - 570
   * - Reset and tile control
     - ``port_ended``, ``drain_start``
     - out
     - 570
   * - Bank channels to S1
     - ``bank_ready``
     - in
     - 570
   * - Bank channels to S1
     - ``bank_valid``, ``bank_drain``, ``bank_index``, ``bank_key``
     - out
     - 570
   * - Counters
     - ``event_accepted``, ``event_stale``, ``event_reserved``, ``event_merged``
     - out
     - 570

In function mode ``scan_en``, ``scan_mode`` and ``scan_in`` are held low, and ``scan_out`` takes
570 ps like every other output. In shift mode every port but ``scan_en`` and ``scan_mode`` gets
3,200 ps.

The partition SDCs (function and shift mode of ``zrop_bank`` and ``zrop_ingress``) carry exactly these
figures, and they are the budgets that chip integration receives with the partitions. The sign-off
configuration of each partition holds its constraints to them. Whether the two levels agree is seen
only in flat timing.

In flat timing
--------------

``make port-budgets`` opens the flat design of the routed levels, as flat timing does (every
partition linked from its own netlist with its own extracted parasitics, propagated clocks, 5% OCV
and the specification's uncertainty, the top's function-mode SDC), once at SS and once at FF. Every
port bit of every partition instance is read at the edge of the partition, and the bits are grouped
as in the tables above. Lanes of the ingress's hit ports and bank channels are kept apart.

The edge is where the net that crosses it meets the partition's cells. That net belongs to the top,
from its driver to every load, so an input is read at its loads inside the partition and an output at
its driver inside the partition. Times count from the mean ``clk_core`` arrival at the instance's own
registers (SRAM clock pins left out), which is the reference of the partition's SDC. At SS the means
are 373.2 ps for ``u_bank0``, 368.7, 365.8 and 368.3 ps for ``u_bank1`` to ``u_bank3`` and 374.5 ps
for ``u_ingress`` (the whole ``make signoff`` of 23 December).

For setup, at SS:

- The driving side (the top for an input, the partition for an output) uses the latest arrival at
  the edge less the mean.
- The receiving side uses the period plus the mean less the required time at the edge. That
  includes its logic, the capture register's setup and clock offset and the 35 ps uncertainty.
- The two add up to the period less the flat slack at the edge.

The top's budget is the SDC delay, and the partition keeps the rest of the 1,176 ps period.

For hold, at FF, each side has a margin that must not be negative, since both minimum delays are
0 ps. The driving side's margin is the earliest arrival at the edge less the mean, and the receiving
side's is the mean less the hold required time at the edge. The two add up to the flat hold slack.

Every figure is the worst bit of its group, taken separately for each side, so a row's two sides may
come from different bits. A group that the session cannot read (a port that is not found, a bit
without a timed path, a leaf pin without figures) stops the check with ``PORT-BUDGETS FAIL``.
``scan_en``, ``scan_mode`` and ``scan_in`` are constant in function mode and are listed as not
timed. The top reads ``drain_start`` only in an assertion, so it has no load at the top and only
its partition side is measured. The session must find that net without a load, or the check fails.
``make port-budgets-bad`` adds a port name that the bank does not have to a group and must fail.

.. include:: port_budgets_flat.rst

What the table shows, for the databases of the whole ``make signoff`` of release 1.1 (commit 272c4c0):

- Every partition side is inside its budget. The largest uses are at the ingress's reset and tile
  control inputs (569 ps of 606), its bank channel 0 (409 ps of 606) and the banks' read data (up to
  416 ps of 606).
- The top is over its budget at the ingress's hit ports, with 546 to 547 ps against 510 for the
  data, 548 to 549 ps against 540 for valid and 553 to 555 ps against 540 for ready, at bank 0's read
  data (579 ps against 570) and at every ``scan_out`` (up to 812 ps). The top times ``scan_out``
  against its own 590 ps at the south edge, although it has no use in function mode.
- For hold, the top's margin is below zero at the read data of banks 1 to 3 (down to -35.6 ps), at
  the ingress's hit data (down to -16.4 ps) and valid (down to -2.2 ps), at every bank's
  ``drain_done`` and counters (down to -23.2 ps), and at the ingress's bank channels 0 and 1 and its
  counters. The partitions' own margins cover each of them, and no group's flat hold slack is below
  7 ps.

No flat slack is negative, so these overruns cost nothing in the flat design. They do mean that a
partition signed off alone against its SDC does not prove the hop, and flat timing stays the
check of the boundary.
