F11 lanes in areas of their own, and port buffers at the pins
=============================================================

In release 1.0 the placer spread each of the 16 lanes over up to 2 mm of the
core, in two to five pieces, and its worst setup paths were wires into the
lanes. The first buffer of 390 ports stood more than 40 um from its pin (up to
2.2 mm, ``rst_n`` 1.5 mm), so the timing models were up to 42 ps optimistic
in hold with a driver attached (V01). This run gives every lane, the
reduction and the error unit an area of their own, in the plan's two rows of
eight with the spine between them (specification, section "Floorplan"), and
places one buffer beside every port's pin.

The layout of this record was built by the flow in ``build/h_floor`` from the
working tree on top of commit 85420a5, so it carries the clock gating of W02
and the transition limits of T11. Two changes of other files stood uncommitted
in the working tree during the build and are in it too: a clock-path
transition aim of 0.25 ns for the tree builder in ``flow/cts_channels.tcl``,
and a multicycle path of two cycles from ``request_index`` to ``cf_rdata`` in
``constraints/func.sdc``. The figures after the change therefore hold more
than the floorplan alone.

Areas held through the flow, then released after placement
------------------------------------------------------------

The placer treats every region as a fence: only its own cells enter it, in
global placement and in legalization. Held through the flow, the fences moved
out the buffers that repair and the tree builder add, since they join no
group. Measured on trial builds of release 1.0's netlist:

- Timing-driven placement's own buffers were placed outside the lanes, 275 um
  from the lane cells they drive on average, and the placed wire estimate grew
  from 8.9 to 10.6 m.
- The clock tree's latencies spread over 0.30 to 0.83 ns, against 0.12 ns in
  release 1.0, and global route left 9 to 35 % of the die over capacity.
- In two rows of eight, lanes of 206 x 660 um crossed a row with 5,162 nets
  where the route had 4,309 tracks.

Free rows between bands of ten rows in each lane, for the cells that serve
several lanes, helped little while the fences held. The fix was to hold the
areas only during global placement, without its own buffering
(``GPL_KEEP_OVERFLOW = 0``), and to release the groups after it. On the same
netlist, in four rows of four, the trial then closed: global route with 784
overflowing tracks, and setup +0.059 ns after the ECO stage.

On the current RTL the two arrangements were built by the same flow from the
same netlist:

============================== ================= ==================
Figure                         two rows of eight four rows of four
============================== ================= ==================
Lane area                      200.6 x 669.1 um  411.4 x 328.9 um
Overflow at global route       1,400 tracks      2,475 tracks
Routed wire                    9.68 m            10.17 m
Setup before / after ECO stage +0.080 / +0.080    -0.066 / +0.001 ns
============================== ================= ==================

The first of these ended in the ECO stage on a clock leaf buffer's input slew
of 0.30 ns, a hair over the limit of T11. The layout of this record has the
tree builder aim at 0.25 ns on clock paths (``flow/cts_channels.tcl``, above)
and ended with no slew violation. The gather band was also tried down to the
south edge of the core: the placer then spread the gather's multiplexers over
the whole band, 800 um from their capture registers, and left four data pins
at 1.39 ns of slew, so the band stays beside the delay line.

The path-searcher pins, which the pin placer had put beside chip buffer 1,
where the rows are cut, stand below its keep-out now, since their buffers
stood 722 um away in the first trial.

Before and after
----------------

Release 1.0 is the layout of SO6 in ``build/``, read before ``build/`` was
rebuilt on 25 December; its lane figures are from ``scripts/check_floorplan.tcl``
on its placed DEF. The flow's slacks are those of ``flow/check_route.tcl``
(extracted, 5 % OCV). Sign-off's are ``signoff run signoff/ceq_top.toml -D
build=build/h_floor --only slack,electrical -j 4 --out build/h_floor/so_slack``,
which passed both checks.

=================================== ========================== ==========================
Figure                              Release 1.0                F11 (``build/h_floor``)
=================================== ========================== ==========================
Lane cells in their area            no areas                   98.9 to 100 % placed,
                                                               98.8 to 100 % routed
Lane extent (named cells)           902 to 2,154 um wide,      200.6 x 669.1 um, the
                                    352 to 960 um high         lane's area
Lane pieces (20 um grid)            1 to 5, 15 lanes in 2 or   1 to 3, all inside the
                                    more, spread apart         area
Synthesized cells                   94,036                     96,953
Routed standard cells               120,142 (2.10 mm2)         129,266 (2.18 mm2)
Wire, global route estimate         11.30 m                    12.04 m
Overflow at global route            442 tracks                 1,306 tracks
Routed wire                         9.01 m                     9.83 m
Router DRC                          0                          0
``rebuffer`` cells                  18,612 (149,891 um2)       10,467 (89,542 um2)
``fanout``, ``load_slew`` buffers   1,291 (10,553 um2)         11,377 (103,887 um2)
``hold`` cells                      825 (7,542 um2)            844 (8,134 um2)
``remap`` cells (rebuilt logic)     6,643 (67,721 um2)         19,712 (194,636 um2)
Clock tree buffers                  3,071 (69,925 um2)         3,058 (48,374 um2)
Port buffers                        527, 390 ports over 40 um  595, all within 34.7 um
Worst setup, placement              +0.358 ns, lane 5 product  +0.317 ns, lane 14
                                                               coefficient entry
Worst setup, global route           +0.215 ns, chip buffer 1   +0.333 ns, chip buffer 0
                                    read data                  read data
Worst setup, routed (flow)          +0.093 ns, scheduler to    +0.243 ns, register block
                                    lane 5 delta               write data to lane 0
Worst hold, routed (flow)           +0.073 ns                  +0.067 ns
Sign-off setup, slow / typ / fast   +0.167 ns at slow          +0.200 / +1.768 / +2.251 ns
Sign-off hold, slow / typ / fast    +0.051 ns at fast          +0.152 / +0.086 / +0.014 ns
Model with drivers, worst           42 ps (fast, input hold)   8.3 ps (slow, output setup)
=================================== ========================== ==========================

Cells are counted by the prefix that the flow gives them: ``rebuffer`` stands
for timing-driven placement's design repair and for every setup repair, and
release 1.1's placement adds no buffers of its own, so its design repair
appears as ``load_slew`` and ``fanout`` instead. The buffers of the repair
classes take 201,600 um2 against 168,000 um2 in release 1.0, and rebuilt
logic three times as much, so the areas did not lower the repair; the change
of RTL and constraints is in these figures too (W02 counts 124,210 cells at
commit e6f1d9d, with release 1.0's lane placement and a die grown with the
netlist). The clock tree's buffers are smaller, as T11 describes.

The worst routed path is the register block's coefficient write data,
broadcast to all lanes::

                                1.939    1.939   clock network delay (propagated)
         4    0.203    0.334    0.529    4.392 ^ load_slew193923/X (sg13g2_buf_4)
         4    0.154    0.496    0.510    5.849 ^ rebuffer210182/Y (sg13g2_inv_2)
                                1.741    8.192   clock network delay (propagated)
                                0.243   slack (MET)

The worst sign-off hold path is the writer's write data into delay-line
bank 7 (0.0138 ns), which is the kind of path that stood at 0.073 ns in the
flow's figures of release 1.0.

The hand-off views of this layout were written and read back by ``make
views BUILD=build/h_floor``, which passed. The model read-back now holds the
pass with drivers to the 10 ps tolerance too. Its worst differences (ns):

====== ============= ======== ========
Corner Check         Ideal    Driven
====== ============= ======== ========
slow   input setup   -0.0010  +0.0062
slow   input hold    +0.0000  -0.0069
slow   output setup  -0.0013  -0.0083
slow   output hold   -0.0005  +0.0062
fast   input setup   -0.0012  +0.0043
fast   input hold    +0.0000  -0.0047
fast   output setup  -0.0008  -0.0054
fast   output hold   -0.0003  +0.0040
====== ============= ======== ========

No data input has more than 0.0094 pF of pin capacitance in the slow model
(0.0083 pF fast). ``clk`` has 0.064 pF, because the tree builder placed its
root buffer 373 um from the pin.

The floorplan check
-------------------

``scripts/check_floorplan.tcl`` now holds at least 95 % of each lane's named
cell area inside its area, and each port net to one cell, a buffer or a tie
cell, within 40 um of the pin, passing over the clock ports until the tree is
built. It also holds the die to the outline of RTL freeze, and the netlist's
utilization to 56 to 57 % (56.7 % at the current RTL). On the placed DEF of
``build/h_floor`` it passed. It failed on each bad input (exit 1):

=========================================== ====================================================
Input                                       Result
=========================================== ====================================================
placed DEF of release 1.0                   16 lanes without an area, 436 ports failing, such as
                                            ``FAIL port rst_n: its cell input19011 stands 1470.6
                                            um from the pin``
placed DEF without its REGIONS              ``FAIL lane 0 has no area (region lane_0)``, 16 times
areas of lanes 0 and 1 swapped              ``FAIL lane 0 keeps 0.0 % of its cell area in its
                                            area, less than 95 %``, and lane 1
``input1`` moved 500 um into the core       ``FAIL port desp0_rd_addr[0]: its cell input1 stands
                                            514.7 um from the pin``
final DEF of ``build/h_floor``              ``FAIL port clk: its cell clkbuf_0_clk stands 372.9
                                            um from the pin``
=========================================== ====================================================

The release 1.0 case was run with a bound of 30 um; the other bad inputs are
in ``build/h_floor/bad``. The lane pieces are a measure, not a rule: the extra
parts of a lane lie inside its own area, cut off by bins less than a quarter
full.

The layout of release 1.1
-------------------------

The changes were committed in 95cffe3 (the multicycle read-back path and its
assertion) and 9f6edfb (the lane areas, the port buffers, the outline given
as the die of RTL freeze, the tree's aim of 0.25 ns and the ECO stage's
margins of 0.05 ns setup and 0.04 ns hold), and the flow rebuilt the layout
in ``build/`` at 8 threads. That layout differs from the one above, which the
flow built at 4 threads. Its figures:

=========================================== =====================================
Figure                                      Release 1.1 layout (``build/``)
=========================================== =====================================
Lane cells in their area, placed            98.7 to 100 %, 1 or 2 pieces
Ports                                       595, each on one cell within 35.5 um
Setup / hold before the ECO stage (flow)    +0.253 / +0.036 ns
Setup / hold after the ECO stage (flow)     +0.253 / +0.085 ns (91 hold cells)
Model with drivers, worst                   2.7 ps (slow, output setup)
Largest data input pin capacitance          0.0081 pF slow, 0.0073 pF fast
``clk`` / ``axi_clk`` pin capacitance       0.0181 / 0.0073 pF (slow)
Sign-off power                              133.57 mW
=========================================== =====================================

Power is 5.3 mW above the 128.30 mW of the last W02 layout, which had the
same RTL and constraints with the lanes of release 1.0. Repair and port
buffers draw 23.43 mW against 19.25 mW and rebuilt logic 4.99 mW against
1.81 mW there: the areas spread the lanes over the whole east part of the
core, so the samples from the gather and the broadcast controls run further
than in the interleaved placement, and the lanes' wires cost more than the
areas saved. The power target is still met, by 0.43 mW.

Open and not checked
--------------------

- In the layout above ``clk``'s root buffer stood 373 um from its pin
  (0.064 pF in the models); in the release layout the pin shows 0.0181 pF.
  The model read-back does not compare clock pins.
- Sign-off's hold slack at the fast corner is 0.014 ns.
- Repair and rebuilt logic grew against release 1.0 and against the
  interleaved lanes; on the layout of release 1.1 the lane areas cost about
  5.3 mW (above).
- Without the tree builder's aim of 0.25 ns the same floorplan failed the ECO
  stage's slew check on one clock pin.
- Only the slack and electrical checks of sign-off were run, and CI's early
  sign-off was not run. Each arrangement and setting was built once, with the
  flow's one seed.
