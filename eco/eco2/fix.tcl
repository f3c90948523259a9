set root [file normalize [file join [file dirname [info script]] ../..]]
read_db $::env(DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $::env(REPORT) w]

proc note {text} {
  puts $text
  puts $::report $text
}

proc must {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "fix: $message"
  }
}

# netlist queries
proc inst {name} {
  set inst [$::block findInst $name]
  must {$inst ne "NULL"} "no instance $name"
  return $inst
}

proc master {inst} {
  [$inst getMaster] getName
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  must {$iterm ne "NULL"} "no pin $name on [$inst getName]"
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  must {$net ne "NULL"} "[$inst getName]/$name is not connected"
  return $net
}

proc driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  must {[llength $drivers] == 1} "[$net getName] has [llength $drivers] drivers"
  return [lindex $drivers 0]
}

proc loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc cell_of {net} {
  master [driver $net]
}

# The other input of a two-input gate or of an and-or gate's pair, as a net.
proc other_input {inst net} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    if {[[$iterm getNet] getName] ne [$net getName]} {
      lappend found [$iterm getNet]
    }
  }
  return $found
}

# the load of NET that is a cell of MASTER, exactly one
proc load_cell {net masters} {
  set found {}
  foreach iterm [loads $net] {
    if {[lsearch -exact $masters [master [$iterm getInst]]] >= 0} {
      lappend found [$iterm getInst]
    }
  }
  return $found
}

proc place {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::units}]
}

proc distance {a b} {
  lassign [place $a] ax ay
  lassign [place $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# the nets that the fix taps, read from the netlist of release 2.0

# The sticky status bits of release 2.0 load "event or (bit and not clear)" with
# a synchronous reset. Each bit's data input is a nor2 of the reset and an
# a21oi of the bit, the clear term and the event; the clear term is a nand2 of
# the bit's write data and the decode of the clear state.
set clear_state {}
set reset {}
foreach bit {overrun ps_clamp fe_overflow} index {0 1 2} {
  set register [inst u_core_regs.$bit\$_DFF_P_]
  set data [driver [net_of $register D]]
  must {[master $data] eq "sg13g2_nor2_1"} "$bit data is [master $data]"
  foreach input {A B} {
    set net [net_of $data $input]
    if {[cell_of $net] eq "sg13g2_a21oi_1"} {
      set hold [driver $net]
    } else {
      lappend reset [$net getName]
    }
  }
  must {[[net_of $hold A1] getName] eq "u_core_regs.$bit"} "$bit hold term"
  set clear [driver [net_of $hold A2]]
  must {[master $clear] eq "sg13g2_nand2_1"} "$bit clear is [master $clear]"
  foreach input {A B} {
    set net [net_of $clear $input]
    if {[cell_of $net] eq "sg13g2_and2_1"} {
      lappend clear_state [$net getName]
    }
  }
}
set clear_state [lsort -unique $clear_state]
must {[llength $clear_state] == 1} "clear state decode: $clear_state"
set clear_state [$block findNet $clear_state]

# Each bit has a reset copy of its own. A tapped net keeps its wire, and the
# router routes a net with wire above its top layer anew, so the fix takes a
# copy whose wire stays on Metal4 and below.
proc top_layer {net} {
  set top 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {return 0}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set level [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  return $top
}
proc active_low {net} {
  set inverter [driver $net]
  while {[string match sg13g2_buf_* [master $inverter]]} {
    set inverter [driver [net_of $inverter A]]
  }
  must {[string match sg13g2_inv_* [master $inverter]]} "[$net getName] driven by [master $inverter]"
  net_of $inverter A
}

# each copy with its active-low form, at the input of the inverter behind its
# buffers
set reset_copies {}
foreach name $reset {
  set net [$block findNet $name]
  set low [active_low $net]
  if {[top_layer $net] <= 4 && [top_layer $low] <= 4} {
    lappend reset_copies [list $net $low]
  }
}
must {[llength $reset_copies] > 0} "no status reset copy below Metal5: $reset"

# STATUS read select: the AND term of each status bit in the read multiplexer
set status_select {}
foreach bit {overrun ps_clamp fe_overflow} {
  foreach iterm [loads [$block findNet u_core_regs.$bit]] {
    set gate [$iterm getInst]
    if {[master $gate] ne "sg13g2_a21oi_1" || [$iterm getMTerm] eq "NULL"} continue
    if {[[$iterm getMTerm] getName] ne "A1"} continue
    set other [net_of $gate A2]
    if {[$other getName] ne [$clear_state getName] && [cell_of $other] eq "sg13g2_inv_1"} {
      lappend status_select [$other getName]
    }
  }
}
set status_select [lsort -unique $status_select]
must {[llength $status_select] == 1} "STATUS read select: $status_select"
set status_select [$block findNet $status_select]

# Busy or AXI reset: the or2 of core_busy and a copy of the AXI reset, which
# holds a local value off the read data while a core access or the reset acts.
proc source {net} {
  while {1} {
    set cell [driver $net]
    if {![regexp {^sg13g2_(buf|inv)_} [master $cell]]} {
      return [list $net $cell]
    }
    set net [net_of $cell A]
  }
}
set busy_or_reset {}
foreach gate [load_cell [$block findNet u_axi_regs.core_busy] sg13g2_or2_1] {
  set other [lindex [other_input $gate [$block findNet u_axi_regs.core_busy]] 0]
  if {[[lindex [source $other] 0] getName] eq "u_axi_regs.axi_reset"} {
    lappend busy_or_reset [net_of $gate X]
  }
}
must {[llength $busy_or_reset] == 1} "busy or reset: [llength $busy_or_reset] found"
set busy_or_reset [lindex $busy_or_reset 0]

# The read data registers [3] and [4] load through an and-or of the held value
# and the next value. The next value's net, which the fix cuts, has one load.
set rdata3 [inst {u_axi_regs.s_axi_rdata[3]$_DFFE_PP_}]
set rdata3_inverter [driver [net_of $rdata3 D]]
must {[master $rdata3_inverter] eq "sg13g2_inv_1"} "rdata 3 data is [master $rdata3_inverter]"
set rdata3_andor [driver [net_of $rdata3_inverter A]]
must {[master $rdata3_andor] eq "sg13g2_a22oi_1"} "rdata 3 and-or is [master $rdata3_andor]"
must {[[net_of $rdata3_andor B1] getName] eq [[net_of $rdata3 Q] getName]} "rdata 3 held value"
set value3 [net_of $rdata3_andor A2]
set value3_pin [pin $rdata3_andor A2]
must {[llength [loads $value3]] == 1} "rdata 3 value has [llength [loads $value3]] loads"

set rdata4 [inst {u_axi_regs.s_axi_rdata[4]$_DFFE_PP_}]
set rdata4_andor [driver [net_of $rdata4 D]]
must {[master $rdata4_andor] eq "sg13g2_a21o_1"} "rdata 4 and-or is [master $rdata4_andor]"
must {[[net_of $rdata4_andor A1] getName] eq [[net_of $rdata4 Q] getName]} "rdata 4 held value"
set rdata4_load [driver [net_of $rdata4_andor B1]]
must {[master $rdata4_load] eq "sg13g2_nor2b_1"} "rdata 4 load term is [master $rdata4_load]"
set value4 [net_of $rdata4_load B_N]
set value4_pin [pin $rdata4_load B_N]
must {[llength [loads $value4]] == 1} "rdata 4 value has [llength [loads $value4]] loads"

set events [list [$block findNet {u_error.sat_event[0]}] [$block findNet {u_error.sat_event[1]}]]
set clear_data [list [$block findNet {u_core_regs.request_data[3]}] [$block findNet {u_core_regs.request_data[4]}]]
# The write data fans out to every lane through buffers and inverters. A copy
# whose wire stays on Metal4 and below serves as well, the inverted ones
# through a spare inverter.
proc copies {net} {
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry current inverted
    if {[top_layer $current] <= 4} {
      lappend found $entry
    }
    foreach iterm [loads $current] {
      set cell [master [$iterm getInst]]
      if {![regexp {^sg13g2_(buf|inv)_} $cell]} continue
      set next [[$iterm getInst] findITerm [expr {[string match *inv* $cell] ? "Y" : "X"}]]
      lappend queue [list [$next getNet] [expr {$inverted ^ [string match *inv* $cell]}]]
    }
  }
  return $found
}

proc nearest_copy {copies inst} {
  set best {}
  foreach entry $copies {
    set length [leg [lindex $entry 0] $inst]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $entry $length]
    }
  }
  return $best
}

foreach net [concat $events $clear_data] {
  must {$net ne "NULL"} "missing event or write data net"
}

note "taps"
foreach {label net} [list "clip events" [lindex $events 0] "" [lindex $events 1] "clear state" $clear_state \
    "clear data" [lindex $clear_data 0] "" [lindex $clear_data 1] "core reset" [lindex $reset_copies 0 0] "core reset, active low" [lindex $reset_copies 0 1] \
    "" [lindex $reset_copies end 0] "" [lindex $reset_copies end 1] \
    "STATUS read select" $status_select "busy or AXI reset" $busy_or_reset \
    "read data 3 value (cut)" $value3 "read data 4 value (cut)" $value4] {
  lassign [place [driver $net]] x y
  note [format "  %-26s %-34s driver %-14s at %7.1f %7.1f" $label [$net getName] [master [driver $net]] $x $y]
}

# spare clusters

# A cluster is named by its gate; the gate's clock comes from a leaf of clk or
# of axi_clk.
proc clusters {} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[regexp {^spare_(.+)_gate$} [$inst getName] -> cluster]} {
      dict set found $cluster [$inst getName]
    }
  }
  return $found
}

proc cluster_clock {cluster} {
  set net [[net_of [inst spare_${cluster}_gate] CLK] getName]
  if {[string match *axi_clk* $net]} {return axi_clk}
  return clk
}

proc spare {cluster kind} {
  inst spare_${cluster}_$kind
}

# pins that the held wiring shuts in, from the router's probe
set shut_in {}
set probe [open $::env(SHUT_IN)]
foreach line [split [read $probe] \n] {
  if {$line ne ""} {lappend shut_in $line}
}
close $probe

proc reachable {inst pin_name} {
  expr {[lsearch -exact $::shut_in "[$inst getName]/$pin_name"] < 0}
}

# the length of a leg from a net's driver to a cell, in um
proc leg {net inst} {
  distance [driver $net] $inst
}

# Core side: each sticky bit takes a clk cluster of its own, since the two bits
# load on different conditions and the four flops of a cluster share one gate.
# A tapped net keeps its driver, which cannot be resized, so a cluster whose
# leg from a tapped driver exceeds 300 um is passed over. The others are ranked
# by the sum of those legs; the event legs, driven by a buf_8 each, are about
# the same for every cluster near the core registers.
set ranked {}
set reset_of [dict create]
dict for {cluster gate} [clusters] {
  if {[cluster_clock $cluster] ne "clk"} continue
  set best {}
  foreach copy $reset_copies {
    lassign $copy net low
    set length [expr {max([leg $net [inst $gate]], [leg $low [inst $gate]])}]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $copy $length]
    }
  }
  dict set reset_of $cluster [lindex $best 0]
  lassign [lindex $best 0] reset reset_n
  set lengths {}
  foreach net [list $clear_state $reset $reset_n] {
    lappend lengths [leg $net [inst $gate]]
  }
  foreach data $clear_data {
    lappend lengths [lindex [nearest_copy [copies $data] [inst $gate]] 1]
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  lappend ranked [list $cluster [tcl::mathop::+ {*}$lengths] $longest]
}
set ranked [lsort -real -index 1 $ranked]
note "\nclk clusters by their legs from the tapped drivers (sum and longest, um)"
set sticky_clusters {}
foreach entry [lrange $ranked 0 7] {
  lassign $entry cluster sum longest
  set verdict ""
  if {$longest > 300} {
    set verdict "passed over"
  } elseif {[llength $sticky_clusters] < 2} {
    lappend sticky_clusters $cluster
    set verdict "CLIP[expr {[llength $sticky_clusters] - 1}]"
  }
  note [format "  %-12s %7.1f %7.1f  %s" $cluster $sum $longest $verdict]
}
must {[llength $sticky_clusters] == 2} "no two clk clusters within reach"

# Read side: the axi_clk cluster nearest the two read data registers.
set ranked {}
dict for {cluster gate} [clusters] {
  if {[cluster_clock $cluster] ne "axi_clk"} continue
  lappend ranked [list $cluster [expr {[distance [inst $gate] $rdata3] + [distance [inst $gate] $rdata4]}]]
}
set ranked [lsort -real -index 1 $ranked]
set read_cluster [lindex $ranked 0 0]
note "\nread cluster $read_cluster ([format %.1f [lindex $ranked 0 1]] um to the two read data registers)"

# Event legs: each event reaches its cluster from the buf_8 of the cluster
# nearest its register.
proc nearest_buffer {net taken} {
  set best {}
  dict for {cluster gate} [clusters] {
    if {[lsearch -exact $taken $cluster] >= 0} continue
    set length [leg $net [spare $cluster buf0]]
    if {$best eq "" || $length < [lindex $best 1]} {
      set best [list $cluster $length]
    }
  }
  return $best
}

# edits, with the pins that each net gains and loses
set gained [dict create]
set lost [dict create]
proc gains {net iterm} {
  dict lappend ::gained [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc loses {net iterm} {
  dict lappend ::lost [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Spare cells and their tie nets are kept from the flow's repairs by
# dont_touch, which also stops an edit; it is lifted for the edit and set again
# after it.
proc connect {inst pin_name net} {
  must {[reachable $inst $pin_name]} "[$inst getName]/$pin_name is shut in"
  $inst setDoNotTouch 0
  set iterm [pin $inst $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set driver [driver $old]
    must {[master $driver] eq "sg13g2_tielo" || [string match spare_* [$old getName]]} \
      "[$inst getName]/$pin_name is on [$old getName]"
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    loses $old $iterm
    $iterm disconnect
    $old setDoNotTouch $held
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  gains $net $iterm
  $inst setDoNotTouch 1
}

# a load moved from one net to another
proc move {iterm net} {
  set old [$iterm getNet]
  set held [$old isDoNotTouch]
  $old setDoNotTouch 0
  loses $old $iterm
  $iterm disconnect
  $old setDoNotTouch $held
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  gains $net $iterm
  $net setDoNotTouch $held
}

proc drive {inst pin_name net} {
  must {[reachable $inst $pin_name]} "[$inst getName]/$pin_name is shut in"
  $inst setDoNotTouch 0
  [pin $inst $pin_name] connect $net
  gains $net [pin $inst $pin_name]
  $inst setDoNotTouch 1
}

set created {}
proc new_net {name} {
  must {[$::block findNet $name] eq "NULL"} "net $name exists"
  lappend ::created $name
  odb::dbNet_create $::block $name
}

set legs {}
proc record_leg {from to net} {
  set length [distance $from $to]
  lappend ::legs [list [$net getName] [$from getName] [$to getName] $length]
  return $length
}

set taken $sticky_clusters
lappend taken $read_cluster
set read_inputs {}
foreach bit {0 1} cluster $sticky_clusters event $events data $clear_data {
  lassign [nearest_buffer $event $taken] event_cluster
  lappend taken $event_cluster
  set buffer [spare $event_cluster buf0]
  set clip [expr {$bit + 3}]
  note "\nSTATUS \[$clip\] CLIP$bit: register spare_${cluster}_flop1, event buffer [$buffer getName]"

  set event_leg [new_net eco2_clip${bit}_event]
  connect $buffer A $event
  drive $buffer X $event_leg
  set clear_n [new_net eco2_clip${bit}_clear_n]
  set idle [new_net eco2_clip${bit}_idle]
  set enable [new_net eco2_clip${bit}_enable]
  set next [new_net eco2_clip${bit}_next]

  # clear = clear state and write data bit; enable = reset, event or clear
  lassign [lindex [nearest_copy [copies $data] [spare $cluster nand0]] 0] copy inverted
  must {$copy ne ""} "no copy of [$data getName] below Metal5"
  connect [spare $cluster nand0] A $clear_state
  if {$inverted} {
    set data_n $copy
    set data [new_net eco2_clip${bit}_data]
    connect [spare $cluster inv0] A $data_n
    drive [spare $cluster inv0] Y $data
    record_leg [driver $data_n] [spare $cluster inv0] $data_n
  } else {
    set data $copy
  }
  connect [spare $cluster nand0] B $data
  drive [spare $cluster nand0] Y $clear_n
  lassign [dict get $reset_of $cluster] reset reset_n
  connect [spare $cluster nor0] A $reset
  connect [spare $cluster nor0] B $event_leg
  drive [spare $cluster nor0] Y $idle
  connect [spare $cluster nand1] A $idle
  connect [spare $cluster nand1] B $clear_n
  drive [spare $cluster nand1] Y $enable
  connect [spare $cluster gate] GATE $enable

  # data = event and not reset; the register loads only when enabled. Where
  # the and2's output is shut in, the mux2 selects the event by the reset and
  # keeps its other input tied low.
  if {[reachable [spare $cluster and0] X]} {
    set data_gate [spare $cluster and0]
    connect $data_gate A $event_leg
    connect $data_gate B $reset_n
    drive $data_gate X $next
  } else {
    set data_gate [spare $cluster mux0]
    must {[reachable $data_gate X]} "no data gate in $cluster"
    connect $data_gate A1 $event_leg
    connect $data_gate S $reset_n
    drive $data_gate X $next
  }
  connect [spare $cluster flop1] D $next

  # the cluster's diode guards the gate inputs at the end of the event leg
  connect [spare $cluster diode0] A $event_leg

  record_leg [driver $event] $buffer $event
  record_leg $buffer [spare $cluster nor0] $event_leg
  record_leg [driver $clear_state] [spare $cluster nand0] $clear_state
  record_leg [driver $data] [spare $cluster nand0] $data
  record_leg [driver $reset] [spare $cluster nor0] $reset
  record_leg [driver $reset_n] $data_gate $reset_n

  # a leg of over 300 um to the read side takes the cluster's buf_8
  set state [net_of [spare $cluster flop1] Q]
  set read_gate [spare $read_cluster [lindex {and0 nand0} $bit]]
  set length [distance [spare $cluster flop1] $read_gate]
  if {$length > 300} {
    set read_leg [new_net eco2_clip${bit}_read]
    connect [spare $cluster buf0] A $state
    drive [spare $cluster buf0] X $read_leg
    record_leg [spare $cluster flop1] [spare $cluster buf0] $state
    record_leg [spare $cluster buf0] $read_gate $read_leg
    lappend read_inputs $read_leg
  } else {
    record_leg [spare $cluster flop1] $read_gate $state
    lappend read_inputs $state
  }
}

# Read side. The term of a local STATUS read is the read select with neither
# a core access nor the AXI reset; it is built once from the select's
# active-low form, since the busy-or-reset net already drives seven loads of
# the fanout limit of eight.
set select_inverter [driver $status_select]
must {[string match sg13g2_inv_* [master $select_inverter]]} "read select driven by [master $select_inverter]"
set status_select_n [net_of $select_inverter A]
set status_read [new_net eco2_status_read]
connect [spare $read_cluster nor0] A $status_select_n
connect [spare $read_cluster nor0] B $busy_or_reset
drive [spare $read_cluster nor0] Y $status_read

# bit 3: value | (CLIP0 & term) into the and-or's next-value input
set status3 [new_net eco2_status3]
set value3_new [new_net eco2_rdata3_next]
connect [spare $read_cluster and0] A [lindex $read_inputs 0]
connect [spare $read_cluster and0] B $status_read
drive [spare $read_cluster and0] X $status3
if {[reachable [spare $read_cluster or0] X]} {
  set or_gate [spare $read_cluster or0]
  connect $or_gate A $value3
  connect $or_gate B $status3
  drive $or_gate X $value3_new
} else {
  # the or2's output is shut in: the mux2 passes the tie-high where the term is set
  set or_gate [spare $read_cluster mux0]
  must {[reachable $or_gate X]} "no or gate in $read_cluster"
  connect $or_gate A0 $value3
  connect $or_gate S $status3
  connect $or_gate A1 [net_of [spare $read_cluster flop0] RESET_B]
  drive $or_gate X $value3_new
}
move $value3_pin $value3_new

# bit 4: value | (CLIP1 & term), a nand2 of the two terms inverted
set status4_n [new_net eco2_status4_n]
set value4_n [new_net eco2_rdata4_value_n]
set value4_new [new_net eco2_rdata4_next]
connect [spare $read_cluster nand0] A [lindex $read_inputs 1]
connect [spare $read_cluster nand0] B $status_read
drive [spare $read_cluster nand0] Y $status4_n
connect [spare $read_cluster inv0] A $value4
drive [spare $read_cluster inv0] Y $value4_n
connect [spare $read_cluster nand1] A $status4_n
connect [spare $read_cluster nand1] B $value4_n
drive [spare $read_cluster nand1] Y $value4_new
move $value4_pin $value4_new

record_leg [driver $status_select_n] [spare $read_cluster nor0] $status_select_n
record_leg [driver $busy_or_reset] [spare $read_cluster nor0] $busy_or_reset
record_leg [driver $value3] $or_gate $value3
record_leg $or_gate $rdata3_andor $value3_new
record_leg [driver $value4] [spare $read_cluster inv0] $value4
record_leg [spare $read_cluster nand1] $rdata4_load $value4_new

# Revision 2: bit 0 goes from its tie-high to the tie-low of bit 1, and bit 1
# from there to the tie-high of bit 0.
set tie0 [inst {u_axi_regs.u_revision.g_bit[0].g_high.u_tie}]
set tie1 [inst {u_axi_regs.u_revision.g_bit[1].g_low.u_tie}]
set high [net_of $tie0 L_HI]
set low [net_of $tie1 L_LO]
set load0 [loads $high]
set load1 [loads $low]
must {[llength $load0] == 1 && [llength $load1] == 1} "revision ties must have one load each"
set load0 [lindex $load0 0]
set load1 [lindex $load1 0]
move $load0 $low
move $load1 $high
record_leg $tie1 [$load0 getInst] $low
record_leg $tie0 [$load1 getInst] $high
note "\nrevision: [[$load0 getInst] getName]/[[$load0 getMTerm] getName] to [$low getName], [[$load1 getInst] getName]/[[$load1 getMTerm] getName] to [$high getName]"

note "\nlegs (um, driver to load, in a straight line on the grid)"
foreach entry $legs {
  lassign $entry net from to length
  note [format "  %7.1f  %-28s %s -> %s" $length $net $from $to]
}
close $report

# the changed nets: new ones, and those that gain or lose pins
set changes [open $::env(CHANGES) w]
foreach name [lsort -unique [concat $created [dict keys $gained] [dict keys $lost]]] {
  set kind changed
  if {[lsearch -exact $created $name] >= 0} {
    set kind new
  } elseif {![dict exists $lost $name]} {
    set kind tapped
  }
  set added {}
  set removed {}
  if {[dict exists $gained $name]} {set added [dict get $gained $name]}
  if {[dict exists $lost $name]} {set removed [dict get $lost $name]}
  puts $changes [join [list $name $kind [join $added " "] [join $removed " "]] \t]
}
close $changes

write_db $::env(OUTPUT)

# the patched DEF, without the routing obstructions, as the flow writes its last
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(PATCHED_DEF)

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
