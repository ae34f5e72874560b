source $::env(AMC_FLOW)/rules.tcl

# SRAM CLOCKS
# The SRAMs leave the tree builder's sinks, so that they do not get balanced to the flops. After the
# tree is built they are tapped from the tree near each SRAM, about 0.5 ns before their capture flops.
set ::amc_sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  lappend ::amc_sram_clocks [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
utl::report "Clock tree: [llength $::amc_sram_clocks] SRAM clock pins held back"

# CLOCK WIRES
# The trunks run on Metal4 and Metal5 at double width (rule 1), so the tree builder spaces its
# buffers for those layers at half their resistance. The platform's clock estimate is about seven
# times as resistive.
amc_clock_wire_rc
