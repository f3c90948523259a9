Muscadine-CEQ integration notes
===============================

``ceq_top`` is the sparse-tap adaptive chip equalizer as one hard macro on IHP
SG13G2. It runs its core at 155 MHz and its AXI4-Lite registers at
77.5 MHz. Release 2.3 has a layout at 16 lanes, with a die of 2,517.7 x
1,583.6 um, and a layout of the twelve-lane derivative, with a die of
2,336.64 x 1,470.42 um. It holds eight
``RM_IHPSG13_1P_64x64_c2_bm_bist`` delay-line memories and two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` chip buffers, whose BIST ports are tied
off inside the block and cannot be reached from the pins. The ports, the
registers and the behaviour at the ports are specified in the interface
document. The chip provides both clocks from one root, a synchronous reset for
each clock, both supplies on TopMetal2, and the metal fill over the block.

Views
-----

``make views`` writes the hand-off views of the 16-lane layout into
``build/views/`` from the final stage of the layout, and ``make
lanes12-views`` those of the twelve-lane derivative into
``build/lanes12/views/``. ``make signoff`` writes both sets and reads them
back along with the other checks. Releases 1.0, 1.1 and 1.2 rebuild from their
own commits (9a085f7, 81c978c and 210e579), and releases 2.0 to 2.2, with the
views of each, from commit 53d2621.

Every set names the module and the LEF macro ``ceq_top``, and the timing
models keep the same library names, so the file names do not tell the sets
apart. The chip must take the set whose lane count and outline it plans for:

======================== ============ ====== ==========================
Folder                   Release      Lanes  Die (um)
======================== ============ ====== ==========================
``build/views/``         2.3          16     2,517.7 x 1,583.6
``build/lanes12/views/`` 2.3          12     2,336.64 x 1,470.42
======================== ============ ====== ==========================

The die of the derivative is 3,435,842 um2, within the chip's slot for it of
3,588,000 um2 at an aspect of 1.58 to 1.62. Both layouts of release 2.3 are
new layouts of every layer. Each keeps the outline and every signal pin, with
its layer and box, of the release before it at the same lane count: the
16-lane layout those of release 2.0, which release 2.1 kept, and the
derivative those of release 2.2. The abstract's pins are therefore unchanged,
and a chip that holds release 2.1 or 2.2 needs no change to its floorplan or
its routing to the block. Its own checks against the block's timing models
must be run again, since every path inside the block is new.

====================== ============== ======================= ==========================================
File                   View           Corner or mode          Content
====================== ============== ======================= ==========================================
``ceq_top.gds``        layout                                 Block merged with the kit's memory layouts
``ceq_top.def``        layout                                 Routed design, pins and supply straps
``ceq_top.lef``        abstract                               Signal pins with antenna areas, TopMetal1
                                                              supply pins, Metal1 to TopMetal1
                                                              obstructed over the whole outline
``ceq_top.v``          netlist                                Routed netlist without the fill cells and
                                                              the antenna diodes of the spare clusters
``ceq_top_slow.spef``  parasitics     slow                    Extraction with the technology LEF's via
                                                              resistance, capacitance times 1.12
``ceq_top_fast.spef``  parasitics     fast                    The same extraction, capacitance times
                                                              0.88
``ceq_top_slow.lib``   timing model   slow, 1.08 V, 125 C     Library ``ceq_top_slow_1p08V_125C``
``ceq_top_fast.lib``   timing model   fast, 1.32 V, -40 C     Library ``ceq_top_fast_1p32V_m40C``, with
                                                              the memories' fast view at -55 C, the
                                                              only one the kit has
``func.sdc``           constraints    ``func``                Functional mode
``shift.sdc``          constraints    ``shift``               Scan shift mode
``ceq_top_spares.tsv`` spare map                              Every spare cell with its place, the
                                                              ties of its inputs, whether a fix uses
                                                              it, and the setup slack near it (see
                                                              "Spare map")
====================== ============== ======================= ==========================================

The timing models are written from the functional constraints without their
input driver, one corner in each session. In the two constraint files each
port delay counts from the clock pin of one of the block's registers
(``-reference_pin``), the one at the mean clock arrival, so the files need no
procedure of the sign-off command.

Each view is read back in ``make views``, in a session of its own, and the
target fails when a read-back fails (run V01). On the views of both layouts
of release 2.3 every read-back passes (SO27, SO30).

============== =====================================================================
View           Read-back
============== =====================================================================
LEF            Size equal to the die; every port a pin on its edge and layer;
               supply pins on TopMetal1 alone; Metal1 to Metal5 obstructed over
               the outline; nothing on TopMetal2; antenna figures on the pins
Liberty        In a wrapper that holds the block as a macro, under the hand-off
               ``func.sdc``, every port's setup and hold slack within 10 ps of the
               flat routed block with the corner's SPEF, at each corner, both
               without input drivers and with the ``sg13g2_buf_4`` drivers of
               the constraints; every port present with its direction; ``clk``
               and ``axi_clk`` the only clock pins; the fast model faster than
               the slow one
Netlist        Proven equal to the RTL by the equivalence check, as in CI
SDC            Read back to the same worst slacks as the constraints it was
               written from
Spare map      Against the hand-off DEF, every spare cell in the map once, and
               every row a spare cell of the DEF with the same cell, cluster,
               place, orientation, input ties and output; slack columns numbers
               or ``none``, the one within 300 um no better than the one within
               100 um
============== =====================================================================

``make views-bad-inputs`` writes the bad inputs on which each read-back was
seen to fail. For the spare map these are a map with one cell moved by one
site and one with an input tied the other way (SP01).

The abstract's obstructions cover every layer up to TopMetal1 over the whole
outline, pin shapes and supply straps included, so the chip's router reaches
each signal pin through the obstruction at the pin's own shape. No chip-level
route was run against the abstract.

Every input that reaches a gate carries ``ANTENNAGATEAREA`` with the kit's
oxide model and ratios (323 inputs), and every output carries
``ANTENNADIFFAREA`` (274 outputs). No input carries a diffusion area, since
no antenna diode stands on an input net. The 21 inputs that the block
ignores (``ps_data[31:15]``, ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``)
carry no figure. Both abstracts of release 2.3 carry these figures on the
same ports (SO27, SO30).

The timing models carry no clock uncertainty, and their clock-to-output arcs
carry no derate, while the setup and hold arcs of the inputs include the
block's 5% derates. The chip applies its own derates and uncertainty, as the
hand-off SDC does. The models were written without input drivers.

A model lumps the wire from a pin to its first cell into the pin capacitance,
which a driver at the pin then sees in full. So every data port's first cell,
an ``sg13g2_buf_2`` (or the tie cell of an output held constant), is placed
beside its pin, within 40 um of it, and kept there through repair, which the
floorplan check holds. The port net is that one cell pin and its short wire.
In the 16-lane models no data input has more than 0.0086 pF of pin capacitance
at the slow corner (0.0076 pF at the fast one), and with the drivers attached
every port's setup and hold stay within 10 ps of the flat block (at most 2.7
ps), so the chip needs no extra margin at the inputs. The clock ports keep
their trees and show 0.0181 pF (``clk``) and 0.0074 pF (``axi_clk``) at the
slow corner (SO27). Paths between ``clk`` and ``axi_clk`` lie inside the block
and are not in the models (see Clocks). In the derivative's models no data
input has more than 0.0083 pF at the slow corner (0.0074 pF at the fast one),
every port stays within 3.3 ps of the flat block with the drivers attached,
and the clock ports show 0.0094 pF (``clk``) and 0.0089 pF (``axi_clk``) at
the slow corner (SO30).

Spare map
~~~~~~~~~

``ceq_top_spares.tsv`` lists every spare cell of the layout, one row each,
for a fix made in the metal layers alone. It is plain text with
tab-separated columns and a header row, and ``make views`` writes it from the
final layout.

======================= ===========================================================
Column                  Content
======================= ===========================================================
``name``                Instance name, ``spare_<cluster>_<kind><n>``
``cell``                Library cell
``cluster``             Cluster name, such as ``error0`` or ``lane7``
``x_um``, ``y_um``      Placement origin in um, as in the DEF
``orientation``         DEF orientation (``N`` or ``FS``)
``inputs``              Each input pin and what holds it: ``high`` or ``low`` for a
                        tie cell, ``open`` for an unconnected pin, ``net:NAME`` for
                        a net, and ``-`` where the cell has no input
``output``              The output pin with ``open`` or ``net:NAME``, and ``-`` for
                        a diode
``use``                 ``used`` once a metal-only fix connects the cell (an input
                        off its tie or an output on a net of the design), else
                        ``free``
``slack_100um_ns``      Worst setup slack in ns of the timing endpoints whose pin
                        lies within 100 um of the cell's centre, along the axes
``slack_300um_ns``      The same within 300 um
======================= ===========================================================

The endpoints are the data pins of every register, clock gate and memory, and
the output ports. Their slack is that of the functional mode at the slow
corner with the hand-off parasitics and constraints (``ceq_top_slow.spef``,
``func.sdc``). A slack column reads ``none`` where no timed endpoint lies
within the distance. The slack near a spare is not the slack of the endpoint
that a fix cuts into, which is read from the timing of the release.

The map of the 16-lane layout has 1,404 rows, the 26 cells of each of the
54 clusters, and marks none ``used`` (SO27). In a cluster the logic inputs and the flops' D read ``low``
and the flops' RESET_B ``high``. The flops' SCD, SCE and CLK and the gate's
SCE and CLK read the nets of the scan chain, of the ``scan_en`` tree, of the
gated clock ``spare_<cluster>_clock`` and of a clock-tree leaf. The gate's
GATE reads ``spare_<cluster>_enable``, the Q of the cluster's first flop. The
tie cells list the nets that they drive (``spare_<cluster>_high0`` and
``spare_<cluster>_low0`` to ``spare_<cluster>_low3``), so a fix can take a
constant from them. A fix that uses a logic cell moves its inputs from the
tie net to the signals that it needs and connects its open output. A fix that
uses the flops connects their D and, as the enable, the gate's GATE, and
leaves their clock and scan connections as they are.

The map of the derivative has 1,300 rows, the 26 cells of each of its 50
clusters, and marks none ``used``. Its clusters follow the plan of the
16-lane layout at 12 lanes (specification, section "Release 2.2").

Routed wires can cover a spare pin, since the spares' outputs have no load
when the block is routed: the fix of release 2.1 found 98 spare pins of
release 2.0 covered, most of them outputs of inverters, ``or2``, ``mux2`` and
``and2`` cells, and 7 diodes (run E06). A fix asks the router first
(specification, "Using the spares").

The spare cells are in the DEF and the GDS. The netlist leaves out antenna
cells, so it holds every spare cell but the two diodes of each cluster.

Metal-only releases
~~~~~~~~~~~~~~~~~~~

A later revision of the block can be made in the metal layers alone, on the
base layers of either layout of release 2.3, as release 2.1 was made on
release 2.0. It changes Metal1 to Metal4 and Via1 to Via3 only, and adds,
removes, moves or resizes no cell. Via4, Metal5, TopVia1 and TopMetal1, and
so the supply straps, the supply pins and the signal pins, stay those of its
base, and the chip must draw its fill on the changed masks again. The die
outline, the pins and their order, the abstract (LEF) and the base layers
below Metal1 stay those of the base, so the chip's floorplan and its routing
over the block need no change. The other views change with the wires and are
delivered again, and the chip's timing is run again with the new models.

A metal-only release raises the revision in ID [15:8], by moving connections
of the eight tie cells that drive it. ID reads 0xCE01_0110 in release 2.0,
0xCE01_0210 in releases 2.1 and 2.3 at 16 lanes and 0xCE01_020C in releases
2.2 and 2.3 at 12 lanes (interface document, section "Release history"), so
software cannot tell release 2.3 from the release before it at the same lane
count.

Pins
----

The 618 signal pins are 0.2 um wide and reach 0.72 um into the die from its
edge. Pins on the north and south edges are on Metal2, at least 0.96 um
apart, and pins on the west and east edges are on Metal3, at least 0.84 um
apart. Positions are pin centres from the die's lower left corner. The
16-lane layout has the pins of release 2.0 and the derivative those of
release 2.2, each pin with the same layer and box, from the lists in the
flow's settings (``make check-pin-places``, SO27). The pins are not in index
order within a bus, and the LEF gives the place of every pin.

The derivative has the same 618 pins, with the same shapes and layers, on
the same edges as the 16-lane layout, and along each edge they come in the
same order. Their positions differ, because the pins stand on the smaller
outline. A chip that moves from one lane count to the other therefore keeps
the order of its wires to the block but not their places.

====== ====== ============================================= ============================ ============================
Edge   Layer  Ports                                         16 lanes (um)                12 lanes (um)
====== ====== ============================================= ============================ ============================
west   Metal3 ``sbus_in[127:0]``                            y 12.18 to 118.86            y 12.18 to 226.38
west   Metal3 ``fe_valid``, ``fe_data[63:0]``               y 227.22 to 567.42           y 227.22 to 344.82
east   Metal3 ``sbus_out[127:0]``                           y 11.34 to 118.02            y 11.34 to 225.54
east   Metal3 ``ps_valid``, ``ps_data[14:0]``               y 226.38 to 239.82           y 226.38 to 239.82
east   Metal3 ``ps_ready``                                  y 238.98                     y 238.98
east   Metal3 ``ps_data[31:15]`` (reserved, ignored)        y 1,396.50 to 1,420.86       y 240.66 to 1,310.82
north  Metal2 ``desp0_*`` (50 pins)                         x 1,652.64 to 1,724.64       x 1,472.16 to 1,543.20
north  Metal2 ``desp1_*`` (50 pins)                         x 1,740.96 to 1,796.64       x 1,568.16 to 1,615.20
south  Metal2 ``s_axi_*`` and ``s_axi_aresetn``             x 2.40 to 1,254.24           x 2.40 to 1,162.08
south  Metal2 ``rst_n``, ``clk``, ``axi_clk``               x 1,255.20, 1,256.16,        x 1,163.04, 1,164.00,
                                                            1,257.12                     1,164.96
south  Metal2 ``scan_en``                                   x 1,260.96                   x 1,165.92
south  Metal2 ``scan_in[21:0]``, ``scan_out[21:0]``         x 12.00 to 2,492.64, spread  x 39.84 to 2,312.16, spread
====== ====== ============================================= ============================ ============================

The searcher sample bus enters and leaves at the same height, along the
corridor in the south band. The despreader pins lie in the gap between the two
chip buffers, each port on the side of its own buffer. The scan pins are
spread along the south edge, between the AXI4-Lite pins and east of the clock
pins. In the derivative the reserved ``ps_data[31:15]`` pins stand in three
groups, at y 240.66 to 242.34, 1,291.50 to 1,295.70 and 1,304.94 to
1,310.82 um.

Every input is captured in a register at the block edge and every output
comes from a register (interface document, section "Ports"). The budgets that
the block leaves outside are given below, counted from the mean clock arrival
at the block's registers. Inputs assume a hold of 0 ns outside the block. The
constraints drive every input, clocks included, with ``sg13g2_buf_4`` and load
every output with 10 fF.

=================================== ========= ================================
Ports                               Clock     Outside budget, each way (ns)
=================================== ========= ================================
Front end                           clk       2.3
Searcher sample bus                 clk       2.9
Path searcher                       clk       2.9
Despreader                          clk       2.6
AXI4-Lite                           axi_clk   5.8
``rst_n``, ``scan_*`` in ``func``   clk       3.2258, half the period
``s_axi_aresetn``                   axi_clk   6.4516, half the period
Every port in ``shift``             both      20, half the period
=================================== ========= ================================

The searcher sample bus takes exactly two ``clk`` cycles from ``sbus_in`` to
``sbus_out`` (interface document, section "Searcher sample bus").

Clocks
------

``clk`` (155 MHz, 6.4516 ns) and ``axi_clk`` (77.5 MHz) enter on separate
pins at the middle of the south edge. They must come from one root, with
``axi_clk`` being ``clk`` divided by two, and every rising edge of
``axi_clk`` must coincide with every second rising edge of ``clk`` at the
block's pins within 0.15 ns, at every corner. The block times the paths
between the two clocks as single-cycle paths and has no synchronizer between
them (interface document, section "Clocks"). Its
constraints add the 0.15 ns to the uncertainty between the two clocks, which
is 0.34 ns for setup and 0.20 ns for hold. A larger skew at the pins breaks
hold on these paths, which the timing models do not show because they lie
inside the block.

The insertion delays from each clock pin to its sinks were measured on the
routed database of the 16-lane layout by ``scripts/report_insertion.tcl``
(``make report-insertion``, in SO27). The parasitics are extracted as for the
routed design check, each corner in a session of its own, and the block's 5%
derates are taken off, so the figures are the nominal delays of each corner.
The clock pins are driven by ``sg13g2_buf_4`` as in the constraints, which
gives them a slew of 0.053 ns (``clk``) and 0.039 ns (``axi_clk``) at the
slow corner and 0.022 ns and 0.016 ns at the fast corner.

=========== ===================== ======= ====== ======= ======= =======
Clock       Sinks                 Count   Corner Min     Mean    Max
=========== ===================== ======= ====== ======= ======= =======
``clk``     flops                 16,787  slow   1.761   1.944   2.077
``clk``     memory clock pins     12      slow   1.783   1.884   2.024
``axi_clk`` flops                 236     slow   2.005   2.020   2.037
``clk``     flops                 16,787  fast   0.722   0.815   0.885
``clk``     memory clock pins     12      fast   0.749   0.770   0.817
``axi_clk`` flops                 236     fast   0.834   0.848   0.859
=========== ===================== ======= ====== ======= ======= =======

Delays are in ns. The flops include the spare flops (200 on ``clk``, 16 on
``axi_clk``), which are clocked through the clock gate of their cluster. The
memory clock pins are the clock pins of the eight delay-line memories and
both ports of the two chip buffers. The mean arrivals of the two trees are
0.076 ns apart at the slow corner and 0.033 ns apart at the fast corner, the
``axi_clk`` tree ending last, and the block's timing includes that. The chip
aligns the edges at the two pins and does not compensate for the trees
inside. Since the port budgets count from the mean arrival at the block's
registers, the chip's tree balancing takes each clock pin as a sink whose
insertion delay is the mean of its flops.

The timing models carry the same trees as their minimum and maximum clock
tree paths. ``make check-model-insertion`` compares these paths with the flat
block, measured the same way, at every slew of the tables, and fails where
the two differ by more than 10 ps. For the 16-lane layout every value of the
tables lies within 0.01 ps of the flat block at both corners. At the slew of
the hand-off driver the models agree with the insertion report within
1.3 ps, once the driver's own delay into the net of the pin is taken off,
which is 23.6 ps (``clk``) and 9.5 ps (``axi_clk``) at the slow corner
(SO27).

The derivative has clock trees of its own, built by the same flow on its
layout. ``make lanes12-model-insertion`` measures them in the same way on
its routed database and compares its timing models with the flat block
(SO30):

=========== ===================== ======= ====== ======= ======= =======
Clock       Sinks                 Count   Corner Min     Mean    Max
=========== ===================== ======= ====== ======= ======= =======
``clk``     flops                 13,563  slow   1.870   1.983   2.226
``clk``     memory clock pins     12      slow   1.852   1.922   1.980
``axi_clk`` flops                 236     slow   1.935   1.986   2.039
``clk``     flops                 13,563  fast   0.720   0.791   0.917
``clk``     memory clock pins     12      fast   0.731   0.756   0.780
``axi_clk`` flops                 236     fast   0.810   0.824   0.849
=========== ===================== ======= ====== ======= ======= =======

The flops include 184 spare flops on ``clk`` and 16 on ``axi_clk``. The mean
arrivals of the two trees are 0.003 ns apart at the slow corner and 0.033 ns
apart at the fast corner, the ``axi_clk`` tree ending last. Every value of
the models' clock tree tables lies within 0.01 ps of the flat block at both
corners. At the slew of the hand-off driver the models agree with the
insertion report within 0.8 ps, once the driver's delay into the net of the
pin is taken off, which is 12.1 ps (``clk``) and 11.6 ps (``axi_clk``) at the
slow corner. A chip that takes the derivative balances its tree to these
figures, not to those of 16 lanes.

In scan shift both clocks run at 25 MHz, in phase, within the same 0.15 ns
at the pins.

Resets
------

Both resets are synchronous and active low. The block has no reset
synchronizer, so the chip must assert and release each reset synchronously to
its own clock, within the budgets above. Either reset can be asserted alone.

=================== ========= ========================
Reset               Clock     Minimum length
=================== ========= ========================
``rst_n``           clk       2 ``clk`` cycles
``s_axi_aresetn``   axi_clk   1 ``axi_clk`` cycle
=================== ========= ========================

The lengths count the register at the port. What each reset clears, what the
other clock domain sees, and when the first front-end beat counts after
``rst_n`` is released are given in the interface document, section "Resets".

Power
-----

The supply pins are TopMetal1 straps that run north-south over the whole
core, VDD and VSS alternating every 37.8 um. Beneath them the block has
Metal5 straps over the core and the memories and Metal1 rails on the cell
rows, all joined to the straps by via stacks.

====== ========= ====== ========== ============== =========== ===================
Net    Layer     Straps Width (um) First x (um)   Pitch (um)  Extent, y (um)
====== ========= ====== ========== ============== =========== ===================
VSS    TopMetal1 33     2.2        28.98          75.6        10.71 to 1,568.92
VDD    TopMetal1 33     2.2        66.78          75.6        11.12 to 1,568.92
====== ========= ====== ========== ============== =========== ===================

Positions are strap centres, and the pitch is 20 cell rows of 3.78 um. The
last straps are at x = 2,448.18 um (VSS) and 2,485.98 um (VDD), and three VSS
straps reach up to y = 1,569.33 um (SO16). The chip's
grid connects to the straps from TopMetal2 through TopVia2, anywhere along
their length. A 2.2 um strap holds one column of TopVia2 cuts with the kit's
enclosure. The block draws nothing on TopVia2 or TopMetal2.

The derivative has the same grid on its smaller core, with the same layers,
widths and pitch:

====== ========= ====== ========== ============== =========== ===================
Net    Layer     Straps Width (um) First x (um)   Pitch (um)  Extent, y (um)
====== ========= ====== ========== ============== =========== ===================
VSS    TopMetal1 31     2.2        28.98          75.6        10.71 to 1,459.30
VDD    TopMetal1 30     2.2        66.78          75.6        11.12 to 1,459.30
====== ========= ====== ========== ============== =========== ===================

The last straps are at x = 2,296.98 um (VSS) and 2,259.18 um (VDD), and 12
VDD straps reach up to y = 1,459.71 um (I04). The supply pins of the two
layouts of release 2.3 are those of releases 2.0 and 2.2, shape for shape
(compared on the DEFs, P04).

The 16-lane layout draws 132.77 mW on the sustained workload at the typical
corner, or about 111 mA per rail at 1.2 V. Its static drop is 1.62 mV on
VDD, which is 0.14% of the supply, and 1.57 mV on VSS (SO25). That analysis
holds every strap at the supply along its whole length, so the chip's drop
down to the straps adds to it, and the chip's grid must feed every strap. A
metal-only release may draw more, up to the specification's limit of
134 mW.

The derivative draws 104.08 mW on the sustained workload at the typical
corner (SO29), 21.6% less than the 16-lane layout, or about 87 mA per rail.
Its static drop is 1.74 mV on VDD and 1.44 mV on VSS (SO29), measured in the
same way. Its configuration's power goal of 105 mW leaves a metal-only
release of it 0.92 mW in hand.

TopMetal2 and fill
------------------

TopMetal2 is left to the chip over the whole block. The abstract obstructs
Metal1 to TopMetal1 over the outline, so the chip routes across the block on
TopMetal2 alone. Where the chip draws TopMetal2 there, it must keep the kit's
rule TM2.bR, by which two TopMetal2 lines that run side by side for more than
50 um, where either is wider than 5 um, must be at least 5 um apart. The rule
holds for power straps and rings too. ``scripts/check_tm2_spacing.py`` measures the rule
on a GDS and has been run on the block's GDS only.

The block draws no metal fill. The kit's density rules are global (for
example, TopMetal1 and TopMetal2 between 25% and 70%), so they are judged on
the chip, whose fill must cover the block's outline too. The TopMetal1 straps
alone cover 5.7% of the outline (SO16). Because the abstract obstructs every
layer up to TopMetal1, a fill that honours it leaves the block empty, so the
fill over the block is drawn on the merged layout and keeps the kit's spacing
to the block's own shapes.

Scan
----

Every register is on one of 22 scan chains, from ``scan_in[i]`` to
``scan_out[i]``, each chain within one clock, in every release. At 16 lanes
the chains hold 17,023 registers, the 216 spare flops included, and in the
derivative 13,799 registers, the 200 spare flops included. Every chain of
both layouts shifts through in the scan check on the routed netlist (``make
check-scan`` and ``make lanes12-checks``, SO27 and SO30).

===================== ========= ====================================== ======================================
Chains                Clock     16 lanes                               12 lanes
===================== ========= ====================================== ======================================
0, 2 to 21            clk       16,787 in all, 800 in chains 3, 6, 8,  13,563 in all, 645 in chains 0, 8
                                11, 14, 16, 19 and 21 and 799 in the   and 15 and 646 in the others
                                others
1                     axi_clk   236                                    236
===================== ========= ====================================== ======================================

The chains shift on the rising edge with ``scan_en`` high. The longest chain
needs 800 shift cycles at 16 lanes and 646 at 12. The hand-off DEF
has no scan chain section, so the order of each chain follows from the
netlist. Every clock gate, the spare gates included, takes its test enable
from ``scan_en``, so all gates are open in shift.

``scan_en`` is 0 in functional mode. Sign-off holds it constant in both
modes, so its change between shift and capture is not timed there. The
layout flow times only its hold, against ``clk`` with 0 ns outside, and the
timing models carry hold arcs alone for it. On the routed 16-lane layout it
reaches the scan enables of the 17,023 registers and 427 clock gates between
0.832 and 8.669 ns after the pin at the slow corner, and between 0.319 and
3.108 ns at the fast corner (SO27). At 25 MHz a change made after the hold
time that the timing models give, and within the first half of the period
after a clock edge, therefore settles before the next edge. Because it can
take longer than one period of the core clock, ``scan_en`` must not change
between two capture pulses at 155 MHz. In the derivative ``scan_en`` reaches
the scan enables of its 13,799 registers and 335 clock gates between
0.786 and 7.646 ns after the pin at the slow corner, and between 0.291
and 2.870 ns at the fast corner (SO30).

Not checked
-----------

The kit's density rules were not run on the block. It draws no fill, and the
rules are judged on the chip with its fill. The sign-off runs leave the kit's
extra DRC rules out at this size; they ran on their own on both layouts of
release 2.3 (D07, D09), with no marker.

The inside of the ten memory macros was not checked. They are the kit's own
macros, and the block uses their layouts and models as the kit delivers them.

Glitch power is not in the power figures of SO25 and SO26, because the
activity of the workload comes from a simulation without cell delays.

The kit's stricter antenna deck was not run on the layouts of release 2.3.
