S01 trial synthesis and the lane count
======================================

The whole RTL was synthesized at the slow corner (1.08 V, 125 C) with
registers kept as written, at the planned 12 lanes and at 16, from commit
209a8a9. The lane count is set to the value whose cell count comes nearest the
planned 95,000 cells.

===== ======== ========= ====================== ==============
LANES Cells    Registers Cell area (um2)        Estimated slack
===== ======== ========= ====================== ==============
12    74,033   13,541    1,257,571              +0.17 ns
16    93,966   16,749    1,584,361              +0.19 ns
===== ======== ========= ====================== ==============

Sixteen lanes come within 1% of the plan, so ``LANES`` is 16. Each lane
adds about 5,000 cells, so 15 lanes would give about 89,000.

The registers split into 16,529 on ``clk`` and 220 on ``axi_clk``. With at
most 800 registers a chain and one clock a chain, that is 21 chains on
``clk`` and one on ``axi_clk``. The first placement attempt stopped at chain
stitching because the RTL had 21 scan ports, and the ports were widened to 22
(commit 522b924), which gives 94,046 cells.

The slack is synthesis's own estimate with ideal clocks. Before its repair the
worst paths were -1.18 ns, from the front-end port register into the power
accumulator and from the broadcast cluster index to the coefficient entries,
both wide fan-outs that placement repairs.
