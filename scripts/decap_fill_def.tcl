source [file join [file dirname [info script]] flow_env.tcl]
read_db $::env(AMC_DECAP_DB)

# The finishing stage's fillers go in first, so that the layout has its wells and implants joined
# across the gaps as in the final GDS.
filler_placement $::env(FILL_CELLS)
write_def $::env(AMC_DECAP_DEF)
