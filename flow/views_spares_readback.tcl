set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_def $::env(DEF)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# the map
set header {name cell cluster x_um y_um orientation inputs output use slack_100um_ns slack_300um_ns}
set stream [open $::env(MAP)]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[split [lindex $lines 0] \t] ne $header} {
  error "$::env(MAP) does not start with the header row"
}
set rows {}
foreach line [lrange $lines 1 end] {
  set fields [split $line \t]
  if {[llength $fields] != [llength $header]} {
    fail "row of [llength $fields] fields: $line"
    continue
  }
  lassign $fields name
  if {[dict exists $rows $name]} {
    fail "$name stands in the map twice"
  }
  dict set rows $name $fields
}

# the same columns from the layout
proc connection {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return open }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      switch [[[$driver getInst] getMaster] getName] {
        sg13g2_tiehi { return high }
        sg13g2_tielo { return low }
      }
    }
  }
  return net:[$net getName]
}

# A spare is in use once a metal-only change has connected it: an input off its
# tie, or an output on a net of the design. Scan, clock and reset pins and the
# cluster's own enable are part of every spare.
proc use {cluster inputs output} {
  foreach input $inputs {
    lassign [split $input =] pin connection
    if {$pin in {SCD SCE CLK RESET_B}} continue
    if {$connection ni [list low high open net:spare_${cluster}_enable]} {
      return used
    }
  }
  if {$output ne "-" && ![regexp {=(open|net:spare_)} $output]} {
    return used
  }
  return free
}

set found 0
set clusters {}
set flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^spare_([a-z]+[0-9]+)_} $name -> cluster]} continue
  incr found
  dict set clusters $cluster 1
  if {[[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"} { incr flops }
  if {![dict exists $rows $name]} {
    fail "$name is missing from the map"
    continue
  }
  lassign [dict get $rows $name] - cell map_cluster x y orientation inputs output map_use near far
  dict unset rows $name
  set layout_inputs {}
  set layout_output -
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend layout_inputs [$mterm getName]=[connection $iterm]
    } elseif {[$iterm getNet] eq "NULL"} {
      set layout_output [$mterm getName]=open
    } else {
      set layout_output [$mterm getName]=net:[[$iterm getNet] getName]
    }
  }
  lassign [$inst getLocation] layout_x layout_y
  set layout_orientation [dict get {R0 N MX FS R180 S MY FN R90 W MXR90 FW R270 E MYR90 FE} [$inst getOrient]]
  if {$cell ne [[$inst getMaster] getName]} {
    fail "$name is a $cell in the map and a [[$inst getMaster] getName] in the layout"
  }
  if {$map_cluster ne $cluster} {
    fail "$name belongs to cluster $map_cluster in the map"
  }
  if {![string is double -strict $x] || ![string is double -strict $y] ||
      round($x * $units) != $layout_x || round($y * $units) != $layout_y || $orientation ne $layout_orientation} {
    fail "$name stands at ($x, $y) $orientation in the map, at ([expr {$layout_x / double($units)}], [expr {$layout_y / double($units)}]) $layout_orientation in the layout: wrong place"
  }
  if {[lsort [expr {$inputs eq "-" ? {} : [split $inputs " "]}]] ne [lsort $layout_inputs]} {
    fail "$name has the inputs {$inputs} in the map, {[lsort $layout_inputs]} in the layout"
  }
  if {$output ne $layout_output} {
    fail "$name has the output $output in the map, $layout_output in the layout"
  }
  if {$map_use ne [use $cluster $layout_inputs $layout_output]} {
    fail "$name is $map_use in the map, [use $cluster $layout_inputs $layout_output] in the layout"
  }
  foreach value [list $near $far] {
    if {$value ne "none" && ![string is double -strict $value]} {
      fail "$name has the slack $value"
    }
  }
  if {[string is double -strict $near] && (![string is double -strict $far] || $far > $near)} {
    fail "$name has a worse slack within 100 um ($near ns) than within 300 um ($far ns)"
  }
}
foreach name [dict keys $rows] {
  fail "$name stands in the map but not in the layout"
}
if {$found == 0} {
  fail "no spare cells in $::env(DEF)"
}
puts "spare map read-back: $found spare cells in [dict size $clusters] clusters, $flops flops, [expr {[llength $lines] - 1}] rows in the map"
if {$failures > 0} {
  puts "spare map read-back: $failures failures"
  exit 1
}
puts "spare map read-back: passed"
