SO1 first whole sign-off run
============================

The whole sign-off ran on the routed layout of 08:31 (the layout before the
read-back margin of R01), with the kit's extra DRC rules left out
(``decks.extra_rules = false``) to bound the run time. It took 26 minutes at 6
threads and ended in SIGNOFF FAIL with 27 checks passed::

    FAIL  structure    5 of 6 items passed, 61 s
            fail unread_input: 21 unread inputs not listed under [[allow]] what = "unread_input": ps_data[15], ps_data[16], ps_data[17], ps_data[18], ps_data[19] and 16 more
    FAIL  slack        29 of 30 items passed, 351 s
            fail setup/func/slow_1p08V_125C: -0.35468 ns (at least 0), u_core_regs.request_index[5]$_DFFE_PP_/Q to cf_rdata[23]$_DFF_P_/D; 3 of 34482 endpoints miss, by 0.5425 ns in all
    PASS  ir           2 of 2 items passed, 1444 s
    PASS  lvs          11 of 11 items passed, 1500 s
    PASS  drc          3 of 3 items passed, 1547 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ceq_top: run once with --record, and commit it

Causes and fixes
----------------

The unread inputs are the reserved bits [31:15] of the path message and the
byte-address bits [1:0] of both AXI4-Lite address channels, which the
interface document says are ignored. They are listed under ``[[allow]]`` with
that reason.

The failing path runs from the core's request index through the decode of the
lane and entry, each lane's 16-entry read multiplexer and the 16-way lane
multiplexer into the read-back register, 5.6 ns of logic and wire across the
lane array. The flow had judged it 0.4 ns better than sign-off because its
via resistance and corner capacitance differed from sign-off's extraction.
With matched values and 0.2 ns of repair margin (R01) the path passes.

Figures
-------

========================= ===============
Figure                    Value
========================= ===============
Synthesized cells         94,036
Cell area                 2,042,100 um2
Die area                  3,987,100 um2
Power (workload)          164.7 mW
Static IR drop            0.27% (VSS), 0.16% (VDD)
Hold slack                +0.057 ns
Router, DRC, LVS          clean
========================= ===============

The IR drop is fed over the block's 33 TopMetal1 pin shapes of each rail,
which is how the chip feeds the macro. The chip's own drop adds to it.

Not run in this pass: the kit's extra DRC rules and its density rules.
