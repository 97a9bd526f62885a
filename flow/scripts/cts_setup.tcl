# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, while the trunks route on M5 at 19.
set_wire_rc -clock -layer M5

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
