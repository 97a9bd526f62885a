source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco_source.odb 6_0_eco_source.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source [file join [file dirname [info script]] eco_procs.tcl]

proc report_round {label} {
  sta::redirect_file_begin $::env(REPORTS_DIR)/6_0_eco_$label.rpt
  report_check_types -max_slew -max_capacitance -violators -digits 1
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  sta::redirect_file_end
}

proc load_count {inst} {
  set count 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins { set total [expr {$total + [get_property $pin arrival_max_rise]}] }
  return [expr {$total / [llength $pins]}]
}

proc clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match u_tile_* [get_full_name $pin]]} { lappend pins $pin }
  }
  return $pins
}

# TIMING
# Sign-off's own extraction of the routed top, one file for each corner. Nets that the round changes lose their
# extraction, so every finding below is taken on the routed state before any change.
set ::clock_tree_built 1
read_sdc $::env(BRU_SDC_FILE)
set_propagated_clock [all_clocks]
foreach {corner name} {slow SS fast FF} {
  read_spef -corner $corner [string map [list CORNER $name] $::env(ECO_PARASITICS)]
}
report_round before

set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}
remove_fillers
# Legalization takes the flow's padding. Run top-eco-3 legalized without it and stopped in the router on a pin that
# had no access point (u_decomposer/fold_digit[5].u_fold/top_inverted[8] SE).
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)

# CORE REGISTER TREE
# The tree stage balances the top's registers against the tiles' registers as their timing views give them. The
# tile's views of run tile-eco-B counted the driving cell of its constraints into its clock insertion, 86 ps too late
# at SS, so the routed top of run top-route-5 clocks its registers about 110 ps after the tiles' (design review D10).
# Its flow had meanwhile padded the paths from the first tiles for hold against that skew, and flat timing left
# -23.3 ps of setup from the top into the first tiles and +43.3 ps from them back. Such a top moves its whole tree
# by about a third of the gap: one delay stage at the register tree's tap goes, and the buffer that drives the long
# wire after the stages is sized up. A top balanced against correct views is left as it is.
set register_pins [clock_pins clk]
set mean_before [mean_arrival $register_pins]
set lib [lsearch -inline -glob $::env(SLOW_LIB_FILES) *bru_tile_slow.lib]
set file [open $lib]
set text [read $file]
close $file
if {![regexp {max_clock_tree_path;[^\}]*?values\("([-0-9.]+)"\)} $text -> insertion]} {
  utl::error FLW 979 "no clock tree path in $lib"
}
set tile_registers [expr {[mean_arrival [get_pins u_tile_*/clk]] + $insertion}]
set mean_after $mean_before
if {$mean_before - $tile_registers > 60.0} {
  set stages {}
  foreach pin $register_pins {
    set upstream {}
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[$inst findITerm CLK] eq "NULL"} continue
    set net [[$inst findITerm CLK] getNet]
    while {[set driver [driver_iterm $net]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} break
      lappend upstream $inst
      set net [[$inst findITerm A] getNet]
    }
    foreach inst $upstream {
      if {![string match tile_clock_buffer_* [$inst getName]]} continue
      if {[load_count $inst] > 1} break
      lappend stages $inst
    }
    if {[llength $stages]} break
  }
  if {[llength $stages] < 2} {
    utl::error FLW 980 "no delay stages found at the register tree's tap ([llength $stages])"
  }
  set removed [[lindex $stages end] getName]
  remove_buffers [list $removed]
  set wire_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
  set wire_driver [lindex $upstream [expr {[lsearch $upstream [lindex $stages 0]] - 1}]]
  $wire_driver swapMaster $wire_master
  set mean_after [mean_arrival $register_pins]
  utl::info FLW 981 [format "delay stage %s removed, %s sized up: top registers %.1f ps, before %.1f ps" \
    $removed [$wire_driver getName] $mean_after $mean_before]
}
utl::info FLW 987 [format "top registers %.1f ps, tiles' registers %.1f ps by their views" $mean_after $tile_registers]

# PORT REGISTERS
# Sign-off holds the registers on port paths to 46.9 ps (5% of the period) from the mean arrival. The key port's
# staging registers sat on leaves up to 68 ps late at SS (28 registers over, run top-route-5). A leaf that clocks a
# port register more than 40 ps late is fed from one level higher in the tree, which takes one buffer's delay off it.
set port_registers {}
set inputs [get_ports {key_valid key_data* ct_in_valid ct_in_data* ct_out_ready}]
set outputs [get_ports {key_ready ct_in_ready ct_out_valid ct_out_data*}]
set ends {}
foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 20000 -endpoint_path_count 1] {
  lappend ends [get_property $path endpoint]
}
foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 20000 -endpoint_path_count 200 \
                -unique_paths_to_endpoint] {
  lappend ends [get_property $path startpoint]
}
foreach pin $ends {
  if {[catch { get_cells -of_objects $pin } cell] || $cell eq ""} continue
  foreach clock [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $clock is_clock] && $clock ni $port_registers} { lappend port_registers $clock }
  }
}
set leaves {}
foreach clock $port_registers {
  if {[get_property $clock arrival_max_rise] <= $mean_after + 40.0} continue
  set leaf [driver_iterm [[sta::sta_to_db_pin $clock] getNet]]
  if {$leaf eq "NULL" || ![string match BUF* [[[$leaf getInst] getMaster] getName]]} continue
  if {[$leaf getInst] ni $leaves} { lappend leaves [$leaf getInst] }
}
set lifted 0
foreach leaf $leaves {
  set parent [driver_iterm [[$leaf findITerm A] getNet]]
  if {$parent eq "NULL" || ![string match BUF* [[[$parent getInst] getMaster] getName]]} continue
  set input [$leaf findITerm A]
  set upper [[[$parent getInst] findITerm A] getNet]
  $input disconnect
  $input connect $upper
  incr lifted
}
utl::info FLW 986 "[llength $port_registers] port registers, $lifted of their late leaves fed one level higher"

# CLOCK SLEW
# Sign-off holds every clock pin to 60 ps at TT, about 65 ps at SS. A leaf whose sinks see more than 55 ps at SS is
# split: a buffer leaf is sized up and shares its far half with a twin of the same depth, and a clock gate that
# drives its registers directly (the register port's, with 59 pins at 259 ps at TT in run top-route-5) gets buffers
# for groups of its sinks by location.
set clock_limit 55.0
set clock_nets {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin direction] ne "input" || ![get_property $pin is_clock]} continue
  set slew [get_property $pin slew_max_rise]
  if {$slew eq "" || $slew <= $clock_limit} continue
  set db_pin [sta::sta_to_db_pin $pin]
  if {$db_pin eq "NULL"} continue
  set net [$db_pin getNet]
  if {$net ne "NULL" && $net ni $clock_nets} { lappend clock_nets $net }
}

proc clock_buffer {block master name input sinks} {
  set buffer [odb::dbInst_create $block $master $name]
  lassign [centroid $sinks] cx cy
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  # The net takes a name of its own: a net and a cell of one name break the netlist and the extraction.
  set leaf [odb::dbNet_create $block "${name}_clk"]
  $leaf setSigType CLOCK
  [$buffer findITerm Y] connect $leaf
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $leaf
  }
}

set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set split 0
foreach net $clock_nets {
  set driver_iterm [driver_iterm $net]
  if {$driver_iterm eq "NULL"} continue
  set driver [$driver_iterm getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver_iterm && [$iterm isInputSignal]} { lappend sinks $iterm }
  }
  if {[llength $sinks] < 2} continue
  if {[string match BUF* [[$driver getMaster] getName]]} {
    $driver swapMaster $leaf_master
    lassign [iterm_center $driver_iterm] dx dy
    set keyed {}
    foreach iterm $sinks {
      lassign [iterm_center $iterm] x y
      lappend keyed [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm]
    }
    set sorted [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
    # Only registers move. In run top-eco-4 a slot gate moved to the twin was clocked 86 ps before the register
    # that launches into it, since the gate's whole tree had been balanced behind the leaf, and an SRAM's clock
    # buffer moved with it came 100 ps before its write data's register.
    set far {}
    foreach iterm [lrange $sorted [expr {[llength $sorted] / 2}] end] {
      if {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { lappend far $iterm }
    }
    if {![llength $far]} continue
    clock_buffer $block $leaf_master "eco_clock_split_$split" [[$driver findITerm A] getNet] $far
    incr split
  } else {
    foreach group [split_groups $sinks 12] {
      clock_buffer $block $buffer_master "eco_clock_split_$split" $net $group
      incr split
    }
  }
}
utl::info FLW 984 "[llength $clock_nets] clock nets with a pin over $clock_limit ps at SS, $split clock buffers added"

# SIGNAL SLEW AND HOLD
# The pins that sign-off finds over the slew limit get buffers or larger drivers at a margin of 10%. A hold miss at a
# register whose net it shares with registers that need no delay (the key port's staging, where one buffer feeds all
# eight entries) gets a delay cell of its own in front of its pin, when its setup slack allows it; hold repair then
# sizes what is left. Unchanged nets keep sign-off's extraction, and the resizer estimates the ones it changes.
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_round slew

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
set hold_master [lindex [get_lib_cells */HB1xp67_ASAP7_75t_R] 0]
# Path ends last only until the netlist changes, so the endpoints are chosen before any cell goes in.
set hold_pins {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
  lappend hold_pins [get_property $path endpoint]
}
set shared_pins {}
foreach pin $hold_pins {
  if {[catch { get_cells -of_objects $pin } cell] || $cell eq ""} continue
  set net [get_nets -of_objects $pin]
  if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} continue
  set setup_path [find_timing_paths -to $pin -path_delay max]
  if {$setup_path eq "" || [get_property $setup_path slack] < 60.0} continue
  lappend shared_pins [sta::sta_to_db_pin $pin]
}
set split_loads 0
foreach iterm $shared_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  lassign [iterm_center $iterm] x y
  insert_buffer -buffer_cell $hold_master -load_pins $pin -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name eco_hold_$split_loads -net_name eco_hold_${split_loads}_net
  incr split_loads
}
utl::info FLW 988 "$split_loads hold endpoints on shared nets given a delay cell of their own"
repair_timing -hold -hold_margin 5 -max_iterations 2000 -verbose
set_dont_use $::env(DONT_USE_CELLS)
report_round hold

# PLACEMENT
# Only new and resized cells move. Every other cell is locked while they are legalized, since a moved cell leaves
# its wires behind (run top-eco-4 moved cells up to 37 um, and the router found a clock buffer's pin outside its
# guides).
set changed_cells [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    dict set changed_cells $name 1
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $changed_cells [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ROUTE AND FILL
# Every net whose pins changed, moved or changed cell loses its wires and its guides, and takes a guide over the box
# of its pins on every routing layer, since no global route runs here: an incremental global route from a written
# database took more than two hours for 5,689 nets (run top-eco-1). The router keeps no state between sessions,
# so it visits every pin and every region again, but it rips up only what the round changed.
set tech [[ord::get_db] getTech]
set layers [lmap name {M1 M2 M3 M4 M5 M6 M7} { $tech findLayer $name }]
set die [$block getDieArea]
set margin [expr {2 * $dbu}]
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set same [expr {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]}]
  if {$same} {
    foreach iterm [$net getITerms] {
      if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set same 0; break }
    }
  }
  if {$same} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  foreach bterm [$net getBTerms] { lappend boxes [$bterm getBBox] }
  if {[llength $boxes] < 2} continue
  set x0 [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  set box [odb::new_Rect [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
    [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
  foreach layer $layers { odb::dbGuide_create $net $layer $layer $box 0 }
  incr rerouted
}
utl::info FLW 985 "$rerouted nets to route again"
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_eco_source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
