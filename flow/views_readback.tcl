read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(LEF)
foreach library $::env(LIBERTY) {
  read_liberty $library
}

# the macro and its supply pins on TopMetal1
set master [[ord::get_db] findMaster ceq_top]
if {$master eq "NULL"} {
  error "$::env(LEF) holds no macro ceq_top"
}
set signals {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend signals [$mterm getName]
    continue
  }
  set straps 0
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        incr straps
      }
    }
  }
  if {$straps == 0} {
    error "supply pin [$mterm getName] has no TopMetal1 shape"
  }
  puts "supply pin [$mterm getName]: $straps TopMetal1 shapes"
}
set signals [lsort $signals]
puts [format "macro ceq_top: %.2f x %.2f um, %d signal pins" \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] [llength $signals]]

# the same signal pins in each timing model
set cells [get_lib_cells */ceq_top]
if {[llength $cells] != [llength $::env(LIBERTY)]} {
  error "not every timing model holds a cell ceq_top"
}
foreach cell $cells {
  set pins {}
  foreach pin [get_lib_pins -of_objects $cell] {
    if {![$pin is_bus]} {
      lappend pins [get_name $pin]
    }
  }
  if {[lsort $pins] ne $signals} {
    error "the pins of [get_full_name $cell] differ from the abstract's"
  }
  puts "[get_full_name $cell]: [llength $pins] pins as in the abstract"
}
