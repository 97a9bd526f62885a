# Lists every clock net load (buffer or clock gate) placed more than BRANCH_LIMIT um from the net's driver.
read_db $::env(BRANCH_DB)
set block [ord::get_db_block]
set limit [expr {[info exists ::env(BRANCH_LIMIT)] ? $::env(BRANCH_LIMIT) : 80.0}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

set rows {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
  }
  if {$driver eq "NULL"} continue
  lassign [center $driver] dx dy
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    set master [[$load getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} continue
    lassign [center $load] lx ly
    set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
    if {$distance > $limit} { lappend rows [list $distance $loads [$net getName] [$load getName]] }
  }
}

foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row distance loads net load
  puts [format "BRANCH %6.1f um  %3d loads  %s -> %s" $distance $loads $net $load]
}
puts "BRANCHES [llength $rows] clock loads over $limit um from their driver"
