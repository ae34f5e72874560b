source [file join [file dirname [info script]] flow_env.tcl]
read_db $::env(AMC_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
set ::env(AMC_SCAN_FREE) 0
source $::env(AMC_CHECK_SDC)

# PARASITICS
# A routed database is extracted as the flow's final report does it, with the LEF's cut resistances.
# Before routing, clock wires are estimated as the tree builder sees them, on Metal4 and Metal5 at
# double width.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set ::env(TECH_LEF) [lindex $::env(TECH_LEF) 0]
  source [file join [file dirname [info script]] .. flow extraction.tcl]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file rootname $::env(AMC_MODE_REPORT)].spef
  write_spef $spef
  read_spef $spef
  file delete $spef
  set parasitics "post-route extraction"
} else {
  source [file join [file dirname [info script]] .. flow rules.tcl]
  amc_clock_wire_rc
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}

# SUMMARY
set out [open $::env(AMC_MODE_REPORT) w]
puts $out "database $::env(AMC_CHECK_DB)"
puts $out "constraints $::env(AMC_CHECK_SDC), $parasitics, clock tree built $::clock_tree_built"
foreach corner {slow fast} {
  puts $out [format "%s setup wns %.3f tns %.3f hold wns %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
close $out
report_checks -path_delay max -corner slow -format full_clock_expanded >> $::env(AMC_MODE_REPORT)
report_checks -path_delay min -corner fast -format full_clock_expanded >> $::env(AMC_MODE_REPORT)
puts [exec head -4 $::env(AMC_MODE_REPORT)]
