SO21 release 2.1, whole sign-off, release bars
==============================================

The release run of release 2.1, in the main checkout at commit e103ddb, on
the layout of E06 and SO19 (final DEF SHA-256 1dc7127c..., equal to the one
that SO20 made in a clean checkout)::

    signoff run signoff/ceq_top_eco2.toml -j 8 --release

It took 26 minutes and compared the lock, the figures of
``runs/signoff.csv`` and every goal::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  frozen       9 of 9 items passed, 467 s
    PASS  rtl          7 of 7 items passed, 1414 s
    PASS  drc          3 of 3 items passed, 1540 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq_top_eco2: 31 passed; not applicable: rebuilt, levels, faults

The figures are SO19's: setup +0.212 ns at the slow corner, hold +0.040 ns at
the fast corner, 131.48 mW against the goal of 133 mW and the specification's
134 mW; no cell added, removed, moved or resized and 49 nets rerouted against
the final DEF of release 2.0. The run's last minutes overlapped the first
minutes of SO20's sign-off of release 2.0 in another checkout. The kit's
extra DRC rules are left out, as in every release run at this size; D05 ran
them on the same layout.
