SO19 release 2.1, whole sign-off, figures recorded
==================================================

``signoff run signoff/ceq_top_eco2.toml -j 8 --record`` on the layout of E06
(``make eco2`` at commit 2053ca1, main checkout), 25 minutes. The
configuration holds the layout of release 2.1 to the final DEF of release 2.0
(base layers, pins, pin order, outline, clock tree, and Via4, Metal5,
TopVia1, TopMetal1) and compares it with the synthesis of the patched RTL.
The bench, coverage, mutants and gate simulation ran on the patched copy.
The rows of ``ceq_top_eco2`` in ``runs/signoff.csv`` come from this run.

::

    PASS  frozen       9 of 9 items passed, 486 s
    PASS  equiv        6 of 6 items passed, 325 s
    PASS  gatesim      22 of 22 items passed, 1184 s
    PASS  routing      6 of 6 items passed, 1222 s
    PASS  drc          3 of 3 items passed, 1497 s
    PASS  goals        11 of 11 items passed, 0 s
    SIGNOFF PASS ceq_top_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

======================================= =============== ===============
Figure                                  Release 2.0     Release 2.1
                                        (SO16)          (SO19)
======================================= =============== ===============
Setup slack, slow corner, func (ns)     +0.2122         +0.2125
Hold slack, fast corner (ns)            +0.0402         +0.0400
Hold slack, slow corner (ns)            +0.1367         +0.1367
Power, sustained workload (mW)          131.479         131.482
Clock power (mW)                        17.404          17.405
Cells added, removed, moved, resized                    0, 0, 0, 0
Nets rerouted (goal at most 49)                         49
Router violations, DRC, LVS                             0, pass, pass
Coverage, lines and branches (%)        100, 99.7       100, 99.7
Mutants (%)                             100, 100        100, 100
======================================= =============== ===============

The fix costs 2.7 uW on the sustained workload: its two registers are
clocked only by their events, clears and the reset, and the workload's
chips clip rarely. The hold slack at the fast corner moved by 0.15 ps on a
path through no changed net (paths through the changed nets keep 0.242 ns or
more, E06); the cause was not traced. The goal of 49 rerouted nets is the count of nets whose
connections change between the netlists of releases 2.0 and 2.1; CI and
``make signoff`` check the bound against that count.

Not run in this run: the kit's extra DRC rules (left out of make signoff and
release runs; run D05).
