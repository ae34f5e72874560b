# Setup repair on the legal placement, ahead of the clock tree, because the lane multipliers and the
# pruning multiplier miss the period by up to 0.7 ns after timing-driven placement alone. Only
# sizing, pin swaps and buffer removal are allowed: with buffering, the resizer strung chains of
# rebuffer cells that landed on the critical path after legalization (-0.73 ns became -1.50 ns).
# The iteration cap bounds the stage time. Resized cells leave the rows, so the placement is
# legalized again with the rule 2 padding.
estimate_parasitics -placement
repair_timing -setup -sequence unbuffer,sizeup,swap -repair_tns 100 -max_iterations 3000 -verbose

source $::env(AMC_FLOW)/rules.tcl
detailed_placement
global_connect
estimate_parasitics -placement
report_wns
report_tns
