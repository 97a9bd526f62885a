# The route stage's repairs (top_route_repair.tcl) resumed after one of their passes, from the database that the
# pass wrote, when a session ended inside the stage (make's run target: RUN_SCRIPT=this file,
# ROUTE_RESUME_AFTER=the pass's name, such as repair_setup or whole). It writes 5_1_grt.odb and 5_1_grt.sdc as the
# stage does.
source $::env(SCRIPTS_DIR)/load.tcl
set from $::env(ROUTE_RESUME_AFTER)
load_design 5_1_grt_${from}.odb 4_cts.sdc
if {![grt::have_routes]} {
  error "route_repair_resume: 5_1_grt_${from}.odb holds no global route"
}
source [file join [file dirname [info script]] route_layers.tcl]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]

# The resizer legalizes each cell that it inserts with the detailed placer, whose grid only a detailed placement
# sets up (without it insert_buffer stops in dpl::Opendp::pointOffMacro). The written placement is legal, so no
# cell moves.
detailed_placement

set ::route_resume_after $from
source [file join [file dirname [info script]] top_route_repair.tcl]
if {[info exists ::route_resume_after]} {
  error "route_repair_resume: no pass is named $from"
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
