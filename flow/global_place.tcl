source $::env(AMC_FLOW)/stitch.tcl
source $::env(AMC_FLOW)/spares.tcl
