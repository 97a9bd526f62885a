# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the trunks route on M5 at 19.
set_wire_rc -clock -layer M5

# SINK SPLIT
# The tree builder splits the sinks of each branch between two children, by default at most 60% to either. The
# feeder's slot registers spread over about 230 um of the SRAM field, and the split left slot leaves on a branch
# buffer across it (clkbuf_leaf_9 of tiles[4], 120 um from its branch in run top-route-6). Shares of up to 80% let
# the split follow the placement.
if {[info exists ::env(CTS_UNBALANCE_RATIO)]} {
  set_cts_config -clustering_unbalance_ratio $::env(CTS_UNBALANCE_RATIO)
}

# SRAM CLOCKS
# The tree builder puts SRAMs on a macro tree of their own, which clocks them well ahead of the flops. Their clock
# pins come off the tree here and join its register leaves once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm clk]
  lappend ::sram_clocks $iterm [$iterm getNet]
  $iterm disconnect
}

# TILE CLOCKS
# The tiles' clock pins come off the tree builder as well. They get a trunk of their own after the tree is built,
# along the row channel, and the register tree is delayed to meet the tiles' registers (see cts_repair.tcl).
set ::tile_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
  set iterm [$inst findITerm clk]
  lappend ::tile_clocks $iterm
  $iterm disconnect
}

# CLOCK GATES
if {[info exists ::env(CLOCK_GATE_GROUP)]} {
  source [file join [file dirname [info script]] clock_gate_split.tcl]
}
