# Writes each placed instance's box and master, and each pin's box, for placement_picture.py.
read_db $::env(PICTURE_ODB)
set out [open $::env(PICTURE_DUMP) w]
set block [ord::get_db_block]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $out "inst [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    set box [$pin getBBox]
    puts $out "pin [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $out
exit
