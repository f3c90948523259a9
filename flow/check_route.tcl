set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# both corners, memories included
define_corners slow fast
foreach corner {slow fast} cells {slow_1p08V_125C fast_1p32V_m40C} memories {slow_1p08V_125C fast_1p32V_m55C} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty -corner $corner $sram/${macro}_$memories.lib
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the flow's constraints as the router left them, or one sign-off mode
set ::clock_tree_built 1
if {[info exists ::env(MODE)]} {
  read_sdc $root/constraints/$::env(MODE).sdc
} else {
  read_sdc $::env(SDC)
}
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# constraints cover every endpoint
set report $::env(REPORTS_DIR)/check_setup_[expr {[info exists ::env(MODE)] ? $::env(MODE) : "flow"}].rpt
check_setup -verbose > $report
set stream [open $report]
set findings [string trim [read $stream]]
close $stream
if {$findings ne ""} {
  fail "check_setup: [lindex [split $findings \n] 0]"
}
if {[info exists ::env(MODE)]} {
  if {$failures > 0} {
    exit 1
  }
  puts "constraints of mode $::env(MODE): passed"
  exit
}

# macros fixed, inside the core, on the manufacturing grid and apart
set core [$block getCoreArea]
set grid [expr {round(0.005 * $units)}]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set area [$other getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      fail "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
if {[catch {check_placement -verbose} message]} {
  fail "placement: $message"
}

# every supply pin on its net, and each supply net in one piece
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
      if {$open == 1} { fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected" }
    }
  }
}
if {$open > 1} {
  fail "$open supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "supply $net: $message"
  }
}

# every net routed, and the router's own rule check clean
if {![design_is_routed -verbose]} {
  fail "the design has unrouted nets"
}
set violations 0
if {![file exists $::env(ROUTER_DRC)]} {
  fail "no rule report of the router: $::env(ROUTER_DRC)"
} else {
  set stream [open $::env(ROUTER_DRC)]
  foreach line [split [read $stream] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $stream
}
if {$violations > 0} {
  fail "$violations rule violations left by the router"
}
set antennas [check_antennas]
puts "antenna violations: $antennas"

# Setup and hold at both corners on extracted wires, with the LEF's via resistance
# and the corner factors of flow/layer_rc.tcl. A negative slack fails unless
# signoff/pending lists its check, as ceq_top:slack:setup/func/slow...
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -lef_res
set spef $::env(REPORTS_DIR)/routed.spef
write_spef $spef
foreach corner {slow fast} scale {1.12 0.88} {
  exec sed -e "s/^\\*C_UNIT 1 PF/*C_UNIT $scale PF/" $spef > $spef.$corner
  read_spef -corner $corner $spef.$corner
}
set pending {}
if {[file exists $root/signoff/pending]} {
  set stream [open $root/signoff/pending]
  foreach line [split [read $stream] \n] {
    if {[regexp {^ceq_top:slack:(\S+)} $line -> item]} {
      lappend pending $item
    }
  }
  close $stream
}
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/routed_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout cap slew} -digits 3 > $::env(REPORTS_DIR)/routed_hold.rpt
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set worst 1e9
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
    puts [format "%s %s worst slack %.3f ns" $corner $check $worst]
    if {$worst < 0 && [lsearch -glob $pending "$check/*/$corner*"] < 0} {
      fail [format "%s slack %.3f ns at the %s corner, not listed in signoff/pending" $check $worst $corner]
    }
  }
}

write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $::env(NETLIST)

if {$failures > 0} {
  puts "routed design check: $failures failures"
  exit 1
}
puts "routed design check: passed"
