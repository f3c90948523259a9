SO22 release 2.2, whole sign-off, figures recorded
==================================================

``signoff run signoff/ceq_top_lanes12.toml -j 8 --record`` on the layout of
R02 (``make lanes12-final``; final DEF SHA-256 11f4a4d4...) in the main
checkout at commit f0f0a5a, 17 minutes, beside a CI dry run. The
configuration takes the derivative's patched copy at 12 lanes, its synthesis
and its layout. The bench, coverage, mutants and gate simulation ran on the
copy. The rows of ``ceq_top_lanes12`` in ``runs/signoff.csv`` come from this
run. An earlier whole run on the same layout, before the power goal was set,
gave the same figures with every check passing but the record row, which did
not yet exist.

::

    PASS  bench        15 of 15 items passed, 25 s
    PASS  equiv        6 of 6 items passed, 168 s
    PASS  slack        30 of 30 items passed, 182 s
    PASS  lvs          11 of 11 items passed, 700 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  power        4 of 4 items passed, 886 s
    PASS  ir           2 of 2 items passed, 986 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS ceq_top_lanes12: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================= =============== ===============
Figure                                  Release 2.0     Release 2.2
                                        (SO16)          (SO22)
======================================= =============== ===============
Synthesized cells (sign-off's count)    96,368          76,326
Placed cells                            128,973         97,546
Cell area (um2)                         2,163,740       1,684,073
Die (um)                                2,517.7 x       2,336.64 x
                                        1,583.6         1,470.42
Routed utilization                      71.0 %          68.0 %
Setup slack, slow corner, func (ns)     +0.212          +0.297
Hold slack, fast corner (ns)            +0.040          +0.058
Hold slack, slow corner (ns)            +0.137          +0.191
Scan shift, setup / hold (ns)           +17.095 /       +16.761 /
                                        +0.040          +0.058
Power, sustained workload (mW)          131.48          104.01
Clock power (mW)                        17.40           14.59
Static IR drop                          0.14 %          0.13 % (1.62 mV)
Routed wire (m)                         9.94            7.60
Coverage, lines and branches (%)        100, 99.7       100, 99.7
Mutants (%)                             100, 100        100, 100
======================================= =============== ===============

The goals pass: die width 2,336.64 um and height 1,470.42 um against 2,336.7
and 1,470.5, die area and aspect within the chip's slot, power 104.01 mW
against the configuration's 105 mW and the specification's 134 mW, 34 cycles
per chip. Twelve lanes draw 27.47 mW (20.9 %) less than sixteen.

The RTL check's comparison of the synthesized netlist with the RTL is not a
full proof: 766 of 43,889 compare points (the lanes' partial products) rest
on 20,000 random cycles, as 993 of 53,339 did at 16 lanes (SO2). The routed
netlist is proved equal to the RTL by the project's own equivalence run in CI.

Not run in this run: the kit's extra DRC rules (left out of make signoff and
release runs; run D06).
