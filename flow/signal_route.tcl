# SIGNAL NETS AROUND THE HELD TRUNKS
# The signal nets are routed in a session of their own from DEF, as the ECO stage routes (eco_route.tcl),
# with the trunks held there as fixed shapes, and their wiring is copied back. In the flow's own session
# the router routed them clean in seven iterations and then crashed on writing its access points with the
# trunks held (signal 11 in dbITerm::setAccessPoint, run route-9). The stage's own routing call is then
# skipped, and with it the antenna repair after it, which the ECO stage's rounds do.
set block [ord::get_db_block]
set dir $::env(RESULTS_DIR)/signals
file delete -force $dir
file mkdir $dir
set ::amc_route_windows {}
set nets [amc_unwired_nets $block]
set stream [open $dir/nets.txt w]
puts $stream [join $nets "\n"]
close $stream
set empty $dir/empty.txt
close [open $empty w]
write_def $dir/route.def
write_guides $dir/guides.txt
amc_guide_missing $block $nets $dir/guides.txt
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
exec env AMC_ROUTE_ITERATIONS=$::env(DETAILED_ROUTE_END_ITERATION) AMC_ROUTE_DEF=$dir/route.def \
  AMC_ROUTE_NETS=$dir/nets.txt AMC_ROUTE_CELLS=$empty AMC_ROUTE_SPOTS=$empty AMC_ROUTE_GUIDES=$dir/guides.txt \
  AMC_ROUTE_DRC=$::env(REPORTS_DIR)/5_route_drc.rpt AMC_ROUTE_OUT=$dir/wiring.txt AMC_ROUTE_WINDOWS=$empty \
  AMC_ROUTE_KEEP=$empty \
  openroad -exit -no_init -no_splash -threads $threads $::env(AMC_FLOW)/eco_route.tcl \
  < /dev/null >@ stdout 2>@ stderr
if {![file exists $dir/wiring.txt]} {
  utl::error FLW 964 "Signal routing: the routing session wrote no wiring"
}
set copied [amc_copy_wiring $block $dir/wiring.txt]
file delete -force $dir/route.def $dir/guides.txt $dir/wiring.txt.guides
set violations [amc_route_violations $::env(REPORTS_DIR)/5_route_drc.rpt]
utl::report "Signal routing: [llength $nets] nets routed, $copied copied back, $violations violations"

# TRUNKS BACK
source $::env(AMC_FLOW)/trunk_restore.tcl

# CHECKS
# Every signal net must have wires. Nets that a violation names are routed again first by the ECO
# stage, which reads them from route_leftover.txt.
set unwired [amc_unwired_nets $block]
if {[llength $unwired]} {
  utl::error FLW 965 "Signal routing: [llength $unwired] nets without wires ([lrange $unwired 0 9])"
}
set ::amc_route_leftover [amc_violation_names $::env(REPORTS_DIR)/5_route_drc.rpt]
amc_write_leftover $::env(RESULTS_DIR)/route_leftover.txt
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
set ::env(SKIP_DETAILED_ROUTE) 1
