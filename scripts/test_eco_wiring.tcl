# Seen-to-fail test of the ECO wiring copy (flow/eco_wiring.tcl) on a routed database: a wiring
# file copies back with every sum matching, and the same file with one coordinate moved by one
# unit stops on FLW 949. AMC_DB names the routed database, AMC_WIRING a wiring file that
# eco_route.tcl wrote for it. Prints "copy: PASS" and "tampered: FAILED AS IT SHOULD", or exits 1.
read_db $::env(AMC_DB)
set ::amc_eco_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $::amc_eco_dir eco_wiring.tcl]
set block [ord::get_db_block]
set stream [open $::env(AMC_WIRING)]
set text [read $stream]
close $stream
regexp {\npoint (\d+) (\d+)} $text -> x y
set bad [string map [list "\npoint $x $y " "\npoint [expr {$x + 1}] $y "] $text]
if {$bad eq $text} {
  puts "tampered: NOT MADE"
  exit 1
}
set file [file join [file dirname $::env(AMC_WIRING)] tampered.txt]
set out [open $file w]
puts -nonewline $out $bad
close $out
if {[catch {amc_copy_wiring $block $::env(AMC_WIRING)} message]} {
  puts "copy: FAIL ($message)"
  exit 1
}
puts "copy: PASS"
if {![catch {amc_copy_wiring $block $file} message] || ![string match "*FLW-0949*" $message]} {
  puts "tampered: NOT CAUGHT ($message)"
  exit 1
}
puts "tampered: FAILED AS IT SHOULD ($message)"
