set block [ord::get_db_block]

proc tree_root {net} {
  while {1} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { return [$net getName] }
    if {![string match BUF* [[$driver getMaster] getName]]} { return [$driver getName] }
    set net [[$driver findITerm A] getNet]
  }
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

# GATE TREES
# Each register of the top belongs to the first cell above its clock pin that is not a buffer: its clock gate, or
# the clock port for the ungated registers. The tiles and the SRAMs are left out. The late arrival is the slow
# corner's and the early arrival the fast corner's, since both corners are read.
set roots [dict create]
set trees [dict create]
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_tile_* $name] || [string match u_bank_* $name] || [string match *u_macro* $name]} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {![dict exists $roots $net]} { dict set roots $net [tree_root $net] }
  dict lappend trees [dict get $roots $net] \
    [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] $net]
}

# SPREADS
set rows {}
set late_all {}
set early_all {}
dict for {root arrivals} $trees {
  set arrivals [lsort -real -index 0 $arrivals]
  set late [lmap arrival $arrivals { lindex $arrival 0 }]
  set early [lsort -real [lmap arrival $arrivals { lindex $arrival 1 }]]
  lappend late_all {*}$late
  lappend early_all {*}$early
  lappend rows [list [expr {[lindex $late end] - [lindex $late 0]}] [expr {[lindex $early end] - [lindex $early 0]}] \
    [llength $arrivals] [lindex $late 0] [lindex $late end] $root [lindex $arrivals end 2]]
}
set rows [lsort -real -decreasing -index 0 $rows]
foreach row [lrange $rows 0 5] {
  lassign $row late early count low high root leaf_net
  puts [format "SPREAD tree %s, %d registers, %.1f to %.1f ps, %.1f ps at SS, %.1f ps at FF, latest on %s" \
    $root $count $low $high $late $early [$leaf_net getName]]
}
set late_all [lsort -real $late_all]
set early_all [lsort -real $early_all]
puts [format "SPREAD %d gate trees, worst %.1f ps, median %.1f ps at SS; worst %.1f ps, median %.1f ps at FF" \
  [llength $rows] [lindex $rows 0 0] [median [lmap row $rows { lindex $row 0 }]] \
  [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]] [median [lmap row $rows { lindex $row 1 }]]]
set late_spread [expr {[lindex $late_all end] - [lindex $late_all 0]}]
set early_spread [expr {[lindex $early_all end] - [lindex $early_all 0]}]
puts [format "SPREAD %d registers, %.1f to %.1f ps (%.1f ps) at SS, %.1f to %.1f ps (%.1f ps) at FF" \
  [llength $late_all] [lindex $late_all 0] [lindex $late_all end] $late_spread \
  [lindex $early_all 0] [lindex $early_all end] $early_spread]

# FAR LOADS
# Clock buffers and gates placed more than 80 um from the driver of their clock net, centre to centre.
set far_limit [expr {80 * [$block getDbUnitsPerMicron]}]
set far_loads 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "NULL"} continue
  lassign [center $driver] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![regexp {^(BUF|ICG)} [[[$iterm getInst] getMaster] getName]]} continue
    lassign [center [$iterm getInst]] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $far_limit} { incr far_loads }
  }
}
puts "SPREAD $far_loads clock buffers and gates over 80 um from their driver"
