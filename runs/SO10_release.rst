SO10 release 1.1, whole sign-off with the release bars
======================================================

``signoff run signoff/ceq_top.toml -j 8 --release --out build/so10_release``
ran in the main checkout at commit 81c978c, on the layout that the flow of
that commit built there (final DEF SHA-256 a78eda7e..., equal byte for byte
to the one that the clean checkout of SO9 rebuilt). It took 26 minutes at 8
threads, part of it beside SO9. The release leaves out the kit's extra DRC
rules at this size. The lock is compared here, which a clone cannot do::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 24 s
            note: the design has 91782 of the 190000 cells planned
    PASS  electrical   19 of 19 items passed, 312 s
    PASS  slack        30 of 30 items passed, 326 s
    PASS  clocks       16 of 16 items passed, 659 s
    PASS  power        4 of 4 items passed, 1140 s
    PASS  lvs          11 of 11 items passed, 1208 s
    PASS  drc          3 of 3 items passed, 1283 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 1436 s
    PASS  ir           2 of 2 items passed, 1443 s
    PASS  routing      6 of 6 items passed, 1515 s
    PASS  rtl          7 of 7 items passed, 1534 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The goals are the die's width and height of RTL freeze, its area from the
locked limits, and the power of 134 mW or less. The record compares every
figure with ``runs/signoff.csv`` of SO8.

============================= ============= =============
Figure                        SO7 (1.0)     SO10 (1.1)
============================= ============= =============
Setup slack, slow (ns)        +0.167        +0.249
Hold slack, fast (ns)         +0.051        +0.063
Power (mW)                    167.8         133.6
Static IR drop                0.26%         0.14%
Synthesized cells             94,036        96,315
Placed cells                  120,142       127,983
DRC, router DRC               0, 0          0, 0
Lines, branches covered       100%, 99.6%   100%, 99.7%
Mutants killed                96.7%, 100%   100%, 100%
============================= ============= =============

The picture is the routed layout, drawn by ``flow/picture.tcl`` in the final
stage (``build/final/final.png``) and scaled down to 900 pixels for the record.

.. image:: SO10_routed.png
