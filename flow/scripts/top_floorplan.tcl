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
set east_strip [dbu 10]
set keepout [dbu 30]
set keepout_clearance [dbu 2]
set pin_channel [dbu 8]
set back_gap [dbu 2]
set sram_gap [dbu 0.24]
set spine_minimum [dbu 10]

# TILE ROWS
# The south row ends a strip short of the core's east edge, which holds the ties and scan turns at its east end.
# The north row sits just far enough west to clear the keep-out at the north-east corner, and is mirrored, so that
# every tile's clock pin faces the channel between the rows. Every micron that the north row moves west is taken
# from the spine at its entry, where the north row's lanes meet the SRAM field.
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

set south_x [expr {([$core xMax] - $east_strip - $row_width) / 192 * 192}]
set south_y [snap_up [$core yMin] 192]
set north_x [expr {min($south_x, ([$die xMax] - $keepout - $keepout_clearance - $row_width) / 192 * 192)}]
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

# Rows under the keep-out end at its west edge, so that no tap, filler or rail lands in it. So does the row below
# it, whose upper rail's vias would reach into the keep-out and be removed, leaving its taps unconnected.
lassign $keepout_box keepout_x keepout_y
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] + [[$row getSite] getHeight] <= $keepout_y || [$box xMax] <= $keepout_x} continue
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_x - $x) / [$row getSpacing]}]
  set fields [list [$row getName] [$row getSite] $x $y [$row getOrient] [$row getDirection] $sites [$row getSpacing]]
  odb::dbRow_destroy $row
  odb::dbRow_create $block {*}$fields
}

# SRAM COLUMNS
# Only M6 runs east and west over a fakeram, which is too little for the read and write lanes of the whole field.
# Each column therefore holds two bands, one against the south edge of the core and one against the north edge,
# and the gap between them forms a corridor across the field in which M2 and M4 run as well. The corridor is
# centred on the channel between the tile rows, where the row entries and the clock trunk are. A band holds one
# 256x128 macro at the core edge and one smaller macro beside the corridor.
# The columns stand in pairs from the west edge. The west column of a pair is mirrored (MY) so that its pins, on
# the macros' west edge in R0, face the east column's across a shared channel for the feeder slices. South-row
# banks fill the south bands and north-row banks the north bands, west to east, and the key ring takes the last two
# columns, against the spine. The accumulator and mask macros stand in the west columns by the stream pins, and
# the twiddle tables in the east columns by the spine.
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
set keys [dict get $roles SRAM_KEY]
set twiddles [dict get $roles SRAM_TWIDDLE]
set accumulators [dict get $roles SRAM_ACCUMULATOR]
set columns 10
if {[llength $banks] != 16 || [llength $keys] != 4 || [llength $twiddles] != 8 || [llength $accumulators] != 4 || \
    [llength [dict get $roles SRAM_MASK]] != 1 || [llength $srams] != 33} {
  utl::error FLW 942 "the SRAM role patterns do not give 16 banks, 4 key, 8 twiddle, 4 accumulator and 1 mask macro"
}

# Macros of each band, column by column: {south large, south small, north large, north small}.
set south_large [concat [lrange $banks 0 7] [lrange $keys 0 1]]
set north_large [concat [lrange $banks 8 15] [lrange $keys 2 3]]
set south_small [list [lindex $accumulators 0] [lindex $accumulators 2] [lindex [dict get $roles SRAM_MASK] 0] {} {} {} \
  {*}[lrange $twiddles 0 3]]
set north_small [list [lindex $accumulators 1] [lindex $accumulators 3] {} {} {} {} {*}[lrange $twiddles 4 7]]

set column_width 0
set large_height 0
set small_height 0
foreach inst $srams {
  set master [$inst getMaster]
  set column_width [expr {max($column_width, [$master getWidth])}]
  if {[string match fakeram_256x128 [$master getName]]} {
    set large_height [$master getHeight]
  } elseif {[$master getHeight] > $small_height} {
    set small_height [$master getHeight]
  }
}
set south_edge [snap_up [$core yMin] 48]
set north_edge [expr {[$core yMax] / 48 * 48}]
set corridor [expr {$north_edge - $south_edge - 2 * ($large_height + $small_height + $sram_gap)}]

proc place_sram {inst x y column column_width} {
  if {$inst eq ""} return
  set master [$inst getMaster]
  if {$column % 2} {
    place_macro -macro_name [$inst getName] -location [list [um $x] [um $y]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [um [expr {$x + $column_width - [$master getWidth]}]] [um $y]] \
      -orientation MY -exact
  }
}

set x [$core xMin]
for {set column 0} {$column < $columns} {incr column} {
  set y [expr {$south_edge + $large_height + $sram_gap}]
  place_sram [lindex $south_large $column] $x $south_edge $column $column_width
  place_sram [lindex $south_small $column] $x $y $column $column_width
  set y [expr {$north_edge - $large_height}]
  place_sram [lindex $north_large $column] $x $y $column $column_width
  set y [expr {$y - $sram_gap - $small_height}]
  place_sram [lindex $north_small $column] $x $y $column $column_width
  set x [expr {$x + $column_width + ($column % 2 ? $back_gap : $pin_channel)}]
}
set field_east [expr {$x - $back_gap}]
if {$north_x - $field_east < $spine_minimum} {
  utl::error FLW 944 "the spine between the SRAM field ([um $field_east] um) and the north row ([um $north_x] um) is under [um $spine_minimum] um"
}
utl::info FLW 945 "$columns SRAM columns up to [um $field_east] um, corridor [um $corridor] um high, spine [um [expr {$north_x - $field_east}]] um wide, row channel [um [expr {$north_y - $south_y - $tile_height}]] um"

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
