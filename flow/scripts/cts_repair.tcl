set block [ord::get_db_block]

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# FAR CLOCK LOADS
# A clock buffer more than 80 um from its driver moves to the nearest buffer of the same gate tree whose output
# arrives within 10 ps of its driver's, if that one is at most two thirds as far. The tree builder leaves such
# buffers where a branch must reach around the SRAM field, and the estimate at this stage makes light of the wire:
# in run top-route-6 one slot leaf 120 um from its branch clocked six registers 230 ps after their launch at FF.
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
set far_limit [expr {80 * [$block getDbUnitsPerMicron]}]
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
detailed_placement

# TILE CLOCK TRUNK
if {[llength $::tile_clocks]} {
  source [file join [file dirname [info script]] tile_clock_trunk.tcl]
}

# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pin, fed from a leaf buffer of registers or clock gates that
# is fed from its own clock net through buffers alone. Among the leaves within 100 um of the pin it takes the one
# whose arrival, with the SRAM's buffer, is nearest the registers' mean, so that the SRAMs are clocked with the logic
# around them; with none that close, it takes the nearest. In run top-cts-1 the SRAMs shared leaves without such a
# buffer, and their clock pins saw slews of over 1 ns.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [output_net $inst]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF|ICG)} [[[$load getInst] getMaster] getName]]} { set leaf 1; break }
  }
  if {!$leaf} continue
  set upstream $inst
  set root NULL
  while {$upstream ne "NULL" && [string match BUF* [[$upstream getMaster] getName]]} {
    set root [[$upstream findITerm A] getNet]
    set upstream [driver_of $root]
  }
  if {$upstream ne "NULL"} continue
  if {[catch { get_property [get_pins [$inst getName]/Y] arrival_max_rise } arrival]} continue
  lappend leaves [list $inst $output $root $arrival]
}
set register_pins {}
foreach pin [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "direction == input"] {
  if {[get_property $pin is_clock]} { lappend register_pins $pin }
}
set target 0.0
foreach pin $register_pins { set target [expr {$target + [get_property $pin arrival_max_rise]}] }
set target [expr {$target / [llength $register_pins]}]
set reach [expr {100 * [$block getDbUnitsPerMicron]}]
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set sram_buffer_delay 20.0

foreach {iterm root} $::sram_clocks {
  set sram [$iterm getInst]
  set box [$iterm getBBox]
  set sram_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set sram_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst output leaf_root arrival
    if {$leaf_root ne $root} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $output] }
    if {$distance > $reach} continue
    set error [expr {abs($arrival + $sram_buffer_delay - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} { set best [list $error $output] }
  }
  if {$best eq ""} { set best $nearest }
  # A gated clock with few registers gets no buffer of its own, and the SRAM then goes back on that net.
  if {$best eq ""} {
    utl::info FLW 930 "no register leaf of the clock tree for [$sram getName], which stays on [$root getName]"
    $iterm connect $root
    continue
  }
  set name [string map {/ _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master "${name}_clock_buffer"]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $best 1]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}

# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
# read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BRU_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
# The kit's delay cells are barred with the other weak cells, but they give hold repair two to three times the delay
# of a buffer for the same area.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

# CLOCK SPREAD
source [file join [file dirname [info script]] clock_spread.tcl]
