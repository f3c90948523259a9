lassign $argv netlist file_list lanes

set root [file normalize [file join [file dirname [info script]] ..]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

set_thread_count 8

# slow corner, macros last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}

# scan flops come in after the floorplan, latches and tristates are never wanted
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_dlygate* sg13g2_ebufn* sg13g2_einvn* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers as written, for the rtl and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sources {}
set list [open $file_list]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line eq "" || [string match #* $line]} continue
  lappend sources [file join $root $line]
}
close $list

if {$lanes ne ""} {
  read_rtl -top ceq_top -parameter LANES=$lanes {*}$sources
} else {
  read_rtl -top ceq_top {*}$sources
}
read_sdc -read_dir /opt/signoff $root/constraints/func.sdc

synthesize
report_results
report_estimate -path_count 4
report_cell_usage
write_netlist $netlist
