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
# times as resistive, and with it every 100 um of trunk became a buffer stage.
set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
set resistance {}
set capacitance {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]
      && $layer in $::amc_clock_layers} {
    lappend resistance [expr {$r / 2.0}]
    lappend capacitance $c
  }
}
close $stream
if {[llength $resistance] != [llength $::amc_clock_layers]} {
  utl::error FLW 912 "setRC.tcl gives no layer RC for $::amc_clock_layers"
}
set resistance [expr {[tcl::mathop::+ {*}$resistance] / [llength $resistance]}]
set capacitance [expr {[tcl::mathop::+ {*}$capacitance] / [llength $capacitance]}]
set_wire_rc -clock -resistance $resistance -capacitance $capacitance
utl::report [format "Clock tree: wire estimate %.3g kohm/um, %.3g pF/um" $resistance $capacitance]

