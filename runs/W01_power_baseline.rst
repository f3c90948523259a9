W01 power of release 1.0 by group, unit and register class
==========================================================

Release 1.0 draws 167.8 mW on the sustained workload. This record splits that
figure by cell group, by unit of the RTL and by register class, as the base
against which the power work of release 1.1 is measured. The design and the
flow were not changed.

The figures come from sign-off's power check on the final layout of release
1.0 (commit 9a085f7, final DEF SHA-256 2c01c968..., the layout of R01, SO6 and
SO7), run from the main checkout at commit 047cc3b::

    signoff run signoff/ceq_top.toml --only power -j 4 --out build/so_power10

It took 6 minutes and ended SIGNOFF PARTIAL, since every other check was left
out. The power check passed, and its items and notes in ``report.json`` read::

    annotated     100 % (at least 95), of 436440 pins
    total         167.8 mW on the run test=workload, mode func, corner typ_1p20V_25C
    period/clk    the workload test=workload runs clk at 6.452 ns, and the mode func signs it off at 6.4516 ns
    note: activity comes from a run without cell delays, so glitch power is left out
    note: activity is counted from 28895 to 237495 ns of the run's 253806

The check gives 167.781 mW, of which 113.42 mW is internal, 54.34 mW
switching and 0.03 mW leakage. The release records hold 167.778 mW. The
difference of 0.003 mW was not traced. While the run went, the working tree
held uncommitted RTL changes of the power work. The check takes its activity
from a simulation of the final netlist of release 1.0, which instantiates
none of the RTL's modules, so those changes do not enter the figures.

The report
----------

``scripts/report_power.py`` reads the check's ``power/instances.tsv``, which
gives each instance's internal, switching and leakage power, together with
the check's ``report.json``, the layout's netlist and the LEF of the cells and
macros. ``make report-power`` runs it on ``$(BUILD)/signoff/ceq_top`` and
writes ``$(BUILD)/reports/power.txt``. For this record the table was given on
the command line (11 s, one thread)::

    make BUILD=build/h_power POWER_TABLE=build/so_power10/power/instances.tsv \
        POWER_NETLIST=build/final/6_final.v report-power

It begins::

    Power of build/so_power10/power/instances.tsv
    239,713 instances, 167.78 mW, sign-off figure power_mw 167.78 mW

    Power by group (mW)

    Group                              Cells  Internal  Switching  Leakage   Total   Share
    registers                         16,749     72.33       7.90     0.01   80.24   47.8%
    other logic                       73,875     11.18      19.23     0.01   30.42   18.1%
      synthesis logic                 67,232      9.97      17.26     0.01   27.24
      logic rebuilt by setup repair    6,643      1.21       1.97     0.00    3.18
    clock-tree buffers                 3,071      9.64      11.11     0.00   20.75   12.4%
      core clock                       1,008      7.77       9.28     0.00   17.05

Each instance is put into a group by its name and cell type, from a short
table of patterns. The first row that matches both takes the instance.

================================ ========================================== ==============================
Group                            Instance name                              Cell type
================================ ========================================== ==============================
registers                        any                                        ``sg13g2_sdf*``, ``sg13g2_df*``
clock gates                      any                                        ``sg13g2_slgcp_*``
delay-line, chip-buffer macros   any                                        ``RM_IHPSG13_1P_*``, ``_2P_*``
clock-tree buffers               ``clkbuf_*``, ``channel_clock_buffer_*``,  buffer, inverter, delay cell
                                 ``axi_clk_delay*``
repair and port buffers          ``rebuffer``, ``fanout``, ``load_slew``,   buffer, inverter, delay cell
                                 ``hold``, ``input``, ``output``,
                                 ``write_data_buffer_*``
other logic                      ``_N_`` (synthesis), ``remap``, ``clone``  any other kit cell
ties, fill and antenna           any, or ``FILLER_*``, ``ANTENNA_*``        ``sg13g2_tie*``, ``fill``,
                                                                            ``antennanp``
================================ ========================================== ==============================

An instance that no row matches stops the script. The script also stops on
a header without the power columns, a line with the wrong number of fields, a
power that is not a finite number, a total that is not the sum of its three
parts, an instance listed twice, a table and a netlist that disagree on an
instance or its cell type (fillers and diodes, which the netlist lacks,
aside), a missing ``power_mw`` figure, and a table whose sum differs from
that figure by more than 0.1 mW. Where the table has no cell types, they are
taken from the netlist.

The unit of a cell comes from its name where the name has one (``g_lane[5].``,
``u_writer.``, ``u_sched.`` and so on). The registers of ``ceq_top`` itself
are counted as core reset and port registers, except the coefficient read-back
register ``cf_rdata``, which is counted with the registers, and the clock-tree
buffers form a unit of their own. The flattened logic and the repair buffers
have no hierarchy in their names, so each of them joins the unit of the
nearest named cells that it feeds, by majority. An output buffer joins the
unit of its port (``desp`` to the chip buffers, ``sbus_`` to the searcher bus
and so on), and a cell that feeds no named cell joins the unit of its source.
The Named and Joined columns below keep the two parts apart.

Power by group
--------------

============================== ======== ========== =========== ========= ======== ==========
Group                          Cells    Internal   Switching   Leakage   Total    Earlier
============================== ======== ========== =========== ========= ======== ==========
registers                      16,749   72.33      7.90        0.01      80.24    80.2 (72.3)
other logic                    73,875   11.18      19.23       0.01      30.42    30.5
clock-tree buffers             3,071    9.64       11.11       0.00      20.75    20.8
repair and port buffers        21,511   3.04       16.00       0.00      19.04    19.0
delay-line macros              8        11.76      0.07        0.00      11.83    11.8
chip-buffer macros             2        4.68       0.01        0.00      4.69     4.7
clock gates                    296      0.79       0.02        0.00      0.81     0.8
ties, fill and antenna         124,201  0.00       0.00        0.00      0.00
total                          239,713  113.42     54.34       0.03      167.78   167.8
============================== ======== ========== =========== ========= ======== ==========

All figures are in mW. The earlier column holds a split of the same power that
was made before this report, with the internal part of the registers in
brackets. It is reproduced to its last digit except in
other logic, where the earlier 30.5 mW is matched when the 256 delay-line
write-data buffers (0.03 mW) are counted with the logic. The report counts
them with the buffers.

Of the clock tree, the buffers of the ungated core clock draw 17.05 mW, the
branches behind the 296 clock gates 1.21 mW, the delay-line channel clocks
1.84 mW and the register clock 0.64 mW. Of the repair and port buffers, design
and setup repair takes 16.59 mW (19,903 cells, 14.0 mW of it switching), the
output port buffers 1.95 mW, hold repair 0.24 mW and the input port buffers
0.23 mW.

Power by unit
-------------

========================================= ======== ======== ======== ======== ======
Unit                                      Cells    Named    Joined   Total    Share
========================================= ======== ======== ======== ======== ======
writer                                    5,637    3.12     1.39     4.51     2.7%
delay line                                3,235    16.66    1.02     17.68    10.5%
tap allocator                             1,602    1.58     0.24     1.81     1.1%
scheduler                                 1,381    1.77     0.45     2.22     1.3%
gather                                    4,069    2.98     3.97     6.95     4.1%
lanes 0 to 15, each                       5,035 to 3.30 to  1.93 to  5.32 to
                                          5,346    3.75     2.68     6.19
lanes together                            82,898   57.00    36.08    93.08    55.5%
reduction                                 4,059    0.89     2.57     3.46     2.1%
error                                     557      0.92     0.09     1.01     0.6%
chip buffers                              2,041    6.86     0.39     7.25     4.3%
registers                                 10,521   1.95     0.05     2.00     1.2%
searcher bus                              669      2.75     2.85     5.60     3.3%
core reset and port registers             315      1.13     0.32     1.46     0.9%
clock tree                                3,071    20.75    0.00     20.75    12.4%
fill and antenna                          119,658  0.00     0.00     0.00     0.0%
========================================= ======== ======== ======== ======== ======

The lanes draw more than half of the power. Their 93.08 mW is 56.21 mW of
registers, 24.59 mW of logic, 11.43 mW of repair buffers and 0.79 mW of clock
gates. The delay line's 17.68 mW is 11.83 mW in the macros and 4.80 mW in the
capture registers. Of the registers unit's 10,521 cells, about 8,200 lie in
the coefficient read-back path to ``cf_rdata`` and draw 0.03 mW, since the
workload reads no coefficients back.

Register classes
----------------

=============================== ========== ============ ========= =========
Class                           Registers  Internal mW  Total mW  uW each
=============================== ========== ============ ========= =========
coefficient registers           8,192      22.80        22.84     2.79
lane pipeline registers         3,264      27.03        32.06     9.82
error register sets             1,088      1.19         1.20      1.10
delay-line capture registers    512        3.67         4.80      9.37
gather registers                256        2.22         2.98      11.64
searcher-bus flops              256        2.54         2.75      10.76
other registers                 3,181      12.88        13.61     4.28
all registers                   16,749     72.33        80.24
=============================== ========== ============ ========= =========

The lane pipeline registers are the sample, operand, product, sum and delta
registers of the 16 lanes, from 8.2 uW each (operand) to 11.5 uW (sum). They,
the capture registers and the gather registers are clocked in every cycle
and draw 9 to 12 uW each, as found earlier. The earlier count of about 3,800
lane pipeline registers is not reproduced, since these names hold 3,264.

The 8,192 coefficient registers draw 22.84 mW, 2.79 uW each (earlier about
2.7 uW), nearly all of it internal, although their clock is gated except at a
write. The activity of the run shows why. Averaged over the 8,192 registers:

======== =================== =================== ============
Pin      Transitions per s   Per core cycle      Time high
======== =================== =================== ============
CLK      7.67e6              0.049               1.2%
D        6.52e7              0.420               50.2%
Q        3.04e5              0.002               49.1%
SCD      1.54e6              0.010               48.4%
======== =================== =================== ============

Each entry's clock has one rising edge a chip interval (one in 40.4 cycles),
and the value changes about once in 500 cycles, but D changes in 42% of the
cycles. The write data of a lane is the saturated sum of the selected entry
and the delta register, which the pipeline reloads in every cycle, so it
follows the update arithmetic whether or not an entry is written, and each
bit reaches the D pins of all 16 entries.

The typical Liberty of ``sg13g2_sdfrbpq_1`` gives D an internal energy of
21.5 fJ rising and 18.7 fJ falling at a slew of 0.17 ns (20.1 fJ on average,
22.3 and 19.9 fJ at 0.64 ns). It lists that table twice, once under
``!CLK & RESET_B & !SCE`` and once without a condition, and CLK likewise has
state tables and one without a condition (10.6 to 11.0 fJ a transition). With
each group counted at the probability of its condition, and the one without
a condition at 1, the D pin gives 6.52e7 x 20.1 fJ x (0.988 + 1) = 2.61 uW,
CLK 0.12 uW, SCD 0.03 uW and Q below 0.01 uW, 2.76 uW in all against the
table's 2.78 uW. The D pin's toggling is therefore 94% of a coefficient
register's power, and half of its figure comes from the table without a
condition. Counted once, the D pin would give 1.31 uW and the 8,192 registers
about 11.7 mW. Which reading of the Liberty holds was not settled, and every
register's clock pin is listed in the same way. The error register sets, gated
alike, show the same make-up at 1.10 uW each, with D changing in 13% of the
cycles.

Failing cases
-------------

The make target was run on bad copies of the table and of ``report.json`` in
``build/h_power/bad/``. In each case the script exited with status 1, make
stopped, and no report file was left behind:

===================================================== ==============================================================
Bad input                                             Message
===================================================== ==============================================================
table cut to its first 150,000 lines                  ``89714 instances of the netlist are not in the table, such as
                                                      _112763_``
table cut after 10,000,000 bytes, inside a line       ``instances.tsv:162300: 2 fields, not 6``
header with ``total`` for ``total_w``                 ``header [...] lacks one of [...]``
one power given as ``nan``                            ``instances.tsv:236568: a power that is not finite``
total of one register doubled                         ``... totals 2.67951e-05 W, not the sum of its parts``
one filler listed twice                               ``FILLER_0_1034 is listed twice``
``power_mw`` lowered by 0.2 mW                        ``the table sums to 167.781 mW, sign-off gives 167.581 mW``
``power_mw`` taken out of ``report.json``             ``report.json has no power_mw figure``
cell of ``rebuffer19507`` renamed ``sg13g2_stray_1``  ``rebuffer19507 (sg13g2_stray_1) matches no group``
cell of ``rebuffer19508`` given as ``sg13g2_buf_2``   ``rebuffer19508 is a sg13g2_buf_2 in the table and a
                                                      sg13g2_buf_1 in the netlist``
a cell ``_999999_`` added that the netlist lacks      ``_999999_ of the table is not in the netlist``
===================================================== ==============================================================

``power_mw`` raised by 0.05 mW passed, within the tolerance, and a table
without its cell column gave the same report as the full table.

Not checked
-----------

Glitch power is left out, since the activity comes from a run without cell
delays. Only the typical corner was analysed, as sign-off does. The unit of a
joined cell follows the nearest named cells that it feeds, which can be the
wrong unit where a cone of flattened logic serves several units, and the
split of the clock tree between units was not made. The decomposition of the
coefficient register's power rests on the Liberty tables at an assumed slew
of 0.1 to 0.3 ns, since the slew at each D pin was not read, and it was not
checked against the analysis pin by pin. The script's stops on a cell that
neither feeds a named cell nor is fed by one, on a net with two drivers and
on a netlist cell that no LEF describes were not seen to fail.
