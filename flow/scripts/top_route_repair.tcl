# REPAIR ON THE GLOBAL ROUTE'S PARASITICS
# Repair before this stage works from placement parasitics, which make the long wires across the SRAM field look
# short: run top-route-6 routed with 2,321 pins over the slew limit at SS, mostly flops and hold cells driving lanes
# across the field, and its worst setup path ran through a hold cell at 531 ps of slew. Here the same repairs run on
# the global route's parasitics, each followed, as in the flow's own route stage, by detailed placement and an
# incremental global route of the nets that placement moved. The resizer itself routes the nets that it changes
# while it works.
#
# Order: slew and capacitance, a bounded setup pass, hold, then slew and capacitance again for the hold cells.
# In run top-grt-7 hold repair ran first after slew repair, with the incremental route held open across it; its worst
# endpoint (a feeder slot register whose clock leaf hangs 120 um off its branch) stayed at -125.7 ps for 650
# iterations, and the run was stopped. Each pass here has a bound of moves, so that the stage ends.
set_wire_rc -clock -layer M5

# TILE ARCS
# The tiles' views carry one table for each arc, taken from the tile's late arrivals without derate. At FF that puts
# ret_out[276] at 270.9 ps for the tile's 10 fF load, where the tile's early arrival is 263.9 ps, so with the top's
# early derate of 0.95 the view lands 7.4 ps late, and flat timing of run top-route-7 missed hold by 7.5 ps on that
# path. Repair here times the tiles' arcs at an early derate of 0.92; sign-off keeps the committed constraints, and
# flat timing checks these paths.
set tiles [get_cells -filter "ref_name == bru_tile"]
if {[llength $tiles] != 8} {
  utl::error FLW 966 "[llength $tiles] tile instances found for the tile arcs' derate, not 8"
}
set_timing_derate -early 0.92 -cell_delay $tiles

estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
sta::redirect_file_begin $::env(REPORTS_DIR)/5_1_grt_electrical_before.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Each pass ends with its own database, so that a later pass can start from it.
source [file join [file dirname [info script]] route_repair_procs.tcl]

# SLEW AND CAPACITANCE
# A margin of TOP_ROUTE_SLEW_MARGIN percent covers the detailed route's detours.
route_pass repair_design { slew_repair_pass repair_design -allow_congestion }

# SETUP
# After the slew repair, the global route's parasitics leave 528 endpoints short at SS, and a pass on the worst
# endpoint alone ended at -22.4 ps (run top-grt-8a). This pass takes every violating endpoint, without the hold cells.
route_pass repair_setup { setup_repair_pass repair_setup -allow_congestion }

# HOLD
# In run top-grt-8b this pass inserted about 2,600 delay cells, and the incremental route after their legalization
# ended with congestion and stopped the stage. The incremental routes of the passes before the whole route are let
# through, as the first route is.
route_pass repair_hold { hold_repair_pass repair_hold -allow_congestion }

# SLEW AND CAPACITANCE AGAIN
# For the hold cells, which repair_design does not see as they are placed.
route_pass repair_design_2 { slew_repair_pass repair_design_2 -allow_congestion }

# WHOLE ROUTE
# The incremental route leaves the congestion that it meets beside the changed nets (run top-grt-8c ended there), so
# the repaired netlist is routed once more as a whole, with the stage's own rip-up iterations. This is the route that
# the detailed route takes, so it and every route after it stop the stage if they end with overflow.
set ::route_overflow_judged 1
route_pass whole {
  global_route {*}$::env(GLOBAL_ROUTE_ARGS) \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_repaired.rpt
  estimate_parasitics -global_routing
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  write_db $::env(RESULTS_DIR)/5_1_grt_whole.odb
}

# REPAIR AFTER THE WHOLE ROUTE
source [file join [file dirname [info script]] top_route_repair_after.tcl]
