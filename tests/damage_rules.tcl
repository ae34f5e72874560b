read_db $::env(AMC_DAMAGE_IN)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set metal3 [$tech findLayer Metal3]
set metal4 [$tech findLayer Metal4]
set metal5 [$tech findLayer Metal5]
set pitch [$metal5 getPitch]

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# First reserved Metal5 track (k mod 4 = 3) at or above y
proc reserved_track {y} {
  global pitch
  set track [expr {$y / $pitch}]
  while {$track % 4 != 3} {
    incr track
  }
  return [expr {$track * $pitch}]
}

proc segments {net layer} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia] && [$shape getTechLayer] eq $layer} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

proc longest {boxes} {
  set best {}
  set best_length 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {max($x1 - $x0, $y1 - $y0) > $best_length} {
      set best_length [expr {max($x1 - $x0, $y1 - $y0)}]
      set best $box
    }
  }
  return $best
}

# The first signal net with a Metal5 wire gets the new shape at the middle of that wire.
proc metal5_site {} {
  global block metal5
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
      continue
    }
    set boxes [segments $net $metal5]
    if {[llength $boxes]} {
      lassign [lindex $boxes 0] x0 y0 x1 y1
      return [list $net [expr {($x0 + $x1) / 2}] [reserved_track [expr {($y0 + $y1) / 2}]]]
    }
  }
  error "no signal net has a Metal5 wire"
}

proc trunk {} {
  global block
  set net [$block findNet $::env(AMC_DAMAGE_NET)]
  if {$net eq "NULL"} {
    error "no net $::env(AMC_DAMAGE_NET)"
  }
  return $net
}

switch $::env(AMC_DAMAGE) {
  track-patch {
    # A 0.4 x 0.2 um patch centred on a reserved track
    lassign [metal5_site] net x y
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $metal5 ROUTED
    $encoder addPoint $x $y
    $encoder addRect -200 -100 200 100
    $encoder end
    puts "damage: patch of [$net getName] at ([um $x], [um $y]) on a reserved track"
  }
  track-via {
    lassign [metal5_site] net x y
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $metal4 ROUTED
    $encoder addPoint $x $y
    $encoder addTechVia [$tech findVia Via4_YX]
    $encoder end
    puts "damage: Via4 of [$net getName] at ([um $x], [um $y]) on a reserved track"
  }
  track-wire {
    # The wire keeps its length and moves to the track
    lassign [metal5_site] net x y
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $metal5 ROUTED
    $encoder addPoint [expr {$x - 5000}] $y
    $encoder addPoint [expr {$x + 5000}] $y
    $encoder end
    puts "damage: 10 um Metal5 wire of [$net getName] at ([um $x], [um $y]) on a reserved track"
  }
  trunk-wire {
    # The trunk's longest Metal4 or Metal5 segment is repeated on Metal3.
    set net [trunk]
    set box [longest [concat [segments $net $metal4] [segments $net $metal5]]]
    lassign $box x0 y0 x1 y1
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $metal3 ROUTED
    if {$x1 - $x0 > $y1 - $y0} {
      set y [expr {($y0 + $y1) / 2}]
      $encoder addPoint $x0 $y
      $encoder addPoint $x1 $y
    } else {
      set x [expr {($x0 + $x1) / 2}]
      $encoder addPoint $x $y0
      $encoder addPoint $x $y1
    }
    $encoder end
    puts "damage: [$net getName] has a Metal3 copy of its segment ([um $x0], [um $y0]) ([um $x1], [um $y1])"
  }
  trunk-guide {
    # The trunk's largest Metal4 or Metal5 guide moves to Metal3.
    set net [trunk]
    set largest ""
    set largest_area 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] in [list $metal4 $metal5] && [$box area] > $largest_area} {
        set largest $guide
        set largest_area [$box area]
      }
    }
    set box [$largest getBox]
    set rect [odb::new_Rect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbGuide_destroy $largest
    odb::dbGuide_create $net $metal3 $metal4 $rect 0
    puts "damage: guide of [$net getName] at ([um [$rect xMin]], [um [$rect yMin]]) ([um [$rect xMax]], [um [$rect yMax]]) moved to Metal3"
  }
  diode {
    # An antenna diode moves next to a padded cell whose free space on that side holds the diode
    # and one more site, so the only new fault is the missing padding.
    set diode ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [string match ANTENNA_* [$inst getName]]} {
        set diode $inst
        break
      }
    }
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set width [[$diode getMaster] getWidth]
    set rows {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {![$master isCore] || $inst eq $diode} {
        continue
      }
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      set box [$inst getBBox]
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= 5}] $inst]
    }
    set target ""
    dict for {y cells} $rows {
      set cells [lsort -integer -index 0 $cells]
      for {set index 1} {$index < [llength $cells] && $target eq ""} {incr index} {
        lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left_padded left
        lassign [lindex $cells $index] right_x0 right_x1 right_padded right
        if {$left_padded && !$right_padded && $right_x0 - $left_x1 >= $width + $site} {
          set target [list $left $left_x1 $y]
        }
      }
      if {$target ne ""} {
        break
      }
    }
    lassign $target neighbour x y
    set orient [[lindex [$block getRows] 0] getOrient]
    foreach row [$block getRows] {
      if {[lindex [$row getOrigin] 1] == $y} {
        set orient [$row getOrient]
      }
    }
    $diode setOrient $orient
    $diode setLocation $x $y
    puts "damage: [$diode getName] moved to ([um $x], [um $y]), abutting [$neighbour getName]"
  }
  spare-track {
    # A patch of a spare tie net on the reserved track nearest its tie cell
    set net [$block findNet spare_45_tie_0_net]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      error "spare_45_tie_0_net is missing or not routed"
    }
    lassign [[$block findInst spare_45_tie_0] getLocation] x y
    set y [reserved_track $y]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath $metal5 ROUTED
    $encoder addPoint $x $y
    $encoder addRect -200 -100 200 100
    $encoder end
    puts "damage: patch of [$net getName] at ([um $x], [um $y]) on a reserved track"
  }
  spare-padding {
    # An antenna diode moves against the east edge of a spare flop, inside its padding
    set flop [$block findInst spare_45_flop_0]
    set diode ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL" && [string match ANTENNA_* [$inst getName]]} {
        set diode $inst
        break
      }
    }
    if {$flop eq "NULL" || $diode eq ""} {
      error "no spare flop in cluster 45 or no antenna diode"
    }
    set box [$flop getBBox]
    $diode setOrient [$flop getOrient]
    $diode setLocation [$box xMax] [$box yMin]
    puts "damage: [$diode getName] moved to ([um [$box xMax]], [um [$box yMin]]), abutting [$flop getName]"
  }
  default {
    error "unknown damage $::env(AMC_DAMAGE)"
  }
}
write_db $::env(AMC_DAMAGE_OUT)
