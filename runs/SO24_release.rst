SO24 release 2.2, whole sign-off, release bars
==============================================

``signoff run signoff/ceq_top_lanes12.toml -j 8 --release --out
build/signoff/ceq_top_lanes12_release`` in the main checkout at commit
53d2621, on the derivative's layout of R02 (final DEF SHA-256 11f4a4d4...,
the same that SO23 rebuilt in a clean checkout), 24 minutes, in part beside
the end of SO23. The lock was compared with the locked limits and the figures
with the rows of ``runs/signoff.csv`` that SO22 wrote; nothing was open.

::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  slack        30 of 30 items passed, 209 s
    PASS  drc          3 of 3 items passed, 877 s
    PASS  power        4 of 4 items passed, 958 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ceq_top_lanes12: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures are those of SO22: setup +0.297 ns, hold +0.058 ns, power
104.01 mW against the goal of 105 mW, 34 cycles per chip. The kit's extra
DRC rules are left out of a release run at this size; they ran in D06.
