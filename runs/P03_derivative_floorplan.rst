P03 floorplan and placement of the twelve-lane derivative
=========================================================

``make lanes12-place`` and ``make lanes12-groute`` at the settings of commit
822d0fa (``flow/lanes12.mk``), seven threads, on the synthesis of S02. The
same scripts as release 2.0 place the macros, channels, gather band, lanes,
spine, spares, chains, pins and port buffers; only the settings differ.

.. image:: P03_placed.png

North-west corner
-----------------

With chip buffer 1 flush east and the gap for the despreader pins, chip
buffer 0 starts at x 761.28 um, while the delay line and its keep-out reach
x 802.12 um. The arrangement of release 2.0 would have put chip buffer 0's
keep-out over the top of the gather band. The macro script therefore starts
the delay line below chip buffer 0's keep-out and capture rows:

========================================= ==================== ====================
Figure                                    Release 2.0          Derivative
========================================= ==================== ====================
Chip buffer 0, chip buffer 1 (x, um)      942.24, 1,804.32     761.28, 1,623.36
Chip buffers' lower edge (y, um)          1,428.84             1,319.22
Top of delay-line bank 0 (y, um)          1,565.02             1,292.86
Bottom of bank 7 (y, um)                  638.82               366.66
Corner above the delay line               none                 115,250 um2 blocked
Channels                                  4 of 90.72 um        the same
Gather band                               98.40 um wide        77.76 um wide
========================================= ==================== ====================

The blocked corner, (10.08, 1,304.10) to (753.72, 1,459.08) um, opens to the
core only through an 11.24 um slit beside chip buffer 0, so no cell is placed
in it. The rows under the slit are cut, and the capture flops of chip buffer
0's read pins B_DOUT[0] to [3] went to the nearest free piece of their rows
(x 802.56 to 824.64 um, 21 to 57 um from their pins); the first build failed
detailed placement on them until ``flow/pin_cells.tcl`` learnt to do this
(release 2.0's placement came out byte for byte the same). Their worst path
after placement is +0.375 ns, the worst of the design.

Lanes, spine and density by region
----------------------------------

The lanes are 240.96 x 612.36 um in two rows of six about the spine (the
easternmost 241.44 um wide), 15 bands each, and their named cells fill 69 %
of the banded rows at the floorplan, against 76 % in release 2.0. The spine
is 1,446.24 x 49.14 um at y 635.04 um, with the error unit from x 1,366.56 to
1,839.84 um. Density of each region's rows, from ``scripts/report_density.tcl``
(cells counted by their centre; the south-west units are the cells west of
the gather band's east edge and below the delay line's keep-out):

============== ============== ============== ============== ==============
Region         2.0, global    Derivative,    2.0, routed    Derivative,
               placement      global         (SO16 layout)  routed (R02)
                              placement
============== ============== ============== ============== ==============
Each lane      72.7 to 74.7 % 67.6 to 69.0 % 77.6 to 82.0 % 62.2 to 75.8 %
Gather band    47.9 %         47.1 %         54.1 %         52.6 %
Reduction      79.7 %         77.1 %         81.6 %         70.8 %
Error unit     86.8 %         86.7 %         90.0 %         78.6 %
South-west     46.3 %         70.1 %         48.0 %         78.7 %
============== ============== ============== ============== ==============

The lanes have more room than in release 2.0, as the plan expected. The
south-west units lost 45 % of their rows (302,482 against 552,002 um2) to the
lowered delay line and now stand as dense as release 2.0's lanes; part of the
AXI4-Lite registers and of the scheduler spill east into the free rows
between lane bands and along the south edge.

Global route
------------

=================================== =============== ===============
Figure                              Release 2.0     Derivative
=================================== =============== ===============
Overflowing tracks, first pass      2,343           937
Overflow left                       0               0
Global wire (m)                     12.62           9.47
Setup, slow corner (ns)             +0.102          +0.283
Hold, fast corner (ns)              +0.100          +0.100
=================================== =============== ===============

The worst 100 um window of the first pass is the junction of the gather
band with the south-west units (x 775 to 900, y 279 to 419 um), with 71 to 83
overflow markers against 11 to 25 there in release 2.0. The routed layout
has no router violation (R02).

Pins, spares and chains
-----------------------

The pin step puts every pin into the places that the pin placer chose for
this outline, in release 2.0's order along each edge (``flow/pin_order.txt``);
``make check-pin-order`` finds all 618 signal pins on release 2.0's edges in
its order. The 50 spare clusters (1,300 cells) are those of release 2.0's
plan, with three of its six open-area clusters moved to the CPICH units, the
writer and the searcher bus, whose cells spread further below the lowered
delay line. The 22 chains hold 645 or 646 flops on ``clk`` (21 chains, 13,563
flops, 184 of them spare) and 236 on ``axi_clk`` (16 spare).

The floorplan check passes with the derivative's targets. Its reach limits
for the derivative are the distances measured on this placement with a tenth
added; the units that reach further than release 2.0's limits are the tap
allocator (214 um, limit 200 in release 2.0), the CPICH units (162, 125), the
writer (312, 300) and the searcher bus (271, 250).

Review
------

One reviewer read the floorplan as placed before routing (design review,
section "Review of the derivative as placed", rows F1 to F10). No finding
stopped detailed routing. Two stay open: four bits of the searcher bus keep
both of their flops near the despreader gap (y 1,290 to 1,425 um), because
the chains are stitched on the first placement, which has no pins; and the
reach of the writer's spares (312 um) lies beyond the 200 to 300 um on which
the plan's cost of a spare rests.
