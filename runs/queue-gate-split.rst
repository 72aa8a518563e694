Bank clock tree with one gate for each queue entry
==================================================

The bank's tree stays at about 250 ps against the plan's 200 ps (``zrop_bank-01-clock-tree``), and the
conflict queue's single clock gate over 609 flops was its longest branch. We tried one gate for each of the
eight entries, opened by a load or a lower merge into that entry, with the flags left on the queue's own gate.
The bench passed all twelve runs on that RTL. The bank was synthesized and taken through the clock-tree stage
(``make cts-zrop_bank`` on a copy of the tree at commit b727841 with the flow scripts of that afternoon, four
threads), and compared with the same stage of the main build on the committed RTL (its ``5_cts.log``
of the run that produced ``zrop_bank-final``). Figures are slow-corner arrivals on placement
estimates from ``5_cts.log``.

=============================  ==================  ==================
Slow corner, late              one queue gate      a gate an entry
=============================  ==================  ==================
tree builder, flops' mean      302.8 ps            240.8 ps
tree builder, latest flop      338.9 ps            271.8 ps
after repair, flops' mean      269.0 ps            253.3 ps
after repair, skew             29.8 ps             27.5 ps
=============================  ==================  ==================

The split shortens the tree builder's own result by 62 ps, but the stage's lifting had already taken most of
that out, and the repaired tree is only 16 ps earlier. The rest of the latency is the depth of a tree over
2,183 flops and 33 gates, not the queue. The RTL was therefore left with one queue gate, and the bank's tree
target stays open at its measured latency.

Unchecked: the split was not routed, and its timing, power and area were not compared.
