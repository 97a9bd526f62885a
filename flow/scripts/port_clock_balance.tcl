set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] eco_procs.tcl]

proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}

# A leaf of the free register tree: a buffer whose net reaches the clock port through buffers alone.
proc free_tree {net} {
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} { return 1 }
    set master [[$driver getInst] getMaster]
    if {![string match BUF* [$master getName]]} { return 0 }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc pin_arrival {iterm} {
  return [get_property [sta_pin $iterm] arrival_max_rise]
}

proc unit_arrival {clocks} {
  set arrivals [lmap clock $clocks { pin_arrival $clock }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

# PORT REGISTERS
set port_registers [dict create]
foreach port [get_ports -quiet $::env(CLOCK_PORT_BALANCE)] {
  if {[get_property $port direction] eq "input"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  foreach pin $pins {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} continue
    set inst [sta::sta_to_db_inst $cell]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} { dict set port_registers [$inst getName] $clock }
  }
}

# ATTACH POINTS
# Each port register belongs to the first clock gate above it, or stands alone. A gate is moved by the pin at the
# head of its own delay chain, the chain that the tree builder put in front of it for latency, so that the chain
# goes with it.
set units [dict create]
foreach {name clock} $port_registers {
  set net [$clock getNet]
  set head $clock
  while {1} {
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set head [$inst findITerm CLK]
      set net [$head getNet]
      while {[llength [clock_sinks $net]] == 1} {
        set upper [driver_iterm $net]
        if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} break
        set head [[$upper getInst] findITerm A]
        set net [$head getNet]
      }
      break
    }
    if {![string match BUF* [[$inst getMaster] getName]]} break
    if {[free_tree $net]} break
    set net [[$inst findITerm A] getNet]
  }
  dict lappend units $head $clock
}

# ATTACH NETS
# Any net of the free register tree can take a gate: the tree builder hangs gates above the register leaves, by the
# delay of the tree below them. Each net is listed with the arrival and place of each of its clock pins. Nets to
# SRAMs and tiles are left out.
proc attach_points {block} {
  set points {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    if {![free_tree $net]} continue
    set sinks [clock_sinks $net]
    if {[llength [lsearch -all -inline -not [lmap iterm $sinks { [[$iterm getInst] getMaster] isBlock }] 0]]} continue
    foreach iterm $sinks {
      lappend points [list $net [pin_arrival $iterm] {*}[iterm_center $iterm]]
    }
  }
  return $points
}

# CLOCK MEAN
# Sign-off holds each port register to the mean arrival of every register of its clock, SRAMs and tiles aside, and
# not to the mean of the port registers alone. In run top-route-8 the port registers lay within 36 ps of their own
# mean but 42 to 97 ps after the clock's mean, 68.7 ps at SS by sign-off against its 46.9 ps.
proc clock_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / $count}]
}

# BALANCE
# Every gate or lone register that lies more than CLOCK_PORT_TOLERANCE from the clock's mean moves to the net of the
# free tree, within reach, whose arrival at a pin nearby brings it nearest that mean. A net takes at most four
# moved units, so that its own arrival stays.
proc port_spread {units target} {
  set arrivals {}
  dict for {head clocks} $units {
    foreach clock $clocks { lappend arrivals [pin_arrival $clock] }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set arrivals [lsort -real $arrivals]
  set over 0
  foreach arrival $arrivals {
    if {abs($arrival - $target) > $::env(CLOCK_PORT_LIMIT)} { incr over }
  }
  return [list $mean [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals] $over]
}

set tolerance $::env(CLOCK_PORT_TOLERANCE)
set reach [expr {$::env(CLOCK_PORT_REACH) * $microns}]
set taken [dict create]
# The arrival at a pin nearby leaves out the wire to the gate, which made moved gates land 16 ps late on average,
# so nearer pins are preferred by 0.2 ps a micron, and later passes correct what is left. A third pass widened the
# spread again, from 28 to 47 ps (run top-cts-12), and toward the clock's mean a second pass left 50 registers over
# where the first had left 4 (first try of run top-cts-14). So each pass puts back every unit that its move took
# further from the mean. A move can still land a unit on the far side of the window, as the three registers behind
# key_ready did in the third pass of run top-cts-14 (50 ps early), so the passes go on until no port register is
# over the limit, at most six.
set distance_cost 0.2
set port_clock [lindex [get_property [sta_pin [lindex [dict values $port_registers] 0]] clocks] 0]
for {set pass 1} {$pass <= 6} {incr pass} {
  set target [clock_mean $port_clock]
  lassign [port_spread $units $target] mean low high count over
  if {$over == 0} break
  utl::info FLW 933 [format \
    "pass %d: %d port registers in %d units, %.1f to %.1f ps, mean %.1f ps, clock mean %.1f ps, %d over %s ps" \
    $pass $count [dict size $units] $low $high $mean $target $over $::env(CLOCK_PORT_LIMIT)]
  set points [attach_points $block]
  set moved {}
  dict for {head clocks} $units {
    set unit_arrival [unit_arrival $clocks]
    set error [expr {abs($unit_arrival - $target)}]
    if {$error <= $tolerance} continue
    set offset [expr {$unit_arrival - [pin_arrival $head]}]
    set old_net [$head getNet]
    lassign [iterm_center $head] x y
    set best ""
    foreach point $points {
      lassign $point net arrival point_x point_y
      if {$net eq $old_net || abs($point_x - $x) + abs($point_y - $y) > $reach} continue
      if {[dict exists $taken $net] && [dict get $taken $net] >= 4} continue
      set distance [expr {double(abs($point_x - $x) + abs($point_y - $y)) / $microns}]
      set point_error [expr {abs($arrival + $offset - $target)}]
      set cost [expr {$point_error + $distance_cost * $distance}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $net $point_error] }
    }
    if {$best eq "" || [lindex $best 2] >= $error - 2.0} continue
    $head disconnect
    $head connect [lindex $best 1]
    dict incr taken [lindex $best 1]
    lappend moved [list $head $old_net $error]
  }
  estimate_parasitics -placement

  set restored 0
  foreach move $moved {
    lassign $move head old_net error
    if {abs([unit_arrival [dict get $units $head]] - $target) <= $error} continue
    dict incr taken [$head getNet] -1
    $head disconnect
    $head connect $old_net
    incr restored
  }
  if {$restored} { estimate_parasitics -placement }
  utl::info FLW 934 "pass $pass: [llength $moved] units moved, $restored of them put back"

  set old_nets [dict create]
  foreach move $moved { dict set old_nets [lindex $move 0] [lindex $move 1] }
  dict for {head clocks} $units {
    set drift [expr {[unit_arrival $clocks] - $target}]
    if {abs($drift) <= $::env(CLOCK_PORT_LIMIT)} continue
    set state "not moved"
    if {[dict exists $old_nets $head] && [$head getNet] ne [dict get $old_nets $head]} { set state moved }
    utl::info FLW 936 [format "pass %d: %s %s at %+.1f ps on %s" \
      $pass $state [[$head getInst] getName] $drift [[$head getNet] getName]]
  }
}
set target [clock_mean $port_clock]
lassign [port_spread $units $target] mean low high count over
utl::info FLW 935 [format "port registers %.1f to %.1f ps, mean %.1f ps, clock mean %.1f ps, %d over %s ps" \
  $low $high $mean $target $over $::env(CLOCK_PORT_LIMIT)]
