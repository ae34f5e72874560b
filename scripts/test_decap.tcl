set here [file dirname [file normalize [info script]]]
source [file join $here flow_env.tcl]
read_db $::env(AMC_DECAP_DB)
source [file join $here .. flow rules.tcl]

# PLACEMENT CHECKS
# The placer's own check with the rule 2 padding of rules.tcl, before and after the decaps. Its
# findings on the input database are listed so that only new ones count.
proc placement_check {label} {
  set failed [catch {check_placement -verbose} message]
  utl::report "Placement check $label: [expr {$failed ? "failed ($message)" : "passed"}]"
  return $failed
}
placement_check before
source [file join $here .. flow decap.tcl]
placement_check after

# DECAP SURROUNDINGS
# Each decap against the macros with their halos, the placement blockages and the cells with five
# or more signal pins, which must stand at least one site away.
set block [ord::get_db_block]
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set height [[[lindex [$block getRows] 0] getSite] getHeight]
set keep_out {}
foreach inst [$block getInsts] {
  set halo [$inst getHalo]
  if {[[$inst getMaster] isBlock] && $halo ne "NULL"} {
    set box [$inst getBBox]
    lappend keep_out [list [$inst getName] [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - max([$halo yMin], [$halo yMax])}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + max([$halo yMin], [$halo yMax])}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keep_out [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isCore]} {
    continue
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= 5}] [string match amc_decap_* [$inst getName]]]
}
set decaps 0
set inside 0
set beside 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 0} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] x0 x1 padded decap
    if {!$decap} {
      continue
    }
    incr decaps
    foreach area $keep_out {
      lassign $area name left bottom right top
      if {$x0 < $right && $x1 > $left && $y < $top && $y + $height > $bottom} {
        incr inside
      }
    }
    foreach neighbour [list [expr {$index - 1}] [expr {$index + 1}]] {
      if {$neighbour < 0 || $neighbour >= [llength $cells]} {
        continue
      }
      lassign [lindex $cells $neighbour] other_x0 other_x1 other_padded
      if {$other_padded && ($other_x0 - $x1 < $site && $other_x0 >= $x1 || $x0 - $other_x1 < $site && $x0 >= $other_x1)} {
        incr beside
      }
    }
  }
}
utl::report "Decap check: $decaps decaps, $inside in a halo or blockage, $beside beside a padded cell"
write_db $::env(AMC_DECAP_OUT)
if {$inside || $beside} {
  utl::error FLW 976 "Decap check failed"
}
