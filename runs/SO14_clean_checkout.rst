SO14 releases 1.1 and 1.2, make signoff from a clean checkout
=============================================================

``make signoff`` ran in a fresh clone of commit 8431ea4 (an empty
``build/``; the ECO of E03 with the clock-gated counters, and the rows of
SO13 in ``runs/signoff.csv``), beside a CI dry run and the extra-rule DRC
run D03. In 92 minutes at 8 threads it:

* rebuilt release 1.1 from the RTL to GDS and found its final DEF equal to
  the release's (``make check-release-1.1``: ``final/6_final.def: OK``,
  SHA-256 a78eda7e...);
* wrote and read back the hand-off views of release 1.1, ran its sign-off
  and its own checks, and compared its timing models' clock tree paths with
  the flat block;
* applied the ECO of release 1.2 (``make eco1``), whose final DEF equals
  that of the main checkout and of the CI dry run (SHA-256 8ef1f5f8...);
* wrote and read back the views of release 1.2 (the netlist proved equal to
  the patched RTL), compared its models' clock tree paths, ran its sign-off
  and its own checks.

The target ended with ``make signoff: passed``. Release 1.1::

    SIGNOFF PASS ceq_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2::

    PASS  slack        30 of 30 items passed, 274 s
    PASS  frozen       6 of 6 items passed, 547 s
    PASS  power        4 of 4 items passed, 1069 s
    PASS  lvs          11 of 11 items passed, 1183 s
    PASS  drc          3 of 3 items passed, 1514 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq_top_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every own check passed. On both layouts: scan shift through every chain
(22 chains), the four-state run of its RTL, TopMetal2 spacing, clock-tree
slew at three corners and two modes, the floorplan check and the model
clock-path comparisons at both corners. On release 1.1 alone: the exceptions
check, random start at seeds 3 and 11 (18 of 18) and the accumulator proof;
make signoff does not run these on release 1.2. The
worst register clock pin of release 1.2 is a counter byte's, 0.232 ns at the
slow corner against 0.3 ns.

=============================== =============== ===============
Figure                          Release 1.1     Release 1.2
=============================== =============== ===============
setup slack, slow corner        +0.249 ns       +0.249 ns
hold slack, fast corner         +0.063 ns       +0.063 ns
power, workload (goal 134 mW)   133.58 mW       133.83 mW
synthesized cells               96,315          96,784
placed cells                    127,983         128,413
cell area                       2,176,246 um2   2,182,390 um2
static IR drop                  0.14%           0.14% (1.65 mV)
coverage, lines and branches    100%, 99.7%     100%, 99.7%
mutants, all and control        100%, 100%      100% (30), 100% (20)
cells added, removed, moved                     743, 313, 0 (goals 1,090, 490, 0)
cells resized, nets rerouted                    0, 2,229 (goal 4,740)
=============================== =============== ===============

The kit's extra DRC rules are left out, as in a release run; D03 ran them
on the same layout.

.. image:: SO14_routed.png

The routed layout of release 1.2 from this run, as ``flow/picture.tcl``
draws it in ``make eco1`` (``build/eco1/final/final.png``), reduced to 64
colours.

A CI dry run of ``.ci/run`` (``make ci``, empty HOME) on another clean
clone of 8431ea4 passed in 28 minutes beside this run and D03. Its ECO on
the base that CI routes gave the same final DEF (SHA-256 8ef1f5f8...).
