# Chains are stitched after global placement, where every flop has its place. SDFH has QN only, so each stage
# inverts: a chain of an odd number of flops shifts out the complement of what it was given.
set block [ord::get_db_block]
set ::scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]
set sync_pattern [expr {[info exists ::env(SCAN_SYNC_PATTERN)] ? $::env(SCAN_SYNC_PATTERN) : ""}]

proc center {inst axis} {
  set box [$inst getBBox]
  return [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
  return NULL
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 920 "no port $name for a scan chain" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_scan"]
    $bterm connect $net
  }
  return $net
}

# Remove the tie cells that drive a net, and the net once nothing is left on it.
proc drop_ties {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
}

# Hang an output port on the chain's last stage. The flow has by then put a buffer on every output port, which a
# tie cell holds for a scan port, so the buffer takes the chain's net and the tie goes. A port without a buffer
# gets one, since the last stage's net also feeds its functional loads.
proc drive_port {block name net} {
  set bterm [$block findBTerm $name]
  set old [$bterm getNet]
  if {$old eq $net} return
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set buffer [$iterm getInst]
      if {![$iterm isOutputSignal] || ![regexp {^BUF} [[$buffer getMaster] getName]]} continue
      set input [$buffer findITerm A]
      set held [$input getNet]
      $input disconnect
      $input connect $net
      if {$held ne "NULL"} { drop_ties $held }
      return
    }
    $bterm disconnect
    drop_ties $old
  }
  set label [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "${label}_buffer"]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set port_net [odb::dbNet_create $block "${label}_port"]
  [$buffer findITerm Y] connect $port_net
  $bterm connect $port_net
}

# SYNCHRONIZERS
# A synchronizer's first stage is followed in its chain by its own second stage, never by another flop or a port,
# so that its output reaches nothing but the second stage.
set ::second_stage [dict create]
if {$sync_pattern ne ""} {
  foreach inst [$block getInsts] {
    if {![string match $sync_pattern [$inst getName]] || ![regexp {^SDF} [[$inst getMaster] getName]]} continue
    set nets [list [output_net $inst]]
    foreach iterm [[lindex $nets 0] getITerms] {
      set load [$iterm getInst]
      if {[$iterm isInputSignal] && [llength [$load getITerms]] <= 4 && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend nets [output_net $load]
      }
    }
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "D" && [string match $sync_pattern [$load getName]]} {
          dict set ::second_stage $inst $load
        }
      }
    }
  }
}

proc with_second_stages {flops} {
  set seconds [dict values $::second_stage]
  set ordered {}
  foreach flop $flops {
    if {$flop in $seconds} continue
    lappend ordered $flop
    while {[dict exists $::second_stage $flop]} {
      set flop [dict get $::second_stage $flop]
      lappend ordered $flop
    }
  }
  return $ordered
}

# Wire one segment from the net of its input through the flops in the given order, and return the last net.
proc stitch {net flops} {
  foreach flop [with_second_stages $flops] {
    [$flop findITerm SI] connect $net
    [$flop findITerm SE] connect $::scan_enable
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create [$flop getBlock] "[$flop getName]_scan"]
      [$flop findITerm QN] connect $net
    }
  }
  return $net
}

proc sort_by {flops axis {order -increasing}} {
  set keyed {}
  foreach flop $flops { lappend keyed [list [center $flop $axis] $flop] }
  set sorted {}
  foreach pair [lsort -integer $order -index 0 $keyed] { lappend sorted [lindex $pair 1] }
  return $sorted
}

# Split a list into parts of equal count, in order.
proc shares {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    lappend parts [lrange $items [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
  }
  return $parts
}

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF} [[$inst getMaster] getName]]} { lappend flops $inst }
}

proc bus_width {block bus} {
  set width 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} { set width [expr {max($width, $bit + 1)}] }
  }
  return $width
}

if {[bus_width $block scan_east_in]} {

  # TILE SEGMENTS
  # The flops are cut into eighths from south to north. Eastbound segment i takes eighth 2i and runs west to east,
  # westbound segment i takes eighth 2i + 1 and runs east to west, next to their pins.
  set chains [bus_width $block scan_east_in]
  set bands [shares [sort_by $flops y] [expr {2 * $chains}]]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [stitch [port_net $block "scan_east_in\[$chain\]"] [sort_by [lindex $bands [expr {2 * $chain}]] x]]
    drive_port $block "scan_east_out\[$chain\]" $net
    set net [stitch [port_net $block "scan_west_in\[$chain\]"] [sort_by [lindex $bands [expr {2 * $chain + 1}]] x -decreasing]]
    drive_port $block "scan_west_out\[$chain\]" $net
  }
  utl::info FLW 921 "[llength $flops] scan flops stitched into [expr {2 * $chains}] segments"

} else {

  # TOP CHAINS
  # Chain 4r + c enters at scan_in, runs through its share of the top's flops, goes east through segment c of each
  # tile in row r, turns at the row's east end, comes back west and leaves at scan_out.
  set rows {u_tile_south_* u_tile_north_*}
  set chains [bus_width $block scan_in]
  set per_row [expr {$chains / [llength $rows]}]

  proc link {block driver load} {
    set net [$driver getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[[$driver getInst] getName]_[[$driver getMTerm] getName]_scan"]
      $driver connect $net
    }
    set old [$load getNet]
    if {$old eq $net} return
    if {$old ne "NULL"} { $load disconnect }
    $load connect $net
  }

  set row_tiles {}
  foreach pattern $rows {
    set tiles {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend tiles $inst }
    }
    lappend row_tiles [sort_by $tiles x]
  }

  foreach tiles $row_tiles {
    for {set chain 0} {$chain < $per_row} {incr chain} {
      set last [lindex $tiles end]
      link $block [$last findITerm "scan_east_out\[$chain\]"] [$last findITerm "scan_west_in\[$chain\]"]
      for {set index 1} {$index < [llength $tiles]} {incr index} {
        set west [lindex $tiles [expr {$index - 1}]]
        set east [lindex $tiles $index]
        link $block [$west findITerm "scan_east_out\[$chain\]"] [$east findITerm "scan_east_in\[$chain\]"]
        link $block [$east findITerm "scan_west_out\[$chain\]"] [$west findITerm "scan_west_in\[$chain\]"]
      }
    }
  }

  # The core flops are halved by height for the two rows and each half is cut by x into the chains of its row.
  # Flops of any other clock go first in chain 0, beside the register port, and a lockup latch on their clock
  # hands over to the core flops.
  set core_names [dict create]
  foreach cell [all_registers -clock [get_clocks clk] -edge_triggered -cells] {
    dict set core_names [[sta::sta_to_db_inst $cell] getName] 1
  }
  set core {}
  set other {}
  foreach flop $flops {
    if {[dict exists $core_names [$flop getName]]} { lappend core $flop } else { lappend other $flop }
  }
  set halves [shares [sort_by $core y] [llength $rows]]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set row [expr {$chain / $per_row}]
    set column [expr {$chain % $per_row}]
    set share [lindex [shares [sort_by [lindex $halves $row] x] $per_row] $column]
    set net [port_net $block "scan_in\[$chain\]"]

    if {$chain == 0 && [llength $other]} {
      set other [sort_by $other x]
      set net [stitch $net $other]
      set tail [lindex $other end]
      set lockup [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_$::env(PRIMARY_VT_TAG)] scan_lockup]
      [$lockup findITerm CLK] connect [[$tail findITerm CLK] getNet]
      [$lockup findITerm D] connect $net
      set net [odb::dbNet_create $block scan_lockup_q]
      [$lockup findITerm Q] connect $net
      $lockup setLocation [[$tail getBBox] xMin] [[$tail getBBox] yMin]
      $lockup setPlacementStatus PLACED
    }

    set net [stitch $net $share]
    set entry [lindex $row_tiles $row 0]
    set input [$entry findITerm "scan_east_in\[$column\]"]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $net
    set exit [[$entry findITerm "scan_west_out\[$column\]"] getNet]
    if {$exit eq "NULL"} {
      set exit [odb::dbNet_create $block "scan_out_$chain"]
      [$entry findITerm "scan_west_out\[$column\]"] connect $exit
    }
    drive_port $block "scan_out\[$chain\]" $exit
  }
  utl::info FLW 922 "[llength $flops] scan flops of the top stitched into $chains chains through the tiles"
}
