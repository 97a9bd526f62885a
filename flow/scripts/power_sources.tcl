source $::env(SCRIPTS_DIR)/util.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set bump_pitch [expr {round(50.0 * $dbu)}]
set pad_half [expr {round(8.0 * $dbu)}]

# BUMP SITES
# Each rail has a bump every 50 um in both directions, VDD and VSS in a checkerboard about 25 um apart. The bump
# columns follow the rail's own M9 straps, one strap in each 50 um, and a bump feeds its strap at three points
# under its 16 um pad.
set lines {}
foreach net {VDD VSS} start [list 0 [expr {$bump_pitch / 2}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  set points {}
  set next [expr {[$die xMin] + $start}]
  foreach strap [lsort -integer -index 0 $straps] {
    lassign $strap x bottom top
    if {$x < $next - $bump_pitch / 4} continue
    set next [expr {$x + $bump_pitch}]
    for {set y [expr {[$die yMin] + $start + $bump_pitch / 2}]} {$y + $pad_half <= $top} {incr y $bump_pitch} {
      if {$y - $pad_half < $bottom} continue
      foreach step {-1 0 1} {
        set point [expr {$y + $step * $pad_half * 3 / 4}]
        lappend points [format {["M9", %.3f, %.3f]} [expr {$x / double($dbu)}] [expr {$point / double($dbu)}]]
      }
    }
  }
  if {![llength $points]} { utl::error FLW 950 "no M9 strap of $net lies under a bump" }
  lappend lines "sources.$net = \[[join $points {, }]\]"
}

set out [open $::env(RESULTS_DIR)/power_sources.toml w]
puts $out [join $lines "\n"]
close $out
utl::info FLW 951 "power sources written to $::env(RESULTS_DIR)/power_sources.toml"
