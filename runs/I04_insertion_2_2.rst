I04 clock insertion, timing models and views of release 2.2
=============================================================

The insertion report and the model insertion check of ``make
lanes12-model-insertion`` ran on the final layout of the twelve-lane
derivative, built with the settings and scripts of commit 822d0fa and rebuilt
unchanged at 2515587 (R02, final DEF SHA-256
11f4a4d466c9e98791792a0ca9547907bd4f47e6fc970aad086f80fa4ef2ba19), and on the
views that ``make lanes12-views`` wrote from it, whose DEF is the same file.
They ran at commit 550ce8e, whose scripts for these steps are those of
822d0fa, into a scratch folder ``$OUT`` under ``build/``, one corner a
session, the report at 2 threads and the check on two cores::

    CORNER=slow ODB=build/lanes12/final/6_final.odb REPORTS_DIR=$OUT/reports/insertion/slow \
        REPORT=$OUT/reports/insertion/insertion_slow.rpt $ROUTER -threads 2 -exit scripts/report_insertion.tcl
    make BUILD=$OUT MODEL_INSERTION_VIEWS=build/lanes12/views MODEL_INSERTION_REPORTS=$OUT/reports \
        MODEL_INSERTION_OUT=$OUT/model_insertion check-model-insertion check-model-insertion-bad-input

Both reports and both comparison tables came out equal, line for line, to
those that ``make lanes12-model-insertion`` had left in ``build/lanes12``.

Insertion
---------

Nominal delays from each clock pin to its sinks, with the constraints'
``sg13g2_buf_4`` at the pin and the 5% derates taken off (ns):

====== =========== ================= ====== ===== ===== ===== ===============
Corner Clock       Sinks             Count  Min   Mean  Max   Release 2.0
====== =========== ================= ====== ===== ===== ===== ===============
slow   ``clk``     flops             13,563 1.742 1.856 2.020 1.744 to 2.025
slow   ``clk``     memory clock pins 12     1.749 1.846 1.919 1.853 to 1.937
slow   ``axi_clk`` flops             236    1.752 1.798 1.832 1.906 to 1.941
fast   ``clk``     flops             13,563 0.697 0.758 0.885 0.723 to 0.887
fast   ``clk``     memory clock pins 12     0.717 0.760 0.794 0.750 to 0.814
fast   ``axi_clk`` flops             236    0.750 0.771 0.788 0.791 to 0.817
====== =========== ================= ====== ===== ===== ===== ===============

The counts hold the spare flops (184 on ``clk``, 16 on ``axi_clk``). The
``clk`` tree spans nearly the range of release 2.0 with 3,222 fewer flops,
and the memory clock pins lie inside the flops' spread at both corners, so
they set no extreme of the models' tables. At the slow corner the
``axi_clk`` flops take their edge 0.124 ns earlier than in release 2.0, in
the mean. The two trees' mean arrivals are therefore 0.058 ns apart at the
slow corner with ``axi_clk`` first, where release 2.0 had 0.031 ns with
``clk`` first, and 0.013 ns apart at the fast corner with ``axi_clk`` last
(0.033 ns in release 2.0). The driver gives the
pins a slew of 0.051 ns (``clk``) and 0.039 ns (``axi_clk``) at the slow
corner and 0.021 ns and 0.016 ns at the fast corner.

The ``scan_en`` tree reaches the 14,134 scan enables (13,799 registers and
335 clock gates, the spares included) from 0.917 to 9.403 ns at the slow
corner and from 0.335 to 3.667 ns at the fast one, within the shift period of
40 ns. Release 2.0 gave 0.739 to 9.696 ns and 0.287 to 3.455 ns over 17,448.

Timing models
-------------

The check passed at both corners::

    model against the flat block at every slew of its tables: worst difference 0.00001 ns
    model insertion check at slow: passed
    model against the flat block at every slew of its tables: worst difference 0.00001 ns
    model insertion check at fast: passed

The ideal-edge pass compares 56 figures at each corner (two clocks, both
edges, minimum and maximum, seven slews). The rising edge with the hand-off
driver, in ns: the slew at the pin, the report's figure R, the driver's delay
D into the net of the pin, and the model M read at that slew:

====== =========== ==== ====== ===== ====== ====== ====== ===========
Corner Clock       Kind Slew   R     D      R - D  M      M - (R - D)
====== =========== ==== ====== ===== ====== ====== ====== ===========
slow   ``clk``     min  0.0509 1.742 0.0211 1.7209 1.7215 +0.0007
slow   ``clk``     max  0.0509 2.020 0.0211 1.9989 2.0001 +0.0012
slow   ``axi_clk`` min  0.0389 1.752 0.0095 1.7425 1.7430 +0.0005
slow   ``axi_clk`` max  0.0389 1.832 0.0095 1.8225 1.8224 -0.0000
fast   ``clk``     min  0.0210 0.697 0.0089 0.6881 0.6892 +0.0011
fast   ``clk``     max  0.0210 0.885 0.0089 0.8761 0.8766 +0.0006
fast   ``axi_clk`` min  0.0161 0.750 0.0039 0.7461 0.7460 -0.0000
fast   ``axi_clk`` max  0.0161 0.788 0.0039 0.7841 0.7842 +0.0002
====== =========== ==== ====== ===== ====== ====== ====== ===========

The models hold within 1.2 ps of the report less its driver, against 0.9 ps
in release 2.0 (I03). The driver's delay on ``clk`` is 21.1 ps against
19.6 ps, because the pin's capacitance rose from 0.0151 to 0.0163 pF.

Read-back of the views
----------------------

``make lanes12-views`` had written the views and read each back in a session
of its own. Its logs (``build/lanes12/views/logs`` and ``readback/logs``)
were read for this record, and the read-backs were not run again. Every one
passed:

============== ===========================================================
View           Result
============== ===========================================================
LEF            2,336.640 x 1,470.420 um, equal to the die, 618 of 618
               signal pins, 30 VDD and 31 VSS shapes on TopMetal1, Metal1
               to Metal5 and TopMetal1 obstructed over the whole outline,
               323 inputs with a gate area and 274 outputs with a diffusion
               area, the 21 ignored inputs without a figure
Liberty        618 pins, clock pins ``clk`` and ``axi_clk`` only, no arc
               between them. Ports within 4.3 ps of the flat block without
               drivers and within 3.0 ps with them. Minimum periods equal
               to the flat block's (slow 6.1488 ns on ``clk`` and
               9.0459 ns on ``axi_clk``, fast 2.5821 and 3.4108 ns). Every
               clock-to-output time of the fast model at least 1.2544 ns
               below the slow model's
Netlist        Equal to the RTL at 12 lanes by the equivalence script, exit
               status 0 after about 8 minutes
SDC            Worst slacks of the written files equal to those of the
               constraints at the slow corner: ``func`` setup 0.3028 ns and
               hold 0.1731 ns, ``shift`` setup 16.7523 ns and hold 0.1731 ns
Spare map      1,300 spare cells in 50 clusters, 200 of them flops, 1,300
               rows in the map
============== ===========================================================

Without drivers the largest difference is 4.3 ps, in the setup of the output
``s_axi_rdata[21]`` at the slow corner, where release 2.0 had 1.6 ps at most.
With
reconvergence credit the flat block gains up to 180 ps at the slow corner and
77 ps at the fast corner at 273 outputs, which the models cannot carry, as in
release 2.0 (V01). In the models no data input has more than 0.0084 pF of pin
capacitance at the slow corner (``fe_data[42]``) and 0.0075 pF at the fast
one, and the clock pins have 0.0163 and 0.0157 pF (``clk``) and 0.0074 and
0.0071 pF (``axi_clk``). Release 2.0's models give 0.0092 and 0.0081 pF, 0.0151
and 0.0148 pF, and 0.0070 and 0.0068 pF. The capacitances were read from the
``capacitance`` attribute of each pin in the two models.

The router inserted one antenna diode in the derivative (``ANTENNA_1``, on
an internal net), beside the 100 unconnected diodes of the spare clusters.
No input of the abstract carries a diffusion area.

Pins and supply straps
----------------------

The pin positions and the TopMetal1 straps of the integration notes were read
from the PINS section of the hand-off DEF by a short reading in Python, which
is not committed. It groups the ports as the notes' pin table does and takes
each pin's centre, and on release 2.0's hand-off DEF (SHA-256 6727a8e8...)
it gives the notes' figures of release 2.0 exactly. On the derivative:

====== ====== ============================================= ===== ============================
Edge   Layer  Ports                                         Pins  Position (um)
====== ====== ============================================= ===== ============================
west   Metal3 ``sbus_in[127:0]``                            128   y 12.18 to 226.38
west   Metal3 ``fe_valid``, ``fe_data[63:0]``               65    y 227.22 to 344.82
east   Metal3 ``sbus_out[127:0]``                           128   y 11.34 to 225.54
east   Metal3 ``ps_valid``, ``ps_data[14:0]``               16    y 226.38 to 239.82
east   Metal3 ``ps_ready``                                  1     y 238.98
east   Metal3 ``ps_data[31:15]``                            17    y 240.66 to 1,310.82
north  Metal2 ``desp0_*``                                   50    x 1,472.16 to 1,543.20
north  Metal2 ``desp1_*``                                   50    x 1,568.16 to 1,615.20
south  Metal2 ``s_axi_*`` and ``s_axi_aresetn``             115   x 2.40 to 1,162.08
south  Metal2 ``rst_n``, ``clk``, ``axi_clk``               3     x 1,163.04, 1,164.00,
                                                                  1,164.96
south  Metal2 ``scan_en``                                   1     x 1,165.92
south  Metal2 ``scan_in[21:0]``, ``scan_out[21:0]``         44    x 39.84 to 2,312.16
====== ====== ============================================= ===== ============================

Every pin keeps the shape of release 2.0 (0.2 by 0.72 um) and the smallest
spacing of its edge (0.84 um on the west and east edges, 0.96 um on the north
and south edges). The searcher sample bus takes 214 um of each side edge,
against 107 um in release 2.0, and the reserved ``ps_data[31:15]`` stand in
three groups, at y 240.66 to 242.34, 1,291.50 to 1,295.70 and 1,304.94 to
1,310.82 um.

====== ====== ======= ======== ======== ========= =====================
Net    Straps Width   First x  Last x   Pitch     Extent, y
====== ====== ======= ======== ======== ========= =====================
VSS    31     2.2     28.98    2,296.98 75.6      10.71 to 1,459.30
VDD    30     2.2     66.78    2,259.18 75.6      11.12 to 1,459.30
====== ====== ======= ======== ======== ========= =====================

Figures are in um, strap centres for x. Twelve VDD straps reach up to
y = 1,459.71 um. The abstract's read-back counts the same 30 and 31 shapes.

Failing cases
-------------

``check-model-insertion-bad-input`` ran on the derivative's views and reports
and passed, each bad input ending the check at the slow corner with exit
status 1. The slow model with the rising ``max_clock_tree_path`` of ``clk``
50 ps later gave 8 failures, one at each of the seven slews and one against
the report::

    FAIL clk max rise at slew 0.0000 ns: model 2.0206, flat 1.9707 ns
    FAIL clk max rise: model 2.0501 at slew 0.0509 ns, report 2.0200 less driver 0.0211 ns

The model whose ``min_clock_tree_path`` of ``axi_clk`` was turned into
another timing type failed with ``FAIL axi_clk has no min_clock_tree_path
rise in the model``, the model with ``axi_clk`` renamed with ``FAIL the model
has no pin axi_clk``, and the report without the line of the ``clk`` memory
clock pins with ``has no line for the clk memory clock pins``. In ``make
lanes12-views`` the spare map's read-back failed on each of its three bad
maps, a cell moved by 0.48 um, an input tied the other way and a cell marked
``used``, with one failure each. The insertion report's own failing cases
(I01) were not repeated on this layout.

Not checked
-----------

The read-backs of the views were not run again, and their results rest on the
logs of ``make lanes12-views``, whose DEF is the final DEF named above. The
scan shift through the routed netlist, the static IR drop and the kit's extra
DRC rules on the derivative belong to other runs and are not in this record.
The GDS and the SPEF are not read back on their own, the models cover the
functional mode only, the falling edge of the clock trees is compared in the
ideal-edge pass alone, and no typical corner was measured. No chip-level route
was tried against the abstract. The output difference of 4.3 ps without
drivers, larger than release 2.0's, lies within the tolerance of 10 ps and was
not traced, and neither was the path through the net that the router's
antenna diode protects.
