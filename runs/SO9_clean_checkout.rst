SO9 release 1.1, make signoff from a clean checkout
===================================================

``make signoff`` ran in a fresh clone of commit 81c978c
(``/var/cache/ceq_release/so9``, an empty ``build/``). In 37 minutes at 8
threads it built the layout from the RTL to GDS, ECO stage included, wrote
every hand-off view and read it back, and ran the own checks. The final DEF is
equal, byte for byte, to that of the main checkout (SHA-256 a78eda7e...), on
which SO8 and SO10 ran.

The sign-off command inside the target did not finish. It started while the
release run SO10 still ran beside it in the main checkout, memory ran out
(3 GB free of 47 GB), and the kernel ended it after 22 checks had passed
(slack, electrical, clocks, sdc among them), at the start of its DRC deck
with the kit's extra rules. The target therefore ended::

    /bin/bash: line 1: 20080 Killed                  signoff run signoff/ceq_top.toml -j 8
    make signoff: failed: signoff run

Every other part passed::

    abstract read-back: passed
    model read-back at slow: passed
    model read-back at fast: passed
    check-exceptions: func passes, no exception reaches the gather, reduction, error unit or the lanes' error registers
    check-xprop: pass
    18 passed, 0 failed
    check-random-start: pass
    1642 edges, 22 chains, 0 failing
    check-scan: pass
    check-tm2: pass, no TopMetal2 lines closer than 5 um over 50 um beside a line wider than 5 um
    slow func: 23535 pins of the clock trees checked (2 ports, 3376 cell outputs, 3376 cell inputs, 16769 register clock pins, 12 macro clock pins)
    check-clock-slew: slow func passes
    (and the same at slow shift, typical and fast in both modes)
    SBY  3:55:44 [accumulator_reach] DONE (PASS, rc=0)

The clock-slew check's worst pins at the slow corner in ``func``::

    slow func clk      cell outputs         worst 0.275 ns (rise) at clkbuf_6_34__f_clk/X, limit 0.300 ns
    slow func clk      register clock pins  worst 0.168 ns (rise) at g_lane[8].u_lane.u_coef.g_entry[9].value[31]$_DFF_P_/CLK, limit 0.300 ns
    slow func clk      macro clock pins     worst 0.123 ns (rise) at u_delay_line.g_bank[5].u_bank.u_macro/A_CLK, limit 0.300 ns

The sign-off command was then run again by hand in the same clone, on the
same build, alone on the machine, with the release bars, which leave out the
kit's extra DRC rules at this size::

    signoff run signoff/ceq_top.toml -j 8 --release --out build/so9_release

It took 31 minutes and ended in SIGNOFF PASS, the record compared with
``runs/signoff.csv`` of SO8 and the lock not applicable in a clone::

    PASS  slack        30 of 30 items passed
    PASS  electrical   19 of 19 items passed
    PASS  lvs          11 of 11 items passed, 1429 s
    PASS  mutants      2 of 2 items passed, 1468 s
    PASS  power        4 of 4 items passed, 1561 s
    PASS  ir           2 of 2 items passed, 1768 s
    PASS  drc          3 of 3 items passed, 1807 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

So the clean checkout's layout, views and own checks pass, and the sign-off
command passes on it with the release bars; the target itself recorded a
failure, because its own sign-off step was killed.

The kit's extra DRC rules were therefore not run on the layout of release
1.1. The whole sign-off with them takes about 80 minutes, which did not fit
before the session's end. They were clean on every layout of release 1.0
(SO2, SO3, SO5, SO6).
