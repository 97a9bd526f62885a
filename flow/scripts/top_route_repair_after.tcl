# REPAIR AFTER THE WHOLE ROUTE
# The whole route gives back part of what the passes before it gained. In run top-grt-9 the setup pass had reached
# +0.012 ps and hold -30.6 ps; after the whole route setup read -116.1 ps (total -7,782.6 ps on 267 endpoints),
# hold -38.3 ps, and 146 pins were over the slew limit. Its worst paths run into the SRAMs' write data from the
# decomposer's port enables and into the feeder's key beat, each through one long wire with hundreds of ps of slew
# at its far load (u_feeder/slices[5].u_slice/place28622 to _357_/B2: 180.8 ps of wire and 542.6 ps of slew), and
# most through a hold cell that the hold pass had placed when that path still had setup slack.
#
# So the repairs run once more on the whole route's parasitics, in the same order, with incremental routes only,
# and no whole route follows. The detailed route takes these routes, so each must end without overflow.
source [file join [file dirname [info script]] route_repair_procs.tcl]
set ::route_overflow_judged 1

route_pass repair_design_after {
  slew_repair_pass repair_design_after
  report_worst_slack -max -digits 1
}

route_pass repair_setup_after { setup_repair_pass repair_setup_after }

route_pass repair_hold_after { hold_repair_pass repair_hold_after }

route_pass repair_design_after_2 { slew_repair_pass repair_design_after_2 }

sta::redirect_file_begin $::env(REPORTS_DIR)/5_1_grt_electrical_after.rpt
report_check_types -max_slew -max_capacitance -violators -digits 1
sta::redirect_file_end
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
write_guides $::env(RESULTS_DIR)/route.guide
