set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]

# KEEP-OUT
# pdngen draws the core straps across the placement blockage of the keep-out. Vias there are removed, and straps on
# the signal layers are cut back to its edge less one spacing, so that only the mesh above the signal layers
# crosses it.
set keepout ""
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set keepout [$blockage getBBox] }
}
if {$keepout eq ""} { utl::error FLW 960 "no placement blockage marks the keep-out" }
set x0 [$keepout xMin]
set y0 [$keepout yMin]
set trimmed 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box xMax] <= $x0 || [$box yMax] <= $y0} continue
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} { set via [$box getBlockVia] }
        if {[[$via getBottomLayer] getRoutingLevel] <= $top_level} {
          odb::dbSBox_destroy $box
          incr trimmed
        }
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} continue
      set gap [$layer getSpacing]
      set shape [$box getWireShapeType]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      odb::dbSBox_destroy $box
      incr trimmed
      if {$top - $bottom > $right - $left} {
        if {$bottom < $y0 - $gap} { odb::dbSBox_create $swire $layer $left $bottom $right [expr {$y0 - $gap}] $shape }
      } else {
        if {$left < $x0 - $gap} { odb::dbSBox_create $swire $layer $left $bottom [expr {$x0 - $gap}] $top $shape }
      }
    }
  }
}
utl::info FLW 961 "$trimmed supply shapes cut back from the keep-out"
