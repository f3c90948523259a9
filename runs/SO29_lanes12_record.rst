SO29 release 2.3 at 12 lanes with the tap allocator held, whole sign-off, figures recorded
==========================================================================================

``signoff run signoff/ceq_top_lanes12.toml -j 8 --record`` on the
derivative's layout of P05 (final DEF SHA-256 e6fb4124...), in the main
checkout with the files of commit 078bc7a, 28 minutes, beside a 16-lane flow
run. The rows of ``ceq_top_lanes12`` in
``runs/signoff.csv`` come from this run (commit 8932c0a).

::

    PASS  bench        16 of 16 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 250 s
    PASS  slack        30 of 30 items passed, 325 s
    PASS  power        4 of 4 items passed, 1445 s
    PASS  drc          3 of 3 items passed, 1573 s
    PASS  mutants      2 of 2 items passed, 1602 s
    PASS  ir           2 of 2 items passed, 1656 s
    FAIL  goals        8 of 9 items passed, 0 s
            fail pending/power_mw: nothing fails under the pending row ceq_top_lanes12:goals:power_mw: remove the row
    SIGNOFF FAIL ceq_top_lanes12 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Every check passed. The goals failed only on the row of ``signoff/pending``
that listed the power goal as open, since the goal is now met; the file,
which held only that row, was removed in commit 8932c0a, and the runs of
SO30 and SO31 are made without it.

======================================= =============== =============== ===============
Figure                                  Release 2.2     2.3, P04        2.3, P05
                                        (SO22)          (SO26)          (this run)
======================================= =============== =============== ===============
Synthesized cells                       76,326          76,039          76,039
Placed cells                            97,546          100,328         98,831
Cell area (um2)                         1,684,073       1,716,343       1,684,930
Setup slack, slow corner, func (ns)     +0.297          +0.314          +0.227
Hold slack, fast corner (ns)            +0.058          +0.044          +0.062
Hold slack, slow corner (ns)            +0.191          +0.238          +0.228
Scan shift, setup (ns)                  +16.761         +17.227         +15.383
Power, sustained workload (mW)          104.01          105.60          104.08
Clock power (mW)                        14.59           14.62           14.77
Static IR drop                          0.13 %          0.13 %          0.14 % (1.74 mV)
Routed wire (m)                         7.60            8.29            7.79
Coverage, lines and branches (%)        100, 99.7       100, 99.7       100, 99.7
Mutants, all and control (%)            100, 100        100, 100        100, 100
======================================= =============== =============== ===============

``make report-power`` on this run's power table (with
``POWER_TABLE=build/signoff/ceq_top_lanes12/power/instances.tsv`` and the
derivative's netlist) gives other logic 17.89 mW (18.93 in SO26, 18.03 in
release 2.2) and repair and port buffers 16.55 mW (16.97, 16.37); the clock
tree 13.72 mW, with 0.13 mW in the five channel clock buffers, the buffer at
a channel mouth among them. The power goal of 105 mW is met with 0.92 mW in
hand, 0.07 mW over release 2.2's figure.

The worst setup path is the read of chip buffer 0 into its capture register
(``B_DOUT[23]``), +0.227 ns, which the post-route stage's recovery keeps
(P05). The static drop is 1.74 mV on VDD and 1.44 mV on VSS.

The mutant that survives at 16 lanes (SO25) was drawn here too and set aside
by sign-off's rule for reads that no output uses::

    note: all: set aside by rule, without proof, and redrawn: 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Not run in this run: the kit's extra DRC rules (run D09).
