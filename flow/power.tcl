set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Cell rails, Metal5 straps and TopMetal1 straps, which are the block's supply pins.
# Metal1 and Metal5 both run east-west, so the rails join the TopMetal1 straps, and
# each Metal5 strap lies midway between two rails, where it blocks no rail's via stack.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch [expr {20 * $row}] -offset [expr {5.5 * $row}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch [expr {20 * $row}] -offset [expr {5 * $row}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The memories bring their supplies up as Metal4 segments. Every segment must be
# crossed by a strap of its own net, so the straps over them repeat at less than
# the shortest segment, less one strap width.
set memories {}
set shortest 1e9
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  dict set memories [$master getName] 1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set shortest [expr {min($shortest, ([$box yMax] - [$box yMin]) / double($units))}]
      }
    }
  }
}
set strap 1.6
set pitch [expr {floor(($shortest - $strap) / $row) * $row}]
utl::info FLW 920 "memory straps every [format %.2f $pitch] um for supply segments of [format %.2f $shortest] um"
# the memory grids end a row short of the keep-outs, so that the outermost rails keep their vias
define_pdn_grid -name memories -macro -cells [dict keys $memories] -voltage_domains Core -halo [expr {$::env(MACRO_KEEPOUT) - $row}]
add_pdn_stripe -grid memories -layer Metal5 -width $strap -pitch $pitch -offset [expr {$row / 2}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}
