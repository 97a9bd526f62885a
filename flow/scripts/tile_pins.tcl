set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pin_length 0.2
set edge_margin [expr {round(1.0 * $dbu)}]

proc bus_width {block bus} {
  set width 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      set width [expr {max($width, $bit + 1)}]
    }
  }
  return $width
}

# LINK LANES
# A lane is one height on one layer, with its west pin and, where the bus has a partner slot, its east pin. Bits of
# equal index in the slots of a bus sit side by side, so a bit that moves one slot down on its way east also moves
# only one lane.
set lanes {}
foreach {west east} {fwd_in fwd_out ret_out ret_in} {
  set west_width [bus_width $block $west]
  set east_width [bus_width $block $east]
  set slot [expr {$west_width - $east_width}]
  if {$slot <= 0 || $west_width % $slot || $east_width % $slot} {
    utl::error FLW 901 "$west ($west_width bits) and $east ($east_width bits) do not split into equal slots"
  }
  for {set bit 0} {$bit < $slot} {incr bit} {
    set key [expr {($bit + 0.5) / $slot}]
    for {set index $bit} {$index < $west_width} {incr index $slot} {
      set partner [expr {$index < $east_width ? "$east\[$index\]" : ""}]
      lappend lanes [list $key "$west\[$index\]" $partner]
    }
  }
}

# Reset and test controls pass straight through the middle of the tile.
foreach {west east} {rst_in rst_out scan_en_in scan_en_out test_mode_in test_mode_out} {
  lappend lanes [list 0.5 $west $east]
}

# Scan segment s is stitched through the s-th eighth of the flops counted from the south, so its pins sit there.
set chains [bus_width $block scan_east_in]
set segments [expr {2 * $chains}]
for {set chain 0} {$chain < $chains} {incr chain} {
  lappend lanes [list [expr {(2 * $chain + 0.5) / $segments}] "scan_east_in\[$chain\]" "scan_east_out\[$chain\]"]
  lappend lanes [list [expr {(2 * $chain + 1.5) / $segments}] "scan_west_out\[$chain\]" "scan_west_in\[$chain\]"]
}
set lanes [lsort -real -index 0 $lanes]

# TRACKS
# The lanes are spread evenly over the free M4 and M6 tracks of the edge. An M6 track beside a supply strap is not free.
set candidates {}
foreach name {M4 M6} {
  set layer [$tech findLayer $name]
  set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set straps {}
  foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} continue
        lappend straps [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
      }
    }
  }
  foreach y [[$block findTrackGrid $layer] getGridY] {
    if {$y < [$die yMin] + $edge_margin || $y > [$die yMax] - $edge_margin} continue
    set free 1
    foreach strap $straps {
      if {$y > [lindex $strap 0] && $y < [lindex $strap 1]} { set free 0; break }
    }
    if {$free} { lappend candidates [list $y $name [expr {[$layer getWidth] / double($dbu)}]] }
  }
}
set candidates [lsort -integer -index 0 $candidates]
if {[llength $lanes] > [llength $candidates]} {
  utl::error FLW 902 "[llength $lanes] link lanes but only [llength $candidates] free tracks on the tile edge"
}

# LINK PINS
set west_x [expr {[$die xMin] / double($dbu) + $pin_length / 2}]
set east_x [expr {[$die xMax] / double($dbu) - $pin_length / 2}]
set step [expr {double([llength $candidates]) / [llength $lanes]}]
set lane 0
foreach entry $lanes {
  lassign $entry key west east
  lassign [lindex $candidates [expr {int(($lane + 0.5) * $step)}]] y layer width
  set y [expr {$y / double($dbu)}]
  place_pin -pin_name $west -layer $layer -location [list $west_x $y] -pin_size [list $pin_length $width] -force_to_die_boundary
  if {$east ne ""} {
    place_pin -pin_name $east -layer $layer -location [list $east_x $y] -pin_size [list $pin_length $width] -force_to_die_boundary
  }
  incr lane
}

# CLOCK PIN
# The clock enters at the middle of the north edge on M5, on the free track nearest the centre.
set m5 [$tech findLayer M5]
set clearance [expr {[$m5 getSpacing] + [$m5 getWidth]}]
set straps {}
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m5} continue
      lappend straps [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set best ""
foreach x [[$block findTrackGrid $m5] getGridX] {
  if {$best ne "" && abs($x - $middle) >= abs($best - $middle)} continue
  set free 1
  foreach strap $straps {
    if {$x > [lindex $strap 0] && $x < [lindex $strap 1]} { set free 0; break }
  }
  if {$free} { set best $x }
}
place_pin -pin_name clk -layer M5 -location [list [expr {$best / double($dbu)}] [expr {[$die yMax] / double($dbu) - $pin_length / 2}]] \
  -pin_size [list [expr {[$m5 getWidth] / double($dbu)}] $pin_length] -force_to_die_boundary

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 903 "port [$bterm getName] has no place on the tile edge"
  }
}
utl::info FLW 904 "placed [llength $lanes] link lanes on [llength $candidates] free tracks"
