# a netlist of the placed design, where the flow wrote none
if {[info exists ::env(DATABASE)]} {
  read_db $::env(DATABASE)
  write_verilog $::env(NETLIST)
  exit
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_verilog $::env(NETLIST)
link_design ceq_top
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

proc is_scan_flop {inst} {
  string match sg13g2_sdf* [[$inst getMaster] getName]
}

# buffers, inverters and delay cells, which a chain may pass through
proc is_repeater {inst} {
  regexp {^sg13g2_(buf|inv|dlygate|dlyb)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match sg13g2_inv* [[$inst getMaster] getName]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# scan data pins and scan outputs that a net reaches through repeaters, each
# as {kind object inverted}
proc successors {net inverted} {
  set found {}
  set pending [list $net $inverted]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inverted]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*\]} [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inverted]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $inverted]
      } elseif {[is_repeater $inst]} {
        foreach {pin next} [output_nets $inst] {
          lappend pending $next [expr {$inverted ^ [is_inverter $inst]}]
        }
      }
    }
  }
  return $found
}

# the clock port behind a register's clock pin, through repeaters and clock gates
proc clock_port {net} {
  global clock_of_net
  set path {}
  set port "undriven"
  while {$net ne "NULL"} {
    if {[info exists clock_of_net($net)]} {
      set port $clock_of_net($net)
      break
    }
    lappend path $net
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} break
    if {[string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      set net [input_net $driver CLK]
    } elseif {[is_repeater $driver]} {
      set net [input_net $driver A]
    } else {
      set port "[[$driver getMaster] getName] [$driver getName]"
      break
    }
  }
  foreach step $path {
    set clock_of_net($step) $port
  }
  return $port
}

# every chain from its scan input
set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
  if {![string match {scan_in\[*\]} [$bterm getName]]} continue
  $bterm getName
}]]
set outputs [lmap bterm [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$bterm getName]]} continue
  $bterm getName
}]
if {[llength $inputs] == 0 || [llength $inputs] != [llength $outputs]} {
  fail "[llength $inputs] scan inputs and [llength $outputs] scan outputs"
}

set flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
  }
}

set chains {}
set visited {}
set total 0
foreach input $inputs {
  set net [[$block findBTerm $input] getNet]
  set next [successors $net 0]
  set length 0
  set clocks {}
  set end ""
  while {$end eq ""} {
    if {[llength $next] == 0} {
      set end "an open net after $length registers"
      set inverted 0
      break
    }
    if {[llength $next] > 1} {
      set end "a fork after $length registers"
      set inverted 0
      break
    }
    lassign [lindex $next 0] kind object inverted
    if {$kind eq "port"} {
      set end $object
      break
    }
    if {[dict exists $visited $object]} {
      set end "a register already in a chain, [$object getName]"
      break
    }
    dict set visited $object 1
    incr length
    dict set clocks [clock_port [input_net $object CLK]] 1
    set next {}
    foreach {pin output} [output_nets $object] {
      lappend next {*}[successors $output [expr {$pin eq "Q_N" ? !$inverted : $inverted}]]
    }
  }
  incr total $length
  set expected [string map {scan_in scan_out} $input]
  set clocks [dict keys $clocks]
  puts [format "%-12s %-12s %-8s %4d registers%s" $input $end [join $clocks ,] $length [expr {$inverted ? ", inverted" : ""}]]
  if {$end ne $expected} {
    fail "$input ends at $end, not at $expected"
  }
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk axi_clk}} {
    fail "$input is clocked by [join $clocks {, }]"
  }
  lappend chains [list $input $end [join $clocks ,] $length $inverted]
}
if {$total != $flops} {
  fail "the chains hold $total of the $flops scan registers"
}

# the flow's chain report, where there is one
if {[info exists ::env(REPORT)]} {
  set stream [open $::env(REPORT)]
  set reported [lmap line [split [string trim [read $stream]] \n] { lrange $line 0 3 }]
  close $stream
  set traced [lmap chain $chains { lrange $chain 0 3 }]
  if {$reported ne $traced} {
    fail "the netlist's chains differ from the flow's report $::env(REPORT)"
  }
}

# chains for the bench
set stream [open $::env(WORK)/chains.svh w]
puts $stream "localparam int CHAINS = [llength $chains];"
puts $stream "localparam int LENGTH \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 3 }] {, }]};"
puts $stream "localparam bit INVERTED \[CHAINS\] = '{[join [lmap chain $chains { lindex $chain 4 }] {, }]};"
puts $stream "localparam string CLOCK \[CHAINS\] = '{[join [lmap chain $chains { format {"%s"} [lindex $chain 2] }] {, }]};"
close $stream

puts "[llength $chains] chains, $total of $flops scan registers"
if {$failures > 0} {
  exit 1
}
