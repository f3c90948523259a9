set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(DEF)
write_db $::env(OUTPUT)

# the router's rule check over the whole routed layout, every net routed and
# no antenna violation
set_routing_layers -signal Metal2-Metal5
detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
set stream [open $::env(REPORTS_DIR)/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $stream]]
close $stream
set failures {}
if {$violations > 0} {
  lappend failures "$violations rule violations"
}
if {![design_is_routed -verbose]} {
  lappend failures "unrouted nets"
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt]
if {$antennas > 0} {
  lappend failures "$antennas antenna violations"
}

# the netlist without fill and diode cells, as the flow writes it
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach cell [$library getMasters] {
    if {[regexp {^sg13g2_(fill_[0-9]+|antennanp)$} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(NETLIST)

if {$failures ne ""} {
  error "final: [join $failures {, }]"
}
puts "final: no rule violation, every net routed, no antenna violation"
