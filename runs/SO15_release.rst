SO15 release 1.2, whole sign-off with the release bars
======================================================

``signoff run signoff/ceq_top_eco1.toml -j 8 --release --out build/signoff/release_eco1``
ran in the main checkout at commit 210e579, on the layout of E03 that the ECO
stage built there (final DEF SHA-256 8ef1f5f8..., equal byte for byte to
the ones that the clean checkout of SO14 and the CI dry run rebuilt). Commit
210e579 differs from 8431ea4, which SO14 ran, in records and text of the
specification only. The run took 25 minutes at 8 threads. The release leaves
out the kit's extra DRC rules at this size (D03 ran them). The lock is
compared here::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 21 s
            note: the design has 92175 of the 190000 cells planned
    PASS  slack        30 of 30 items passed, 352 s
    PASS  frozen       6 of 6 items passed, 509 s
    PASS  power        4 of 4 items passed, 971 s
    PASS  lvs          11 of 11 items passed, 1097 s
    PASS  drc          3 of 3 items passed, 1467 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq_top_eco1: 31 passed; not applicable: rebuilt, levels, faults

Its figures equal SO13's and SO14's: setup +0.249 ns, hold +0.063 ns, power
133.83 mW, 96,784 synthesized cells, cell area 2,182,390 um2; cells added
743, removed 313, moved and resized 0, nets rerouted 2,229.
