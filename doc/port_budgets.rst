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

The sign-off configuration of each partition holds its constraints to these figures. Whether
the two levels agree is seen only in flat timing.
