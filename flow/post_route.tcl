source $::env(AMC_FLOW)/drc_repair.tcl
source $::env(AMC_FLOW)/padding.tcl
