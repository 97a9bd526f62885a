set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
set insertion_limit 595.0
set skew_limit 100.0
set check_label "CLOCK TREE"

source [file join [file dirname [file normalize [info script]]] flat_design.tcl]
sta::worst_slack_cmd max

# LATENCY
# A register's latency is its clock pin's arrival of the rising edge from the clk port (whose driver the SDC sets),
# midway between the early and the late arrival. Every register of a tile must be clocked by clk.
set clocked [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  dict set clocked [get_full_name $pin] 1
}
set latencies [dict create]
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set level top
  regexp {^(u_tile_[a-z]+_[0-9]+)/} $name -> level
  if {![dict exists $clocked $name]} {
    if {$level ne "top"} { incr unclocked }
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  dict lappend latencies $level [list [expr {($early + $late) / 2}] $name]
}

# REPORT
puts [format "%-16s %9s %10s %10s %10s %10s" "$corner" registers "min (ps)" "mean (ps)" "max (ps)" "skew (ps)"]
set tile_latencies {}
set unit_latencies {}
foreach level [concat $tiles top] {
  if {![dict exists $latencies $level]} {
    puts [format "%-16s %9d" $level 0]
    continue
  }
  set sorted [lsort -real -index 0 [dict get $latencies $level]]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $sorted { lindex $entry 0 }]] / [llength $sorted]}]
  puts [format "%-16s %9d %10.1f %10.1f %10.1f %10.1f" $level [llength $sorted] $low $mean $high [expr {$high - $low}]]
  if {$level ne "top"} { lappend tile_latencies {*}$sorted }
  lappend unit_latencies {*}$sorted
}

set failures {}
if {![llength $tile_latencies]} {
  puts "CLOCK TREE FAIL: $corner, no tile register is clocked by clk"
  exit 1
}
set tile_latencies [lsort -real -index 0 $tile_latencies]
lassign [lindex $tile_latencies 0] earliest earliest_pin
lassign [lindex $tile_latencies end] latest latest_pin
set skew [expr {$latest - $earliest}]
# The insertion limit holds for every register of the unit, the top's own as well as the tiles'. The skew limit
# holds across the tiles.
lassign [lindex [lsort -real -index 0 $unit_latencies] end] insertion insertion_pin
puts "earliest $earliest_pin [format %.1f $earliest] ps"
puts "latest   $latest_pin [format %.1f $latest] ps"
puts "latest of the unit $insertion_pin [format %.1f $insertion] ps"
if {$unclocked} { lappend failures "$unclocked tile registers see no clock" }
if {$insertion > $insertion_limit} {
  lappend failures "insertion [format %.1f $insertion] ps is over $insertion_limit ps"
}
if {$skew > $skew_limit} { lappend failures "skew [format %.1f $skew] ps is over $skew_limit ps" }

set summary "$corner, [llength $unit_latencies] registers, insertion [format %.1f $insertion] ps (limit\
$insertion_limit), skew across [llength $tile_latencies] tile registers [format %.1f $skew] ps (limit $skew_limit)"
if {[llength $notes]} { append summary " ([join $notes {, }])" }
if {[llength $failures]} {
  puts "CLOCK TREE FAIL: $summary: [join $failures {, }]"
  exit 1
}
puts "CLOCK TREE PASS: $summary"
