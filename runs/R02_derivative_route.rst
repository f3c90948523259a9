R02 clock tree, routing and post-route stage of the twelve-lane derivative
==========================================================================

``make lanes12-final`` with the settings and scripts of commit 822d0fa, seven
threads, on the placement of P03, by the stages of release 2.0. make rebuilt
the layout unchanged at commit 2515587 (final DEF SHA-256 11f4a4d4...).

.. image:: R02_routed.png

============================== =============== ===============
Stage, slack in ns             Release 2.0     Derivative
============================== =============== ===============
Placement, setup (slow)        +0.273          +0.375
Placement, hold (fast)         +0.016          +0.041
Clock tree, setup (slow)       +0.247          +0.271
Clock tree, hold (fast)        +0.101          +0.100
Global route, setup (slow)     +0.102          +0.283
Global route, hold (fast)      +0.100          +0.100
Post-route, setup (slow)       +0.212          +0.297
Post-route, hold (fast)        +0.040          +0.058
Routed wire (m)                9.97            7.62
Router violations              0               0
============================== =============== ===============

Release 2.0's figures are those of its own build (SO16). The post-route stage
times on the extraction equal to sign-off's, at both corners and in both
modes. On the derivative it buffered four write-data trunks, added 33 cells
and sized 7,232 cells in its first round, of which the power recovery sized
7,018 down, and ended there with no slew, capacitance or fanout violation. Sign-off then read setup +0.297 ns and hold +0.058 ns
(SO22).

Power
-----

Sign-off's power check gives 104.01 mW on the sustained workload, against
131.48 mW at 16 lanes (release 2.0, SO16): 27.47 mW or 20.9 % less. By group:
registers 42.67 mW, other logic 18.03, repair and port buffers 16.37, clock
tree 13.54, delay-line macros 7.68, chip-buffer macros 4.61, clock gates 0.94
and spare cells 0.15 (``make report-power`` on SO22's table). The searcher
bus draws 6.58 mW, against 6.54 mW at 16 lanes, because four of its bits run
north and back (P03).

Three changes were tried on scratch copies to see whether a goal 1 mW below
this figure could be met. None was kept:

=============================================== ========= ==================================
Change                                          Power mW  Note
=============================================== ========= ==================================
Repair keeps a tenth of the slew limit, not a   107.17    the post-route recovery was undone
fifth (``SLEW_MARGIN`` 10)
Post-route recovery to 0.25 ns, not 0.35 ns     103.94    7,160 cells sized
Twelve free rows along the south edge for the   106.97    the post-route recovery was undone
searcher bus and the AXI4-Lite registers
=============================================== ========= ==================================

In two of them the post-route stage's recovery ended one path a few
picoseconds under its margin and the sizing tool then took back every change
of the recovery, so the stage kept the power of the unrecovered layout. That
all-or-nothing ending holds for release 2.0's stage too and is listed as a
weakness. A recovery margin lowered to 0.25 ns would also spend the slack that
the margin keeps for a spare gate and its wires (specification, "Spare
cells"), and gave back only 0.07 mW. The configuration's power goal is
therefore 105 mW, the first routed figure with 1 mW in hand.
