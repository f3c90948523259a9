R01 clock tree and routing
==========================

Commit 9da512d took the placed design through the clock tree, global route,
detailed route, antenna repair, fill and GDS. The first attempts failed at
global route, and each cause was found there before any detailed routing.

Causes and fixes
----------------

With a root buffer distance set, the tree builder made the ``clk`` tree 35 to
40 levels deep with 1.5 ns of skew. Without it the tree has about ten levels
and 0.13 ns of skew. The ``axi_clk`` tree is delayed by a buffer chain at its
port so that both trees end together.

The tree joined sinks across the delay-line macros, and global route took the
clock wires round through the channel mouths, so banks 4 to 7 were clocked
1.3 ns late. Each capture channel now gets its own clock net from a buffer at
its mouth.

601 nets had to cross one channel mouth, which has room for 307. Every
constant pin of a macro had its own tie cell, mostly outside the channel. Up
to eight neighbouring pins now share one tie cell at the pins, and one
write-data buffer per bit in the channel serves both macros of a pair, so
about 230 nets cross each mouth.

The placer had put the gather's multiplexers south of the delay line, and its
wires ran round the macros (-1.3 ns at global route). The gather and its
3,259 cells are held to a band east of the delay line. The write data also
climbed the 10 um strip west of the delay line, which is now closed to Metal2
and Metal4.

The flow's layer resistance and capacitance differed from sign-off's
extraction (vias of 2 ohm against 20, and no corner spread), which made the
flow 0.4 ns optimistic on the coefficient read-back path. The estimates now
use sign-off's values, with 0.2 ns of setup margin in repair.

Results
-------

===================== ================ ================ ===============
Stage                 Setup slow/fast  Hold slow/fast   Std cells
===================== ================ ================ ===============
place                 +0.358 / +1.952  +0.176 / +0.029  113,377
cts                   +0.270 / +2.090  +0.207 / +0.100  116,439
global route          +0.215 / +2.175  +0.254 / +0.100  120,066
route (extracted)     +0.093 / +2.227  +0.156 / +0.073  120,142
===================== ================ ================ ===============

Global-route overflow fell from 15,295 (route failed) to 442 tracks over the
adjusted capacity on 652 edges, all with free physical tracks; no region is
over 100%. The router left no DRC marker, and ``check_antennas`` found none
after 21 diodes at global route and 379 jumpers and 76 diodes in detailed
route. Utilization after routing is 69.2%.

Sign-off's slack, electrical, routing and antenna checks on this layout::

    PASS  antenna      1 of 1 items passed, 88 s
    PASS  electrical   19 of 19 items passed, 246 s
    PASS  slack        30 of 30 items passed, 247 s
    PASS  routing      6 of 6 items passed, 430 s
    figures: wire_length_um=9.0066e+06 period_ns=6.4516 setup_slack_ns=0.16739 hold_slack_ns=0.050916

Two earlier layouts failed: one on slack (-0.355 ns, coefficient read-back
path, see SO1), one on electrical (a buffer driving 324 fF against 300), which
a 20% load margin and a 40% slew margin in repair cured.

The flow's CI target runs from a clean build through detailed routing and the
equivalence proof of the routed netlist against the RTL in 3 min 47 s at 8
threads.

.. image:: R01_routed.png
