SO26 release 2.3 at 12 lanes, whole sign-off, figures recorded
==============================================================

``signoff run signoff/ceq_top_lanes12.toml -j 8 --record`` on the
derivative's layout of P04 (final DEF SHA-256 22c1cd9a...), in the main
checkout with the files of commit 0aa244f, 24 minutes, beside another flow
run. The configuration reads the derivative's sources under
``build/lanes12/src``, their synthesis at 12 lanes and the layout. The rows
of ``ceq_top_lanes12`` in ``runs/signoff.csv`` come from this run.

::

    PASS  bench        16 of 16 items passed, 42 s
    PASS  equiv        6 of 6 items passed, 248 s
    PASS  slack        30 of 30 items passed, 310 s
    PASS  power        4 of 4 items passed, 1177 s
    PASS  mutants      2 of 2 items passed, 1244 s
    FAIL  goals        7 of 8 items passed, 0 s
    SIGNOFF FAIL ceq_top_lanes12 (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The failing item is the configuration's own power goal::

    goals power_mw | 105.6 (at most 134)
    goals power_mw | 105.6 (at most 105)

======================================= =============== ===============
Figure                                  Release 2.2     Release 2.3
                                        (SO22)          (SO26)
======================================= =============== ===============
Synthesized cells                       76,326          76,039
Placed cells                            97,546          100,328
Cell area (um2)                         1,684,073       1,716,343
Setup slack, slow corner, func (ns)     +0.297          +0.314
Hold slack, fast corner (ns)            +0.058          +0.044
Hold slack, slow corner (ns)            +0.191          +0.238
Scan shift, setup (ns)                  +16.761         +17.227
Power, sustained workload (mW)          104.01          105.60
Clock power (mW)                        14.59           14.62
Static IR drop                          0.13 %          0.13 % (1.58 mV)
Routed wire (m)                         7.60            8.29
Coverage, lines and branches (%)        100, 99.7       100, 99.7
Mutants, all and control (%)            100, 100        100, 100
======================================= =============== ===============

``make report-power`` on this run's power table puts the 1.59 mW against
release 2.2 into other logic (18.93 against 18.03 mW) and repair buffers
(16.97 against 16.37 mW); registers, clock tree and memories stay within
0.1 mW. Both follow the 9 % more wire of a placement that pushed the tap
allocator east over the lane zone (P04). The goal of 105 mW, release 2.2's
first routed figure with 1 mW in hand, is therefore listed in
``signoff/pending`` with this figure; the specification's limit of 134 mW is
met. The worst setup path is the read of chip buffer 1 into its capture
register (``B_DOUT[22]``), +0.314 ns. The paths from ``rst_n`` to the
readies keep +1.274 ns in the post-route stage's timing.

The mutant that survives at 16 lanes (SO25) was drawn here too and set aside
by sign-off's rule for reads that no output uses::

    note: all: set aside by rule, without proof, and redrawn: 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode

Not run in this run: the kit's extra DRC rules (run D08).
