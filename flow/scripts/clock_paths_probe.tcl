# Each key staging register's clock arrival, with its chain of clock cells to the root (make's run target: RUN_SCRIPT=this file, PROBE_DB, PROBE_SDC, PROBE_OUT).
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PROBE_DB) $::env(PROBE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
if {[grt::have_routes]} { estimate_parasitics -global_routing } else { estimate_parasitics -placement }
report_worst_slack -max -digits 1
source [file join [file dirname [info script]] eco_procs.tcl]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set found 0
set out [open $::env(PROBE_OUT) w]
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {![string match {u_key_buffer/staging*} $name]} continue
  set a [get_property $pin arrival_max_rise]
  set b [get_property $pin arrival_min_rise]
  set it [sta::sta_to_db_pin $pin]
  set chain {}
  while {1} {
    set d [driver_iterm [$it getNet]]
    if {$d eq "NULL"} break
    set inst [$d getInst]
    lappend chain [format "%s:%s@%.1f,%.1f" [$inst getName] [[$inst getMaster] getName] [expr {[[$inst getBBox] xMin] / double($dbu)}] [expr {[[$inst getBBox] yMin] / double($dbu)}]]
    set it [$inst findITerm A]
    if {$it eq "NULL"} { set it [$inst findITerm CLK] }
    if {$it eq "NULL"} break
  }
  puts $out [format "%s %.1f %.1f %d %s" $name $a $b [llength $chain] [join $chain " "]]
  incr found
}
close $out
if {$found == 0} { error "clock_paths_probe: no key staging clock pin found" }
