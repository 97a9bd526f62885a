# Supply rail feed report: for each M2 rail of VDD and VSS, the farthest point from its nearest stack to M3 (DB=odb).
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach netname {VDD VSS} {
  set net [$block findNet $netname]
  array unset rails
  array unset vias
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getName] ne "M2"} continue
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend vias($y) [expr {([$box xMin] + [$box xMax]) / 2}]
      } elseif {[[$box getTechLayer] getName] eq "M2"} {
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend rails($y) [list [$box xMin] [$box xMax]]
      }
    }
  }
  set worst {}
  foreach y [array names rails] {
    set xs [lsort -integer [expr {[info exists vias($y)] ? $vias($y) : {}}]]
    foreach seg $rails($y) {
      lassign $seg x0 x1
      set in {}
      foreach x $xs { if {$x >= $x0 && $x <= $x1} { lappend in $x } }
      if {$in eq ""} { lappend worst [list [expr {($x1 - $x0) / double($dbu)}] $y $x0 $x1 none]; continue }
      set d [expr {[lindex $in 0] - $x0}]
      set d [expr {max($d, $x1 - [lindex $in end])}]
      for {set i 1} {$i < [llength $in]} {incr i} {
        set d [expr {max($d, ([lindex $in $i] - [lindex $in [expr {$i - 1}]]) / 2.0)}]
      }
      lappend worst [list [expr {$d / double($dbu)}] $y $x0 $x1 [llength $in]]
    }
  }
  set worst [lsort -real -decreasing -index 0 $worst]
  puts "$netname rails [llength $worst]"
  foreach w [lrange $worst 0 11] {
    lassign $w d y x0 x1 n
    puts [format "  %6.2f um  y %.3f  x %.3f-%.3f  stacks %s" $d [expr {$y / double($dbu)}] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $n]
  }
  set hist [dict create]
  foreach w $worst { set b [expr {int([lindex $w 0])}]; dict incr hist $b }
  puts "  histogram (um: rails): [lsort -integer -stride 2 -index 0 $hist]"
}
