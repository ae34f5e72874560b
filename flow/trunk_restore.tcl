source $::env(AMC_FLOW)/eco_wiring.tcl

# HELD TRUNKS BACK TO WIRES
# The trunks that trunk_route.tcl held as fixed shapes become ordinary nets again, with the wiring
# of their own routing session and their guides.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dir $::env(RESULTS_DIR)/trunks
set stream [open $dir/held.txt]
lassign [read $stream] last_attempt held
close $stream
set names [dict create]
foreach name $held {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![$net isSpecial]} {
    utl::error FLW 962 "Trunks: held net $name is missing or not special"
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  foreach iterm [$net getITerms] {
    $iterm clearSpecial
  }
  dict set names $name 1
}
for {set attempt 1} {$attempt <= $last_attempt} {incr attempt} {
  amc_copy_wiring $block $dir/wiring_$attempt.txt $names
}
set stream [open $dir/guides_held.txt]
foreach line [split [string trim [read $stream]] "\n"] {
  lassign $line name layer via_layer x0 y0 x1 y1 congested
  set via_layer [expr {$via_layer eq "" ? "NULL" : [$tech findLayer $via_layer]}]
  odb::dbGuide_create [$block findNet $name] [$tech findLayer $layer] $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
}
close $stream
set unwired 0
foreach name $held {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    incr unwired
  }
}
if {$unwired} {
  utl::error FLW 963 "Trunks: $unwired held trunk nets have no wiring after the restore"
}
utl::report "Trunks: [llength $held] held trunk nets wired again"
