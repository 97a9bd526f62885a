# Worst setup and hold paths on a written global route, with its parasitics (make's run target: RUN_SCRIPT=this file).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
puts "have routes: [grt::have_routes]"
set_wire_rc -clock -layer M5
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 > $::env(REPORTS_DIR)/probe_setup_end.rpt
report_checks -path_delay max -group_path_count 8 -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS_DIR)/probe_setup_paths.rpt
report_checks -path_delay min -group_path_count 400 -endpoint_path_count 1 -format end -digits 1 > $::env(REPORTS_DIR)/probe_hold_end.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap input_pins fanout} -digits 1 > $::env(REPORTS_DIR)/probe_hold_paths.rpt
