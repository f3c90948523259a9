SO31 release 2.3 at 12 lanes, whole sign-off, release bars
==========================================================

``signoff run signoff/ceq_top_lanes12.toml -j 8 --release`` on the
derivative's layout of P05 (final DEF SHA-256 e6fb4124..., the layout that
SO30 rebuilt from a clean checkout), in the main checkout with the files of
commit d370fe9, whose sign-off files are those of 8932c0a, 37 minutes,
beside the kit's extra DRC rules of D09. The release bars compare the lock
and the figures recorded in SO29, and allow nothing open::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 52 s
    PASS  slack        30 of 30 items passed, 403 s
    PASS  power        4 of 4 items passed, 943 s
    PASS  lvs          11 of 11 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 1297 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1615 s
            note: all: set aside by rule, without proof, and redrawn: 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ceq_top_lanes12: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of SO29 and SO30 (setup +0.227 ns, hold +0.062 ns,
104.08 mW against the goal of 105 mW). The read-enable mutant was set aside,
as in SO29 and SO30, by sign-off's rule for reads that no output uses. The
kit's extra DRC rules ran on their own (D09).
