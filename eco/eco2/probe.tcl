read_db $::env(DATABASE)
set block [ord::get_db_block]

# The spare cells' outputs had no load in release 2.0, so the router reserved
# no way into them, and wires of other nets may cover them. Each cluster's
# signal pins are tied into one net of their own and given to the router,
# which names every pin it cannot reach; the fix then passes those cells over.
set probes 0
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(gate|flop[0-9]|diode[0-9]|[a-z]+[0-9])$} [$inst getName] -> cluster kind]} continue
  if {[string match tie* $kind]} continue
  set net [$block findNet probe_$cluster]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block probe_$cluster]
    incr probes
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set name [[$iterm getMTerm] getName]
    if {[string match flop* $kind] && $name ne "D"} continue
    if {$kind eq "gate" && $name ne "GATE"} continue
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
    }
    $iterm connect $net
  }
}

# the spare tie and enable nets give their pins to the probes and lose their
# wires; every other net is held
foreach net [$block getNets] {
  if {[$net isSpecial] || [string match probe_* [$net getName]]} continue
  if {[regexp {^spare_.+_(low[0-9]|high[0-9]?|enable)$} [$net getName]]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  $net setSpecial
}
puts "probe: $probes clusters"

set_routing_layers -signal Metal2-Metal4
global_route -allow_congestion

# The router names at most about twenty shut-in pins a run, so the named ones
# leave their probe and the route is tried again until none is left.
set report [open $::env(REPORT) w]
set shut 0
while {1} {
  set failed [catch {tee -variable log -quiet {detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal4 \
    -droute_end_iter 0 -skip_antennas -verbose 0}} message]
  set named [lsort -unique [regexp -all -inline {No access point for \S+} "$log\n$message"]]
  if {!$failed} break
  if {$named eq ""} {
    error "probe: $message"
  }
  foreach entry $named {
    set pin [lindex [split $entry " "] end]
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    puts $report $pin
    incr shut
  }
}
close $report
puts "probe: $shut pins shut in"
