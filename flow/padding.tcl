source $::env(AMC_FLOW)/rules.tcl

# Timing repair at global routing may have moved trunk cells back beside a rail stack.
source $::env(AMC_FLOW)/trunk_place.tcl

# CROWDED CELLS
# Cells that the flow inserts after detailed placement (antenna diodes, repair buffers, hold cells)
# are put next to their pins by the tool that inserts them. The antenna repair after detailed
# routing places its diodes against padded cells, so every stage that inserts cells is checked here
# and legalized again with the rule 2 padding.
proc amc_crowded_cells {} {
  set block [ord::get_db_block]
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= 5}] $inst]
  }
  set crowded {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left_padded left
      lassign [lindex $cells $index] right_x0 right_x1 right_padded right
      if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $site} {
        lappend crowded [list $left $right]
      }
    }
  }
  return $crowded
}

# LEGALIZATION
# The global routes of moved cells are redone incrementally. After detailed routing the moved
# cells' nets are routed again with the stage's own arguments, and the antenna repair runs once
# more, as the stage does after its own repairs. Diodes that it adds are checked on the next pass.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

set passes 3
for {set pass 1} {1} {incr pass} {
  set crowded [amc_crowded_cells]
  if {![llength $crowded]} {
    break
  }
  if {$pass > $passes} {
    utl::error FLW 922 "Rule 2: [llength $crowded] cell pairs are still closer than one site after $passes passes"
  }
  utl::report "Rule 2: [llength $crowded] cell pairs closer than one site, legalizing again"
  foreach pair [lrange $crowded 0 9] {
    lassign $pair left right
    utl::report "  [$left getName] [$right getName]"
  }
  if {$routed && ![info exists ::all_args]} {
    utl::error FLW 921 "Rule 2: cells must move after detailed routing, but this stage cannot route again"
  }

  if {[grt::have_routes]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
  } else {
    detailed_placement
  }
  if {$routed} {
    detailed_route {*}$::all_args
    if {[repair_antennas]} {
      detailed_route {*}$::all_args
    }
  }
}
utl::report "Rule 2: every padded cell keeps its padding"
