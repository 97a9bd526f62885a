# DETAILED ROUTE IN PARTS
# The top's detailed route with the clock rule takes more than 6 h at 12 threads, more than one working session
# holds beside fill, GDS and sign-off. It therefore runs in parts, each of which ends at a pass boundary and writes
# its database, so that a session can end between two parts.
#   first  routes the global route (5_1_grt.odb) for TOP_DETAIL_ROUTE_END_ITERATION + 1 passes (the bound counts
#          from 0) and writes TOP_DETAIL_ROUTE_TO.
#   next   goes on from TOP_DETAIL_ROUTE_FROM for TOP_DETAIL_ROUTE_END_ITERATION + 1 passes and writes
#          TOP_DETAIL_ROUTE_TO.
#   last   goes on from TOP_DETAIL_ROUTE_FROM until the route is clean, repairs antennas as the flow's own step does
#          and writes 5_2_route.odb.
# The parts after the first reuse the access points that the first part's pin access stored in the database
# (-no_pin_access).
source $::env(SCRIPTS_DIR)/load.tcl
set part $::env(TOP_DETAIL_ROUTE_PART)
if {$part eq "last"} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
} else {
  set report $::env(REPORTS_DIR)/[file rootname $::env(TOP_DETAIL_ROUTE_TO)]_drc.rpt
}
set arguments [list -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]
if {$part eq "first"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  if {![grt::have_routes]} {
    error "top_detail_route: 5_1_grt.odb holds no global route"
  }
} elseif {$part eq "next" || $part eq "last"} {
  load_design $::env(TOP_DETAIL_ROUTE_FROM) 5_1_grt.sdc
  lappend arguments -no_pin_access

  # PINS ACROSS THE FIRST PASS'S WORKER GRID
  # On a routed database the router's first three passes only route nets without wires, in workers of 7 by 7 gcells
  # from the die's corner. Such a pass stopped with DRT-1231 (u_decomposer/port_lane[53] D has no access point) in
  # runs top-route-11 and top-route-13, with and without pin access: that pin's M2 shape crosses the worker
  # boundary at x = 127.68 um, and its access points lie on the other side from the wire that reaches it. The
  # wires of every net with a pin on such a boundary are therefore removed, and the router routes those nets again
  # from their guides.
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set bounds {}
  foreach axis [list [$grid getGridX] [$grid getGridY]] {
    set lines {}
    for {set i 7} {$i < [llength $axis]} {incr i 7} {
      lappend lines [lindex $axis $i]
    }
    lappend bounds $lines
  }
  proc crosses_bound {low high lines} {
    foreach line $lines {
      if {$line > $high} {
        return 0
      }
      if {$line >= $low} {
        return 1
      }
    }
    return 0
  }
  set cut_nets 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      if {[crosses_bound [$box xMin] [$box xMax] [lindex $bounds 0]]
          || [crosses_bound [$box yMin] [$box yMax] [lindex $bounds 1]]} {
        odb::dbWire_destroy [$net getWire]
        incr cut_nets
        break
      }
    }
  }
  puts "top_detail_route: wires removed from $cut_nets nets with a pin on a worker boundary"
} else {
  error "top_detail_route: no part named $part"
}
set_propagated_clock [all_clocks]

if {$part ne "last"} {
  detailed_route {*}$arguments -droute_end_iter $::env(TOP_DETAIL_ROUTE_END_ITERATION)
  orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_DETAIL_ROUTE_TO)
} else {
  detailed_route {*}$arguments -droute_end_iter 64

  # ANTENNAS, as the flow's own step repairs them
  set rounds 1
  if {[repair_antennas]} {
    detailed_route {*}$arguments
  }
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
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
