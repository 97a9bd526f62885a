# Setup and hold slack of each key staging register, at every corner loaded, on a written global route or routed
# database (make's run target: RUN_SCRIPT=this file, STAGING_DB=file name under the results, STAGING_REPORT=file;
# on a routed database STAGING_SDC and STAGING_SPEF as well).
# The key port's staging is the one class of the top where hold and setup repair pull the same paths both ways.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGING_DB) [expr {[info exists ::env(STAGING_SDC)] ? $::env(STAGING_SDC) : "5_1_grt.sdc"}]
set_propagated_clock [all_clocks]
if {[info exists ::env(STAGING_SPEF)]} {
  read_spef $::env(STAGING_SPEF)
} elseif {[grt::have_routes]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -global_routing
} else {
  error "staging_slacks: $::env(STAGING_DB) holds no global route, and no STAGING_SPEF is given"
}
set out [open $::env(STAGING_REPORT) w]
puts $out "# endpoint setup_slow_ps hold_slow_ps setup_fast_ps hold_fast_ps clock_late_ps clock_early_ps"
set rows {}
set pins {}
foreach pin [get_pins -hierarchical */D] {
  set name [get_full_name $pin]
  if {![string match {u_key_buffer/staging*} $name]} continue
  lappend pins $pin
  set row [list $name]
  foreach corner {slow fast} {
    foreach kind {max min} {
      set path [find_timing_paths -to $pin -path_delay $kind -corner $corner]
      if {$path eq ""} { lappend row none; continue }
      lappend row [format %.1f [get_property $path slack]]
    }
  }
  # The register's clock arrival, latest and earliest over the corners loaded, for the port skew.
  set clock_pin ""
  foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $other lib_pin_name] eq "CLK"} { set clock_pin $other }
  }
  if {$clock_pin eq ""} { error "staging_slacks: no clock pin beside $name" }
  lappend row [format %.1f [get_property $clock_pin arrival_max_rise]]
  lappend row [format %.1f [get_property $clock_pin arrival_min_rise]]
  lappend rows $row
}
# Worst hold at the fast corner first.
proc by_fast_hold {a b} {
  set x [lindex $a 4]
  set y [lindex $b 4]
  if {$x eq "none" || $y eq "none"} { return [string compare $x $y] }
  return [expr {$x < $y ? -1 : ($x > $y ? 1 : 0)}]
}
foreach row [lsort -command by_fast_hold $rows] { puts $out [join $row " "] }
close $out
utl::info FLW 991 "[llength $pins] staging registers in $::env(STAGING_REPORT)"
if {$pins eq ""} { error "staging_slacks: no staging register found" }
report_checks -path_delay min -to $pins -group_path_count 2 \
  -fields {slew cap input_pins fanout} -digits 1
report_checks -path_delay max -to $pins -group_path_count 2 \
  -fields {slew cap input_pins fanout} -digits 1
