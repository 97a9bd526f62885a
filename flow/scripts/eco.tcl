source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_source.odb 6_0_eco_source.sdc
set block [ord::get_db_block]

# TIMING
set ::clock_tree_built 1
read_sdc $::env(BRU_SDC_FILE)
set_propagated_clock [all_clocks]
# Sign-off's own extraction of the routed database, one file for each corner, so that repair sees what sign-off
# judges.
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner [string map [list CORNER $name] $::env(ECO_PARASITICS)]
}

proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]@[[$iterm getInst] getLocation]"
  }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
  return [lsort $pins]
}

set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

# REPAIR
# Routing raised some slews over the limit and took a few picoseconds from the tightest paths. Repair aims under
# the limits by the same margin as the flow, and the fillers make room for the new cells.
remove_fillers
global_route -start_incremental

# Sign-off holds every clock pin to 60 ps of slew at the typical corner, about 65 ps at the slow one, which the tree
# builder does not know. The buffer that drives a clock pin over 55 ps at the slow corner is sized up.
set clock_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set resized {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
  if {![get_property $pin is_clock] || [get_property $pin slew_max_rise] <= 55.0} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    if {![$iterm isOutputSignal] || ![string match BUF* [[$driver getMaster] getName]]} continue
    if {[$driver getMaster] eq $clock_buffer || [$driver getName] in $resized} continue
    $driver swapMaster $clock_buffer
    lappend resized [$driver getName]
  }
}
utl::info FLW 971 "[llength $resized] clock buffers sized up: $resized"
# Sign-off holds every pin to 320 ps of slew, below the limits of some cells' Liberty pins, and its setup slack
# came out up to 40 ps below this session's after round one, so repair keeps a margin of 40 ps.
set_max_transition 320 [current_design]
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin 10
repair_timing -setup -setup_margin 40 -skip_pin_swap
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# Wires of every net whose pins changed or moved are removed, so that the router routes them again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 970 "$rerouted nets to route again"
global_route -end_incremental

# ROUTE AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
