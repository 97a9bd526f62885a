set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

proc gate_center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $iterms]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

# Splits the clock pins into the given number of groups by cutting the longer side of their box at the share of
# the pins that each half takes.
proc cut_groups {iterms groups} {
  if {$groups <= 1} { return [list $iterms] }
  set points {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend points [list $iterm [$box xMin] [$box yMin]]
  }
  set xs [lsort -integer [lmap point $points { lindex $point 1 }]]
  set ys [lsort -integer [lmap point $points { lindex $point 2 }]]
  set index [expr {([lindex $xs end] - [lindex $xs 0]) >= ([lindex $ys end] - [lindex $ys 0]) ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  set first [expr {$groups / 2}]
  set cut [expr {round([llength $points] * double($first) / $groups)}]
  set low [lmap point [lrange $points 0 [expr {$cut - 1}]] { lindex $point 0 }]
  set high [lmap point [lrange $points $cut end] { lindex $point 0 }]
  return [concat [cut_groups $low $first] [cut_groups $high [expr {$groups - $first}]]]
}

proc pin_spread {iterms} {
  set xs [lsort -integer [lmap iterm $iterms { [[$iterm getInst] getBBox] xMin }]]
  set ys [lsort -integer [lmap iterm $iterms { [[$iterm getInst] getBBox] yMin }]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

# Halves a group again while its pins spread wider than the group limit, which happens where a few registers
# lie apart from the rest.
proc narrow_groups {groups limit} {
  set result {}
  foreach group $groups {
    if {[llength $group] > 1 && [pin_spread $group] > $limit} {
      lappend result {*}[narrow_groups [cut_groups $group 2] $limit]
    } else {
      lappend result $group
    }
  }
  return $result
}

# CLOCK GATE SPLIT
# The tree builder clusters the sinks of a clock net only above 200 of them. Below that its H-tree hangs the
# registers straight on branch buffers, and in run top-route-7 one staging entry's 124 registers, spread over
# 98 x 50 um, came out on leaves of 3 to 21 registers, one of them at 153 ps of slew. Each clock gate whose
# registers spread wider than the limit is therefore copied, one copy for each group of about 16 registers,
# placed at the group's centre with the same clock, enable and test enable. A group keeps within a half-perimeter
# of CLOCK_GATE_GROUP_SPREAD.
set group_size $::env(CLOCK_GATE_GROUP)
set spread_limit [expr {$::env(CLOCK_GATE_SPREAD) * $microns}]
set group_limit [expr {$::env(CLOCK_GATE_GROUP_SPREAD) * $microns}]
set split_gates 0
set added_gates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set output [$inst findITerm GCLK]
  set net [$output getNet]
  if {$net eq "NULL"} continue
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $output} { lappend sinks $iterm }
  }
  set count [llength $sinks]
  if {$count <= $group_size || $count > 200} continue
  set spread [pin_spread $sinks]
  if {$spread <= $spread_limit} continue

  set groups [cut_groups $sinks [expr {($count + $group_size - 1) / $group_size}]]
  set groups [narrow_groups $groups $group_limit]
  lassign [gate_center [lindex $groups 0]] x y
  $inst setLocation $x $y
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set copy [odb::dbInst_create $block $master "[$inst getName]_split_$index"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set copy_net [odb::dbNet_create $block "[$net getName]_split_$index"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $copy_net
    }
    lassign [gate_center $group] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr added_gates
  }
  incr split_gates
  utl::info FLW 931 [format "clock gate %s: %d registers over %.1f um in %d groups" [$inst getName] $count \
    [expr {double($spread) / $microns}] [llength $groups]]
}
utl::info FLW 932 "$split_gates clock gates split, $added_gates copies added"

if {$added_gates} {
  detailed_placement
  check_placement -verbose
}
