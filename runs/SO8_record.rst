SO8 release 1.1, figures recorded
=================================

The layout of commit 50317b9 (the layout of release 1.1, final DEF SHA-256
a78eda7e..., which no later commit changes) was judged in the main
checkout by the sign-off command with every check but DRC and LVS, and its
figures were written to ``runs/signoff.csv``::

    signoff run signoff/ceq_top.toml -j 8 --record --only lock,design,bench,coverage,
        mutants,gatesim,size,equiv,rtl,structure,crossings,frozen,placement,macros,grid,
        routing,antenna,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,
        exceptions,rebuilt,levels,goals,faults,record

DRC and LVS were left out to save their 20 minutes, because the clean-checkout
run SO9 and the release run SO10 run them on the same layout. The run took
16 minutes at 8 threads and ended SIGNOFF PARTIAL with 27 checks passed::

    PASS  electrical   19 of 19 items passed, 304 s
    PASS  slack        30 of 30 items passed, 308 s
    PASS  power        4 of 4 items passed, 568 s
    PASS  ir           2 of 2 items passed, 790 s
    PASS  routing      6 of 6 items passed, 817 s
    PASS  mutants      2 of 2 items passed, 900 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PARTIAL ceq_top (not signed off): 27 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc, lvs

Two earlier attempts on this floorplan failed the electrical check, which
the flow's own extraction had passed: eight inputs of the delay line's
write-data channel buffers at up to 1.148 ns, where the limit is 1.0 ns, and
then four gather inputs at 1.038 ns. Sign-off reads these long wires round
the delay line about 19% slower than the flow. The ECO stage now buffers every
write-data trunk over 600 um and makes the driver of every pin above 0.8 ns
(by the flow's reading) one size stronger; a larger margin in its design
repair made new violations instead (commits 0e42dd2 and 50317b9, ECO stage
only).

=============================== ============ ============
Figure                          Release 1.0  Release 1.1
=============================== ============ ============
Setup slack, slow (ns)          +0.167       +0.249
Hold slack, fast (ns)           +0.051       +0.063
Shift setup, slow (ns)          +17.575      +17.088
Power (mW)                      167.8        133.6
Static IR drop                  0.26%        0.14%
Synthesized cells               94,036       96,315
Placed cells                    120,142      127,983
Cell area (um2)                 2,095,795    2,176,246
Utilization                     69.2%        71.3%
Wire length (m)                 9.01         9.86
Clock slew at registers, typ    62.5 ps      102.6 ps
Exceptions, excepted endpoints  2, 0         4, 64
=============================== ============ ============

The two added exceptions are the multicycle path of the coefficient
read-back, setup and hold. The clock slew at the registers' clock pins is
within sign-off's 150 ps at the typical corner; the tree was built to 0.25 ns
on clock paths against the constraints' 0.3 ns (T11, F11).
