if {![info exists ::env(AMC_DB)] || ![file isfile $::env(AMC_DB)] || ![info exists ::env(AMC_SPARE_LIST)]} {
  puts "FAIL: give the final database in AMC_DB and the list's path in AMC_SPARE_LIST"
  exit 1
}
read_db $::env(AMC_DB)
set block [ord::get_db_block]

# SPARE CELLS
# One line per cell: instance, cell, lower-left corner and centre in um, orientation, and whether
# its output is free. Tie cells are listed with the spares they hold.
set lines {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *_tie_* $name]} {
      set free 0
    }
  }
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  lappend lines [format "%-22s %-18s %9.3f %9.3f %9.3f %9.3f %-3s %s" $name [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]] [$inst getOrient] \
    [expr {[string match *_tie_* $name] ? "tie" : ($free ? "free" : "used")}]]
}
if {![llength $lines]} {
  puts "FAIL: no spare cells in $::env(AMC_DB)"
  exit 1
}
set stream [open $::env(AMC_SPARE_LIST).tmp w]
puts $stream [format "%-22s %-18s %9s %9s %9s %9s %-3s %s" "# instance" cell x y centre_x centre_y orient state]
puts $stream [join [lsort $lines] "\n"]
close $stream
file rename -force $::env(AMC_SPARE_LIST).tmp $::env(AMC_SPARE_LIST)
puts "spare list: [llength $lines] cells in $::env(AMC_SPARE_LIST)"
