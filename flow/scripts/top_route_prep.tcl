# The top's step before its global route: the layer adjustments of both levels, then timing repair in this session.
source [file join [file dirname [info script]] route_layers.tcl]

# CONGESTION GATE
# The first global route and the incremental routes of the repairs before the whole route only give the repairs
# their parasitics, so they let congestion through, the flow's own incremental route after the first route among
# them. The whole route sets ::route_overflow_judged, and from then on every route is one that the detailed route
# takes, so a route that ends with overflow stops the stage (GRT-0116).
if {![llength [info procs tool_global_route]]} {
  rename global_route tool_global_route
  proc global_route {args} {
    if {![info exists ::route_overflow_judged] && "-start_incremental" ni $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list tool_global_route {*}$args]
  }
}

# TIMING REPAIR
# Repair after the tree runs in the tree's own session, after the trunk and the SRAM clock buffers are built there.
# This second pass runs in the session that has read the written database and constraints, and repairs setup and
# then hold again before the route. In run top-cts-4 the tree's session timed with constraints whose crossing
# exceptions had lost their flops (see CROSSINGS in the top's constraints): it chased -722 ps on a path bounded by a
# broken exception, and left hold at -92.7 ps and setup at -304.2 ps on the paths that the fixed constraints time.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

# SLEW AND CAPACITANCE
# The route stage's slew repair routes each net that it changes again while it works. At the 40% margin it had
# repaired 2,298 nets in its first two hours in run top-grt-12 and was still going. The same repair on placement
# parasitics takes the bulk of those nets first, and the route stage then repairs what its own parasitics add.
repair_design -slew_margin $::env(TOP_ROUTE_SLEW_MARGIN) -cap_margin $::env(TOP_ROUTE_SLEW_MARGIN) -verbose

# SETUP AND HOLD
# The first try of this pass (run top-grt-4) brought setup from -304.2 to -126.5 ps and its total from -123,389 to
# -33,478 ps in 570 iterations, then went on without gain past 1,900 and was stopped. The bound of 600 iterations
# given here did not stop the second try (run top-grt-5): it ran 2,041 iterations in about 20 minutes and ended at
# -47.3 ps on 136 endpoints, and hold repair after it left setup at -97.3 ps.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 600 -verbose
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# UPPER CLOCK NETS
# The global route takes clock nets like signal nets. In run top-grt-13 the upper nets of the feeder's slot trees,
# which cross the SRAM field, climbed through the columns beside the spine in one-gcell steps between M4 and M7, and
# 64 clock nets lost more than 15 ps from driver to sink at SS (103.3 ps on one). Double width and spacing on M4 to
# M7 for every clock net that drives no register brought that to 26 nets and 33.3 ps on the same netlist.
create_ndr -name clock_upper -spacing {M4:M7 *2} -width {M4:M7 *2}
set clock_rule [[ord::get_db_block] findNonDefaultRule clock_upper]
set upper_nets 0
foreach cell [get_cells -filter "ref_name =~ BUF* || ref_name =~ INV* || ref_name =~ ICG* || ref_name =~ HB*"] {
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  if {$net eq ""} continue
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set leaf 1
      break
    }
  }
  if {$leaf} continue
  $db_net setNonDefaultRule $clock_rule
  incr upper_nets
}
puts "clock_upper rule on $upper_nets clock nets"

