read_db $::env(DATABASE)

# extraction with the technology LEF's via resistance
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules -lef_res
write_spef $::env(NOMINAL_SPEF)

# The rules have one model, so the corners scale every capacitance of the
# nominal extraction by the factors of the wire estimates (flow/layer_rc.tcl).
proc scale_capacitance {source target scale} {
  set input [open $source]
  set output [open $target w]
  set section ""
  while {[gets $input line] >= 0} {
    if {[string index $line 0] eq "*"} {
      set section [lindex [split $line] 0]
      if {$section eq "*D_NET"} {
        lassign [split $line] key net total
        set line "$key $net [format %.6g [expr {$total * $scale}]]"
      }
    } elseif {$section eq "*CAP" && $line ne ""} {
      set fields [split $line]
      lset fields end [format %.6g [expr {[lindex $fields end] * $scale}]]
      set line [join $fields]
    }
    puts $output $line
  }
  close $input
  close $output
}

scale_capacitance $::env(NOMINAL_SPEF) $::env(SLOW_SPEF) 1.12
scale_capacitance $::env(NOMINAL_SPEF) $::env(FAST_SPEF) 0.88
