Muscadine-CEQ integration notes
===============================

``ceq_top`` is delivered as a hard macro with its GDS, LEF, Liberty models at
the slow and fast corners, the routed netlist, SPEF and the SDC of each mode.
This note lists what the chip must provide around it.

Clocks
------

``clk`` (155 MHz) and ``axi_clk`` (77.5 MHz) enter on separate pins on the
south edge. They must come from the same root, with ``axi_clk`` divided by two,
and every rising edge of ``axi_clk`` must coincide with every second rising
edge of ``clk`` at the macro's pins within 0.15 ns, at every corner. The block
times the paths between the two clocks as synchronous single-cycle paths and
has no synchronizer between them. The 0.15 ns tolerance is included in the
block's setup and hold uncertainty between the two clocks. A larger skew at
the pins breaks hold on those paths, and the macro's Liberty model does not
show them, because they are internal.

In scan shift both clocks run at 25 MHz with ``scan_en`` held high.

Resets
------

Both resets are synchronous to their own clock and active low, and must meet
setup and hold at the pins like any other input of that clock. ``rst_n`` must
be held low for at least 2 ``clk`` cycles and ``s_axi_aresetn`` for at least 1
``axi_clk`` cycle. Either can be asserted alone. What each reset clears and
what the other domain sees is given in the interface document (section
"Resets"). After ``rst_n`` is released, front-end beats are discarded for 66
cycles while the delay line is cleared, and the first counted beat is sample 0
of every stream.

Pins
----

============ =================================================================
Edge         Pins
============ =================================================================
west         ``fe_valid``, ``fe_data``, ``sbus_in``
east         ``sbus_out``, ``ps_valid``, ``ps_data``, ``ps_ready``
north        ``desp0_*``, ``desp1_*``, between the two chip buffers
south        ``s_axi_*``, ``clk``, ``axi_clk``, ``rst_n``, ``s_axi_aresetn``,
             ``scan_en``, ``scan_in``, ``scan_out``
============ =================================================================

Every input is registered at the block edge and every output comes from a
register. In the mode SDCs of the hand-off each port delay counts from the
clock pin of one of the block's registers (``-reference_pin``), chosen at the
mean clock arrival when the views are written, so the files need no other
procedure. The
Liberty models already include the block's 5% derates and clock uncertainty.
Each interface's budget outside the block is given in the table below,
counted from the mean clock arrival at the block's registers. Inputs
assume a hold of 0 ns outside the block. The sign-off models drive every input
with ``sg13g2_buf_4`` and load every output with 10 fF.

================== ======= ==============================
Interface          Clock   Outside budget, each way (ns)
================== ======= ==============================
Front end          clk     2.3
Searcher bus       clk     2.9
Path searcher      clk     2.9
Despreader         clk     2.6
AXI4-Lite          axi_clk 5.8
Reset, scan        clk     half the period
================== ======= ==============================

The modem's 128-bit searcher sample bus crosses the block from west to east
through two register stages, so it arrives at ``sbus_out`` exactly two ``clk``
cycles after it enters at ``sbus_in``.

Power
-----

The supply pins are TopMetal1 straps (VDD and VSS, 33 each). Signals are
routed on Metal1 to Metal5, and TopMetal2 is free over the whole macro for the
chip's own routing and grid. The chip's grid must connect to the TopMetal1
straps from TopMetal2. The block's own static drop, fed over those straps, is
0.26% of the supply on the sustained workload (167.8 mW), and the chip's drop
adds to it.

Scan
----

Every register is on one of 22 scan chains (``scan_in[i]`` to
``scan_out[i]``), each chain within one clock. The chains shift on the rising
edge with ``scan_en`` high. The chain order is in the hand-off DEF.

Memories
--------

The block contains eight ``RM_IHPSG13_1P_64x64_c2_bm_bist`` and two
``RM_IHPSG13_2P_256x32_c2_bm_bist`` macros. Their BIST ports are tied off
inside the block and are not reachable from the pins.
