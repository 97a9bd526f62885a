# DETAILED ROUTE IN TWO PARTS
# The top's detailed route takes 3 to 6 h at 12 threads, which does not fit into one working session beside the
# route stage or sign-off. Part first runs the router's passes up to TOP_DETAIL_ROUTE_FIRST_END_ITERATION (counted
# from 0) on the global route and writes 5_2_route_first.odb. Part rest goes on from that database. The router keeps
# the wires that it finds, leaves routed nets alone in its first three passes and from then on rips up around the
# violations, as it did from 13 violations to none on the flow's own small ASAP7 example. The rest then follows the
# flow's own step (antennas, unrouted nets) and writes 5_2_route.odb.
source $::env(SCRIPTS_DIR)/load.tcl
set part $::env(TOP_DETAIL_ROUTE_PART)
if {$part eq "first"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  if {![grt::have_routes]} {
    error "top_detail_route: 5_1_grt.odb holds no global route"
  }
} elseif {$part eq "rest"} {
  load_design 5_2_route_first.odb 5_1_grt.sdc
} else {
  error "top_detail_route: no part named $part"
}
set_propagated_clock [all_clocks]

set arguments [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -verbose 1 -drc_report_iter_step 5]

if {$part eq "first"} {
  detailed_route {*}$arguments -droute_end_iter $::env(TOP_DETAIL_ROUTE_FIRST_END_ITERATION)
  orfs_write_db $::env(RESULTS_DIR)/5_2_route_first.odb
} else {
  detailed_route {*}$arguments -droute_end_iter 64

  # ANTENNAS
  set rounds 0
  if {[repair_antennas]} {
    detailed_route {*}$arguments
  }
  while {[check_antennas] && $rounds < 4} {
    repair_antennas
    detailed_route {*}$arguments
    incr rounds
  }
  check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log

  if {![design_is_routed]} {
    error "top_detail_route: the design has unrouted nets"
  }
  report_design_area
  orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
}
