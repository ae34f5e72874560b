# RULE 1 PIN CLEARANCE
# A trunk pin must climb to Metal4 beside its cell, since the trunk may leave Metal4 and Metal5 only
# to reach it. Where the pin sits beside a rail via stack (Metal2 to Metal4 pads 2.4 um wide, one
# column under every TopMetal1 strap), no via to Metal4 at the trunk's double spacing fits, and the
# router took the trunk down to Metal2 or Metal3 to reach it (trunk-2). Every cell that drives or
# receives a trunk net is moved clear of the stacks and held while the rest is legalized.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set ::amc_clearance_x [ord::microns_to_dbu 1.0]
set ::amc_clearance_y [ord::microns_to_dbu 2.0]
set ::amc_stack_bucket [ord::microns_to_dbu 20]

# STACK SHAPES
set stack_layers {Metal2 Metal3 Metal4}
set ::amc_stacks [dict create]
set stack_count 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ni $stack_layers} {
        continue
      }
      set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      for {set bx [expr {[$box xMin] / $::amc_stack_bucket}]} {$bx <= [$box xMax] / $::amc_stack_bucket} {incr bx} {
        for {set by [expr {[$box yMin] / $::amc_stack_bucket}]} {$by <= [$box yMax] / $::amc_stack_bucket} {incr by} {
          dict lappend ::amc_stacks "$bx $by" $shape
        }
      }
      incr stack_count
    }
  }
}
if {$stack_count == 0} {
  utl::error FLW 960 "Trunk pins: no rail stack shapes on $stack_layers"
}

# The stack shapes that a box meets, each once.
proc amc_stack_hits {x0 y0 x1 y1} {
  upvar #0 amc_stacks stacks amc_stack_bucket bucket
  set hits {}
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $stacks "$bx $by"]} {
        continue
      }
      foreach shape [dict get $stacks "$bx $by"] {
        lassign $shape sx0 sy0 sx1 sy1
        if {$x0 < $sx1 && $sx0 < $x1 && $y0 < $sy1 && $sy0 < $y1 && $shape ni $hits} {
          lappend hits $shape
        }
      }
    }
  }
  return $hits
}

# The shifts in x that take a cell's trunk pins clear of every stack, the shorter first: {0} where
# they are clear already, none where no shift within reach clears them. The pins are taken together,
# since a cell whose pins lie on both sides of a stack must move wholly to one side.
proc amc_clear_shifts {pins} {
  upvar #0 amc_clearance_x clearance_x amc_clearance_y clearance_y
  if {![llength $pins]} {
    return 0
  }
  set x0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 0}]]
  set y0 [tcl::mathfunc::min {*}[lmap pin $pins {lindex $pin 1}]]
  set x1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 2}]]
  set y1 [tcl::mathfunc::max {*}[lmap pin $pins {lindex $pin 3}]]
  set found {}
  foreach direction {-1 1} {
    set shift 0
    for {set step 0} {$step < 4} {incr step} {
      set hits [amc_stack_hits [expr {$x0 + $shift - $clearance_x}] [expr {$y0 - $clearance_y}] \
        [expr {$x1 + $shift + $clearance_x}] [expr {$y1 + $clearance_y}]]
      if {![llength $hits]} {
        if {$shift == 0} {
          return 0
        }
        lappend found $shift
        break
      }
      set edges [lmap hit $hits {lindex $hit [expr {$direction < 0 ? 0 : 2}]}]
      if {$direction < 0} {
        set shift [expr {[tcl::mathfunc::min {*}$edges] - $clearance_x - $x1 - 1}]
      } else {
        set shift [expr {[tcl::mathfunc::max {*}$edges] + $clearance_x - $x0 + 1}]
      }
    }
  }
  return [lsort -command {apply {{a b} {expr {abs($a) - abs($b)}}}} $found]
}

proc amc_trunk_pins {inst trunks} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [dict exists $trunks [$iterm getNet]]} {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $pins
}

# TRUNK CELLS
set trunks [dict create]
foreach net [amc_clock_trunks] {
  dict set trunks $net 1
}
set cells [dict create]
dict for {net -} $trunks {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      dict set cells $inst 1
    }
  }
}

# MOVES
# A cell is shifted along its row to the nearest position clear of the stacks, on the site grid,
# and fixed there; the legalizer then moves its neighbours instead of it. Moved cells that overlap
# each other are not all fixed, so a cell that the legalizer puts back beside a stack is moved again
# in the next round.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set moved [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set stuck [dict create]
  set moves {}
  dict for {inst -} $cells {
    set shifts [amc_clear_shifts [amc_trunk_pins $inst $trunks]]
    if {$shifts eq "0"} {
      continue
    }
    if {![llength $shifts]} {
      dict set stuck [$inst getName] "no position clear of the stacks within four shifts"
      continue
    }
    # A clear position must lie inside a row, which the SRAM halos cut short (a cell fixed past a
    # row's end failed the filler stage's placement check).
    set box [$inst getBBox]
    set shift ""
    foreach candidate $shifts {
      set candidate [expr {$candidate > 0 ? ($candidate + $site - 1) / $site * $site \
        : -((-$candidate + $site - 1) / $site * $site)}]
      foreach span [expr {[dict exists $spans [$box yMin]] ? [dict get $spans [$box yMin]] : {}}] {
        if {[$box xMin] + $candidate >= [lindex $span 0] && [$box xMax] + $candidate <= [lindex $span 1]} {
          set shift $candidate
          break
        }
      }
      if {$shift ne ""} {
        break
      }
    }
    if {$shift eq ""} {
      dict set stuck [$inst getName] "every clear position lies outside its row"
      continue
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $shift}] $y
    lappend moves $inst
    dict set moved $inst 1
  }
  if {![llength $moves]} {
    break
  }

  set taken [dict create]
  set fixed {}
  foreach inst $moves {
    set box [$inst getBBox]
    set overlap 0
    if {[dict exists $taken [$box yMin]]} {
      foreach span [dict get $taken [$box yMin]] {
        if {[$box xMin] < [lindex $span 1] && [lindex $span 0] < [$box xMax]} {
          set overlap 1
        }
      }
    }
    if {!$overlap} {
      dict lappend taken [$box yMin] [list [expr {[$box xMin] - $site}] [expr {[$box xMax] + $site}]]
      lappend fixed $inst
    }
  }
  foreach inst $fixed {
    $inst setPlacementStatus FIRM
  }
  if {[grt::have_routes]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
  } else {
    detailed_placement
  }
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  utl::report "Trunk pins, round $round: [llength $moves] cells moved, [llength $fixed] of them held while legalizing"
}

# CHECK
set near {}
dict for {inst -} $cells {
  if {[amc_clear_shifts [amc_trunk_pins $inst $trunks]] ne "0"} {
    lappend near [$inst getName]
  }
}
utl::report "Trunk pins: [dict size $cells] trunk cells, [dict size $moved] moved clear of the rail stacks,\
  [llength $near] still beside a stack"
foreach name $near {
  set reason [expr {[dict exists $stuck $name] ? [dict get $stuck $name] : "put back beside a stack by legalization"}]
  utl::report "  $name: $reason"
}

# Every cell must stand in a row; the placer's check stops the stage otherwise.
check_placement
