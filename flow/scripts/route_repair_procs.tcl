# Shared by the route stage's repair passes (top_route_repair.tcl, top_route_repair_after.tcl).
# After a repair, as in the flow's own route stage: detailed placement of the cells that the repair added or moved,
# an incremental global route of the nets that placement moved, and a database of the pass, so that a later pass
# can start from it. CONGESTION is empty or -allow_congestion.
proc place_and_route_moved {name {congestion ""}} {
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  global_route -end_incremental {*}$congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_${name}.rpt
  global_connect
  estimate_parasitics -global_routing
  write_db $::env(RESULTS_DIR)/5_1_grt_${name}.odb
}

# A pass runs unless the stage resumes from a later one. With ::route_resume_after set to a pass's name, that pass
# and the ones before it are skipped, since its database holds their work (route_repair_resume.tcl).
proc route_pass {name body} {
  if {[info exists ::route_resume_after]} {
    if {$name eq $::route_resume_after} { unset ::route_resume_after }
    return
  }
  uplevel 1 $body
}

# The repair passes that the stage runs before and after its whole route.
proc slew_repair_pass {name args} {
  repair_design -slew_margin $::env(TOP_ROUTE_SLEW_MARGIN) -cap_margin $::env(TOP_ROUTE_SLEW_MARGIN) -verbose
  place_and_route_moved $name {*}$args
}

proc setup_repair_pass {name args} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations $::env(TOP_ROUTE_REPAIR_ITERATIONS) -verbose
  place_and_route_moved $name {*}$args
}

# The kit's delay cells are barred with the other weak cells, but they give hold repair two to three times the delay
# of a buffer for the same area.
proc hold_repair_pass {name args} {
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations $::env(TOP_ROUTE_HOLD_ITERATIONS) \
    -verbose
  place_and_route_moved $name {*}$args
  hold_delay_cells $name {*}$args
  set_dont_use $::env(DONT_USE_CELLS)
}

# The resizer can leave a few hold endpoints that it retries without gain (RSZ-0064). Each such endpoint with 80 ps
# of setup slack gets a delay cell of its own in front of its pin, in up to four rounds. Each round is legalized and
# routed before the parasitics are estimated again, because a cell that moves after estimate_parasitics stops the
# next incremental route with EST-0104.
proc hold_delay_cells {name args} {
  set master [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
  set dbu [[ord::get_db_block] getDefUnits]
  set added 0
  for {set round 0} {$round < 4} {incr round} {
    # A later path search frees these paths, so the endpoints are taken first.
    set ends {}
    foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 500 -endpoint_path_count 1] {
      lappend ends [get_property $path endpoint]
    }
    set pins {}
    foreach pin $ends {
      if {[catch { get_cells -of_objects $pin } cell] || $cell eq ""} continue
      set setup_path [find_timing_paths -to $pin -path_delay max]
      if {$setup_path eq "" || [get_property $setup_path slack] < 80.0} continue
      lappend pins $pin
    }
    if {![llength $pins]} break
    global_route -start_incremental
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell $master -load_pins $pin -location [list [expr {double($x) / $dbu}] \
        [expr {double($y) / $dbu}]] -buffer_name ${name}_delay_$added -net_name ${name}_delay_${added}_net
      incr added
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental {*}$args \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_post_${name}_delay.rpt
    global_connect
    estimate_parasitics -global_routing
  }
  utl::info FLW 967 "$added delay cells in front of hold endpoints that the resizer left"
  report_worst_slack -min -digits 1
  if {$added} {
    write_db $::env(RESULTS_DIR)/5_1_grt_${name}.odb
  }
}
