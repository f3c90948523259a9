set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_slow_1p08V_125C.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# setup slack at every register, clock-gate and memory data pin and every output
# port, binned by place
set bin [expr {100 * $units}]
set ends {}
set timed 0
foreach pin [concat [all_registers -data_pins] [all_outputs]] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || $slack > 1e10} continue
  if {[get_property $pin is_port]} {
    set box [[lindex [[$block findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  } else {
    set box [[sta::sta_to_db_pin $pin] getBBox]
  }
  lassign [centre $box] x y
  dict lappend ends [expr {$x / $bin}],[expr {$y / $bin}] [list $x $y $slack]
  incr timed
}
if {$timed == 0} {
  error "no timed endpoint"
}

# worst slack within a distance along the axes, or "none"
proc worst_near {ends bin x y reach} {
  set worst Inf
  set span [expr {$reach / $bin + 1}]
  for {set i [expr {$x / $bin - $span}]} {$i <= $x / $bin + $span} {incr i} {
    for {set j [expr {$y / $bin - $span}]} {$j <= $y / $bin + $span} {incr j} {
      if {![dict exists $ends $i,$j]} continue
      foreach end [dict get $ends $i,$j] {
        lassign $end ex ey slack
        if {abs($ex - $x) + abs($ey - $y) <= $reach && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  expr {$worst == Inf ? "none" : [format %.3f $worst]}
}

# each input's tie, or the net of scan data, scan enable and clock pins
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

set stream [open $::env(OUTPUT) w]
puts $stream [join {name cell cluster x_um y_um orientation inputs output use slack_100um_ns slack_300um_ns} \t]
set rows 0
foreach inst [lsort -dictionary -index 0 [lmap inst [$block getInsts] { list [$inst getName] $inst }]] {
  lassign $inst name inst
  if {![regexp {^spare_([a-z]+[0-9]+)_} $name -> cluster]} continue
  set inputs {}
  set output -
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs [$mterm getName]=[connection $iterm]
    } elseif {[$iterm getNet] eq "NULL"} {
      set output [$mterm getName]=open
    } else {
      set output [$mterm getName]=net:[[$iterm getNet] getName]
    }
  }
  lassign [$inst getLocation] x y
  set orient [dict get {R0 N MX FS R180 S MY FN R90 W MXR90 FW R270 E MYR90 FE} [$inst getOrient]]
  lassign [centre [$inst getBBox]] cx cy
  puts $stream [join [list $name [[$inst getMaster] getName] $cluster [format %.3f [expr {$x / double($units)}]] \
    [format %.3f [expr {$y / double($units)}]] $orient [expr {$inputs eq "" ? "-" : [join [lsort $inputs] " "]}] $output [use $cluster $inputs $output] \
    [worst_near $ends $bin $cx $cy [expr {100 * $units}]] [worst_near $ends $bin $cx $cy [expr {300 * $units}]]] \t]
  incr rows
}
close $stream
if {$rows == 0} {
  error "no spare cells in $::env(DATABASE)"
}
puts "spare map: $rows spare cells, slack from $timed timed endpoints"
