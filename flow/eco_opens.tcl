# ECO OPEN CHECK
# Runs in a session of its own, since extraction reorders the wires in the database, and the router
# reads reordered wires wrongly (DRT-1010). Extraction orders every net's wires from a pin; a net
# that it cannot order, or whose wires do not start at a pin, is open. The names go to
# AMC_OPENS_OUT, after a first line that says the check ran.
source [file join [file dirname [info script]] .. scripts flow_env.tcl]
read_db $::env(AMC_OPENS_DB)
utl::redirectStringBegin
extract_parasitics -ext_model_file $::env(RCX_RULES)
set log [utl::redirectStringEnd]
set nets {}
foreach {match name} [regexp -all -inline {RCX-0114\] Net \d+ (\S+) does not start} $log] {
  lappend nets $name
}
foreach {match name} [regexp -all -inline {ODB-0395\] cannot order (\S+)} $log] {
  lappend nets $name
}
# Extraction can also leave a net in pieces without a warning (route-4: a trunk net whose two parts
# each started at a pin), so the written SPEF is read back, and a net whose connections its
# resistors do not join is open as well (spef_opens.py).
set spef $::env(AMC_OPENS_OUT).spef
write_spef $spef
set checked [exec python3 [file join [file dirname [info script]] spef_opens.py] $spef]
file delete $spef
set lines [split $checked "\n"]
if {![string match "checked *" [lindex $lines 0]]} {
  utl::error FLW 936 "ECO: the SPEF open check did not run"
}
lappend nets {*}[lrange $lines 1 end]
set stream [open $::env(AMC_OPENS_OUT) w]
puts $stream "checked [llength [[ord::get_db_block] getNets]] nets"
foreach name [lsort -unique $nets] {
  puts $stream $name
}
close $stream
