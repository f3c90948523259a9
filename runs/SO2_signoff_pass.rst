SO2 whole sign-off, SIGNOFF PASS
================================

The whole sign-off ran on the routed layout of R01 (commit 9da512d, RTL of
9ce2e65) with the configuration of commit cf26083, the kit's extra
DRC rules included, at 8 threads, and recorded its figures in
``runs/signoff.csv``. It took 70 minutes, 66 of them in the DRC deck::

    PASS  structure    7 of 7 items passed, 83 s
            note: unread inputs that are listed: 21
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  slack        30 of 30 items passed, 282 s
    PASS  rtl          7 of 7 items passed, 1059 s
            note: not a full proof: 993 of 53339 compare points rest on 20000 random cycles
    PASS  routing      6 of 6 items passed, 1096 s
    PASS  gatesim      16 of 16 items passed, 1149 s
    PASS  lvs          11 of 11 items passed, 1149 s
    PASS  mutants      2 of 2 items passed, 1169 s
    PASS  ir           2 of 2 items passed, 1191 s
    PASS  drc          3 of 3 items passed, 3973 s
            note: density was not checked
    SIGNOFF PASS ceq_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

========================================= =================
Figure                                    Value
========================================= =================
Setup slack, func, slow corner            +0.167 ns
Hold slack, func, fast corner             +0.051 ns
Setup slack, shift, slow corner           +17.575 ns
Hold slack, shift, fast corner            +0.051 ns
Clock skew / latency                      0.250 / 1.792 ns
Port register skew                        0.125 ns
Clock-pin slew, typical corner            62.5 ps
Synthesized cells (logic cells)           94,036 (90,155)
Placed cells                              120,142
Cell area                                 2,095,795 um2
Die area                                  3,987,123 um2
Utilization after routing                 69.2%
Power, sustained workload                 167.8 mW
Static IR drop, worst rail                0.26% (3.1 mV)
Router violations                         0
Wire length                               9.0 m
========================================= =================

The own checks ran on the same layout (``make checks``): no exception reaches
the gather, reduction or error broadcast in either mode, no control output is
unknown after the minimum-length resets, all 22 chains shift a pattern through
in the routed netlist, and the GDS has no TopMetal2 shape, so TM2.bR has
nothing to judge.

Not checked: the kit's density rules (``decks.density`` is off, and no metal
fill is drawn, which the chip's fill covers), the inside of the kit's SRAM
macros, and glitch power. Two mutants survive within the bar (see the
specification's verification notes in the README).
