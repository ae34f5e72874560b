source [file join [file dirname [info script]] flow_env.tcl]
read_db $::env(AMC_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf_*]] > 0}]
set ::env(AMC_SCAN_FREE) 0
source $::env(AMC_CHECK_SDC)
estimate_parasitics -placement

# SUMMARY
set out [open $::env(AMC_MODE_REPORT) w]
puts $out "database $::env(AMC_CHECK_DB)"
puts $out "constraints $::env(AMC_CHECK_SDC), placement parasitics, clock tree built $::clock_tree_built"
foreach corner {slow fast} {
  puts $out [format "%s setup wns %.3f tns %.3f hold wns %.3f" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner]]
}
close $out
report_checks -path_delay max -corner slow -format full_clock_expanded >> $::env(AMC_MODE_REPORT)
report_checks -path_delay min -corner fast -format full_clock_expanded >> $::env(AMC_MODE_REPORT)
puts [exec head -4 $::env(AMC_MODE_REPORT)]
