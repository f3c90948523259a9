proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  expr {$total / $count}
}

# The tree of axi_clk reaches its 220 registers in the south band in a third of
# the time that the core tree takes. Paths between the clocks carry the pins'
# tolerance alone, so a chain of buffers at the port delays axi_clk until both
# trees end together at the slow corner.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set pin [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set location [list [expr {[$pin xCenter] / double($units)}] [expr {[[$block getCoreArea] yMin] / double($units) + 2}]]
estimate_parasitics -placement
set target [mean_latency clk]
set chain 0
while {[mean_latency axi_clk] < $target - 0.04 && $chain < 40} {
  insert_buffer -net [get_nets -of_objects [get_ports axi_clk]] -buffer_cell sg13g2_buf_4 -location $location \
    -buffer_name axi_clk_delay -net_name axi_clk_delay
  estimate_parasitics -placement
  incr chain
}
utl::info FLW 940 [format "axi_clk delayed by %d buffers: mean latency %.3f ns, clk %.3f ns" $chain [mean_latency axi_clk] $target]

# port budgets against the mean clock arrival of the built tree
set ::clock_tree_built 1
source $::env(CONSTRAINTS)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement

source [file join [file dirname [info script]] report_timing.tcl]
