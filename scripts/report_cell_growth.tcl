set folder [lindex $argv 0]
set stages {synthesis floorplan place cts groute route final}
set order {
  register "clock gate" "synthesis logic" "synthesis buffer" tie "spare cell" "write-data buffer" "port buffer"
  "design repair, placement" "design repair, global route" "design repair, post-route" "setup repair, placement"
  "setup repair, clock tree" "setup repair, global route" "setup repair, post-route"
  "hold repair" "clock tree buffer" "clock tree inverter" antenna tap decap
}

# stage by stage, from the class files of scripts/cell_growth.tcl
set present {}
foreach stage $stages {
  set file $folder/$stage.classes
  if {![file exists $file]} {
    puts stderr "missing $file"
    exit 1
  }
  set stream [open $file]
  foreach line [split [string trim [read $stream]] \n] {
    if {[llength [split $line |]] != 5} {
      puts stderr "$file: cannot read '$line'"
      exit 1
    }
    lassign [split $line |] class count area before removed
    if {$class ni $order && $class ni {macro filler other}} {
      puts stderr "$file: class '$class' has no row"
      exit 1
    }
    dict set table $stage $class [list $count $area $before $removed]
    dict set present $class 1
  }
  close $stream
}

proc row {cells} {
  set line [format "%-28s" [lindex $cells 0]]
  foreach cell [lrange $cells 1 end] {
    append line [format " %11s" $cell]
  }
  return $line
}

proc group {value} {
  regsub -all {\d(?=(\d{3})+$)} $value {&,} value
  return $value
}

proc rule {} {
  set line [string repeat = 28]
  foreach stage $::stages {
    append line " [string repeat = 11]"
  }
  return $line
}

foreach {title field} {"Cells" 0 "Area (um2)" 1} {
  puts [rule]
  puts [row [list $title {*}$stages]]
  puts [rule]
  set totals [lrepeat [llength $stages] 0.0]
  foreach class $order {
    if {![dict exists $present $class]} continue
    set cells [list $class]
    set index 0
    foreach stage $stages {
      set value 0
      if {[dict exists $table $stage $class]} {
        set value [lindex [dict get $table $stage $class] $field]
      }
      lappend cells [group [expr {round($value)}]]
      lset totals $index [expr {[lindex $totals $index] + $value}]
      incr index
    }
    puts [row $cells]
  }
  puts [row [list "standard cells" {*}[lmap value $totals { group [expr {round($value)}] }]]]
  foreach class {filler macro} {
    set cells [list $class]
    foreach stage $stages {
      set value 0
      if {[dict exists $table $stage $class]} {
        set value [lindex [dict get $table $stage $class] $field]
      }
      lappend cells [group [expr {round($value)}]]
    }
    puts [row $cells]
  }
  puts [rule]
  puts ""
}

# area that sizing added to the cells kept since they first appeared, at the last stage
set last [lindex $stages end]
puts "[string repeat = 28] [string repeat = 11] [string repeat = 11] [string repeat = 11] [string repeat = 11]"
puts [format "%-28s %11s %11s %11s %11s" class cells "first area" area sizing]
puts "[string repeat = 28] [string repeat = 11] [string repeat = 11] [string repeat = 11] [string repeat = 11]"
foreach class $order {
  if {![dict exists $table $last $class]} continue
  lassign [dict get $table $last $class] count area before
  puts [format "%-28s %11s %11s %11s %11s" $class [group $count] [group [expr {round($before)}]] [group [expr {round($area)}]] \
    [format %+.0f [expr {$area - $before}]]]
}
puts "[string repeat = 28] [string repeat = 11] [string repeat = 11] [string repeat = 11] [string repeat = 11]"
puts ""

# cells that each stage took away, by the class they had
puts "[string repeat = 28] [join [lmap stage $stages { string repeat = 11 }] " "]"
puts [row [list removed {*}$stages]]
puts "[string repeat = 28] [join [lmap stage $stages { string repeat = 11 }] " "]"
foreach class [concat $order other] {
  set cells [list $class]
  set any 0
  foreach stage $stages {
    set value 0
    if {[dict exists $table $stage $class]} {
      set value [lindex [dict get $table $stage $class] 3]
    }
    if {$value > 0} { set any 1 }
    lappend cells [group $value]
  }
  if {$any} { puts [row $cells] }
}
puts "[string repeat = 28] [join [lmap stage $stages { string repeat = 11 }] " "]"
puts ""

# repair repeaters of the last stage by the unit that drives them and the unit they feed
set file $folder/$last.units
if {![file exists $file]} {
  puts stderr "missing $file"
  exit 1
}
set stream [open $file]
set pairs {}
foreach line [split [string trim [read $stream]] \n] {
  if {[llength [split $line |]] != 5} {
    puts stderr "$file: cannot read '$line'"
    exit 1
  }
  lassign [split $line |] source sink class count area
  regexp {^(design|setup|hold)} $class -> kind
  set key "$source -> $sink"
  if {![dict exists $pairs $key]} {
    dict set pairs $key {design 0 setup 0 hold 0 area 0.0}
  }
  dict set pairs $key $kind [expr {[dict get $pairs $key $kind] + $count}]
  dict set pairs $key area [expr {[dict get $pairs $key area] + $area}]
}
close $stream
set ranked [lsort -real -decreasing -stride 2 -index {1 7} $pairs]
set shown [expr {[info exists ::env(ROWS)] ? $::env(ROWS) : 16}]
set rest {design 0 setup 0 hold 0 area 0.0}
set sum {design 0 setup 0 hold 0 area 0.0}
set border "[string repeat = 34] [string repeat = 8] [string repeat = 8] [string repeat = 8] [string repeat = 10]"
puts $border
puts [format "%-34s %8s %8s %8s %10s" "source -> sink" design setup hold "area um2"]
puts $border
set index 0
foreach {key entry} $ranked {
  foreach field {design setup hold area} {
    dict set sum $field [expr {[dict get $sum $field] + [dict get $entry $field]}]
  }
  if {[incr index] > $shown} {
    foreach field {design setup hold area} {
      dict set rest $field [expr {[dict get $rest $field] + [dict get $entry $field]}]
    }
    continue
  }
  puts [format "%-34s %8s %8s %8s %10s" $key [group [dict get $entry design]] [group [dict get $entry setup]] \
    [group [dict get $entry hold]] [group [expr {round([dict get $entry area])}]]]
}
foreach {label entry} [list "[expr {[llength $ranked] / 2 - $shown}] other pairs" $rest "all repair repeaters" $sum] {
  puts [format "%-34s %8s %8s %8s %10s" $label [group [dict get $entry design]] [group [dict get $entry setup]] \
    [group [dict get $entry hold]] [group [expr {round([dict get $entry area])}]]]
}
puts $border
puts ""

# cells by region at the last stage
set file $folder/$last.regions
if {![file exists $file]} {
  puts stderr "missing $file"
  exit 1
}
set stream [open $file]
set regions {}
foreach line [split [string trim [read $stream]] \n] {
  if {[llength [split $line |]] != 4} {
    puts stderr "$file: cannot read '$line'"
    exit 1
  }
  lassign [split $line |] region class count area
  dict set regions $region $class [list $count $area]
}
close $stream
set names [lsort [dict keys $regions]]
puts "[string repeat = 28] [join [lmap name $names { string repeat = 12 }] " "]"
puts [format "%-28s %s" class [join [lmap name $names { format %12s $name }] " "]]
puts "[string repeat = 28] [join [lmap name $names { string repeat = 12 }] " "]"
foreach class $order {
  set cells {}
  set any 0
  foreach name $names {
    set value 0
    if {[dict exists $regions $name $class]} {
      set value [lindex [dict get $regions $name $class] 0]
      set any 1
    }
    lappend cells [format %12s [group $value]]
  }
  if {$any} { puts [format "%-28s %s" $class [join $cells " "]] }
}
puts "[string repeat = 28] [join [lmap name $names { string repeat = 12 }] " "]"
