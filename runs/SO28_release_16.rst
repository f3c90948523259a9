SO28 release 2.3 at 16 lanes, whole sign-off, release bars
==========================================================

``signoff run signoff/ceq_top.toml -j 8 --release`` on the 16-lane layout of
P04 (final DEF SHA-256 50ce4c1a..., the layout that SO27 rebuilt from a clean
checkout), in the main checkout at commit 534f0c4, whose build files are
those of e400162, 40 minutes. The release bars compare the lock and the
figures recorded in SO25, and allow nothing open::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 37 s
    PASS  slack        30 of 30 items passed, 484 s
    PASS  lvs          11 of 11 items passed, 1534 s
    PASS  drc          3 of 3 items passed, 1800 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 1978 s
            note: survivor 30 (all): ../../var/cache/ceq_build/src/rtl/ceq_sched.sv:199: '(3'(b) - first_bank) < words' stuck at 1 in '(filter_read || update_read) && (3'(b) - first_bank) < words', in the logic of u_sched.read_enable
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of SO25 and SO27 (setup +0.059 ns, hold +0.040 ns,
132.77 mW). The read-enable mutant survived again, as in SO25, where
sign-off's analysis of reads that no output uses did not conclude; SO27 set
it aside. The kit's extra DRC rules ran on their own (D07).

No release run was made of the derivative, whose power goal is open
(SO26, SO27).
