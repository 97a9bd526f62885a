# The eight tile clock pins lie along the channel between the rows. A chain of buffers runs from the clock port
# east through the corridor to the middle of that line, and a balanced tree of buffers in the channel splits it
# down to one buffer beside each pin, so that every tile is clocked alike and no buffer drives a long wire. The
# register tree then taps the chain at the stage whose arrival, with the tree's own delay, comes nearest the tiles'
# registers without passing them, and delay stages make up the rest. The tiles' mean insertion comes from their
# timing view.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::trunk_buffers 0
set ::trunk_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set ::repeater_distance [expr {60 * $dbu}]

proc trunk_buffer {input x y} {
  incr ::trunk_buffers
  set block [ord::get_db_block]
  set name "tile_clock_buffer_$::trunk_buffers"
  set inst [odb::dbInst_create $block $::trunk_master $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

# Buffers along a straight run, one every repeater distance and one at its end. Returns the nets in order.
proc trunk_run {net from_x to_x y} {
  set stages [expr {max(1, int(ceil(abs($to_x - $from_x) / double($::repeater_distance))))}]
  set nets {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set net [trunk_buffer $net [expr {$from_x + ($to_x - $from_x) * $stage / double($stages)}] $y]
    lappend nets $net
  }
  return $nets
}

proc center_x {pins} {
  set sum 0
  foreach pin $pins { incr sum [lindex $pin 0] }
  return [expr {$sum / [llength $pins]}]
}

proc branch {net x pins y} {
  if {[llength $pins] == 1} {
    [lindex $pins 0 2] connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set part_x [center_x $part]
    branch [lindex [trunk_run $net $x $part_x $y] end] $part_x $part $y
  }
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

# PINS
set pins {}
foreach iterm $::tile_clocks {
  set box [$iterm getBBox]
  lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $iterm]
}
set pins [lsort -integer -index 0 $pins]
set heights [lsort -integer [lmap pin $pins { lindex $pin 1 }]]
set channel_y [expr {([lindex $heights 0] + [lindex $heights end]) / 2}]

# CHAIN AND TREE
set clock_net [[$block findBTerm clk] getNet]
set register_loads [$clock_net getITerms]
set start_x [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] xMax]
set middle [center_x $pins]
set chain [trunk_run $clock_net $start_x $middle $channel_y]
branch [lindex $chain end] $middle $pins $channel_y

# REGISTER TREE TAP
set lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *bru_tile_slow.lib]
set file [open $lib]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path;[^\}]*?values\("([-0-9.]+)"\)} $text -> insertion]} {
  utl::error FLW 960 "no clock tree path in $lib"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set tile_pins [get_pins u_tile_*/clk]
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin is_clock]} { lappend register_pins $pin }
}
set tile_arrival [mean_arrival $tile_pins]
set target [expr {$tile_arrival + $insertion}]
set tree_delay [mean_arrival $register_pins]
utl::info FLW 961 [format "tile pins %.1f ps, tile registers %.1f ps, top registers %.1f ps from the port" \
  $tile_arrival $target $tree_delay]

# The wire from the tap to the tree's root adds to the estimate, so the tap moves back along the chain, measured
# each time, while the registers come later than the tiles' registers.
set taps [list [list $clock_net 0.0]]
foreach net $chain {
  set arrival [get_property [get_pins [[driver_of $net] getName]/Y] arrival_max_rise]
  if {$arrival + $tree_delay > $target} break
  lappend taps [list $net $arrival]
}
for {set index [expr {[llength $taps] - 1}]} {$index >= 0} {incr index -1} {
  lassign [lindex $taps $index] tap tap_arrival
  foreach iterm $register_loads {
    $iterm disconnect
    $iterm connect $tap
  }
  estimate_parasitics -placement
  set register_arrival [mean_arrival $register_pins]
  utl::info FLW 963 [format "register tree on the trunk at %.1f ps: top registers %.1f ps" $tap_arrival $register_arrival]
  if {$register_arrival <= $target} break
}

# REGISTER TREE DELAY
# Delay stages sit at the tap, each measured as it goes in, until the registers come within half a stage of the
# tiles' registers.
if {$tap eq $clock_net} {
  set tap_x $start_x
  set tap_y [expr {([[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMin] + \
    [[[lindex [[$block findBTerm clk] getBPins] 0] getBBox] yMax]) / 2}]
} else {
  lassign [[driver_of $tap] getLocation] tap_x tap_y
}
set delay_stages 0
set stage_delay 0.0
while {$register_arrival + $stage_delay / 2.0 < $target && $delay_stages < 40} {
  foreach iterm $register_loads { $iterm disconnect }
  incr delay_stages
  set tap [trunk_buffer $tap $tap_x [expr {$tap_y + ($delay_stages % 2 ? 1 : -1) * $delay_stages * $dbu}]]
  foreach iterm $register_loads { $iterm connect $tap }
  estimate_parasitics -placement
  set previous $register_arrival
  set register_arrival [mean_arrival $register_pins]
  set stage_delay [expr {$register_arrival - $previous}]
}
utl::info FLW 962 [format "register tree tapped at %.1f ps with %d delay stages, top registers now %.1f ps" \
  $tap_arrival $delay_stages $register_arrival]
