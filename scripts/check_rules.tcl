source [file join [file dirname [info script]] flow_env.tcl]
read_db $::env(AMC_CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

set metal5 [$tech findLayer Metal5]
set pitch [$metal5 getPitch]
set min_width [$metal5 getWidth]
set die [$block getDieArea]

# RULE 2 PADDING
# A cell with five or more signal pins keeps one free site on each side from any other cell with
# signal pins. Fillers and decaps may fill the gap. Before detailed placement the cells are off
# their rows, and the rule cannot be judged.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origins {}
foreach row [$block getRows] {
  dict set row_origins [lindex [$row getOrigin] 1] 1
}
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
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= 5}] [$inst getName]]
}
set off_row 0
dict for {y cells} $rows {
  if {![dict exists $row_origins $y]} {
    incr off_row [llength $cells]
  }
}
set padded 0
set crowded 0
if {$off_row} {
  puts "rule 2: NOT CHECKED, $off_row cells are off their rows (not legalized yet)"
  set rows {}
}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells [expr {$index - 1}]] left_x0 left_x1 left_padded left_name
    lassign [lindex $cells $index] right_x0 right_x1 right_padded right_name
    if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $site_width} {
      incr crowded
      if {$crowded <= 10} {
        fail "rule 2: $left_name and $right_name are [ord::dbu_to_microns [expr {$right_x0 - $left_x1}]] um apart"
      }
    }
  }
  foreach cell $cells {
    incr padded [lindex $cell 2]
  }
}
if {$crowded > 10} {
  fail "rule 2: [expr {$crowded - 10}] more pairs without padding"
}
if {!$off_row} {
  puts "rule 2: $padded padded cells, $crowded pairs too close"
}

# RULE 3 RESERVED METAL5 TRACKS
# Track k lies at y = k * pitch from the die origin, and every track with k mod 4 = 3 is reserved.
# Each needs an obstruction across the die, at least of minimum width. Every other Metal5 shape
# keeps the layer spacing to a minimum-width wire on the track.
set reserved {}
for {set track [expr {[$die yMin] / $pitch}]} {$track * $pitch <= [$die yMax]} {incr track} {
  if {$track % 4 == 3} {
    lappend reserved [expr {$track * $pitch}]
  }
}
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $metal5} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box yMax] - [$box yMin] >= $min_width} {
    dict set covered $y 1
  }
}
set open 0
foreach y $reserved {
  if {![dict exists $covered $y]} {
    incr open
  }
}
if {$open} {
  fail "rule 3: $open of [llength $reserved] reserved tracks have no obstruction"
}

# Shapes: supply wires and vias, pins, and routed signal wires.
set shapes {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] eq $metal5} {
            lappend shapes [list [$net getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
          }
        }
      } elseif {[$box getTechLayer] eq $metal5} {
        lappend shapes [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        lappend shapes [list "pin [$bterm getName]" [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
# Routed wires become rectangles: each path segment on its layer, at the layer width or the width
# of its non-default rule, and each via patch.
proc wire_rects {net} {
  set wire [$net getWire]
  set rects {}
  if {$wire eq "NULL"} {
    return $rects
  }
  set rule [$net getNonDefaultRule]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set previous {}
    } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $point] != 2} {
        error "cannot decode the wire of [$net getName]"
      }
      set layer [$decoder getLayer]
      if {[llength $previous]} {
        set half [expr {[$layer getWidth] / 2}]
        if {$rule ne "NULL" && [$rule getLayerRule $layer] ne "NULL"} {
          set half [expr {[[$rule getLayerRule $layer] getWidth] / 2}]
        }
        lassign $previous x0 y0
        lassign $point x1 y1
        lappend rects [list $layer [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
          [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
      }
      set previous $point
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # The Tcl binding cannot read a patch's offsets. Patches are the router's minimum-area fills
      # at a via, so they are counted, and one on Metal5 stops the check.
      dict incr ::patches [[$decoder getLayer] getName]
    }
  }
  return $rects
}

set ::patches [dict create]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  foreach rect [wire_rects $net] {
    lassign $rect layer x0 y0 x1 y1
    if {$layer eq $metal5} {
      lappend shapes [list [$net getName] $x0 $y0 $x1 $y1]
    }
  }
}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] eq $metal5} {
      fail "rule 3: $name has Metal5 geometry, which is not checked against the reserved tracks"
      break
    }
  }
}

set conflicts 0
foreach shape $shapes {
  lassign $shape owner x0 y0 x1 y1
  set width [expr {min($x1 - $x0, $y1 - $y0)}]
  set spacing [$metal5 getSpacing $width [expr {$x1 - $x0}]]
  foreach y $reserved {
    if {$y0 < $y + $min_width / 2 + $spacing && $y1 > $y - $min_width / 2 - $spacing} {
      incr conflicts
      if {$conflicts <= 10} {
        fail "rule 3: $owner at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) is within spacing of the reserved track at [ord::dbu_to_microns $y]"
      }
    }
  }
}
if {$conflicts > 10} {
  fail "rule 3: [expr {$conflicts - 10}] more Metal5 shapes on or beside reserved tracks"
}
puts "rule 3: [llength $reserved] reserved tracks, [llength $shapes] Metal5 shapes checked on $routed routed nets"
puts "router patches not measured: $::patches"
if {[dict exists $::patches Metal5]} {
  fail "rule 3: [dict get $::patches Metal5] router patches on Metal5 cannot be checked"
}
if {$routed == 0} {
  puts "rule 3: no signal wires yet, routing not checked"
}

# RULE 1 CLOCK TRUNKS
# A trunk net is a clock net that drives anything but register and SRAM clock pins. It must carry
# the double-width rule, and once routed it may leave Metal4 and Metal5 only in pin access stubs
# of up to 1 um.
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] 1
}
set trunks {}
set tree 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set trunk 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm getIoType] eq "OUTPUT"} {
      set cell [get_lib_cells -quiet */[$master getName]]
      if {$cell ne "" && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])} {
        set tree 1
      }
    } elseif {![$master isBlock] && ![dict exists $registers $iterm]} {
      set trunk 1
    }
  }
  if {$trunk} {
    lappend trunks $net
  }
}
if {!$tree} {
  puts "rule 1: NOT CHECKED, the database has no clock tree"
} else {
  set rule [$block findNonDefaultRule amc_clock]
  set clock_layers [list [$tech findLayer Metal4] $metal5]
  set stub [ord::microns_to_dbu 1.0]
  set off_layer 0
  set worst_off 0
  set worst_net ""
  foreach net $trunks {
    if {$rule eq "NULL" || [$net getNonDefaultRule] ne $rule} {
      fail "rule 1: trunk [$net getName] has no double-width rule"
    }
    set longest 0
    set where ""
    foreach rect [wire_rects $net] {
      lassign $rect layer x0 y0 x1 y1
      set length [expr {max($x1 - $x0, $y1 - $y0)}]
      if {$layer ni $clock_layers && $length > $longest} {
        set longest $length
        set where [$layer getName]
      }
    }
    if {$longest > $stub} {
      incr off_layer
      if {$off_layer <= 10} {
        fail "rule 1: trunk [$net getName] runs [ord::dbu_to_microns $longest] um on $where"
      }
      if {$longest > $worst_off} {
        set worst_off $longest
        set worst_net "[$net getName] on $where"
      }
    }
  }
  if {$off_layer > 10} {
    fail "rule 1: [expr {$off_layer - 10}] more trunk nets leave Metal4 and Metal5 for more than a pin stub"
  }
  if {$off_layer} {
    puts "rule 1: longest segment off Metal4 and Metal5 is [ord::dbu_to_microns $worst_off] um ($worst_net)"
  }
  puts "rule 1: [llength $trunks] trunk nets checked"
  if {$routed == 0} {
    puts "rule 1: not routed yet, trunk layers not checked"
  }
}

if {$failures} {
  puts "check_rules: $failures failures"
  exit 1
}
puts "check_rules: passed"
