SO12 releases 1.1 and 1.2, make signoff from a clean checkout
==============================================================

``make signoff`` ran in a fresh clone of commit a15eff7 (an empty
``build/``), beside a CI dry run, the extra DRC run D02 and a first attempt
at SO11, which the kernel ended for memory. In 93 minutes at 8 threads it:

* rebuilt release 1.1 from the RTL to GDS and found its final DEF equal to
  the release's (``make check-release-1.1``: ``final/6_final.def: OK``,
  SHA-256 a78eda7e...);
* wrote and read back the hand-off views of release 1.1, ran its sign-off and
  its own checks, and compared its timing models' clock tree paths with the
  flat block;
* applied the ECO of release 1.2 (``make eco1``), whose final DEF equals that
  of the main checkout and of the CI dry run (SHA-256 74540e45...);
* wrote and read back the views of release 1.2 (the netlist proved equal to
  the patched RTL), compared its models' clock tree paths, ran its sign-off
  and its own checks.

Release 1.1::

    SIGNOFF PASS ceq_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.2::

    PASS  frozen       6 of 6 items passed, 525 s
    PASS  slack        30 of 30 items passed, 286 s
    PASS  electrical   19 of 19 items passed, 280 s
    PASS  rtl          7 of 7 items passed, 1298 s
    PASS  drc          3 of 3 items passed, 1266 s
    PASS  lvs          11 of 11 items passed, 1222 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail power_mw: 134.12 (at most 134)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ceq_top_eco1: run once with --record, and commit it
    SIGNOFF FAIL ceq_top_eco1 (not signed off): 29 passed; failed: goals, record; not applicable: rebuilt, levels, faults

The target therefore ended with ``make signoff: failed: signoff run
ceq_top_eco1``; every other part passed: views and read-backs of both
layouts, the model clock-path comparisons at both corners, and the own checks
of both layouts (exceptions, four-state run, random start at seeds 3 and 11,
scan shift through every chain, TopMetal2 spacing, clock-tree slew at three
corners and two modes, the accumulator proof, and the floorplan check of the
ECO's layout).

=============================== =============== ===============
Figure                          Release 1.1     Release 1.2
=============================== =============== ===============
setup slack, slow corner        +0.249 ns       +0.220 ns
hold slack, fast corner         +0.063 ns       +0.062 ns
power, workload                 133.58 mW       134.12 mW
synthesized cells               96,315          96,520
placed cells                    127,983         128,497
cell area                       2,176,246 um2   2,182,730 um2
static IR drop                  0.14%           0.14% (1.65 mV)
coverage, lines and branches    100%, 99.7%     100%, 99.7%
mutants, all and control        100%, 100%      100%, 100%
cells added, removed, moved                     827, 313, 0 (goals 1,166, 490, 0)
cells resized, nets rerouted                    0, 2,400 (goal 4,968)
=============================== =============== ===============

The record check failed because ``runs/signoff.csv`` had no row for the new
configuration: the run that was to record it before (SO11) had been ended by
the kernel for memory while this one ran. SO11 recorded it afterwards.

The power goal of release 1.1 (at most 134 mW) is missed by 0.12 mW. Against
the same workload on release 1.1, the 36 new registers, clocked in every
cycle, add 0.24 mW, and the cells of release 1.1 0.30 mW, most of it in the
19 clock leaf buffers that now drive the new registers and their wires. The
miss stands in ``signoff/pending``; a clock gate in front of the counters,
which load only with a count, is the next attempt. Release 1.2 is therefore
not signed off.
