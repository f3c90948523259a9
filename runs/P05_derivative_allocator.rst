P05 derivative of release 2.3 with the tap allocator held south-west
====================================================================

``make lanes12-final`` at the settings of commit 078bc7a, seven threads, on
the derivative's sources of release 2.3 (those of P04). The layout was built
twice from the same inputs, in a trial folder and in ``build/lanes12``, and
both final DEFs are the same byte for byte (SHA-256 e6fb4124...). The
16-lane layout was built again with the same scripts and did not change
(post-route database 1c871684..., final DEF 50ce4c1a..., as in P04).

.. image:: P05_routed12.png

Placement
---------

``flow/lanes12.mk`` sets ``ALLOCATOR_AREA = 540 60 795 345``, the area south
of the delay line where release 2.2 had placed the tap allocator.
``flow/lanes.tcl`` holds the allocator's registers and clock gates there
during both global placements, as it holds the lanes, and
``flow/lanes_release.tcl`` releases them with the lanes::

    tap allocator: 771 cells, 27274 um2 in 255.00 x 285.00 um at (540.00, 60.00), 37.5 % full

The logic between the registers follows by its wires. Of the allocator's
named cells, 10 to 90 % now stand within x 552 to 764 um and y 76 to 321 um,
against x 1,252 to 2,249 and y 98 to 1,051 in P04.

=================================== =============== =============== ===============
Figure                              Release 2.2     2.3, P04        2.3, this run
=================================== =============== =============== ===============
Global route, first routes          35,783 tracks   59,163 tracks   39,401 tracks
overflowing
Global route wire (m)               9.47            10.33           9.69
Setup after routing, slow (ns)      n/a             +0.101          +0.226
=================================== =============== =============== ===============

Post-route stage
----------------

The trial of P04 with the same placement failed this stage on two counts.
Both are mended in ``flow/eco.tcl`` (commit 078bc7a), and neither change acts
on the 16-lane layout.

*A clock net round the delay line.* The tree buffer
``clkbuf_3_0__f_clk`` south of the delay line (503, 352 um) drives three
leaf buffers and ``clkbuf_4_0__f_clk``, which stands in the channel between
banks 4 and 5 (411, 684 um) and clocks that bank's capture gate. The wire
reaches the channel round the macros through its mouth on the east side,
1.9 mm in all. The tree builder's estimate, which does not see the macros,
read 0.17 ns at ``clkbuf_4_0__f_clk/A``; the global routes read 0.37 ns and
the extraction 0.32 ns, against the clock-path limit of 0.3 ns, and repair
leaves clock nets alone. The stage now drives the loads in a channel of a
clock net that breaks its slew limit there from a buffer at the channel's
mouth::

    eco: round 1: clock_mouth_1_0200276 drives 1 clock loads in the channel at y 684.18 um
    eco: round 1: 1 clock nets into delay-line channels buffered at the mouth

*The power recovery.* With the worst setup slack at +0.226 ns (the read of
chip buffer 0, whose memory output drives the capture register's input
without any cell between them), the
recovery ran after the slew repair's buffers and was undone in full. Run on
the same routed database in a separate session, it kept its changes when it
came before them (1.41 % of cell area, worst slack unchanged) and was undone
after them (+0.04 % of area, the slew repair's alone). Where setup is met as
routed, the stage now recovers power first, on the extraction alone; where
setup needs repair, as at 16 lanes, the order is as before. In the first
round the recovery resized 7,138 cells, 842 up and 6,296 down. After that
round 40 slew violations stood on the new extraction, which rounds 2 and 3
repaired:

=================================== =========== =========== =========== ===========
After                               Routing     Round 1     Round 2     Round 3
=================================== =========== =========== =========== ===========
Setup, slow corner, func (ns)       +0.226      +0.226      +0.226      +0.226
Hold, fast corner (ns)              +0.040      +0.039      +0.032      +0.062
Slew violations                     32          40          2           0
Cells added / resized               n/a         182 / 6,934 10 / 19     3 / 2
=================================== =========== =========== =========== ===========

The stage allows three rounds, and this layout needed all three.

Reach of the spare clusters
---------------------------

The spare clusters are placed on the first global placement, so holding the
allocator moved them and the units round them. The floorplan check's limits
for the derivative are measured again on this layout, as in P04 (commit
cf4f44f), and the check passes and still fails on its four bad inputs:

==================== ============= ============= =============
Unit                 12 lanes, 2.2 2.3, P04      2.3, this run
                     (um)          (um)          (um, limit)
==================== ============= ============= =============
Error unit           84            89            96 (125)
AXI4-Lite registers  282           190           256 (300)
Core registers       274           210           297 (350)
Scheduler            250           297           261 (300)
Tap allocator        214           311           173 (200)
Reduction            207           156           202 (225)
Gather               249           231           238 (275)
CPICH units          162           82            279 (325)
Writer               312           294           268 (300)
Delay line           969           966           978 (1,100)
Chip buffers         288           327           290 (325)
Searcher bus         271           364           335 (375)
Lanes                274           351           300 (350)
==================== ============= ============= =============

The CPICH units keep over 2 ns of setup slack, so a spare 279 um away costs
them less than a quarter of it. The core registers' read data keeps little
slack on every layout (specification, "Reach"), and a fix there needs a
spare near both ends of the path.

Sign-off
--------

Whole sign-off of this layout: SO29.
