SO3 make signoff from a clean checkout
======================================

``make signoff`` ran in a fresh clone of commit 70da412 with an empty build
folder, at 8 threads. It synthesized the RTL, ran every layout stage to GDS,
wrote the hand-off views, ran the whole sign-off and then the own checks. The
run took 77 minutes, of which the DRC deck took 73. The rebuilt DEF is equal,
byte for byte, to the one of R01, so the figures of SO2 stand for a rebuild
from the committed files::

    macro ceq_top: 2517.70 x 1583.64 um, 618 signal pins
    ceq_top_slow_1p08V_125C/ceq_top: 618 pins as in the abstract
    ceq_top_fast_1p32V_m40C/ceq_top: 618 pins as in the abstract
    PASS  slack        30 of 30 items passed, 370 s
    PASS  gatesim      16 of 16 items passed, 911 s
    PASS  mutants      2 of 2 items passed, 1316 s
            note: survivor 6 (all): rtl/ceq_reduce.sv:48: core_reset[0] stuck at 0 as the condition of 'if (core_reset) begin', in the logic of u_reduce.accumulator_q
            note: survivor 18 (all): rtl/ceq_writer.sv:218: bit 0 of a constant inverted in 'if (core_reset) begin', in the logic of u_writer.queue_head (Yosys's $mux, pin B, bit 0 of 3)
    PASS  drc          3 of 3 items passed, 4374 s
    SIGNOFF PASS ceq_top: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    check-exceptions: func passes, no exception reaches the gather, reduction, error unit or the lanes' error registers
    check-xprop: pass
    check-scan: pass
    check-tm2: pass, no TopMetal2 lines closer than 5 um over 50 um beside a line wider than 5 um
    make signoff: passed

Setup slack (+0.167 ns), hold slack (+0.051 ns), power (167.8 mW) and every
other recorded figure equal those of SO2.

Not checked in this run: the lock comparison did not apply in the clone, and
the density rules were off as in SO2. The two mutant survivors led to the bench
run ``test=restart``, which SO4 covers.
