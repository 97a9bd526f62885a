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
if {[info exists ::env(CTS_FAR_LOAD_LIMIT)]} {
  source [file join [file dirname [info script]] cts_far_loads.tcl]
}

# TILE CLOCK TRUNK
if {[llength $::tile_clocks]} {
  source [file join [file dirname [info script]] tile_clock_trunk.tcl]
}

# SRAM CLOCKS
# Each SRAM gets a buffer of its own beside its clock pin, fed from a leaf buffer of registers or clock gates that
# is fed from its own clock net through buffers alone. Among the leaves within 100 um of the pin that feed fewer than
# two SRAM buffers, it takes the nearest whose arrival, with the SRAM's buffer, lies within 20 ps of the registers'
# mean, so that the SRAMs are clocked with the logic around them, and with none that close in time the one nearest
# the mean. With no leaf within 100 um it takes the nearest leaf with room, and with none with room the nearest leaf.
# The arrivals are read before the SRAM's buffer is connected and leave out the wire to it, so of the leaves close
# enough in time the nearest is taken. In run top-cts-1 the SRAMs shared leaves without such a buffer, and their
# clock pins saw slews of over 1 ns.
#
# Before the bound of two, nine SRAMs in run top-cts-15 (u_bank_3 to u_bank_7, both key ring SRAMs and two twiddle
# tables) took the same leaf, delaynet_127_clk, with buffers up to 97 um from its driver. Its wire took 110 ps to the
# farthest buffer on the first global route of run top-grt-17 and 235 ps after the whole route, so those SRAMs were
# clocked about 250 ps after the registers at FF and hold at their inputs fell to -173.8 ps. The north row's clock
# pins face the north edge, 46 um or more from any leaf, so the reach stays at 100 um: at 60 um, u_bank_14 and
# u_bank_15 fell back to a leaf 191 ps from the mean.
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
set microns [$block getDbUnitsPerMicron]
set reach [expr {100 * $microns}]
set sram_leaf_limit 2
set sram_leaf_tolerance 20.0
set sram_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set sram_buffer_delay 20.0
set leaf_srams [dict create]

foreach {iterm root} $::sram_clocks {
  set sram [$iterm getInst]
  set box [$iterm getBBox]
  set sram_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set sram_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest_full ""
  set nearest ""
  set close ""
  set best ""
  foreach leaf $leaves {
    lassign $leaf inst output leaf_root arrival
    if {$leaf_root ne $root} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    set error [expr {abs($arrival + $sram_buffer_delay - $target)}]
    set candidate [list $error $distance $output]
    if {$nearest_full eq "" || $distance < [lindex $nearest_full 1]} { set nearest_full $candidate }
    if {[dict exists $leaf_srams [$output getName]] && [dict get $leaf_srams [$output getName]] >= $sram_leaf_limit} continue
    if {$nearest eq "" || $distance < [lindex $nearest 1]} { set nearest $candidate }
    if {$distance > $reach} continue
    if {$error <= $sram_leaf_tolerance} {
      if {$close eq "" || $distance < [lindex $close 1]} { set close $candidate }
    }
    if {$best eq "" || $error < [lindex $best 0]} { set best $candidate }
  }
  if {$close ne ""} { set best $close }
  if {$best eq ""} { set best $nearest }
  if {$best eq ""} { set best $nearest_full }
  # A gated clock with few registers gets no buffer of its own, and the SRAM then goes back on that net.
  if {$best eq ""} {
    utl::info FLW 930 "no register leaf of the clock tree for [$sram getName], which stays on [$root getName]"
    $iterm connect $root
    continue
  }
  lassign $best error distance leaf_net
  dict incr leaf_srams [$leaf_net getName]
  utl::info FLW 937 [format "SRAM %s on %s, %.1f um from its driver, %.1f ps from the registers' mean" \
    [$sram getName] [$leaf_net getName] [expr {double($distance) / $microns}] $error]
  set name [string map {/ _} [$sram getName]]
  set buffer [odb::dbInst_create $block $sram_buffer_master "${name}_clock_buffer"]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $leaf_net
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
}

# PORT REGISTERS
if {[info exists ::env(CLOCK_PORT_BALANCE)]} {
  source [file join [file dirname [info script]] port_clock_balance.tcl]
}

# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only once the tree is built, so the constraints are
# read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(BRU_SDC_FILE)
# The tiles' clock-to-output arcs, as in top_route_repair.tcl.
set tiles [get_cells -quiet -filter "ref_name == bru_tile"]
if {[llength $tiles]} {
  set_timing_derate -early 0.92 -cell_delay $tiles
}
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
if {[info exists ::env(CTS_FAR_LOAD_LIMIT)]} {
  source [file join [file dirname [info script]] clock_spread.tcl]
}
