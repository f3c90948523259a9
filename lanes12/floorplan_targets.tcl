# The derivative at 12 lanes, in an outline of its own

# die outline in um, and the chip's slot as the bound on its area in um2
set outline {0 0 2336.64 1470.42}
set die_area 3588000

# width over height: the die between 1.58 and 1.62, the core 1.6:1 within 1 %
set die_aspect {1.58 1.62}
set core_aspect {1.584 1.616}

# cell and macro area of the synthesized netlist over the core area, in percent
set utilization {55.5 57}

set lanes 12

# spare clusters by unit, one in each lane, and in the open area
set spare_clusters [list error 4 registers 4 core 3 scheduler 4 allocator 4 reduction 3 gather 2 cpich 3 writer 4 chip 2 bus 2 lane $lanes grid 3]

# scan chains on each clock
set chains {clk 21 axi_clk 1}

# signal pins by side, as name patterns
set pin_sides {
  west {fe_* sbus_in*}
  east {sbus_out* ps_*}
  north {desp0_* desp1_*}
  south {s_axi_* clk axi_clk rst_n scan_*}
}

# chip buffers, and the side of each that holds its signal pins
set buffer_orient R0
set buffer_pins south

set delay_line_pairs 4

# lowest and highest signal routing layer
set routing_layers {Metal2 Metal5}

# Reach of each unit's named cells to the nearest spare cluster, in um: the
# distance measured on the placed layout of release 2.3 at 12 lanes, with the
# tap allocator held south-west, with a tenth added and rounded up to 25 um.
# The delay-line cells stand in the channels, which hold no spares.
set reaches {
  error {^u_error\.} 125
  registers {^u_axi_regs\.} 300
  core {^(u_core_regs\.|cf_rdata)} 350
  scheduler {^u_sched\.} 300
  allocator {^(u_tap_alloc\.|message)} 200
  reduction {^u_reduce\.} 225
  gather {^u_gather\.} 275
  cpich {^u_writer\.u_cpich[01]\.} 325
  writer {^(u_writer\.|beat_)} 300
  {delay line} {^u_delay_line\.} 1100
  {chip buffers} {^u_chip_buf[01]\.} 325
  {searcher bus} {^u_sbus\.} 375
  lanes {^g_lane\\?\[} 350
}
