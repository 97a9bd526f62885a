source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set corner [lindex $::env(CORNERS) 0]

# TIMING VIEW
# One corner a session, since with both loaded the fast view takes the slow clock-to-output. The constraints leave
# out their driving cells here, because write_timing_model counts a driving cell into every arc. set_drive 0 alone
# does not remove one: the tile's views of run tile-eco-B put its registers 86 ps later at SS than flat timing did.
# A level with hardened blocks writes its view in write_flat_view.tcl instead, with the blocks timed cell by cell.
if {![info exists ::env(VIEW_BLOCK)]} {
  set ::clock_tree_built 1
  set ::timing_view 1
  read_sdc $::env(BRU_SDC_FILE)
  set_drive 0 [all_inputs]
  if {[file exists $::env(RESULTS_DIR)/6_final.spef]} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
  } else {
    estimate_parasitics -placement
  }
  set_propagated_clock [all_clocks]
  set_clock_latency -source 0 [all_clocks]
  set lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
  write_timing_model $lib

  # CLOCK INSERTION
  # The top's tree builder balances the tile's clock pin as one sink. The mean arrival at the tile's registers is
  # written into the view as its clock tree path, so that the registers of the top and of every tile land together.
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF"} continue
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} { utl::error FLW 950 "no register clock pins with an arrival" }
  set insertion [format %.1f [expr {$total / $count}]]
  utl::info FLW 951 "mean clock arrival at $count register clock pins: $insertion ps"
  set groups ""
  foreach role {min_clock_tree_path max_clock_tree_path} {
    append groups "      timing() {\n        timing_type : $role;\n        timing_sense : positive_unate;\n"
    append groups "        cell_rise(scalar) { values(\"$insertion\"); }\n        cell_fall(scalar) { values(\"$insertion\"); }\n      }\n"
  }
  set file [open $lib]
  set text [read $file]
  close $file
  if {![regsub {(\n\s*pin\("clk"\) \{\n)} $text "\\1$groups" text]} { utl::error FLW 952 "no clk pin in $lib" }
  set file [open $lib w]
  puts -nonewline $file $text
  close $file
}

# ABSTRACT
# write_abstract_lef states no symmetry, which would make the mirrored north row illegal at the top. Mirroring
# keeps the direction of every gate, so the tile is declared symmetric in X and Y.
set lef $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
write_abstract_lef -bloat_occupied_layers $lef
set file [open $lef]
set text [read $file]
close $file
set file [open $lef w]
puts -nonewline $file [regsub {(\n\s*CLASS BLOCK ;)} $text "\\1\n  SYMMETRY X Y ;"]
close $file
