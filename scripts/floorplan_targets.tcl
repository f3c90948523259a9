# The block at 16 lanes, in the outline fixed at RTL freeze

# die outline in um, and the bound on its area in um2
set outline {0 0 2517.695 1583.64}
set die_area 3988000

# Width over height. The die needs no bound of its own, because its outline
# is held exactly. The core is 1.6:1 within 1 %.
set die_aspect {}
set core_aspect {1.584 1.616}

# Cell and macro area of the synthesized netlist over the core area, in
# percent. The outline was sized for 56 % at first synthesis, and later RTL
# may add up to one point of cell area in the same outline.
set utilization {55.5 57}

set lanes 16

# spare clusters by unit, one in each lane, and in the open area
set spare_clusters [list error 4 registers 4 core 3 scheduler 4 allocator 4 reduction 3 gather 2 cpich 2 writer 3 chip 2 bus 1 lane $lanes grid 6]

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
# distance measured on the placed layout of release 2.3, with a tenth added and
# rounded up to 25 um. The delay-line cells stand in the channels, which hold
# no spares.
set reaches {
  error {^u_error\.} 125
  registers {^u_axi_regs\.} 325
  core {^(u_core_regs\.|cf_rdata)} 325
  scheduler {^u_sched\.} 250
  allocator {^(u_tap_alloc\.|message)} 250
  reduction {^u_reduce\.} 275
  gather {^u_gather\.} 300
  cpich {^u_writer\.u_cpich[01]\.} 100
  writer {^(u_writer\.|beat_)} 325
  {delay line} {^u_delay_line\.} 1100
  {chip buffers} {^u_chip_buf[01]\.} 400
  {searcher bus} {^u_sbus\.} 250
  lanes {^g_lane\\?\[} 375
}
