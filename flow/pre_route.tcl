source $::env(AMC_FLOW)/rules.tcl
source $::env(AMC_FLOW)/eco_wiring.tcl

# DECAP
# decap.tcl keeps its state in global variables, and ORFS sources a hook inside a procedure.
uplevel #0 [list source $::env(AMC_FLOW)/decap.tcl]

# TRUNKS, THEN THE SIGNAL NETS
source $::env(AMC_FLOW)/trunk_route.tcl
source $::env(AMC_FLOW)/signal_route.tcl
