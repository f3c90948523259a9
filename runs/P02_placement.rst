P02 placement with 22 scan chains
=================================

Commit 6e2e96d placed the full design at 16 lanes on the designed floorplan:
core 2,496.5 x 1,557.4 um (die 2,517.7 x 1,583.6 um), sized for 56% starting
utilization at 1.6:1. Every register was swapped to its scan twin after the
floorplan, and 22 chains were stitched by location after the first global
placement (21 of 787 or 788 registers on ``clk``, one of 220 on ``axi_clk``).
Timing repair ran at the slow corner with ideal clocks.

============================ ==========
Figure                       Value
============================ ==========
Instances                    113,455
Standard-cell area           1,974,890 um2
Utilization (with macros)    66.1%
WNS, slow corner, func       +0.394 ns
TNS                          0
Hold slack                   +0.024 ns
Hold buffers                 65
============================ ==========

The worst path of each unit, from ``placed_timing.rpt``::

    u_chip_buf1     0.394  u_chip_buf1.ring.read_data[31]$_DFF_P_/D
    u_chip_buf0     0.399  u_chip_buf0.ring.read_data[19]$_DFF_P_/D
    u_delay_line    0.419  u_delay_line.g_bank[1].u_bank.u_macro/A_DIN[12]
    g_lane          0.427  g_lane[8].u_lane.delta_q[13]$_DFF_P_/D
    u_writer        0.448  u_writer.power[3][18]$_DFFE_PP_/D

The chip buffers' read path binds: the two-port macro's clock-to-output is
5.53 ns of the 6.45 ns period, which the clock tree can ease by clocking the
macros early.

The floorplan check passed on this placement. It was shown to fail on a copy
of the placed DEF with chip buffer 0 turned to MX and ``desp0_rd_en`` moved to
the south edge::

    FAIL chip buffer u_chip_buf0.ring.macro is MX with its pins north, not R0 with its pins south
    FAIL pin desp0_rd_en is on the south side, not north

The early sign-off run on the placed DEF gave SIGNOFF PARTIAL with sdc (21 of
21), constrained (19 of 19) and exceptions (3 of 3) passing, over 69,512
timed endpoints.

Not run here: clock tree, routing, parasitic extraction and any corner but the
slow one for setup.
