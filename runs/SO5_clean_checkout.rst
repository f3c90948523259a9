SO5 make signoff from a clean checkout, with the hand-off SDC
=============================================================

``make signoff`` ran again in a fresh clone with an empty build folder, at
commit 69e1a25, which adds the restart run, the size bar, the outline goals
and the hand-off SDC written out. It took 70 minutes at 8 threads, 66 of them
in the DRC deck with the kit's extra rules. The DEF is equal, byte for byte,
to the one of SO3 and R01, and every recorded figure is unchanged::

    worst slack max 0.0927
    worst slack min 0.1559
    PASS  slack        30 of 30 items passed, 270 s
    PASS  gatesim      18 of 18 items passed, 1232 s
    PASS  mutants      2 of 2 items passed, 1263 s
    PASS  drc          3 of 3 items passed, 3978 s
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS ceq_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    check-exceptions: func passes, no exception reaches the gather, reduction, error unit or the lanes' error registers
    check-xprop: pass
    check-scan: pass
    check-tm2: pass, no TopMetal2 lines closer than 5 um over 50 um beside a line wider than 5 um
    make signoff: passed

The two ``worst slack`` lines are the hand-off SDC's comparison of the
functional mode (the flow's extraction at the slow corner), equal for the
project's constraints and the written ones.

Not checked in this run: the lock comparison did not apply in the clone, the
density rules, the inside of the SRAM macros and glitch power.
