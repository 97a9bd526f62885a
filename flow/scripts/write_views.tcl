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
  source [file join [file dirname [info script]] view_clock_path.tcl]
  write_clock_tree_path $lib [mean_register_arrival {}]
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
