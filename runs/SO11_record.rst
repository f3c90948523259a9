SO11 release 1.2, sign-off without DRC and LVS, figures recorded
================================================================

``signoff run signoff/ceq_top_eco1.toml --record`` with every check but drc
and lvs (which SO12 ran on the same layout), in the main checkout at
a15eff7, on the layout that SO12 also built (final DEF SHA-256
74540e45...). It wrote the rows of ``ceq_top_eco1`` into
``runs/signoff.csv``. A first attempt, started beside SO12, was ended by the
kernel for memory. The second took 17 minutes at 8 threads::

    PASS  frozen       6 of 6 items passed, 328 s
    PASS  slack        30 of 30 items passed, 338 s
    PASS  power        4 of 4 items passed, 854 s
    PASS  rtl          7 of 7 items passed, 881 s
    PASS  gatesim      20 of 20 items passed, 959 s
    PASS  mutants      2 of 2 items passed, 997 s
    FAIL  goals        9 of 10 items passed, 0 s
            fail power_mw: 134.12 (at most 134)
    SIGNOFF FAIL ceq_top_eco1 (not signed off): 27 passed; failed: goals; not applicable: rebuilt, levels, faults, record; not run: drc, lvs

The recorded figures equal SO12's: setup +0.220 ns, hold +0.062 ns, power
134.12 mW, 96,520 synthesized cells, cell area 2,182,730 um2. The power goal
is missed as in SO12; ``signoff/pending`` lists it since this run (a run of
the goals alone then reads it as open).
