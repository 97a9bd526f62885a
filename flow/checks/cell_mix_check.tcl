read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design [$block getName]
set failures {}

# TARGETS
# The specification's shares, and the tile's final utilization within two points of its 56%.
set hold_share_limit 10.0
set slvt_share_limit 28.0
set utilization_target 56.0
set utilization_tolerance 2.0
set channel_limit 10.0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

proc um {value} {
  global dbu
  return [format %.2f [expr {$value / double($dbu)}]]
}

proc area {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# CELLS
# Cells are the standard cells with a signal pin, so taps, fillers and decaps are left out, and so are the macros.
# Hold repair names its buffers hold1, hold2 and so on, and a later resize keeps the name.
set cells 0
set cell_area 0.0
set slvt 0
set hold 0
set hold_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^(FILLER|DECAP)} [$master getName]]} { set placed_area [expr {$placed_area + [area $master]}] }
  if {[$master isBlock]} continue
  set signals 0
  foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
  if {!$signals} continue
  incr cells
  set cell_area [expr {$cell_area + [area $master]}]
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    incr hold
    set hold_area [expr {$hold_area + [area $master]}]
  }
}
if {!$cells} {
  puts "CELL MIX FAIL: $design has no standard cells"
  exit 1
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt / $cells}]
set figures [list [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 cell area" $hold $hold_area $hold_share $cell_area] \
  [format "SLVT %d of %d cells, %.1f%%" $slvt $cells $slvt_share]]
if {$hold_share >= $hold_share_limit} { fail [format "hold buffers take %.2f%% of the cell area, not under %.0f%%" $hold_share $hold_share_limit] }
if {$slvt_share > $slvt_share_limit} { fail [format "SLVT cells are %.1f%%, over %.0f%%" $slvt_share $slvt_share_limit] }

if {$design eq "bru_tile"} {

  # UTILIZATION
  # Counted as the floorplan check counts it: every instance but fillers and decaps, over the core area.
  set core [$block getCoreArea]
  set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $dbu / $dbu}]
  set utilization [expr {100.0 * $placed_area / $core_area}]
  lappend figures [format "utilization %.1f%%" $utilization]
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    fail [format "utilization %.1f%% is not within %.0f of %.0f%%" $utilization $utilization_tolerance $utilization_target]
  }

} else {

  # CHANNELS
  # Gaps between neighbours in each row, and between the rows where they overlap.
  set rows {}
  foreach row {south north} {
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match u_tile_${row}_* [$inst getName]]} {
        lappend tiles [list [[$inst getBBox] xMin] $inst]
      }
    }
    set tiles [lmap pair [lsort -integer -index 0 $tiles] { lindex $pair 1 }]
    if {[llength $tiles] != 4} { fail "row $row has [llength $tiles] tiles, not 4" }
    lappend rows $tiles
  }
  set widest 0
  foreach tiles $rows {
    for {set index 1} {$index < [llength $tiles]} {incr index} {
      set west [lindex $tiles [expr {$index - 1}]]
      set east [lindex $tiles $index]
      set gap [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
      set widest [expr {max($widest, $gap)}]
      if {$gap > $channel_limit * $dbu} { fail "channel of [um $gap] um between [$west getName] and [$east getName]" }
    }
  }
  set row_gap ""
  foreach south [lindex $rows 0] {
    foreach north [lindex $rows 1] {
      set a [$south getBBox]
      set b [$north getBBox]
      if {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin]} continue
      set gap [expr {[$b yMin] - [$a yMax]}]
      if {$row_gap eq "" || $gap > $row_gap} { set row_gap $gap }
    }
  }
  if {$row_gap eq ""} {
    fail "the tile rows do not overlap"
  } else {
    if {$row_gap > $channel_limit * $dbu} { fail "channel of [um $row_gap] um between the rows" }
    lappend figures "widest channel in a row [um $widest] um, between the rows [um $row_gap] um"
  }
}

if {[llength $failures]} {
  puts "CELL MIX FAIL: $design, [join $figures {, }]"
  exit 1
}
puts "CELL MIX PASS: $design, [join $figures {, }]"
