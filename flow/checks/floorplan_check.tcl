source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set database [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $database

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set design $::env(DESIGN_NAME)
set failures {}
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : ""}]

# TARGETS
# The specification's floorplan targets, and the 12 nm track offset that both levels give M4 and M6. At placement
# the tile must leave room under the 56% for the clock tree and hold repair, which add about five points. The
# cell-mix check holds the final figure.
set targets {
  bru_tile  {utilization_min 48 utilization_max 56 aspect 2.5 aspect_tolerance 0.1 top_layer M6 supply_layer M6}
  trona_bru {keepout 30 channel 10 top_layer M7 supply_layer M9}
}
set target [dict get $targets $design]
set link_offset [expr {round(0.012 * $dbu)}]
set slvt_share 28

proc fail {message} {
  global failures
  puts "FAIL: $message"
  lappend failures $message
}

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc pin_shape {bterm} {
  set pin [lindex [$bterm getBPins] 0]
  if {$pin eq ""} { return {} }
  set box [lindex [$pin getBoxes] 0]
  return [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The lowest layer of a supply shape: its own, or the bottom layer of a via.
proc box_layer {box} {
  if {![$box isVia]} { return [$box getTechLayer] }
  set via [$box getTechVia]
  if {$via eq "NULL"} { set via [$box getBlockVia] }
  return [$via getBottomLayer]
}

proc on_link_track {layer y} {
  global tech link_offset
  if {$layer ni {M4 M6}} { return 0 }
  return [expr {($y - $link_offset) % [[$tech findLayer $layer] getPitch] == 0}]
}

proc bus_width {block bus} {
  set width 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} { set width [expr {max($width, $bit + 1)}] }
  }
  return $width
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

# Scan loads of a net, through repair buffers and lockup latches: flops by SI, scan inputs of macros and scan
# output ports.
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} { return $found }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[[$inst getMaster] isBlock]} {
      if {[string match scan_* [[$iterm getMTerm] getName]]} { lappend found [list block $iterm] }
    } elseif {[regexp {^(BUF|DLL)} $master]} {
      lappend found {*}[scan_loads [output_net $inst]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan* [$bterm getName]]} { lappend found [list port $bterm] }
  }
  return $found
}

# A synchronizer's first stage is a flop of the synchronizer pattern whose output, through an inverter or buffer at
# most, reaches the D pin of another.
proc first_stage {flop} {
  global sync_pattern
  if {$sync_pattern eq "" || ![string match $sync_pattern [$flop getName]]} { return 0 }
  set nets [list [[$flop findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      lappend nets [output_net [$iterm getInst]]
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match $sync_pattern [[$iterm getInst] getName]]} { return 1 }
    }
  }
  return 0
}

# Follow one chain from its input port. Returns the flops in order, the tile segments passed and the end port.
proc trace_chain {block start} {
  set flops {}
  set segments 0
  set net [[$block findBTerm $start] getNet]
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      return [list $flops $segments "" "[llength $loads] scan loads after [expr {[llength $flops] ? [[lindex $flops end] getName] : $start}]"]
    }
    lassign [lindex $loads 0] kind object
    switch $kind {
      flop {
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      block {
        set inst [$object getInst]
        set out [string map {_in _out} [[$object getMTerm] getName]]
        set net [[$inst findITerm $out] getNet]
        incr segments
      }
      port { return [list $flops $segments [$object getName] ""] }
    }
    if {[llength $flops] > 1000000} { return [list $flops $segments "" "chain does not end"] }
  }
}

# UTILIZATION AND OUTLINE
set width [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
set aspect [expr {double($height) / $width}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
set core_area [expr {double([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin])}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts "outline [um $width] x [um $height] um (aspect [format %.3f $aspect]), utilization [format %.1f $utilization]%"

if {[dict exists $target utilization_max]} {
  if {$utilization < [dict get $target utilization_min] || $utilization > [dict get $target utilization_max]} {
    fail "utilization [format %.1f $utilization]% is not between [dict get $target utilization_min]% and [dict get $target utilization_max]%"
  }
  if {abs($aspect - [dict get $target aspect]) > [dict get $target aspect_tolerance]} {
    fail "aspect ratio [format %.3f $aspect] is not within [dict get $target aspect_tolerance] of [dict get $target aspect]"
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts "SLVT cells: $slvt of $cells ([format %.1f $share]%)"
if {$share > $slvt_share} { fail "SLVT share [format %.1f $share]% is over $slvt_share%" }

# ROUTING LAYERS
set top_layer [dict get $target top_layer]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} { fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), not $top_layer" }
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
      if {$level > ($supply ? $supply_level : $top_level)} {
        fail "pin [$bterm getName] is on [[$box getTechLayer] getName], above [expr {$supply ? [dict get $target supply_layer] : $top_layer}]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > $supply_level} {
        fail "supply net [$net getName] has a strap on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}

# LINK TRACKS
foreach name {M4 M6} {
  set layer [$tech findLayer $name]
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  if {($origin - $link_offset) % [$layer getPitch] || $step != [$layer getPitch]} {
    fail "$name tracks start at [um $origin] um with a step of [um $step], not on the 12 nm offset"
  }
}

if {$design eq "bru_tile"} {

  # LINK PINS
  set pairs {}
  foreach {west east} {fwd_in fwd_out ret_out ret_in} {
    set west_width [bus_width $block $west]
    set east_width [bus_width $block $east]
    for {set index 0} {$index < $west_width} {incr index} {
      lappend pairs "$west\[$index\]" [expr {$index < $east_width ? "$east\[$index\]" : ""}]
    }
  }
  lappend pairs rst_in rst_out scan_en_in scan_en_out test_mode_in test_mode_out
  for {set chain 0} {$chain < [bus_width $block scan_east_in]} {incr chain} {
    lappend pairs "scan_east_in\[$chain\]" "scan_east_out\[$chain\]" "scan_west_out\[$chain\]" "scan_west_in\[$chain\]"
  }
  set checked 0
  foreach {west east} $pairs {
    set shape [pin_shape [$block findBTerm $west]]
    if {![llength $shape]} { fail "link pin $west is not placed"; continue }
    lassign $shape layer x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    if {$x0 != [$die xMin]} { fail "link pin $west is not on the west edge" }
    if {![on_link_track $layer $y]} { fail "link pin $west is on $layer at [um $y] um, off the M4 and M6 link tracks" }
    if {$east eq ""} continue
    set partner [pin_shape [$block findBTerm $east]]
    if {![llength $partner]} { fail "link pin $east is not placed"; continue }
    lassign $partner partner_layer x0 y0 x1 y1
    if {$x1 != [$die xMax]} { fail "link pin $east is not on the east edge" }
    if {$partner_layer ne $layer || ($y0 + $y1) / 2 != $y} {
      fail "link pins $west and $east do not face each other ($layer at [um $y], $partner_layer at [um [expr {($y0 + $y1) / 2}]])"
    }
    incr checked
  }
  puts "link pins: [expr {[llength $pairs] / 2}] west pins, $checked partners checked"

  # CLOCK PIN
  set clock [pin_shape [$block findBTerm clk]]
  lassign $clock layer x0 y0 x1 y1
  set offset [expr {($x0 + $x1) / 2 - ([$die xMin] + [$die xMax]) / 2}]
  if {$y1 != [$die yMax] || abs($offset) > $dbu / 2} {
    fail "clk is not at the middle of the north edge ([um $offset] um off centre)"
  }

} else {

  # KEEP-OUT
  # The north-east corner holds no cell, and every signal layer carries an obstruction over it. Only the supply
  # mesh above the signal layers may cross it.
  set side [expr {round([dict get $target keepout] * $dbu)}]
  set keepout [list [expr {[$die xMax] - $side}] [expr {[$die yMax] - $side}] [$die xMax] [$die yMax]]
  lassign $keepout kx0 ky0 kx1 ky1
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMax] > $kx0 && [$box yMax] > $ky0 && [$box xMin] < $kx1 && [$box yMin] < $ky1} {
      fail "instance [$inst getName] lies in the keep-out"
    }
  }
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
      lappend covered [[$box getTechLayer] getName]
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
    if {[$layer getName] ni $covered} { fail "no routing obstruction over the keep-out on [$layer getName]" }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} { set blocked 1 }
  }
  if {!$blocked} { fail "no placement blockage over the keep-out" }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set layer [box_layer $box]
        if {[$box xMax] > $kx0 && [$box yMax] > $ky0 && [$box xMin] < $kx1 && [$box yMin] < $ky1 && [$layer getRoutingLevel] <= $top_level} {
          fail "supply net [$net getName] has a shape in the keep-out below the mesh"
          break
        }
      }
    }
  }

  # SRAM COLUMNS
  # Columns stand in pairs, the west one MY and the east one R0, so that their pin edges face the channel between.
  set srams {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} { lappend srams [list [[$inst getBBox] xMin] $inst] }
  }
  set index -1
  set column_east ""
  foreach pair [lsort -integer -index 0 $srams] {
    set inst [lindex $pair 1]
    if {$column_east eq "" || [[$inst getBBox] xMin] >= $column_east} {
      incr index
      set column_east [[$inst getBBox] xMax]
    }
    set column_east [expr {max($column_east, [[$inst getBBox] xMax])}]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $expected} { fail "SRAM [$inst getName] in column $index is [$inst getOrient], not $expected" }
  }
  incr index
  puts "SRAM columns: $index"

  # TILE ROWS
  set rows {u_tile_south_* R0 u_tile_north_* MX}
  set row_tiles {}
  foreach {pattern orient} $rows {
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend tiles [list [[$inst getBBox] xMin] $inst] }
    }
    set tiles [lmap pair [lsort -integer -index 0 $tiles] { lindex $pair 1 }]
    lappend row_tiles $tiles
    foreach inst $tiles {
      if {[$inst getOrient] ne $orient} { fail "tile [$inst getName] is [$inst getOrient], not $orient" }
    }
    for {set index 1} {$index < [llength $tiles]} {incr index} {
      set gap [expr {[[[lindex $tiles $index] getBBox] xMin] - [[[lindex $tiles [expr {$index - 1}]] getBBox] xMax]}]
      if {$gap > [dict get $target channel] * $dbu} { fail "channel of [um $gap] um between [[lindex $tiles [expr {$index - 1}]] getName] and [[lindex $tiles $index] getName]" }
    }
  }
  set south [[[lindex $row_tiles 0 0] getBBox] yMax]
  set north [[[lindex $row_tiles 1 0] getBBox] yMin]
  if {$north - $south > [dict get $target channel] * $dbu} { fail "channel of [um [expr {$north - $south}]] um between the rows" }
  puts "row channel [um [expr {$north - $south}]] um"

  # FACING LINK PINS
  set facing 0
  foreach tiles $row_tiles {
    foreach inst $tiles {
      set clock [$inst findITerm clk]
      set box [$clock getBBox]
      set edge [expr {[$inst getOrient] eq "MX" ? [[$inst getBBox] yMin] : [[$inst getBBox] yMax]}]
      if {[$box yMin] != $edge && [$box yMax] != $edge} { fail "clock pin of [$inst getName] does not face the row channel" }
    }
    for {set index 1} {$index < [llength $tiles]} {incr index} {
      set west [lindex $tiles [expr {$index - 1}]]
      set east [lindex $tiles $index]
      foreach iterm [$west getITerms] {
        set name [[$iterm getMTerm] getName]
        if {[regexp {^(fwd|rst|scan_en|test_mode|scan_east)_out(.*)$} $name -> stem bit]} {
          set partner [$east findITerm "${stem}_in$bit"]
        } elseif {[regexp {^(ret|scan_west)_in(.*)$} $name -> stem bit]} {
          set partner [$east findITerm "${stem}_out$bit"]
        } else continue
        set a [$iterm getBBox]
        set b [$partner getBBox]
        set pin [lindex [[$iterm getMTerm] getMPins] 0]
        set layer [[lindex [$pin getGeometry] 0] getTechLayer]
        set y [expr {([$a yMin] + [$a yMax]) / 2}]
        if {($y != ([$b yMin] + [$b yMax]) / 2) || ![on_link_track [$layer getName] $y]} {
          fail "[$west getName]/$name and [$east getName]/[[$partner getMTerm] getName] are not on one link track"
        }
        incr facing
      }
    }
  }
  puts "facing link pins: $facing"
}

# SCAN
# Every flop is a scan flop, and every scan flop lies on exactly one chain from its input port to its own output port.
set free_masters [expr {[info exists ::env(SCAN_FREE_MASTERS)] ? $::env(SCAN_FREE_MASTERS) : ""}]
set scan_flops [dict create]
foreach cell [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF} $master]} {
    dict set scan_flops $inst 0
  } else {
    set free 0
    foreach pattern $free_masters {
      if {[string match $pattern $master]} { set free 1 }
    }
    if {!$free} { fail "flop [$inst getName] ($master) is not a scan flop" }
  }
}
if {$design eq "bru_tile"} {
  set chains {}
  for {set chain 0} {$chain < [bus_width $block scan_east_in]} {incr chain} {
    lappend chains "scan_east_in\[$chain\]" "scan_east_out\[$chain\]" "scan_west_in\[$chain\]" "scan_west_out\[$chain\]"
  }
} else {
  set chains {}
  for {set chain 0} {$chain < [bus_width $block scan_in]} {incr chain} {
    lappend chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
}
foreach {start end} $chains {
  lassign [trace_chain $block $start] flops segments reached problem
  if {$problem ne ""} { fail "chain from $start: $problem"; continue }
  if {$reached ne $end} { fail "chain from $start ends at $reached, not $end" }
  if {$design ne "bru_tile" && $segments != 8} { fail "chain from $start passes $segments tile segments, not 8" }
  set previous ""
  foreach flop $flops {
    if {![dict exists $scan_flops $flop]} { fail "chain from $start passes [$flop getName], which is not a scan flop"; continue }
    if {[dict get $scan_flops $flop]} { fail "flop [$flop getName] is on more than one chain" }
    dict set scan_flops $flop 1
  }
  if {[llength $flops] && [first_stage [lindex $flops end]]} {
    fail "chain from $start ends on synchronizer flop [[lindex $flops end] getName]"
  }
  puts "chain $start -> $reached: [llength $flops] flops, $segments tile segments"
}
set loose 0
dict for {flop seen} $scan_flops {
  if {!$seen} { incr loose }
}
if {$loose} { fail "$loose scan flops are on no chain" }

if {[llength $failures]} {
  puts "FLOORPLAN CHECK FAIL: [llength $failures] problems"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
