SO13 release 1.2 with clock-gated counters, sign-off without DRC and LVS, figures recorded
==========================================================================================

``signoff run signoff/ceq_top_eco1.toml --record`` with every check but drc
and lvs, in the main checkout at ae015fa, on the layout of E03 (final DEF
SHA-256 8ef1f5f8...). ``signoff/pending`` no longer lists the power goal. The
run took 21 minutes at 8 threads, beside the extra-rule DRC run of the same
layout at 3 threads, and wrote the rows of ``ceq_top_eco1`` into
``runs/signoff.csv``::

    PASS  slack        30 of 30 items passed, 407 s
    PASS  frozen       6 of 6 items passed, 415 s
            note: placement: frozen.except allows 313 changes
            note: clock_tree: frozen.except allows 44 changes
    PASS  power        4 of 4 items passed, 894 s
    PASS  gatesim      20 of 20 items passed, 1051 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PARTIAL ceq_top_eco1 (not signed off): 28 passed; not applicable: rebuilt, levels, faults, record; not run: drc, lvs

============================ ============ ============== ==============
Figure                       Release 1.1  E02 (SO11)     E03 (SO13)
============================ ============ ============== ==============
setup slack, ns              +0.249       +0.220         +0.249
hold slack, ns               +0.063       +0.062         +0.063
power, mW (goal 134)         133.58       134.12         133.83
synthesized cells            96,315       96,520         96,784
cell area, um2               2,176,246    2,182,730      2,182,390
cells added (bound)                       827 (1,166)    743 (1,090)
cells removed (bound)                     313 (490)      313 (490)
nets rerouted (bound)                     2,400 (4,968)  2,229 (4,740)
static IR drop               0.14%        0.14%          0.14%
============================ ============ ============== ==============

The worst setup and hold slack are release 1.1's own paths again; the
change's worst is +0.406 ns (E03). The frozen check excepts 313 removed
cells by name and the 44 new cells of the clock tree (36 registers, four
gates and their four buffers) by the pattern ``u_error.sat_*``. DRC and LVS
of this layout run in SO14 and SO15.
