set block [ord::get_db_block]
set db [ord::get_db]
set twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]

# The scan twins have two more pins, so each flop is rebuilt under its own name. Its
# scan data pin stays open until the chains are stitched after the first placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

# every register a scan flop
set left {}
foreach cell [all_registers -cells] {
  set master [get_property $cell ref_name]
  if {[[[$block findInst [get_full_name $cell]] getMaster] isBlock]} continue
  if {![string match sg13g2_sdf* $master] && $master ne "sg13g2_slgcp_1"} {
    lappend left [get_full_name $cell]
  }
}
if {[llength $left] > 0} {
  utl::error FLW 901 "[llength $left] registers have no scan twin, such as [lindex $left 0]"
}
utl::info FLW 902 "$swapped flops swapped to their scan twins"
