# The route stage's last repair pass (top_route_repair_after.tcl) alone, on a global route written after the stage's
# whole route (make's run target: RUN_SCRIPT=this file). It writes 5_1_grt.odb again; the written route that it
# starts from is kept as 5_1_grt_whole.odb.
source $::env(SCRIPTS_DIR)/load.tcl
file copy -force $::env(RESULTS_DIR)/5_1_grt.odb $::env(RESULTS_DIR)/5_1_grt_whole.odb
load_design 5_1_grt_whole.odb 5_1_grt.sdc
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {![grt::have_routes]} {
  error "route_repair_after_only: 5_1_grt_whole.odb holds no global route"
}
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
set_dont_use $::env(DONT_USE_CELLS)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source [file join [file dirname [info script]] top_route_repair_after.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
