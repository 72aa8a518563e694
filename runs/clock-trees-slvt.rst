Partition clock trees of SLVT buffers, at 200 ps
================================================

Both partitions were built to 240 ps, since the bank's tree of LVT buffers did not get below about 250 ps
(``zrop_bank-01-clock-tree``, *Bank clock tree with one gate for each queue entry*). The plan asks for 200 ps
within 10 ps in both. The clock-tree stage was run on the bank's placed database (commit fbdb434 with the
RTL of 903be17, resynthesized) in three trials, each with a latency target of 200 ps, two corners and four
threads, its database written to a scratch folder. Figures are from ``5_cts.log``, slow corner, late, on
placement estimates.

==================================  ==============  ==============  =======================
Slow corner, late                   LVT buffers     SLVT buffers    SLVT, gates ICGx4 SLVT
==================================  ==============  ==============  =======================
tree builder, flops' mean           296.2 ps        254.0 ps        242.9 ps
after lifting the gates, latest     (not reached)   222.2 ps        221.7 ps
balanced, flops' mean               --              211.8 ps        215.9 ps
balanced, skew                      --              13.2 ps         20.3 ps
hold before repair, FF              --              -25.1 ps        -15.1 ps
hold after repair                   --              +18.8 ps        +18.8 ps
==================================  ==============  ==============  =======================

A fourth trial, with the gates in SLVT at their synthesized size (ICGx1), balanced at 216.9 ps. A larger or
faster gate makes its own stage shorter but loads the branch above it, and the balanced mean came out later, so
the gates stay as synthesized (ICGx1, RVT). The ingress, on SLVT buffers, built a tree of 158.7 ps and was
padded at its root to 208.1 ps.

The flow now builds every tree, the top's included, of SLVT buffers (``FLOW_CLOCK_VT = SL`` in
``flow/common.mk``), and both partitions balance to 200 ps (``FLOW_CLOCK_LATENCY``). Both were rebuilt
from synthesis with ``make -j2 final-zrop_bank final-zrop_ingress`` and ``make abstract`` (commit 23cc3ca):

=============================  ==================  ==================
Sign-off, routed               ``zrop_bank``       ``zrop_ingress``
=============================  ==================  ==================
clock latency                  193.5 ps (241)      198.1 ps (234)
clock skew                     29.9 ps (31.3)      15.1 ps
setup, SS                      +214.8 ps (+218)    +168.6 ps (+166)
hold, FF, both modes           +12.5 ps (+10)      +4.4 ps (+0.6), shift
cells, SLVT share (flow)       16,038, 13.8%       34,682, 11.9%
hold buffers (flow)            2,095, 7.1% area    3,157, 4.8% area
=============================  ==================  ==================

Both give SIGNOFF PASS (``zrop_bank-final``, ``zrop_ingress-final``, recorded in ``runs/signoff.csv``). The
figures in brackets are those of the earlier LVT trees. SLVT buffers leak more; the bank's leakage is
1.38 mW at sign-off's power corner, of 64.5 mW in all, most of it the SRAMs'.

Unchecked: the trees' power against the LVT trees' was not compared in one run, and the ICG trials were run on
the bank alone.
