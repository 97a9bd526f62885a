# Wire length into each row's first tile, on a placed or routed database (make's run target: RUN_SCRIPT=this
# file, ENTRY_DB=file name under the results). For each forward input the Manhattan distances between pin centres
# are summed along the repeater chain back to the flop that launches it, and for each return output along the chain
# to the farthest flop that takes it.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ENTRY_DB) [file rootname $::env(ENTRY_DB)].sdc
set block [ord::get_db_block]
set ::microns [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] eco_procs.tcl]

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign [pin_point $a] ax ay
  lassign [pin_point $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc backward {iterm} {
  set total 0
  while {[set net [$iterm getNet]] ne "NULL" && [set driver [driver_iterm $net]] ne "NULL"} {
    incr total [distance $driver $iterm]
    set inst [$driver getInst]
    if {![repeater $inst]} break
    set iterm [$inst findITerm A]
  }
  return $total
}

proc forward {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} { return 0 }
  set longest 0
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set length [distance $iterm $load]
    set inst [$load getInst]
    if {[repeater $inst]} {
      incr length [forward [$inst findITerm Y]]
    }
    if {$length > $longest} { set longest $length }
  }
  return $longest
}

proc summary {values} {
  set values [lsort -integer $values]
  set count [llength $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double($count) / $::microns}]
  set median [expr {[lindex $values [expr {$count / 2}]] / $::microns}]
  set max [expr {[lindex $values end] / $::microns}]
  return [format "%d pins, mean %.1f, median %.1f, max %.1f um" $count $mean $median $max]
}

# ROW ENTRIES
foreach tile {u_tile_south_0 u_tile_north_0} {
  set inst [$block findInst $tile]
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} continue
    if {[string match fwd_in* $name]} { lappend inputs [backward $iterm] }
    if {[string match ret_out* $name]} { lappend outputs [forward $iterm] }
  }
  puts "ENTRY $tile forward inputs: [summary $inputs]"
  puts "ENTRY $tile return outputs: [summary [lsearch -all -inline -not $outputs 0]]"
}
