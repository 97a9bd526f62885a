set corner [lindex $::env(CORNERS) 0]
set block $::env(VIEW_BLOCK)

# LIBRARIES AND NETLISTS
# The tiles are linked from their own netlist and parasitics, never from their timing views. A tile's view has
# slew-independent setup arcs, taken with an ideal edge at its pins, and the top drives the reset pin of the first
# tile in each row with a slow edge (97 ps at u_tile_north_0 at SS). Written from the tiles' views, the top's view
# of run top-route-6 put the setup of rst_n and test_mode 21.0 to 23.5 ps below flat timing, at the reset register
# of u_tile_north_0's row bus.
foreach file $::env([string toupper $corner]_LIB_FILES) {
  if {![string match "*/${block}_*.lib" $file]} { read_liberty $file }
}
read_verilog $::env(RESULTS_DIR)/6_final.v
read_verilog $::env(VIEW_BLOCK_NETLIST)
link_design $::env(DESIGN_NAME)
set blocks [get_cells -filter "ref_name == $block" *]

read_spef $::env(RESULTS_DIR)/6_final.spef
foreach instance $blocks {
  read_spef -path [get_full_name $instance] $::env(VIEW_BLOCK_PARASITICS)
}

# TIMING VIEW
# The constraints leave out their driving cells, as in write_views.tcl.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc $::env(BRU_SDC_FILE)
set_drive 0 [all_inputs]
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_timing_model $lib

# CLOCK INSERTION
# As in write_views.tcl, the mean arrival at the top's own registers, without those inside the tiles, taken before
# the derates are removed below.
source [file join [file dirname [info script]] view_clock_path.tcl]
write_clock_tree_path $lib [mean_register_arrival [lmap instance $blocks { string cat [get_full_name $instance] / }]]

# OUTPUT TABLES
# write_timing_model times each output without its load and then moves the load onto the driving cell's pin, which
# leaves out the routed wire between that cell and the port. Some output buffers sit up to 111 ps of wire from their
# ports (ct_out_data[8]), and the view of run top-route-6 was up to 20.5 ps early at the constraints' 10 fF. Each
# clock-to-output table is therefore moved by a constant, so that it gives the arrival and slew measured at the port
# under the constraints' load, and keeps the driving cell's slope. A sweep of set_load is no way to the slope: on the
# tile's fwd_out[274], OpenSTA gives the same arrival for every load up to 10 fF and a lower one at 20 fF.
unset_timing_derate
set sources [all_registers -clock_pins]
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ fakeram*"]] {
  if {[get_property $pin is_clock]} { lappend sources $pin }
}
set measured [dict create]
foreach transition {rise fall} {
  foreach end [find_timing_paths -from $sources -${transition}_to [all_outputs] -path_delay max \
                 -group_path_count 1000000 -endpoint_path_count 4] {
    set port [get_full_name [get_property $end endpoint]]
    set key [list $port [get_full_name [get_property $end startpoint_clock]] $transition]
    set arrival [expr {[$end data_arrival_time] * 1e12}]
    if {![dict exists $measured $key] || $arrival > [dict get $measured $key]} {
      dict set measured $key $arrival
    }
  }
}
set loads [dict create]
set slews [dict create]
foreach port [all_outputs] {
  set name [get_full_name $port]
  dict set loads $name [expr {([sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]) * 1e15}]
  foreach transition {rise fall} { dict set slews $name $transition [get_property $port slew_max_$transition] }
}

proc lookup {index values load} {
  set last [expr {[llength $index] - 1}]
  set low 0
  while {$low < $last - 1 && $load > [lindex $index $low+1]} { incr low }
  set high [expr {min($low + 1, $last)}]
  if {$high == $low} { return [lindex $values $low] }
  lassign [lrange $index $low $high] x0 x1
  lassign [lrange $values $low $high] y0 y1
  return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set clocks [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { dict set clocks [get_full_name $source] [get_full_name $clock] }
}
set file [open $lib]
set lines [split [read $file] "\n"]
close $file
set text ""
set pin ""
set related ""
set key ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set related ""
  } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
  } elseif {[regexp {^\s*capacitance : ([-0-9.]+);} $line -> capacitance]} {
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
    set transition [expr {[string match *rise* $table] ? "rise" : "fall"}]
    set key [list $pin [expr {[dict exists $clocks $related] ? [dict get $clocks $related] : ""}] $transition]
    if {![dict exists $measured $key]} { set key "" }
  } elseif {$key ne "" && [regexp {^\s*index_1\("([^"]*)"\)} $line -> index]} {
    set index [split [string map {" " ""} $index] ,]
  } elseif {$key ne "" && [regexp {^(\s*)values\("([^"]*)"\)(.*)$} $line -> indent values rest]} {
    set values [split [string map {" " ""} $values] ,]
    set target [expr {[string match cell_* $table] ? [dict get $measured $key] : [dict get $slews $pin $transition]}]
    set shift [expr {$target - [lookup $index $values [expr {$capacitance + [dict get $loads $pin]}]]}]
    set line "${indent}values(\"[join [lmap value $values { format %.5f [expr {$value + $shift}] }] ,]\")$rest"
    set key ""
  }
  append text $line "\n"
}
set file [open $lib w]
puts -nonewline $file [string range $text 0 end-1]
close $file
