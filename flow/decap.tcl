set block [ord::get_db_block]
set db [ord::get_db]

# MASTERS
# Capacitance in aF per cell. The kit's Liberty gives none, so it is the small-signal capacitance of
# the kit's netlist with its MOS models at 1.20 V, typical corner (scripts/decap_cap.sp). Gate area
# times the models' oxide capacitance gives a third more (24 and 48 fF), since it leaves out poly
# depletion and the depth of the inversion layer.
set decap_cells {sg13g2_decap_8 35464 sg13g2_decap_4 17915}
set decap_masters {}
dict for {name capacitance} $decap_cells {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 970 "Decap: master $name is not in the libraries"
  }
  dict set decap_masters $name $master
}

set rows [$block getRows]
if {![llength $rows]} {
  utl::error FLW 971 "Decap: the block has no rows"
}
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_ys [lsort -integer -unique [lmap row $rows {lindex [$row getOrigin] 1}]]
foreach master [dict values $decap_masters] {
  if {[$master getHeight] != $row_height || [$master getWidth] % $site_width} {
    utl::error FLW 972 "Decap: [$master getName] does not fit the rows' site"
  }
}

# FREE SPANS
# Gaps between placed cells along each row, with a macro's halo and every placement blockage
# counted as taken: the partial blockages in front of the SRAM pin edges keep room there for
# buffers. A cell with five or more signal pins keeps its rule 2 site free of decaps. The rule
# check lets a decap fill that site, but a decap has Metal1 supply straps 0.13 um from its edge
# where a filler has only the rails, and the site is there for the pin access of a pin-dense cell.
proc amc_padded {master} {
  global padded_masters
  set name [$master getName]
  if {![dict exists $padded_masters $name]} {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    dict set padded_masters $name [expr {[$master isCore] && $signals >= 5}]
  }
  return [dict get $padded_masters $name]
}
set padded_masters {}

proc amc_taken {} {
  global block row_ys row_height
  set taken {}
  foreach y $row_ys {
    dict set taken $y {}
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
      if {[$inst getOrient] in {MX R180}} {
        lassign [list $top $bottom] bottom top
      }
      if {[$inst getOrient] in {MY R180}} {
        lassign [list $right $left] left right
      }
      set x0 [expr {$x0 - $left}]
      set y0 [expr {$y0 - $bottom}]
      set x1 [expr {$x1 + $right}]
      set y1 [expr {$y1 + $top}]
    }
    set padded [amc_padded [$inst getMaster]]
    if {$y1 - $y0 == $row_height && [dict exists $taken $y0]} {
      dict lappend taken $y0 [list $x0 $x1 $padded]
      continue
    }
    foreach y $row_ys {
      if {$y < $y1 && $y + $row_height > $y0} {
        dict lappend taken $y [list $x0 $x1 $padded]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach y $row_ys {
      if {$y < [$box yMax] && $y + $row_height > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax] 0]
      }
    }
  }
  return $taken
}

# Each gap as row, first site, site count, and whether a padded cell stands at its left or right.
proc amc_gaps {} {
  global rows site_width
  set taken [amc_taken]
  set gaps {}
  foreach row $rows {
    set box [$row getBBox]
    set origin [$box xMin]
    set y [$box yMin]
    set spans [lsort -integer -index 0 [dict get $taken $y]]
    lappend spans [list [$box xMax] [$box xMax] 0]
    set cursor $origin
    set left_padded 0
    foreach span $spans {
      lassign $span x0 x1 padded
      if {$x1 <= $origin} {
        continue
      }
      if {$x0 >= [$box xMax]} {
        lassign [list [$box xMax] [$box xMax] 0] x0 x1 padded
      }
      if {$x0 > $cursor} {
        set first [expr {($cursor - $origin + $site_width - 1) / $site_width}]
        set last [expr {($x0 - $origin) / $site_width}]
        if {$last > $first} {
          lappend gaps [list $row $first [expr {$last - $first}] $left_padded $padded]
        }
      }
      if {$x1 >= $cursor} {
        set cursor $x1
        set left_padded $padded
      }
      if {$cursor >= [$box xMax]} {
        break
      }
    }
  }
  return $gaps
}

# Free sites, free runs of at least 8 and 13 sites (a hold buffer, a buf_8), and the share of 20 um
# row windows that hold 8 free sites in a run, all without rule 2 sites
proc amc_free_report {label gaps} {
  global rows site_width row_height window
  set free 0
  set runs_8 0
  set runs_13 0
  set runs {}
  foreach gap $gaps {
    lassign $gap row first count left_padded right_padded
    set usable [expr {$count - $left_padded - $right_padded}]
    incr free $usable
    incr runs_8 [expr {$usable >= 8}]
    incr runs_13 [expr {$usable >= 13}]
    if {$usable >= 8} {
      dict lappend runs $row [list [expr {$first + $left_padded}] [expr {$first + $count - $right_padded}]]
    }
  }
  set windows 0
  set open {}
  foreach row $rows {
    set full [expr {[$row getSiteCount] / $window}]
    incr windows $full
    if {![dict exists $runs $row]} {
      continue
    }
    foreach run [dict get $runs $row] {
      lassign $run start end
      for {set index [expr {$start / $window}]} {$index < min($full, ($end - 1) / $window + 1)} {incr index} {
        if {min($end, ($index + 1) * $window) - max($start, $index * $window) >= 8} {
          dict set open "$row $index" 1
        }
      }
    }
  }
  set area [expr {$free * [ord::dbu_to_microns $site_width] * [ord::dbu_to_microns $row_height]}]
  utl::report [format "Decap %s: %d free sites (%.0f um2), %d runs of 8 sites or more, %d of 13 or more,\
    %.1f%% of %d row windows of 20 um with a run of 8" $label $free $area $runs_8 $runs_13 \
    [expr {100.0 * [dict size $open] / $windows}] $windows]
  return $free
}

# PLACEMENT
# Decaps go in blocks of at most 21 sites (three decap_8), each block followed by at least as many
# free sites and at least 8, from the left end of the gap after the rule 2 site of a padded cell. A
# block takes at most the sites above half what is left of the gap and above 8, so a gap of fewer
# than 12 usable sites gets none. The first block moves 8 sites in where it would otherwise leave
# less than 8 free in the first 20 um window of the row that the gap reaches. So every row segment
# keeps half its free space, every row window that had a free run of 8 sites keeps one, and long
# gaps keep runs of 21, for the buffers that the ECO stage legalizes next to their pins (a buf_8
# takes 13 sites, a hold buffer 4 to 9).
# Decaps are LOCKED: remove_fillers at the start of the ECO stage deletes every CORE_SPACER
# instance that is not LOCKED, and the kit's decaps are CORE_SPACER cells.
set gaps [amc_gaps]
set window [expr {[ord::microns_to_dbu 20.0] / $site_width}]
if {[$block findInst amc_decap_0] eq "NULL"} {
  set free_before [amc_free_report before $gaps]
  set index 0
  foreach gap $gaps {
    lassign $gap row first count left_padded right_padded
    set remaining [expr {$count - $left_padded - $right_padded}]
    set start [expr {$first + $left_padded}]
    set x [expr {[lindex [$row getOrigin] 0] + $start * $site_width}]
    set y [lindex [$row getOrigin] 1]
    set budget [expr {min(21, $remaining - max(8, ($remaining + 1) / 2))}]
    set piece [expr {min($remaining, ($start / $window + 1) * $window - $start)}]
    if {$piece >= 8 && $piece - $budget < 8} {
      incr x [expr {8 * $site_width}]
      incr remaining -8
    }
    while {1} {
      set budget [expr {min(21, $remaining - max(8, ($remaining + 1) / 2))}]
      set used 0
      dict for {name master} $decap_masters {
        set sites [expr {[$master getWidth] / $site_width}]
        while {$budget - $used >= $sites} {
          set inst [odb::dbInst_create $block $master amc_decap_$index]
          $inst setOrient [$row getOrient]
          $inst setLocation [expr {$x + $used * $site_width}] $y
          $inst setPlacementStatus LOCKED
          incr index
          incr used $sites
        }
      }
      if {!$used} {
        break
      }
      set step [expr {$used + max(8, $used)}]
      incr x [expr {$step * $site_width}]
      incr remaining -$step
    }
  }
  global_connect
  set gaps [amc_gaps]
  set free_after [amc_free_report after $gaps]
} else {
  utl::warn FLW 973 "Decap: the block already holds decaps, none added"
  set free_after [amc_free_report now $gaps]
}

# CHECKS AND FIGURES
set counts {}
set decaps {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $decap_cells $name]} {
    continue
  }
  foreach pin {VDD VSS} type {POWER GROUND} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
      utl::error FLW 974 "Decap: [$inst getName] has no $type net on $pin"
    }
  }
  dict incr counts $name
  lappend decaps [list [$inst getLocation] [dict get $decap_cells $name]]
}
if {![llength $decaps]} {
  utl::error FLW 975 "Decap: no decap cell could be placed"
}

set total 0
foreach decap $decaps {
  incr total [lindex $decap 1]
}
set line {}
dict for {name count} $counts {
  lappend line "$count $name"
}
utl::report [format "Decap: %s, %.1f pF" [join $line {, }] [expr {$total / 1e6}]]

# Spread by quarter of the core and by 100 um tile. Tiles count only where rows cover half their
# area or more, so that tiles under the SRAMs do not set the minimum.
set core [$block getCoreArea]
set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set tile [ord::microns_to_dbu 100.0]
set quarters {}
set tiles {}
foreach decap $decaps {
  lassign $decap location capacitance
  lassign $location x y
  dict incr quarters "[expr {$y < $middle_y ? "south" : "north"}][expr {$x < $middle_x ? "west" : "east"}]" $capacitance
  dict incr tiles "[expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]" $capacitance
}
set line {}
foreach quarter {southwest southeast northwest northeast} {
  dict incr quarters $quarter 0
  lappend line [format "%s %.1f pF" $quarter [expr {[dict get $quarters $quarter] / 1e6}]]
}
utl::report "Decap by quarter: [join $line {, }]"

set row_area {}
foreach row $rows {
  set box [$row getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {set x [expr {($x - [$core xMin]) / $tile * $tile + [$core xMin] + $tile}]} {
    set end [expr {min([$box xMax], ($x - [$core xMin]) / $tile * $tile + [$core xMin] + $tile)}]
    set key "[expr {($x - [$core xMin]) / $tile}] [expr {([$box yMin] - [$core yMin]) / $tile}]"
    dict incr row_area $key [expr {($end - $x) * [$box dy]}]
  }
}
set values {}
dict for {key area} $row_area {
  if {$area >= $tile * $tile / 2} {
    dict incr tiles $key 0
    lappend values [dict get $tiles $key]
  }
}
set values [lsort -integer $values]
utl::report [format "Decap per 100 um tile: %d tiles with rows, min %.2f, median %.2f, max %.2f pF, %d without decap" \
  [llength $values] [expr {[lindex $values 0] / 1e6}] [expr {[lindex $values [expr {[llength $values] / 2}]] / 1e6}] \
  [expr {[lindex $values end] / 1e6}] [llength [lsearch -all -exact $values 0]]]
if {[info exists free_before]} {
  utl::report [format "Decap: %.1f%% of the free sites kept" [expr {100.0 * $free_after / $free_before}]]
}
