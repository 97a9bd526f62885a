# DETAILED ROUTE
# With the router's own sequence of passes the top's detailed route took more than 5.5 h at 12 threads. It runs in
# one part by default. It can also run in parts, each of which ends at a pass boundary and writes its database, so
# that a session can end between two parts.
#   whole  routes the global route (5_1_grt.odb) in the sequence of passes below, repairs antennas as the flow's
#          own step does and writes 5_2_route.odb.
#   first  routes the global route for TOP_DETAIL_ROUTE_END_ITERATION + 1 passes (the bound counts from 0) and writes
#          TOP_DETAIL_ROUTE_TO.
#   next   goes on from TOP_DETAIL_ROUTE_FROM for TOP_DETAIL_ROUTE_END_ITERATION + 1 passes and writes
#          TOP_DETAIL_ROUTE_TO.
#   last   goes on from TOP_DETAIL_ROUTE_FROM until the route is clean, repairs antennas as whole does and writes
#          5_2_route.odb.
# The parts after the first reuse the access points that the first part's pin access stored in the database
# (-no_pin_access).
#
# CLOCK RULE FOR THE DETAILED ROUTE
# The route stage (top_route_prep.tcl) gives the clock nets that drive no register the rule clock_upper, double
# width and spacing on M4 to M7, so that the global route leaves those nets room. In the detailed route the double
# width on M4 and M5 made most of the extra violations: after the first pass of run top-route-13, 4,540 RECTONLY and
# 2,849 spacing violations on M4 and 2,531 and 3,466 on M5 named a clock net, against 53 and 196 on M6 and 3 and
# 39 on M7 (the router's report, which lists at most 10,000 a type). The whole and first parts therefore move those
# nets to clock_upper_route: double spacing on M4 to M7, double width only on M6 and M7. The global route's guides,
# made for the wider rule, still hold the narrower wires.
source $::env(SCRIPTS_DIR)/load.tcl
set part $::env(TOP_DETAIL_ROUTE_PART)
if {$part eq "last" || $part eq "whole"} {
  set report $::env(REPORTS_DIR)/5_route_drc.rpt
} else {
  set report $::env(REPORTS_DIR)/[file rootname $::env(TOP_DETAIL_ROUTE_TO)]_drc.rpt
}
set arguments [list -output_drc $report -output_maze $::env(RESULTS_DIR)/maze.log -verbose 1 -drc_report_iter_step 5]
if {$part eq "first" || $part eq "whole"} {
  load_design 5_1_grt.odb 5_1_grt.sdc
  if {![grt::have_routes]} {
    error "top_detail_route: 5_1_grt.odb holds no global route"
  }
  set block [ord::get_db_block]
  set wide_rule [$block findNonDefaultRule clock_upper]
  if {$wide_rule eq "NULL"} {
    error "top_detail_route: 5_1_grt.odb holds no rule clock_upper"
  }
  create_ndr -name clock_upper_route -spacing {M4:M7 *2} -width {M6:M7 *2}
  set route_rule [$block findNonDefaultRule clock_upper_route]
  set moved_nets 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $wide_rule} {
      $net setNonDefaultRule $route_rule
      incr moved_nets
    }
  }
  if {$moved_nets == 0} {
    error "top_detail_route: no net carries the rule clock_upper"
  }
  puts "top_detail_route: $moved_nets clock nets moved from clock_upper to clock_upper_route"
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

if {$part eq "first" || $part eq "next"} {
  detailed_route {*}$arguments -droute_end_iter $::env(TOP_DETAIL_ROUTE_END_ITERATION)
  orfs_write_db $::env(RESULTS_DIR)/$::env(TOP_DETAIL_ROUTE_TO)
} else {
  if {$part eq "last"} {
    detailed_route {*}$arguments -droute_end_iter 64
  } else {

    # PASSES
    # The router's own sequence follows its first pass with two more that rip up and route every net again. In run
    # top-route-14 at 12 threads those took 2 h 27 min and more than 1 h 10 min after a first pass of 1 h 46 min. The
    # whole part therefore runs the router one pass at a time: the first pass as the router's own, then the router's
    # own table from its fourth pass on, whose repair passes rip up only the nets of a violation in each region. On
    # the tile's global route (run tile-route-steps-1) this was clean after 7 passes and 143 min of processor time,
    # against 160 min for the router's own sequence. Each row gives the region size in gcells, its offset, the maze
    # iterations, the DRC, marker and fixed-shape costs, the marker decay, the rip-up mode (0 nets of a violation,
    # 1 every net, 2 nets near a violation) and whether the route follows its guides.
    set shape_cost 8
    set marker_cost 32
    set passes [list \
      [list 7 0 3 $shape_cost 0 $shape_cost 0.950 1 1]]
    foreach {size offset maze_end drc_scale marker_scale fixed_scale decay mode} {
      7  0  8  1  1   2 0.950 0    7 -1  8  1  1   2 0.950 0    7 -2  8  1  1   2 0.950 0    7 -3  8  1  1   2 0.950 0
      7 -4  8  1  1   2 0.950 0    7 -5  8  1  1   2 0.950 0    7 -6  8  1  1   2 0.950 0    7  0  8  2  1   3 0.950 0
      7 -1  8  2  1   3 0.950 0    7 -2  8  2  1   3 0.950 0    7 -3  8  2  1   3 0.950 0    7 -4  8  2  1   3 0.950 0
      7 -5  8  2  1   4 0.950 0    7 -6  8  2  1   4 0.950 0    7 -3  8  1  1   4 0.950 1    7  0  8  4  1   4 0.950 0
      7 -1  8  4  1   4 0.950 0    7 -2  8  4  1  10 0.950 0    7 -3  8  4  1  10 0.950 0    7 -4  8  4  1  10 0.950 0
      7 -5  8  1  1  10 0.950 2    7 -6  8  4  1  10 0.950 0    5 -2  8  1  1  10 0.950 1    7  0  8  8  2  10 0.950 0
      7 -1  8  8  2  10 0.950 0    7 -2  8  8  2  10 0.950 0    7 -3  8  8  2  10 0.950 0    7 -4  8  1  1  50 0.950 2
      7 -5  8  8  2  50 0.950 0    7 -6  8  8  2  50 0.950 0    3 -1  8  1  1  50 0.950 1    7  0  8 16  4  50 0.950 0
      7 -1  8 16  4  50 0.950 0    7 -2  8 16  4  50 0.950 0    7 -3  8  1  1  50 0.950 2    7 -4  8 16  4  50 0.950 0
      7 -5  8 16  4  50 0.950 0    7 -6  8 16  4 100 0.990 0    3 -2  8  1  1 100 0.990 1    7  0 16 16  4 100 0.990 0
      7 -1 16 16  4 100 0.990 0    7 -2 16  1  1 100 0.990 2    7 -3 16 16  4 100 0.990 0    7 -4 16 16  4 100 0.990 0
      7 -5 16 16  4 100 0.990 0    7 -6 16 16  4 100 0.990 0    3  0  8  1  1 100 0.990 1    7  0 32 32  8 100 0.999 0
      7 -1 32  1  1 100 0.999 2    7 -2 32 32  8 100 0.999 0    7 -3 32 32  8 100 0.999 0    7 -4 32 32  8 100 0.999 0
      7 -5 32 32  8 100 0.999 0    7 -6 32 32  8 100 0.999 0    3 -1  8  1  1 100 0.999 1    7  0 64  1  1 100 0.999 2
      7 -1 64 64 16 100 0.999 0    7 -2 64 64 16 100 0.999 0    7 -3 64 64 16 100 0.999 0    7 -4 64 64 16 100 0.999 0
      7 -5 64 64 16 100 0.999 0    7 -6 64 64 16 100 0.999 0
    } {
      lappend passes [list $size $offset $maze_end [expr {$drc_scale * $shape_cost}] \
        [expr {$marker_scale * $marker_cost}] [expr {$fixed_scale * $shape_cost}] $decay $mode 0]
    }

    detailed_route {*}$arguments -single_step_dr
    set pass_count 0
    foreach pass $passes {
      drt::step_dr {*}$pass
      incr pass_count
      if {[drt::detailed_route_num_drvs] == 0} {
        break
      }
    }
    drt::step_end
    puts "top_detail_route: [drt::detailed_route_num_drvs] violations after $pass_count passes"
  }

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
