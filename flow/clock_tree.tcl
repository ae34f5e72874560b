source $::env(AMC_FLOW)/rules.tcl

# SRAM CLOCKS
# The SRAMs leave the tree builder's sinks, so that they do not get balanced to the flops. After the
# tree is built they are hung on a trunk net that arrives about 0.5 ns before their capture flops.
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
