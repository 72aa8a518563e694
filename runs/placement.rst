Placed timing at every level
============================

Each level was placed on its floorplan with scan flops, clock gates, 5% OCV and the specification's
uncertainty, at SS, with ideal clocks (``make place``, ``reports/place_summary.rpt``). The specification asks
for a placed WNS no worse than -59 ps, 5% of the period. The partitions were placed at commit c5e4cba, with the
window at 16 entries, and the top on the routed partitions' views at commit a38807f's flow.

============== ========== ======= ======== ========== ============
Level          WNS        TNS     Cells    Flops      Utilization
============== ========== ======= ======== ========== ============
zrop_bank      +253.6 ps  0       13,611   2,183      50.6%
zrop_ingress   +128.5 ps  0       34,689   4,159      45.0%
zrop           +87.6 ps   0       19,824   5,419      51.9%
============== ========== ======= ======== ========== ============

The worst paths::

   zrop_bank     253.6   5  u_rmw.read_data[16]$_DFF_P_/QN  ->  read_data[16]
                 314.4  13  u_issue.u_input.out_data[65]$_DFFE_PP_/QN  ->  u_queue.entry_key[33]$_DFFE_PP_/D
   zrop_ingress  128.5   5  rst_n  ->  u_xbar.g_bank[3].u_output.out_valid$_SDFFE_PN0P_/D
                 195.2  14  u_coalescer.slot_valid[2]$_SDFF_PN0_/QN  ->  u_coalescer.slot_sample[1][86]$_DFFE_PP_/D
   zrop           87.6   4  u_ingress/scan_out[1]  ->  scan_out[9]
                 106.1   7  readout_ready  ->  g_channel[3].u_slice.count[2]$_SDFF_PN0_/D

Every level meets the period with margin, and the worst paths are port paths held to their budgets. The bank's
deepest register path runs from its input buffer through the queue's key compare (13 stages). The ingress's
runs from a slot's valid bit through the window's allocation into a slot's sample (14 stages). In the runs after
this one
the ingress has 14 window entries, and its routed setup slack is +166 ps at SS (``zrop_ingress-final``).

Unchecked: the utilization here is at placement, before the tree and repair. The partitions' targets are judged
on the routed databases.
