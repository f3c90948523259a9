E03 the ECO of release 1.2 with clock-gated counters
====================================================

E02 met every target of release 1.2 but power: 134.12 mW against the goal of
134 mW (SO12). Its 36 new registers ran on the ungated core clock and hung on
19 leaves of the tree, which cost about 0.54 mW between them. The counters
load only with a count, so the RTL patch now gives each byte of a count a
clock gate of its own (specification, section "Registers and crossings"),
and the ECO stage carries new gates through as new cells of the clock tree.
The figures below are those of ``make eco1`` at commit ae015fa in the main
checkout at 8 threads (about 12 minutes), final DEF SHA-256 8ef1f5f8...

Synthesized difference
----------------------

The patched RTL synthesizes to 96,794 cells (release 1.1: 96,325). The
difference step proved the patched base netlist equal to the patched
synthesis as in E02, with the same 34 changed register inputs.

================================== =========================================
Item                               Count
================================== =========================================
new registers                      36 (2 x 16 count, 2 carry, 2 event)
new clock gates                    4 (``sg13g2_slgcp_1``, one a byte)
changed register inputs            34 (32 read data, read and write response)
logic cells copied                 465 (E02: 511)
base cells left dead               245
================================== =========================================

The netlist difference now accepts a new register clocked by a new gate that
a clock port clocks. The gate hangs on a leaf like a register, and the
registers behind it take its output. The gate's test enable comes from the
``scan_en`` leaf of its first register once that register is on a chain.

Layout
------

=================================== =========== =========================
Step                                Cells added Other
=================================== =========== =========================
registers, gates, logic, ties       545         4 gate buffers included
dead logic removed                              313 removed
repair before routing               158
repair round 1, on the extraction   40          10 new cells resized
repair round 2                      0           nothing to repair
total against release 1.1           743         313 removed (E02: 827 added)
=================================== =========== =========================

No cell of release 1.1 moved or changed size. Eight leaf pins now serve the
change (E02: 36): each carrier's event and carry registers and its two gates.
The cluster of carrier 0 lies on the later family of leaves (2.010 ns at the
slow corner), that of carrier 1 on the earlier one (1.47 to 1.48 ns). The
chains hold 788 to 800 registers.

The first layout with gates broke the 0.3 ns clock slew limit on all four
gated nets (0.40 to 0.87 ns at the slow corner): the gate is the library's
only one with a test enable and has a single size, and the legalizer spread
its eight registers up to 199 um from their target, since free sites beside
the error unit lie in narrow gaps. Each gate now drives its registers
through a ``sg13g2_buf_4``. The worst register clock pin of the tree is then
one of them, at 0.232 ns (``make eco1-checks``, slow corner).

.. image:: E03_change.png

New registers and gates are red, new logic and buffers orange, and the
removed cells blue, at their places in release 1.1. ``make eco1-picture``
draws it with ``eco/change_picture.py``.

Timing
------

On the extraction of the DEF with sign-off's corner factors, as in E02:

=================== =========== ============== ================================
Figure              Release 1.1 Routed change, After the repair rounds
                                before repair
=================== =========== ============== ================================
setup, func, slow   +0.249      -0.210         +0.249 (+0.406 through the change)
hold, fast          +0.064      +0.023         +0.063 (+0.120 through the change)
slew over the limit 0           7              0
=================== =========== ============== ================================

The worst path through the change runs from the reduction's Q accumulator
into the event register of carrier 1 (the clip test of the chip total),
+0.406 ns. The counters' paths to the read data register start one gate and
one buffer later than in E02 and keep +0.742 ns or more.

Power
-----

A sign-off power run of this layout alone (``--only power``, folder
``build/h_power13``) read 133.83 mW, 0.29 mW below E02 and 0.17 mW under the
goal. The sign-off runs that follow this record give the figures of the
release (runs SO13 to SO15).
