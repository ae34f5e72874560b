source $::env(AMC_FLOW)/rules.tcl

# DECAP
# decap.tcl keeps its state in global variables, and ORFS sources a hook inside a procedure.
uplevel #0 [list source $::env(AMC_FLOW)/decap.tcl]

# TRUNKS
source $::env(AMC_FLOW)/trunk_route.tcl
