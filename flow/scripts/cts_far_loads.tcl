# FAR CLOCK LOADS
# A clock buffer farther than CTS_FAR_LOAD_LIMIT (80 um at the top) from its driver moves to the nearest buffer of
# the same gate tree whose output arrives within 10 ps of its driver's, if that one is at most two thirds as far.
# The tree builder leaves such buffers where a branch must reach around the SRAM field, and the estimate at this
# stage makes light of the wire: in run top-route-6 one slot leaf 120 um from its branch clocked six registers
# 230 ps after their launch at FF.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc gate_of {inst} {
  while {[string match BUF* [[$inst getMaster] getName]]} {
    set input [[$inst findITerm A] getNet]
    set inst [driver_of $input]
    if {$inst eq "NULL"} { return [$input getName] }
  }
  return [$inst getName]
}

proc distance {first second} {
  lassign [$first getLocation] first_x first_y
  lassign [$second getLocation] second_x second_y
  return [expr {abs($first_x - $second_x) + abs($first_y - $second_y)}]
}

set clock_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [output_net $inst]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  lappend clock_buffers [list $inst [gate_of $inst] [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
set far_limit [expr {$::env(CTS_FAR_LOAD_LIMIT) * [$block getDbUnitsPerMicron]}]
set moves {}
foreach node $clock_buffers {
  lassign $node driver gate arrival
  foreach iterm [[output_net $driver] getITerms] {
    set load [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$load getMaster] getName]]} continue
    set present [distance $driver $load]
    if {$present <= $far_limit} continue
    set best ""
    foreach other $clock_buffers {
      lassign $other candidate candidate_gate candidate_arrival
      if {$candidate_gate ne $gate || $candidate eq $driver || $candidate eq $load} continue
      if {abs($candidate_arrival - $arrival) > 10.0} continue
      set reach [distance $candidate $load]
      if {3 * $reach > 2 * $present} continue
      if {$best eq "" || $reach < [lindex $best 1]} { set best [list $candidate $reach] }
    }
    if {$best ne ""} { lappend moves [list $iterm [lindex $best 0]] }
  }
}
foreach move $moves {
  lassign $move iterm candidate
  $iterm disconnect
  $iterm connect [output_net $candidate]
}
utl::info FLW 964 "[llength $moves] clock buffers moved to a nearer driver of their gate tree"

# Where no such driver is near, the branch buffer itself moves to the centre of its loads, so that the long wire
# carries one buffer input instead of the whole branch. Five slot leaves of tiles[4] hung 131 to 143 um from a
# branch buffer that the tree builder had placed in a channel between two twiddle SRAMs.
set relocated 0
foreach node $clock_buffers {
  set driver [lindex $node 0]
  if {![string match clkbuf_* [$driver getName]]} continue
  set loads {}
  set far 0
  foreach iterm [[output_net $driver] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    lappend loads $load
    if {[string match BUF* [[$load getMaster] getName]] && [distance $driver $load] > $far_limit} { set far 1 }
  }
  if {!$far} continue
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign [$load getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  $driver setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
  incr relocated
}
utl::info FLW 965 "$relocated branch buffers moved to the centre of their loads"

# REGISTERS ON BRANCH NETS
# The tree builder leaves a few registers on nets that also drive branch buffers, at the end of a long wire with no
# buffer of their own. In run top-route-8 u_feeder/tiles[6].u_path/word_source_data[0] hung 73 um from
# clkbuf_4_8_0_clk_regs, with 91.3 ps of slew at its clock pin at SS, and sign-off read 84.1 ps at TT against the
# limit of 60 ps. Each such register more than 30 um from its driver moves to the nearest leaf of its gate tree
# whose arrival lies within 20 ps of the mean of the leaves below that branch, if that leaf is at most half as far.
# The register tree and the gates' leaves share one gate tree, and a register that moved to a gate's leaf landed
# 95 ps early. With no such leaf the register gets a buffer of its own halfway along the wire.
proc leaves_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set children {}
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[string match BUF* [[$load getMaster] getName]]} { lappend children [output_net $load] }
    }
    if {![llength $children] && $current ne $net} { lappend leaves [driver_of $current] }
    lappend pending {*}$children
  }
  return $leaves
}

set leaf_drivers {}
foreach node $clock_buffers {
  lassign $node driver gate arrival
  set leaf 1
  set registers 0
  foreach iterm [[output_net $driver] getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set leaf 0
      break
    }
    if {[[$iterm getMTerm] getName] eq "CLK"} { incr registers }
  }
  if {$leaf && $registers} { dict set leaf_drivers [$driver getName] [list $driver $gate $arrival] }
}

set register_limit [expr {30 * [$block getDbUnitsPerMicron]}]
set register_buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set register_buffers 0
set rehung 0
foreach node $clock_buffers {
  lassign $node driver gate
  set branch [output_net $driver]
  set registers {}
  set buffers 0
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match BUF* [[$load getMaster] getName]]} {
      incr buffers
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[$load getMaster] getName]]} {
      if {[distance $driver $load] > $register_limit} { lappend registers $iterm }
    }
  }
  if {!$buffers || ![llength $registers]} continue
  set total 0.0
  set count 0
  foreach leaf [leaves_below $branch] {
    if {![dict exists $leaf_drivers [$leaf getName]]} continue
    set total [expr {$total + [lindex [dict get $leaf_drivers [$leaf getName]] 2]}]
    incr count
  }
  if {!$count} continue
  set target [expr {$total / $count}]
  foreach iterm $registers {
    set best ""
    dict for {name leaf} $leaf_drivers {
      lassign $leaf candidate candidate_gate candidate_arrival
      if {$candidate_gate ne $gate || abs($candidate_arrival - $target) > 20.0} continue
      set reach [distance $candidate [$iterm getInst]]
      if {$best eq "" || $reach < [lindex $best 1]} { set best [list $candidate $reach $candidate_arrival] }
    }
    set register [$iterm getInst]
    set present [distance $driver $register]
    if {$best ne "" && 2 * [lindex $best 1] <= $present} {
      utl::info FLW 967 [format "%s moved from %s to %s, %.1f um from its new driver, %+.1f ps from the branch's leaves" \
        [$register getName] [$branch getName] [[output_net [lindex $best 0]] getName] \
        [expr {double([lindex $best 1]) / [$block getDbUnitsPerMicron]}] [expr {[lindex $best 2] - $target}]]
      $iterm disconnect
      $iterm connect [output_net [lindex $best 0]]
      incr rehung
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    lassign [$register getLocation] register_x register_y
    incr register_buffers
    set name "register_clock_buffer_$register_buffers"
    set buffer [odb::dbInst_create $block $register_buffer_master $name]
    $buffer setLocation [expr {($driver_x + $register_x) / 2}] [expr {($driver_y + $register_y) / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $branch
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm disconnect
    $iterm connect $net
    utl::info FLW 967 [format "%s buffered on %s, %.1f um from its driver" [$register getName] [$branch getName] \
      [expr {double($present) / [$block getDbUnitsPerMicron]}]]
  }
}
utl::info FLW 968 "$rehung registers moved from branch nets to a leaf, $register_buffers buffered"
detailed_placement

