set ::block [ord::get_db_block]
set block $::block
set tech [[ord::get_db] getTech]
set ::dbu [$block getDbUnitsPerMicron]
set dbu $::dbu
set core [$block getCoreArea]
set ::die [$block getDieArea]
set die $::die

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc snap_up {value step} {
  return [expr {($value + $step - 1) / $step * $step}]
}

proc macros {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found [list [$inst getName] $inst] }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

set tile_channel [dbu 8]
set row_channel [dbu 10]
set north_shift [dbu 40]
set keepout [dbu 30]
set pin_channel [dbu 8]
set back_gap [dbu 2]
set sram_gap [dbu 0.24]
set spine_minimum [dbu 15]

# TILE ROWS
# The south row runs to the east edge of the core, and the north row sits further west and mirrored, so that the
# keep-out at the north-east corner stays clear and every tile's clock pin faces the channel between the rows.
# Tile link pins are on tracks at 12 + 48k (M4) and 12 + 64k (M6) nm, so a south tile's lower edge is a multiple of
# 192 nm, and a mirrored north tile's upper edge lies 24 nm above one. Tile origins and their pitch are multiples of
# 192 nm as well, which keeps each clock pin on an M5 track of the top.
set south [macros u_tile_south_*]
set north [macros u_tile_north_*]
set tile_master [[lindex $south 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set tile_step [expr {$tile_width + $tile_channel}]
set tile_step [expr {$tile_step - $tile_step % 192}]
set row_width [expr {3 * $tile_step + $tile_width}]

set south_x [expr {([$core xMax] - $row_width) / 192 * 192}]
set south_y [snap_up [$core yMin] 192]
set north_x [expr {$south_x - $north_shift / 192 * 192}]
set north_top [expr {$south_y + 2 * $tile_height + $row_channel}]
set north_top [expr {$north_top - (($north_top - 24) % 192)}]
set north_y [expr {$north_top - $tile_height}]

if {$north_top > [$core yMax]} {
  utl::error FLW 940 "two tile rows of [um $tile_height] um do not fit the core height of [um [expr {[$core yMax] - [$core yMin]}]] um"
}
if {$north_x + $row_width > [$die xMax] - $keepout && $north_top > [$die yMax] - $keepout} {
  utl::error FLW 941 "the north row reaches into the keep-out"
}

foreach row [list $south $north] x [list $south_x $north_x] y [list $south_y $north_y] orient {R0 MX} {
  foreach tile $row {
    place_macro -macro_name [$tile getName] -location [list [um $x] [um $y]] -orientation $orient -exact
    set x [expr {$x + $tile_step}]
  }
}

# KEEP-OUT
# The thermal sensor and process monitor corner holds no cell and no signal wire on any signal layer. The supply
# mesh above the signal layers may cross it.
set keepout_box [list [expr {[$die xMax] - $keepout}] [expr {[$die yMax] - $keepout}] [$die xMax] [$die yMax]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] > [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]} continue
  odb::dbObstruction_create $block $layer {*}$keepout_box
}

# Rows under the keep-out end at its west edge, so that no tap, filler or rail lands in it.
lassign $keepout_box keepout_x keepout_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} continue
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_x - $x) / [$row getSpacing]}]
  set fields [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection] $sites [$row getSpacing]]
  odb::dbRow_destroy $row
  odb::dbRow_create $block {*}$fields
}

# SRAM COLUMNS
# The columns stand in pairs from the west edge. The west column of a pair is mirrored (MY) so that its pins, on
# the macros' west edge in R0, face the east column's across a shared channel for the feeder slices. Pairs stand
# back to back. The accumulator and mask macros go first, by the stream pins, then the banks, and the twiddle
# tables and the key buffer last, against the spine. A macro that does not fit a column moves on to the next.
set srams {}
foreach inst [$block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams $inst }
}
set roles [dict create]
set named {}
foreach role {SRAM_ACCUMULATOR SRAM_MASK SRAM_TWIDDLE SRAM_KEY} {
  set members {}
  foreach inst [macros $::env($role)] {
    if {$inst in $srams} { lappend members $inst }
  }
  dict set roles $role $members
  lappend named {*}$members
}
set banks {}
foreach inst [macros *] {
  if {$inst in $srams && $inst ni $named} { lappend banks $inst }
}
set order [concat [dict get $roles SRAM_ACCUMULATOR] [dict get $roles SRAM_MASK] $banks \
  [dict get $roles SRAM_TWIDDLE] [dict get $roles SRAM_KEY]]
if {[llength $order] != [llength [lsort -unique $order]] || [llength $order] != [llength $srams]} {
  utl::error FLW 942 "the SRAM role patterns name [llength $order] places for [llength $srams] SRAMs"
}

set column_width 0
foreach inst $srams { set column_width [expr {max($column_width, [[$inst getMaster] getWidth])}] }
set bottom [snap_up [$core yMin] 48]
set column 0
set x [$core xMin]
while {[llength $order]} {
  set y $bottom
  set left {}
  foreach inst $order {
    set master [$inst getMaster]
    if {$y + [$master getHeight] > [$core yMax]} {
      lappend left $inst
      continue
    }
    if {$column % 2} {
      place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list [um [expr {$x + $column_width - [$master getWidth]}]] [um $y]] -orientation MY -exact
    }
    set y [expr {$y + [$master getHeight] + $sram_gap}]
  }
  if {[llength $left] == [llength $order]} { utl::error FLW 943 "an SRAM is taller than the core" }
  set order $left
  set x [expr {$x + $column_width + ($column % 2 ? $back_gap : $pin_channel)}]
  incr column
}
set field_east [expr {$x - ($column % 2 ? $pin_channel : $back_gap)}]
if {$north_x - $field_east < $spine_minimum} {
  utl::error FLW 944 "the spine between the SRAM field ([um $field_east] um) and the north row ([um $north_x] um) is under [um $spine_minimum] um"
}
utl::info FLW 945 "$column SRAM columns up to [um $field_east] um, spine [um [expr {$north_x - $field_east}]] um wide, row channel [um [expr {$north_y - $south_y - $tile_height}]] um"

# TOP PINS
# The streams and the core clock enter the west edge on M4, the clock at mid-height. The register port and the
# test pins are on the south edge on M5, west of the south row, beside the register port logic.
proc spread {names layer side from to} {
  set count [llength $names]
  set index 0
  foreach name $names {
    set position [expr {($from + ($to - $from) * ($index + 0.5) / $count) / double($::dbu)}]
    if {$side eq "west"} {
      place_pin -pin_name $name -layer $layer -location [list 0.1 $position] -pin_size {0.2 0.024} -force_to_die_boundary
    } else {
      place_pin -pin_name $name -layer $layer -location [list $position 0.1] -pin_size {0.024 0.2} -force_to_die_boundary
    }
    incr index
  }
}

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} { lappend found [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

set middle [expr {([$die yMin] + [$die yMax]) / 2}]
spread [ports {ct_out_* ct_in_* rst_n}] M4 west [dbu 10] [expr {$middle - [dbu 2]}]
spread clk M4 west [expr {$middle - [dbu 1]}] [expr {$middle + [dbu 1]}]
spread [ports {key_*}] M4 west [expr {$middle + [dbu 2]}] [expr {[$die yMax] - [dbu 10]}]
spread [ports {reg_clk reg_rst_n csr_* scan_en test_mode scan_in* scan_out*}] M5 south [dbu 10] [expr {$south_x - [dbu 10]}]
