# Port budgets count from the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(AMC_SDC)

amc_apply_clock_rule

estimate_parasitics -placement
repair_timing_helper
detailed_placement
