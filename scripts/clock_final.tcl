# CLOCK TREE ON THE FINAL DATABASE
# The tree stage's report (flow/clock_report.tcl) times the tree with placement parasitics. This
# session writes the same report, per clock and per branch, for the final database with the
# sign-off extraction at the slow corner and the stand-alone func constraints of the hand-off.
#   AMC_HANDOFF_DB, AMC_HANDOFF_PARASITICS  as for the hand-off views
#   AMC_CLOCK_SDC     the resolved func SDC
#   AMC_CLOCK_OUT     the report
source [file join [file dirname [info script]] handoff_env.tcl]
read_db $::env(AMC_HANDOFF_DB)
amc_load_corner slow $::env(AMC_HANDOFF_PARASITICS)
read_sdc $::env(AMC_CLOCK_SDC)
source [file join [file dirname [info script]] .. flow clock_report.tcl]
amc_clock_report $::env(AMC_CLOCK_OUT)
puts [exec head -4 $::env(AMC_CLOCK_OUT)]
