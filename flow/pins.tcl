set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bottom [expr {[$core yMin] / double($units)}]
set top [expr {[$core yMax] / double($units)}]
set keepout $::env(MACRO_KEEPOUT)
set vertical [expr {2 * [[[ord::get_db_tech] findLayer $::env(IO_PLACER_V)] getPitch] / double($units)}]
set horizontal [expr {2 * [[[ord::get_db_tech] findLayer $::env(IO_PLACER_H)] getPitch] / double($units)}]

proc names {pattern} {
  lmap port [get_ports $pattern] { get_name $port }
}

# room for a group of pins at twice the least pin spacing
proc stretch {pattern pitch} {
  expr {2 * [llength [get_ports $pattern]] * $pitch}
}

set banks {}
set buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    RM_IHPSG13_1P_64x64_c2_bm_bist { lappend banks [$inst getBBox] }
    RM_IHPSG13_2P_256x32_c2_bm_bist { lappend buffers [list [[$inst getBBox] xMin] [$inst getBBox]] }
  }
}

# north: the despreader pins in the gap between the chip buffers, each port beside its own buffer
set buffers [lmap entry [lsort -integer -index 0 $buffers] { lindex $entry 1 }]
set gap_west [expr {[[lindex $buffers 0] xMax] / double($units) + $keepout}]
set gap_east [expr {[[lindex $buffers 1] xMin] / double($units) - $keepout}]
set gap_middle [expr {($gap_west + $gap_east) / 2}]
set_io_pin_constraint -pin_names [names desp0_*] -region top:$gap_west-$gap_middle
set_io_pin_constraint -pin_names [names desp1_*] -region top:$gap_middle-$gap_east

# west: the searcher bus entry at the corridor in the south band, the front end above it, below the delay line
set bus [stretch sbus_in* $horizontal]
set_io_pin_constraint -pin_names [names sbus_in*] -region left:$bottom-[expr {$bottom + $bus}]
set stack_bottom [expr {[tcl::mathfunc::min {*}[lmap box $banks { $box yMin }]] / double($units) - $keepout}]
set_io_pin_constraint -pin_names [names fe_*] -region left:[expr {$bottom + $bus}]-$stack_bottom

# East: the searcher bus exit at the same height, the path searcher above it. The
# rows beside chip buffer 1 are cut, so the path searcher pins stay below its
# keep-out, where their buffers can stand at the pins.
set_io_pin_constraint -pin_names [names sbus_out*] -region right:$bottom-[expr {$bottom + $bus}]
set buffers_bottom [expr {[tcl::mathfunc::min {*}[lmap box $buffers { $box yMin }]] / double($units) - $keepout}]
set_io_pin_constraint -pin_names [names ps_*] -region right:[expr {$bottom + $bus}]-$buffers_bottom

# south: clocks and resets at the middle, AXI4-Lite west of them, scan pins anywhere along the edge
set width [expr {[[$block getDieArea] xMax] / double($units)}]
set control [stretch {clk axi_clk rst_n scan_en} $vertical]
set middle_west [expr {($width - $control) / 2}]
set_io_pin_constraint -pin_names [names {clk axi_clk rst_n scan_en}] -region bottom:$middle_west-[expr {$middle_west + $control}]
set_io_pin_constraint -pin_names [names s_axi_*] -region bottom:0-$middle_west
set_io_pin_constraint -pin_names [names {scan_in* scan_out*}] -region bottom:*
