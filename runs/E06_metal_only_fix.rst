E06 release 2.1, the metal-only fix on the spares of release 2.0
================================================================

``make eco2`` at commit 2053ca1, in the main checkout, 8 threads. Release 2.0
was rebuilt unchanged and its final DEF checked against the release
(SHA-256 6727a8e8...). The stage then ran in about 8 minutes, half of it in
the equivalence proof (4 minutes): the probe of spare pins 14 s, the fix
10 s, the route 5 s, the splice and the rule check 11 s, the GDS merge 17 s,
the timing 90 s.

Probe. With every wire of release 2.0 held, the router reached every signal
pin of the 54 clusters but 98: 27 ``inv`` outputs, 16 ``or2``, 15 ``mux2`` and
11 ``and2`` outputs, 7 diodes and 22 other outputs. The outputs had no load
when release 2.0 was routed, so its wires cover them. The fix passed over
these cells: ``core0`` uses its ``mux2`` as the data gate (its ``and2`` output
is shut in) and ``registers0`` its ``mux2`` as the OR of bit 3.

Fix. Read from the netlist of release 2.0 by queries from named registers:

======================= ============================================= ======================================
Tap or cut              Net                                           Found as
======================= ============================================= ======================================
clip events (taps)      ``u_error.sat_event[0]``, ``[1]``             the SAT counts' event registers
clear state (tap)       ``_027549_``                                  the clear term of the status bits
clear data (taps)       ``net211520`` (bit 3 inverted), ``net195890`` copies of ``request_data`` [3] and [4]
                        (bit 4)                                       with wires on Metal4 and below
core reset (taps)       ``net213802``, active low ``net213801``       the status bits' reset copy below
                                                                      Metal5 nearest the clusters
read select (tap)       ``_028601_`` (active low)                     the STATUS term of the read mux
busy or AXI reset (tap) ``_002402_``                                  or2 of core_busy and axi_reset
read data 3 (cut)       ``_070922_`` from ``_150083_/A2``             next value of ``s_axi_rdata`` [3]
read data 4 (cut)       ``_070925_`` from ``_150086_/B_N``            next value of ``s_axi_rdata`` [4]
revision (moved)        ``_137261_/A2`` to the tie-low of bit 1,      ID [9:8] from 01 to 10
                        ``_137265_/A2`` to the tie-high of bit 0
======================= ============================================= ======================================

The clusters were ranked by their legs from the tapped drivers, none over
300 um: ``core0`` (sum 507 um, longest 206 um) took CLIP0, ``allocator1``
(931 um, 212 um) CLIP1, ahead of ``lane8`` (931 um, 295 um). Spares used
(24, marked ``used`` in the spare map):

============== ============================================================
Cluster        Cells
============== ============================================================
``core0``      flop1 (CLIP0), gate, nand0, nand1, nor0, inv0, mux0, diode0
``allocator1`` flop1 (CLIP1), gate, nand0, nand1, nor0, and0, buf0, diode0
``error0``     buf0 (event of carrier 0)
``error1``     buf0 (event of carrier 1)
``registers0`` nor0, and0, mux0, nand0, nand1, inv0 (read of bits 3 and 4)
============== ============================================================

Legs, driver to load on the grid: event legs from the ``buf_8`` of
``error0`` 1,122 um and of ``error1`` 1,276 um; the read leg of
``allocator1`` from its ``buf_8`` 399 um and of ``core0`` from its flop
212 um; the taps 22 to 186 um, the reset taps to ``allocator1`` 135 and
178 um; the revision moves 170 um each. Before any layout work the edited
netlist was proved equal to the reference that synthesis writes from the
patched RTL (``tools/equivalence.sh``: equivalent, 4 minutes); sign-off's
equivalence with the patched RTL's synthesized netlist passed in SO19.

Route. 49 nets change their connections (18 new, 12 tapped, 19 with pins
lost, from the netlist difference). The router routed these 49 on Metal2 to
Metal4 with the other 129,062 nets held: three iterations, six violations in
the first and none after, no antenna violation. Tapped nets kept every
segment of their wire (some split where a branch joins), and the nets that
lost pins lost the pieces that led to them. The router's rule check of the
whole spliced layout finds no violation. The changed masks are Via1, Metal2,
Via2, Metal3, Via3 and Metal4 (``make masks``, 318 s), and no cell instance
moved.

.. image:: E06_fix.png
   :width: 800

Timing on sign-off's extraction, worst path through each new or tapped net
in function mode (ns; ``make eco2-timing``):

=================  =============================================  ==========  =========  =========
Net                Worst endpoint                                 Setup slow  Hold slow  Hold fast
=================  =============================================  ==========  =========  =========
_002402_           u_axi_regs.s_axi_bresp[1]$_DFFE_PP_/D          7.963       1.306      0.485
_027549_           spare_allocator1_gate/GATE                     4.194       1.257      0.445
_028601_           u_axi_regs.s_axi_bresp[1]$_DFFE_PP_/D          5.739       1.727      0.636
eco2_clip0_enable  spare_core0_gate/GATE                          3.874       1.286      0.457
eco2_clip0_event   spare_core0_gate/GATE                          4.343       1.358      0.550
eco2_clip0_next    spare_core0_flop1/D                            4.348       1.358      0.545
eco2_clip1_enable  spare_allocator1_gate/GATE                     3.898       1.257      0.445
eco2_clip1_event   spare_allocator1_flop1/D                       4.240       1.394      0.572
eco2_clip1_next    spare_allocator1_flop1/D                       4.256       1.394      0.534
eco2_clip1_read    u_axi_regs.s_axi_rdata[4]$_DFFE_PP_/D          4.307       0.921      0.248
eco2_rdata3_next   u_axi_regs.s_axi_rdata[3]$_DFFE_PP_/D          2.011       0.911      0.242
eco2_rdata4_next   u_axi_regs.s_axi_rdata[4]$_DFFE_PP_/D          2.103       0.921      0.248
eco2_status_read   u_axi_regs.s_axi_rdata[4]$_DFFE_PP_/D          7.742       1.587      0.582
net195890          u_tap_alloc.g_shadow[13].value[0]$_DFFE_PP_/D  3.151       1.441      0.504
net211520          spare_core0_gate/GATE                          0.558       1.531      0.519
net213801          u_core_regs.core_lead[12]$_DFF_P_/D            1.671       1.405      0.515
net213802          u_core_regs.fe_overflow$_DFF_P_/D              1.671       1.768      0.629
=================  =============================================  ==========  =========  =========

The block's worst slacks are those of release 2.0: setup +0.213 ns (slow,
function mode; +0.212 ns in SO16), hold +0.040 ns at the fast corner and
+0.137 ns at the slow one, with no slew, capacitance or fanout violation.
Power on the sustained workload is 131.479 mW before the fix (SO16) and
131.482 mW after it (SO19), 2.7 uW more; the clock power rose by 1 uW.

Bad inputs, each seen to fail (``make eco2-bad-inputs``): a nets-rerouted
goal of 48; a scratch route without ``eco2_clip0_event``; a changed net with
wire on Metal5 (``request_data[3]``), which stops the route; a Metal4 wire
of ``eco2_clip0_event`` copied one track over, which the final step's rule
check reports as two violations. An earlier read side that put two more
loads on ``_002402_`` (nine against the library's limit of eight) failed
the stage's fanout check; the read select is now taken once, from its
active-low net.

Not run: the kit's stricter antenna deck; a timing of the fix at the typical
corner.
