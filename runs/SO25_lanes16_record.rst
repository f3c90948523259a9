SO25 release 2.3 at 16 lanes, whole sign-off, figures recorded
==============================================================

``signoff run signoff/ceq_top.toml -j 8 --record`` on the 16-lane layout of
P04 (final DEF SHA-256 50ce4c1a...), in the main checkout with the files of
commit 0aa244f, 30 minutes, partly beside other runs. The configuration reads
the 16-lane sources under ``build/src`` (the head's files with the patches of
``eco/eco2/`` and ``axi_reset/``), their synthesis and the layout. The bench,
coverage, mutants and gate simulation ran on that copy. The rows of
``ceq_top`` in ``runs/signoff.csv`` come from this run.

::

    PASS  bench        16 of 16 items passed, 53 s
    PASS  equiv        6 of 6 items passed, 261 s
    PASS  slack        30 of 30 items passed, 543 s
    PASS  power        4 of 4 items passed, 1391 s
    PASS  mutants      2 of 2 items passed, 1754 s
    PASS  lvs          11 of 11 items passed, 1957 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS ceq_top: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

======================================= =============== ===============
Figure                                  Release 2.1     Release 2.3
                                        (SO19)          (SO25)
======================================= =============== ===============
Synthesized cells (RTL of the release)  96,623          96,546
Placed cells                            128,973         130,461
Cell area (um2)                         2,163,740       2,180,461
Setup slack, slow corner, func (ns)     +0.2125         +0.0588
Hold slack, fast corner (ns)            +0.0400         +0.0403
Hold slack, slow corner (ns)            +0.1367         +0.0661
Scan shift, setup (ns)                  +17.094         +16.997
Power, sustained workload (mW)          131.48          132.77
Clock power (mW)                        17.40           17.58
Static IR drop                          0.14 %          0.14 % (1.62 mV)
Routed wire (m)                         9.94            10.01
Coverage, lines and branches (%)        100, 99.7       100, 99.7
Mutants, all and control (%)            100, 100        96.7, 100
======================================= =============== ===============

The worst setup path is the core registers' read data
(``u_core_regs.request_index[0]`` to ``u_core_regs.ack_rdata[12]``). The
power recovery of the post-route stage was taken back on this layout (P04),
so the layout keeps the cells of its setup repair and draws 1.29 mW more than
release 2.1, 0.23 mW under the release's goal of 133 mW. The new paths from
``rst_n`` to the three readies keep +0.865 ns at the slow corner in the
post-route stage's timing, which reads within a few picoseconds of
sign-off's.

One of the 30 drawn mutants survived: ``ceq_sched.sv`` line 199,
``(3'(b) - first_bank) < words`` held at 1 in the read enables of the delay
line, so every bank is read in every filter and update slot. The extra reads
go to capture registers whose words the gather never selects, and the
writer writes only in the write slots and the idle cycles, so no output of
the block changes; only power does. The bench cannot see it, since it may
not reach inside the block. The same mutant, drawn at 12 lanes, was set aside
by sign-off's own rule for reads that no output uses (SO26), and so was it
at 16 lanes in the CI dry run of commit 2bc898d (30 of 30 caught, 1 set
aside); in this run that analysis did not conclude. The bar (26 of 30) is
met.

Not run in this run: the kit's extra DRC rules (left out of make signoff and
release runs; run D07).
