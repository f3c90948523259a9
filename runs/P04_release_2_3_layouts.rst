P04 layouts of release 2.3 at 16 and at 12 lanes
================================================

``make final`` and ``make lanes12-final`` at the settings of commit 0aa244f,
eight and seven threads side by side, on the sources with the patches of
``axi_reset/``. Both layouts were built twice more from the same inputs in
this session (once after an unrelated change of the stage sums, once after
the trial below was taken back), and each time the placement and the final
DEF came out byte for byte the same (SHA-256 50ce4c1a... at 16 lanes,
22c1cd9a... at 12 lanes).

.. image:: P04_routed16.png

.. image:: P04_routed12.png

Synthesis
---------

The mend adds the reset inputs to five register inputs of the AXI4-Lite port,
yet synthesis returns a netlist that differs well beyond them:

=================================== =============== ===============
Synthesized cells                   Before          Release 2.3
=================================== =============== ===============
16 lanes (release 2.1's sources)    96,623 (SO19)   96,546
12 lanes (release 2.2's sources)    76,326 (SO22)   76,039
=================================== =============== ===============

Pins
----

In a first build the pin placer chose its own places for the changed
netlists, which moved 477 of the 618 signal pins at 16 lanes and 196 at 12
lanes against releases 2.0 and 2.2, so the abstract would have changed.
``flow/pin_places.tcl`` now puts every signal pin at the layer and box of the
released layout, from ``flow/pin_places.txt`` (the placed layout of release
2.0, made at commit 559187c) and ``flow/lanes12_pin_places.txt`` (release
2.2). ``make check-pin-places`` finds all 618 signal pins at their listed
places in both layouts, and fails on a copy with ``fe_data[0]`` and
``fe_data[63]`` swapped::

    pin places: 618 signal pins at the places of /work/main/flow/pin_places.txt
    check-pin-places-bad-input: the comparison failed on the swapped pins

The supply pins (the TopMetal1 straps) of both layouts are those of releases
2.0 and 2.2, shape for shape, since the outlines and the grid scripts are the
same.

Route and post-route stage
--------------------------

=================================== =============== =============== ===============
Figure                              16 lanes        12 lanes        12 lanes, trial
=================================== =============== =============== ===============
Global route, first routes          67,775 tracks   59,163 tracks   39,401 tracks
overflowing
Global route wire (m)               12.47           10.33           9.69
Setup after routing, slow (ns)      -0.333          +0.101          +0.226
Setup after the post-route stage    +0.057          +0.313          stage failed
Power recovery of the stage         taken back      kept (6,040     taken back
                                                    cells resized)
=================================== =============== =============== ===============

Release 2.2 rebuilt at commit 559187c gives 35,783 overflowing tracks in its
first routes and 9.47 m of global route wire, so the derivative's new layout
has 9 % more wire. The placement differs most in the tap allocator. In
release 2.2 its cells stand in the south-west, below the delay line
(10 to 90 % of them within x 586 to 784 um and y 102 to 306 um); in the new
layout global placement pushed it out east over the lane zone (x 1,252 to
2,249 um, y 98 to 1,051 um), and the AXI4-Lite and core registers took its
rows in the south-west. Measured as half-perimeters on the placed layouts,
the allocator's own nets grew from 22 to 90 mm, the nets named after the
lanes by 51 mm and the unnamed nets by 127 mm, while the nets of the
registers, the error unit and the reduction shrank by 41 mm together.

At 16 lanes the routed layout misses setup by 0.333 ns on the AXI4-Lite
write data that the core registers broadcast to the lanes' coefficient files
(``u_core_regs.request_data[16]`` through a chain of 11 buffers to
``g_lane[0].u_lane.u_coef.g_entry[2].value[16]``), which the post-route stage
mends. Its power recovery then starts with the core registers' read data
(``ack_rdata``) at +0.059 ns, under the recovery margin of 0.35 ns, and the
sizing tool takes the whole recovery back, so the layout keeps the cells of
its setup repair.

Trial: the tap allocator held south-west
----------------------------------------

A trial fenced the allocator's registers during both global placements to
255 x 285 um at (540, 60) um, where release 2.2 had placed it (771 cells,
27,274 um2, 37.5 % of the area). Global route wire fell to 9.69 m. The
post-route stage then failed: the routed layout had a clock-path slew of
0.32 ns at ``clkbuf_4_0__f_clk/A`` against the constraints' 0.3 ns, which
the stage does not repair on clock nets, and its power recovery was taken
back, since the capture register ``u_chip_buf0.ring.read_data[23]`` started
at +0.226 ns, under the margin. The same clock-path slew, 0.35 ns, stood in
the first build of the derivative with the pin placer's own places. The
trial was taken out, and the derivative keeps the layout above, which misses
its own power goal (SO26).

Reach of the spare clusters
---------------------------

The floorplan check measures the distance from each unit's named cells to
the nearest spare cluster. With the spares placed on the first global
placement, before the pins, the farthest cells moved by up to a third
between layouts of nearly the same netlist, and the new layouts went over
limits that had been measured on releases 2.0 and 2.2 with a tenth added.
The limits are measured again on these layouts in the same way (commit
a571b61), and the check passes on both:

==================== ============= ============= ============= =============
Unit                 16 lanes, 2.0 16 lanes, 2.3 12 lanes, 2.2 12 lanes, 2.3
                     (um)          (um, limit)   (um)          (um, limit)
==================== ============= ============= ============= =============
Error unit           98            94 (125)      84            89 (100)
AXI4-Lite registers  281           292 (325)     282           190 (225)
Core registers       278           290 (325)     274           210 (250)
Scheduler            229           218 (250)     250           297 (350)
Tap allocator        158           208 (250)     214           311 (350)
Reduction            202           245 (275)     207           156 (175)
Gather               246           268 (300)     249           231 (275)
CPICH units          98            81 (100)      162           82 (100)
Writer               248           277 (325)     312           294 (325)
Delay line           964           992 (1,100)   969           966 (1,075)
Chip buffers         364           357 (400)     288           327 (375)
Searcher bus         228           221 (250)     271           364 (425)
Lanes                357           336 (375)     274           351 (400)
==================== ============= ============= ============= =============

A spare gate 200 to 300 um away costs about 0.49 ns at the slow corner and
one 300 to 450 um away about 0.55 ns (specification, "Reach"). At 12 lanes
the scheduler, the tap allocator and the searcher bus now have cells in the
second band, and at 16 lanes the tap allocator reaches the first. A fix on a
path of these units that keeps less slack than that needs a spare nearer to
both of its ends.

Not run: the kit's extra DRC rules on the trial layout, which did not reach
GDS.
