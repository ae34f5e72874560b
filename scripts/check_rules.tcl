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

# CLOCK TRUNKS
# A trunk net is a clock net that drives anything but register and SRAM clock pins. Antenna diodes
# and the tree builder's dummy loads (cells whose outputs drive nothing) on a leaf net do not make
# it a trunk. Rule 1 is judged only once the clock tree exists.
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
    } elseif {![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL" && ![dict exists $registers $iterm]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          set trunk 1
        }
      }
    }
  }
  if {$trunk} {
    dict set trunks $net 1
  }
}

# ROUTER PATCHES
# The router's patches (RECT in a wire) are skipped by the wire path iterator, and neither the Tcl
# nor the Python binding of the wire decoder returns their offsets. They are read back instead from
# a DEF that this session writes, where each patch is a RECT relative to the point before it (LEF/DEF
# 5.8 Language Reference, section Nets of the DEF syntax). Every line with a RECT must parse, and each
# net's patches are compared layer by layer with the decoder's own count.
proc read_patches {} {
  set patches [dict create]
  set unparsed 0
  set stream [file tempfile path amc_rules.def]
  close $stream
  write_def $path
  set stream [open $path]
  set point {\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)}
  set offsets {\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)}
  set statement "^\\s*(?:NEW|\\+ ROUTED|\\+ FIXED|\\+ COVER|\\+ NOSHIELD)\\s+(\\S+)(?:\\s+TAPER|\\s+TAPERRULE\\s+\\S+|\\s+STYLE\\s+\\d+)*\\s+$point\\s+(?:MASK\\s+\\d+\\s+)?RECT\\s+$offsets\\s*;?\\s*$"
  set in_nets 0
  set net ""
  while {[gets $stream line] >= 0} {
    if {!$in_nets} {
      set in_nets [regexp {^NETS\s+\d+\s*;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    regexp {^\s*-\s+(\S+)} $line -> net
    if {![regexp {\sRECT\s*\(} $line]} {
      continue
    }
    if {![regexp $statement $line -> layer x y x0 y0 x1 y1]} {
      incr unparsed
      if {$unparsed <= 3} {
        puts "cannot parse a patch of $net: [string trim $line]"
      }
      continue
    }
    dict lappend patches $net [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  close $stream
  file delete $path
  if {!$in_nets} {
    error "the DEF written from the database has no NETS section"
  }
  return [list $patches $unparsed]
}
lassign [read_patches] def_patches unparsed
if {$unparsed} {
  fail "$unparsed patch lines of the DEF cannot be parsed, so patches cannot be checked"
}

# ROUTED SHAPES
# Segments and vias come from the path iterator, each segment at the width of its own path's rule.
# A via gives one shape on each of its metal layers. The decoder counts the vias and patches of the
# same wire, and any difference from what was read stops the shapes from being trusted.
set path_iterator [odb::dbWirePathItr]
set wire_path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set decoder [odb::dbWireDecoder]

proc via_boxes {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  lassign [$shape getViaXY] x y
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
      lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $boxes
}

# Via count and shapes
proc wire_shapes {wire} {
  global path_iterator wire_path path_shape
  set vias 0
  set shapes {}
  $path_iterator begin $wire
  while {[$path_iterator getNextPath $wire_path]} {
    while {[$path_iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        incr vias
        foreach box [via_boxes $shape] {
          lappend shapes [list via {*}$box]
        }
      } else {
        lappend shapes [list wire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return [list $vias $shapes]
}

# Via count and patch count by layer
proc decoded_counts {wire} {
  global decoder
  set vias 0
  set patches [dict create]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
      incr vias
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      dict incr patches [[$decoder getLayer] getName]
    }
  }
  return [list $vias $patches]
}

# RULE 3 RESERVED METAL5 TRACKS
# Track k lies at y = k * pitch from the die origin, and every track with k mod 4 = 3 is reserved.
# Each needs an obstruction across the die, at least of minimum width. Every other Metal5 shape
# keeps, to a minimum-width wire on the track, the spacing that its width and parallel run need,
# and the spacing of its net's non-default rule where that is larger.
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

set first_track [lindex $reserved 0]
set last_track [lindex $reserved end]
set conflicts 0
set checked [dict create]
proc check_track {kind owner x0 y0 x1 y1 {rule_spacing 0}} {
  global metal5 pitch min_width first_track last_track conflicts checked
  dict incr checked $kind
  set spacing [expr {max([$metal5 getSpacing [expr {min($x1 - $x0, $y1 - $y0)}] [expr {$x1 - $x0}]], $rule_spacing)}]
  set low [expr {$y0 - $min_width / 2 - $spacing}]
  set high [expr {$y1 + $min_width / 2 + $spacing}]
  for {set track [expr {$low / $pitch}]} {$track * $pitch < $high} {incr track} {
    set y [expr {$track * $pitch}]
    if {$track % 4 != 3 || $y <= $low || $y < $first_track || $y > $last_track} {
      continue
    }
    incr conflicts
    if {$conflicts <= 10} {
      fail "rule 3: $kind of $owner at ([ord::dbu_to_microns $x0], [ord::dbu_to_microns $y0]) ([ord::dbu_to_microns $x1], [ord::dbu_to_microns $y1]) is within [ord::dbu_to_microns $spacing] um of the reserved track at [ord::dbu_to_microns $y]"
    }
  }
}

# Supply wires and vias, and pins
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
            check_track "supply via" [$net getName] [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
              [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]
          }
        }
      } elseif {[$box getTechLayer] eq $metal5} {
        check_track "supply wire" [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box getTechLayer] eq $metal5} {
        check_track pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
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

# RULE 1 LIMITS
# Off Metal4 and Metal5 a trunk may only reach its pins. Every shape on another layer (wire, via
# enclosure or patch) must lie within 1 um of a pin of the net. A global-route guide off Metal4 and
# Metal5 must cover a pin and span at most one routing cell each way, which is how the global router
# reaches a pin.
set clock_layers [list [$tech findLayer Metal4] $metal5]
set stub [ord::microns_to_dbu 1.0]
set gcell 0
set grid [$block getGCellGrid]
if {$grid ne "NULL" && [llength [$grid getGridX]] > 1} {
  lassign [$grid getGridX] first second
  set gcell [expr {$second - $first}]
  set grid_xs [$grid getGridX]
  set grid_ys [$grid getGridY]
}

proc pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      set box [$pin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Reach of a box past the nearest pin
proc reach {pins x0 y0 x1 y1} {
  set best ""
  foreach pin $pins {
    lassign $pin pin_x0 pin_y0 pin_x1 pin_y1
    set beyond [expr {max(0, $pin_x0 - $x0, $x1 - $pin_x1, $pin_y0 - $y0, $y1 - $pin_y1)}]
    if {$best eq "" || $beyond < $best} {
      set best $beyond
    }
  }
  return [expr {$best eq "" ? max($x1 - $x0, $y1 - $y0) : $best}]
}

# ROUTED NETS
set routed 0
set mismatched 0
set attached 0
set trunk_reach [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set name [$net getName]
  lassign [wire_shapes $wire] read_vias shapes
  lassign [decoded_counts $wire] vias patch_counts
  set found [dict create]
  if {[dict exists $def_patches $name]} {
    foreach patch [dict get $def_patches $name] {
      lassign $patch layer_name x0 y0 x1 y1
      lappend shapes [list patch [$tech findLayer $layer_name] $x0 $y0 $x1 $y1]
      dict incr found $layer_name
      incr attached
    }
  }
  if {$read_vias != $vias || [lsort -stride 2 -index 0 $found] ne [lsort -stride 2 -index 0 $patch_counts]} {
    incr mismatched
    if {$mismatched <= 3} {
      puts "$name: decoder $vias vias, patches $patch_counts; read $read_vias vias, patches $found"
    }
  }

  set rule_spacing 0
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getLayerRule $metal5] ne "NULL"} {
    set rule_spacing [[$rule getLayerRule $metal5] getSpacing]
  }
  set trunk [dict exists $trunks $net]
  if {$trunk} {
    set pins [pin_boxes $net]
    set worst 0
    set worst_layer ""
  }
  foreach shape $shapes {
    lassign $shape kind layer x0 y0 x1 y1
    if {$layer eq $metal5} {
      check_track $kind $name $x0 $y0 $x1 $y1 $rule_spacing
    }
    if {$trunk && $layer ni $clock_layers} {
      set beyond [reach $pins $x0 $y0 $x1 $y1]
      if {$beyond > $worst} {
        set worst $beyond
        set worst_layer "$kind on [$layer getName]"
      }
    }
  }
  if {$trunk} {
    dict set trunk_reach $net [list $worst $worst_layer]
  }
}
set def_count 0
dict for {name patches} $def_patches {
  incr def_count [llength $patches]
}
if {$attached != $def_count} {
  incr mismatched
}

if {$mismatched} {
  fail "vias or patches of $mismatched nets differ between the decoder and what was read, so wires cannot be checked"
}
if {$conflicts > 10} {
  fail "rule 3: [expr {$conflicts - 10}] more Metal5 shapes on or beside reserved tracks"
}
set counts {}
foreach {kind plural} {pin pins "supply wire" "supply wires" "supply via" "supply vias" wire wires via vias patch patches} {
  lappend counts "$plural [expr {[dict exists $checked $kind] ? [dict get $checked $kind] : 0}]"
}
puts "rule 3: [llength $reserved] reserved tracks, Metal5 shapes checked: [join $counts {, }]"
puts "rule 3: $routed routed nets, $def_count patches read on all layers, $conflicts shapes too close to a reserved track"
if {$routed == 0} {
  puts "rule 3: no signal wires yet, routing not checked"
}

# RULE 1 CLOCK TRUNKS
# Every trunk carries the double-width rule. Its guides show whether the global router held it to
# Metal4 and Metal5, and its wires whether the detailed router did.
# The last routing cell of a row or column takes the rest of the die, so it can be wider than the
# grid's pitch (13.44 um at the east edge); a guide is judged by the cells it spans.
proc cells_spanned {lines low high} {
  return [expr {[lsearch -bisect -integer $lines [expr {$high - 1}]] - [lsearch -bisect -integer $lines $low] + 1}]
}

proc guide_ok {guide pins} {
  global gcell grid_xs grid_ys
  set box [$guide getBox]
  if {$gcell == 0 || [cells_spanned $grid_xs [$box xMin] [$box xMax]] > 1
      || [cells_spanned $grid_ys [$box yMin] [$box yMax]] > 1} {
    return 0
  }
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    if {$x0 <= [$box xMax] && $x1 >= [$box xMin] && $y0 <= [$box yMax] && $y1 >= [$box yMin]} {
      return 1
    }
  }
  return 0
}

if {!$tree} {
  puts "rule 1: NOT CHECKED, the database has no clock tree"
} else {
  set rule [$block findNonDefaultRule amc_clock]
  set any_guides 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      set any_guides 1
      break
    }
  }
  set guided 0
  set guide_totals [dict create]
  set off_guides 0
  set off_guides_wired 0
  set off_wires 0
  set off_both 0
  set worst 0
  set worst_net ""
  dict for {net flag} $trunks {
    set name [$net getName]
    if {$rule eq "NULL" || [$net getNonDefaultRule] ne $rule} {
      fail "rule 1: trunk $name has no double-width rule"
    }
    set pins [pin_boxes $net]

    # Guides
    set guides [$net getGuides]
    set layers [dict create]
    set beyond 0
    foreach guide $guides {
      set layer [$guide getLayer]
      dict incr layers [$layer getName]
      dict incr guide_totals [$layer getName]
      if {$layer ni $clock_layers && ![guide_ok $guide $pins]} {
        incr beyond
      }
    }
    set summary "no guides"
    if {[llength $guides]} {
      incr guided
      set line {}
      foreach layer [$tech getLayers] {
        if {[dict exists $layers [$layer getName]]} {
          lappend line "[$layer getName] [dict get $layers [$layer getName]]"
        }
      }
      set summary "guides [join $line {, }] ($beyond beyond pin access)"
    }

    # Wires
    set reach_length 0
    if {[dict exists $trunk_reach $net]} {
      lassign [dict get $trunk_reach $net] reach_length where
      append summary ", wires reach [ord::dbu_to_microns $reach_length] um past the pins"
    } else {
      append summary ", no wires"
    }
    if {[llength $guides] || [dict exists $trunk_reach $net]} {
      puts "rule 1: trunk $name: $summary"
    }

    if {![llength $guides] && $any_guides && !$routed} {
      fail "rule 1: trunk $name has no guides in a globally routed database"
    }
    # Guides judge a trunk only until it has wires. The trunks are routed through pin windows with
    # Metal1 to Metal3 blocked, so a routed trunk may leave a guide on a lower layer for Metal4 and
    # Metal5, and then its wires decide.
    if {$beyond} {
      incr off_guides
      if {[dict exists $trunk_reach $net]} {
        incr off_guides_wired
      } elseif {$off_guides - $off_guides_wired <= 10} {
        fail "rule 1: trunk $name has $beyond guides off Metal4 and Metal5 beyond pin access"
      }
    }
    if {$routed && ![dict exists $trunk_reach $net]} {
      fail "rule 1: trunk $name has no wires in a routed database"
    }
    if {$reach_length > $stub} {
      incr off_wires
      if {$beyond} {
        incr off_both
      }
      if {$off_wires <= 10} {
        fail "rule 1: trunk $name reaches [ord::dbu_to_microns $reach_length] um past its pins with a $where"
      }
      if {$reach_length > $worst} {
        set worst $reach_length
        set worst_net "$name, $where"
      }
    }
  }
  if {$off_guides - $off_guides_wired > 10} {
    fail "rule 1: [expr {$off_guides - $off_guides_wired - 10}] more trunk nets with guides off Metal4 and Metal5 beyond pin access"
  }
  if {$off_wires > 10} {
    fail "rule 1: [expr {$off_wires - 10}] more trunk nets leave Metal4 and Metal5 beyond pin access"
  }
  set line {}
  foreach layer [$tech getLayers] {
    if {[dict exists $guide_totals [$layer getName]]} {
      lappend line "[$layer getName] [dict get $guide_totals [$layer getName]]"
    }
  }
  if {$guided} {
    puts "rule 1: [dict size $trunks] trunk nets, $guided with guides ([join $line {, }])"
    puts "rule 1: $off_guides trunk nets have guides off Metal4 and Metal5 beyond pin access, $off_guides_wired of them\
      routed, where the wires decide"
  } else {
    puts "rule 1: [dict size $trunks] trunk nets, no guides yet, global routing not checked"
  }
  if {$routed} {
    puts "rule 1: $off_wires of [dict size $trunks] trunk nets leave Metal4 and Metal5 beyond pin access"
    if {$off_wires} {
      puts "rule 1: $off_both of them already had guides off Metal4 and Metal5 beyond pin access"
      puts "rule 1: farthest reach past the pins is [ord::dbu_to_microns $worst] um ($worst_net)"
    }
  } else {
    puts "rule 1: not routed yet, trunk wires not checked"
  }
}

if {$failures} {
  puts "check_rules: $failures failures"
  exit 1
}
puts "check_rules: passed"
