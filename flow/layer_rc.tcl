# The platform's wire values are nominal, and its vias have a tenth of the 20 ohm
# per cut of the technology LEF. Sign-off extraction takes the LEF's vias and 12 %
# more capacitance at the slow corner, 12 % less at the fast one. With the nominal
# values a coefficient read-back path passed in the flow and failed sign-off by
# 0.35 ns, so the estimates take the platform's wires with these corner factors
# and the LEF's vias.
set platform_rc [open $::env(PLATFORM_DIR)/setRC.tcl]
set lines [split [read $platform_rc] \n]
close $platform_rc

set tech [ord::get_db_tech]
foreach corner {slow fast} scale {1.12 0.88} {
  foreach line $lines {
    if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
      set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_wire_rc (-signal|-clock) -resistance (\S+) -capacitance (\S+)} $line -> kind resistance capacitance]} {
      set_wire_rc -corner $corner $kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
    } elseif {[regexp {^set_layer_rc -via (\S+)} $line -> via]} {
      set_layer_rc -corner $corner -via $via -resistance [expr {[[$tech findLayer $via] getResistance] / 1000.0}]
    }
  }
}
