set block [ord::get_db_block]
set db [ord::get_db]
set units [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $units)}]

# The delay-line channels open only to the east: over the macros the clock layers
# are blocked but for Metal5, which runs east-west. A tree that joins sinks across
# a macro is routed round it through the channel mouths, which at global route made
# the branch to the lower banks 1.3 ns late. So each channel gets its own clock net,
# driven from a buffer at its mouth, and the tree builder reaches the mouths from the
# open side and builds the channel's own tree along it.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_64x64_c2_bm_bist"} {
    lappend banks [list [[$inst getBBox] yMax] $inst]
  }
}
set banks [lmap entry [lsort -integer -decreasing -index 0 $banks] { lindex $entry 1 }]
set clock [[$block findBTerm clk] getNet]
set buffer_master [$db findMaster sg13g2_buf_8]
set pair 0
foreach {upper lower} $banks {
  set x1 [[$upper getBBox] xMin]
  set x2 [expr {[[$upper getBBox] xMax] + $keepout}]
  set y1 [[$lower getBBox] yMin]
  set y2 [[$upper getBBox] yMax]
  set channel_net [odb::dbNet_create $block channel_clock_$pair]
  $channel_net setSigType CLOCK
  set sinks 0
  foreach iterm [$clock getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      $iterm disconnect
      $iterm connect $channel_net
      incr sinks
    }
  }

  # the buffer stands in the middle of the channel, just beyond the macros' east edge
  set buffer [odb::dbInst_create $block $buffer_master channel_clock_buffer_$pair]
  [$buffer findITerm A] connect $clock
  [$buffer findITerm X] connect $channel_net
  set middle [expr {([[$lower getBBox] yMax] + [[$upper getBBox] yMin]) / 2}]
  $buffer setLocation [expr {[[$upper getBBox] xMax] + $keepout}] $middle
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::info FLW 941 "channel clock $pair: $sinks sinks"
  incr pair
}
global_connect
detailed_placement

# The tree is built to 0.25 ns on clock paths, below the constraints' 0.3 ns,
# because a routed trunk wire came out at 0.30 ns where the tree's estimate had
# left it within the limit. The constraints are read again after the tree.
set_max_transition -clock_path 0.25 [all_clocks]
