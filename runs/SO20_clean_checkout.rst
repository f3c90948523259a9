SO20 releases 2.0 and 2.1, make signoff in a clean checkout
===========================================================

``make signoff`` in a clean clone of commit e103ddb, with ``build/`` a link
to an empty folder, 8 threads. It took 83 minutes and ended with
"make signoff: passed". It built release 2.0 from synthesis to GDS, showed its
final DEF equal to the release's, made release 2.1 on it with the metal-only
stage, and signed off both configurations one after the other:

::

    final/6_final.def: OK
    SIGNOFF PASS ceq_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ceq_top_eco2: 31 passed; not applicable: rebuilt, levels, faults
    make signoff: passed

================================ ================================ ================================
Step                             Release 2.0                      Release 2.1
================================ ================================ ================================
Final DEF (SHA-256)              6727a8e8..., the release's       1dc7127c..., as in E06 and SO19
Sign-off                         PASS, 30, record compared        PASS, 31, record compared,
                                                                  frozen against release 2.0
Views and read-backs             all pass, bad spare maps fail    all pass, bad spare maps fail;
                                                                  changed masks Via1, Metal2, Via2,
                                                                  Metal3, Via3, Metal4
Own checks                       scan shift, four-state run,      scan shift, four-state run and
                                 random start, clock slew at 3    random start of the patched RTL
                                 corners and 2 modes, TopMetal2   and bench, clock slew, TopMetal2
                                 spacing, exceptions, proofs:     spacing: pass; the proved units
                                 pass                             are unchanged
Models' clock-tree paths         within the tolerance at slow     within the tolerance at slow
                                 and fast                         and fast
================================ ================================ ================================

A first attempt (the same target in a clean clone of 2009dbd, 97 minutes)
passed everything for release 2.0 and every own check and read-back of
release 2.1, but the ECO's sign-off failed its equivalence, size, gate
simulation and record checks: ``make eco2`` had not built the synthesis of
the patched RTL that the configuration names as its synthesized netlist
(the main checkout had it from an earlier step). Commit e103ddb adds it to
``make eco2``; this run is the one on that commit.

The kit's extra DRC rules are left out, as in every release run at this
size; D04 and D05 ran them.
