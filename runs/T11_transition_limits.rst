T11 transition limits in the constraints
========================================

Release 1.0 had no transition limit of its own, so repair held data edges
only to the Liberty's 2.507 ns less the flow's 40% slew margin, on the
estimates. After routing, edges reached 2.12 ns at the slow corner, and the
worst setup path of A01 ends in a lane register behind such an edge, with a
setup time of 0.691 ns. Both modes' constraints now limit every pin to 1.0 ns
and every pin of the clock trees to 0.3 ns, as the specification derives
(Transition limits). An own check reads the clock-tree slews of the final
layout at every corner and mode (``make check-clock-slew``).

The flow ran in ``build/h_slew`` from the synthesized netlist of release 1.0
(94,036 cells), with the new constraints and the flow's settings unchanged, at
4 threads::

    make BUILD=build/h_slew NUM_CORES=4 -o build/h_slew/synth/ceq_top.v route

The ECO stage was then run by its Makefile command at 4 threads in place of 8,
and the final stage and the hand-off parasitics by make, with ``-o`` for the
synthesized netlist and the ECO database.

How the flow takes the limits
-----------------------------

Every stage's constraints carry them, since the floorplan copies
``constraints/func.sdc`` and each stage writes its constraints again, and so
does the hand-off constraints writer (``flow/views_sdc.tcl``)::

    set_max_transition 1.0000 [current_design]
    set_max_transition -clock_path 0.3000 [get_clocks {clk}]
    set_max_transition -clock_path 0.3000 [get_clocks {axi_clk}]

Synthesis reads the functional constraints too, but gave the same netlist
byte for byte with and without the limits (the RTL of commit 6ba29dc, at 4
threads), so only the layout follows them.

Design repair takes the 1.0 ns less its 40% margin. At placement it found 941
slew violations, against 200 in release 1.0, and inserted 2,098 buffers
against 1,082. The tree builder takes the clock-path limit as its aim at the
register clock pins, capped at twice the pace of the libraries' buffers. Its
log gives an aim of 167.2 ps for the leaves, where release 1.0's tree, with no
limit in the constraints, aimed at the libraries' pace of 83.6 ps.
The core tree thus came out lighter: 2,744 buffers and 8 levels against 3,023
and 10, with 164 ps of skew on the estimates against 114 ps. The limit binds
the tree less than the library did.

The routed layout had two pins at 1.01 ns, on one net into lane 7's
``operand_q[0]``, and the ECO stage repaired them. Its design repair keeps
the flow's 40% margin, so it treated every net over 0.6 ns, added 83 buffers,
resized 161 cells and routed 521 nets again. That took 0.033 ns of hold at the
fast corner, on the writer's data into the delay-line macros::

    before: func fast setup worst slack 2.195 ns, hold worst slack 0.052 ns
    before: 2 slew violations
    eco: 83 cells added, 161 resized, 0 moved, 0 removed, 521 nets to route again
    after: func slow setup worst slack 0.359 ns, hold worst slack 0.202 ns
    after: func fast setup worst slack 2.198 ns, hold worst slack 0.019 ns
    after: 0 slew violations

Results
-------

Slacks are the flow's own extraction (ECO stage, 5% OCV), slews those of the
final layout with the hand-off parasitics, power that of sign-off's power
check on the sustained workload. Release 1.0's figures are from E01, A01 and
W01, and its slews were read on ``build/final`` under the new constraints.

================================= ================ ================
Figure                            Release 1.0      T11
================================= ================ ================
Setup slack, slow                 +0.093 ns        +0.359 ns
Hold slack, fast                  +0.073 ns        +0.019 ns
Standard cells                    120,142          122,321
Cell area                         2,095,795 um2    2,100,857 um2
Design repair buffers             14,906           18,101
Setup repair cells                11,640           12,986
Hold buffers                      825              762
Clock tree buffers                3,071            2,792
Port buffers                      527              449
Router DRC                        0                0
Worst data slew, slow             2.119 ns         0.649 ns
Worst data slew, typical          1.392 ns         0.445 ns
Worst data slew, fast             1.143 ns         0.354 ns
Pins over 1.0 ns, slow            2,310            0
Worst clock-tree slew, slow       0.214 ns         0.275 ns
Worst clock-tree slew, typical    0.137 ns         0.175 ns
Worst clock-tree slew, fast       0.092 ns         0.135 ns
Register clock pins, slow         0.102 ns         0.177 ns
Register clock pins, typical      0.066 ns         0.112 ns
Power                             167.78 mW        164.14 mW
================================= ================ ================

The repair counts are those of the route stage, by the classes of
``scripts/cell_growth.tcl``, and the cell count and area include the ECO
stage's 83 buffers. Release 1.0 has 52 pins over 1.0 ns at the typical corner
and 6 at the fast one. Its worst slew at the slow corner is the
``delta_i[5]`` input of lane 5 (path 1 of A01), and at the other two the
output port ``sbus_out[62]``. The worst of T11 is a repair buffer's
input at the slow and typical corners, and a lane's ``sample_q[0]`` input at
the fast one. The worst setup path is now the chip buffer's
read into its capture flop (+0.359 ns, the macro's 5.56 ns clock-to-output),
and no path into the lanes comes within it.

The worst clock-tree pin is the input of a leaf buffer behind a clock gate in
both layouts. Release 1.0's tree meets the new limit too. The check's lines
for T11 at the slow corner::

    slow func clk      cell inputs          worst 0.275 ns (rise) at clkbuf_leaf_0__000838_/A, limit 0.300 ns
    slow func clk      register clock pins  worst 0.177 ns (rise) at u_gather.samples[168]$_DFF_P_/CLK, limit 0.300 ns
    slow func clk      macro clock pins     worst 0.108 ns (rise) at u_delay_line.g_bank[2].u_bank.u_macro/A_CLK, limit 0.300 ns
    slow func: 22939 pins of the clock trees checked (2 ports, 3088 cell outputs, 3088 cell inputs, 16749 register clock pins, 12 macro clock pins)

Power falls by 3.6 mW (2.2%). By the groups of ``make report-power`` (W01),
run on this layout's power table:

=========================== ============ ============
Group                       Release 1.0  T11
=========================== ============ ============
registers                   80.24 mW     77.63 mW
other logic                 30.42 mW     29.57 mW
clock-tree buffers          20.75 mW     15.92 mW
repair and port buffers     19.04 mW     23.69 mW
delay-line macros           11.83 mW     11.83 mW
chip-buffer macros          4.69 mW      4.69 mW
clock gates                 0.81 mW      0.80 mW
total                       167.78 mW    164.14 mW
=========================== ============ ============

The lighter tree saves 4.8 mW, and the registers 2.6 mW, most of it in the
switching of their outputs (7.90 to 5.65 mW). The repair and port buffers
draw 4.7 mW more. Sign-off's clock power figure moves from 21.55 to
16.72 mW.

The check
---------

``scripts/check_clock_slew.tcl`` runs in OpenROAD, one session for each corner
and mode, on the final DEF with the corner's cell and memory Liberty and the
hand-off parasitics (slow and fast, and the nominal extraction for the
typical corner). It takes the clock-path limit from the mode's constraints,
traces each clock from its port through wires and through the cells that
pass it, and reads the slew of both edges at every pin that it reaches. A
register or memory clock pin of the layout that the trace does not reach, an
unannotated clock net, a missing input, a clock without a limit or a slew
that cannot be read fails it. The six sessions take about five minutes
single-threaded.

Each bad input below was seen to fail, the first two by
``make check-clock-slew-bad-input`` on the layout of T11, the others by a
call of the script at the slow corner in mode ``func``:

================================================ =====================================================================
Bad input                                        Result
================================================ =====================================================================
``CLOCK_SLEW_LIMIT=0.05``                        exit 1, 22,750 of the 22,939 pins over the limit, the worst 0.275 ns
Net ``clk`` cut from its root buffer in the DEF  exit 1, 16,541 register and macro clock pins not reached
Release 1.0's ``func.sdc``                       exit 1, no clock-path limit on either clock
Slow parasitics without one clock net            exit 1, the net of ``clkbuf_0_axi_clk/X`` not annotated in full
A parasitics file that does not exist            exit 1, missing input
================================================ =====================================================================

Not checked
-----------

Sign-off's slack, clocks and electrical checks were not run on this layout,
so the hold slack of 0.019 ns is the flow's figure alone. On release 1.0
sign-off read 0.022 ns less hold than the flow. The two pins over 1.0 ns after
routing were caught by the ECO stage, not by the margin, and the routed
layout's margin to the limit was not measured at other seeds. The flow ran
once, from release 1.0's netlist, and the power difference includes the
change of every repair, not the limits alone. ``scripts/cell_growth.tcl``
stops at the ECO stage on its ``load_slew`` buffers, which no class takes, so
the growth tables end at the route stage. The check's stop on a slew that
cannot be read was not seen to fail, since no input could be made for it. The
data slews and the pin counts over each limit were read in a scratch session
that is not kept.
