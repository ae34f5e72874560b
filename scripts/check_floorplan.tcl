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

proc um {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy]}]

# UTILIZATION
# The plan sizes the outline at 52% of the synthesized cells (buffers left out) plus the macros,
# on a 2:1 core. The floorplan records the synthesized area on the block. Filler cells do not count.
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore] && [$master getType] ne "CORE_SPACER" && ![string match sg13g2_fill_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set property [odb::dbDoubleProperty_find $block amc_synth_cell_area]
if {$property eq "NULL"} {
  fail "the block carries no synthesized cell area (amc_synth_cell_area)"
} else {
  set synth_area [expr {[$property getValue] * pow([$block getDbUnitsPerMicron], 2)}]
  set planned [expr {($synth_area + $macro_area) / $core_area}]
  puts [format "utilization at synthesis %.3f, now %.3f" $planned [expr {($cell_area + $macro_area) / $core_area}]]
  # RTL changes after the freeze may raise it by up to a point, since the outline stays.
  if {$planned > 0.53 || $planned < 0.50} {
    fail [format "utilization at synthesis is %.3f, the plan asks for 0.52 at RTL freeze" $planned]
  }
}
if {($cell_area + $macro_area) / $core_area > 0.70} {
  fail "placed utilization is above 70%"
}
set aspect [expr {double([$core dx]) / [$core dy]}]
if {abs($aspect - 2.0) > 0.01} {
  fail [format "core aspect is %.3f, not 2:1" $aspect]
}
puts "core [um [$core dx]] x [um [$core dy]] um, die [um [$die dx]] x [um [$die dy]] um"
# The outline is frozen at RTL freeze.
if {abs([um [$core dx]] - 2426.88) > 0.001 || abs([um [$core dy]] - 1213.38) > 0.001} {
  fail "core [um [$core dx]] x [um [$core dy]] um is not the frozen 2426.88 x 1213.38 um"
}

# MACROS
# Each macro lies inside the core together with its halo, on the manufacturing grid, fixed, and
# no halo reaches another macro. Orientation follows the bank: pins face the own bank's channel.
set grid [$tech getManufacturingGrid]
set expected {{ping\\?\[[012]\\?\]} R0 {pong\\?\[[012]\\?\]} MX {ping\\?\[3\\?\]} MX {pong\\?\[3\\?\]} R0 u_table MX}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 9} {
  fail "found [llength $macros] macros, expected 9"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    fail "$name has no halo"
    continue
  }
  # The halo is stored in the master's frame: a mirrored instance turns it over.
  set halo_bottom [$halo yMin]
  set halo_top [$halo yMax]
  if {[$inst getOrient] in {MX R180}} {
    set halo_bottom [$halo yMax]
    set halo_top [$halo yMin]
  }
  set outer [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - $halo_bottom}] \
    [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + $halo_top}]]
  lassign $outer left bottom right top
  if {$left < [$core xMin] || $bottom < [$core yMin] || $right > [$core xMax] || $top > [$core yMax]} {
    fail "$name with its halo leaves the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is [$inst getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$other_box xMin] < $right && [$other_box xMax] > $left && [$other_box yMin] < $top && [$other_box yMax] > $bottom} {
      fail "$name or its halo overlaps [$other getName]"
    }
  }
  set orient ""
  foreach {pattern wanted} $expected {
    if {[regexp $pattern $name]} {
      set orient $wanted
      break
    }
  }
  if {$orient eq ""} {
    fail "$name is not a known SRAM instance"
  } elseif {[$inst getOrient] ne $orient} {
    fail "$name is [$inst getOrient], expected $orient"
  }
}

# No row reaches within 10 um of a macro's pin edge (bottom in R0, top in MX), so that no rail and
# none of its via stacks stand in front of the pins.
set keep [ord::microns_to_dbu 9.9]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set low [expr {[$box yMin] - $keep}]
    set high [$box yMin]
  } else {
    set low [$box yMax]
    set high [expr {[$box yMax] + $keep}]
  }
  foreach row [$block getRows] {
    set area [$row getBBox]
    if {[$area xMin] < [$box xMax] && [$area xMax] > [$box xMin] && [$area yMin] < $high && [$area yMax] > $low} {
      fail "row [$row getName] at y [um [$area yMin]] stands within 10 um of the pin edge of [$inst getName]"
      break
    }
  }
}

# The pin row of every macro (bottom edge in R0, top edge in MX) keeps a partial blockage at
# most 60% dense.
foreach inst $macros {
  set box [$inst getBBox]
  set found 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] > 60} {
      continue
    }
    if {[$area xMin] > [$box xMin] || [$area xMax] < [$box xMax]} {
      continue
    }
    if {[$inst getOrient] eq "R0"} {
      set gap [expr {[$box yMin] - [$area yMax]}]
    } else {
      set gap [expr {[$area yMin] - [$box yMax]}]
    }
    if {$gap >= 0 && $gap <= [ord::microns_to_dbu 20]} {
      set found 1
    }
  }
  if {!$found} {
    fail "[$inst getName] has no pin-row blockage"
  }
}

# PINS
set west {s_axis_* eq_clk eq_rst_n scan_en scan_mode {scan_in\[0\]} {scan_out\[0\]}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side east
  foreach pattern $west {
    if {[string match $pattern $name]} {
      set side west
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "$name has no pin shape"
    continue
  }
  foreach pin $pins {
    set box [$pin getBBox]
    if {$side eq "west" && [$box xMin] != [$die xMin]} {
      fail "$name is not on the west edge"
    }
    if {$side eq "east" && [$box xMax] != [$die xMax]} {
      fail "$name is not on the east edge"
    }
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {$name in {eq_clk core_clk} && $layer ne "Metal5"} {
        fail "$name is on $layer, not Metal5"
      }
    }
  }
}

# LAYERS
# Signals stay on Metal1 to Metal5 and supplies end on TopMetal1.
if {$::env(MAX_ROUTING_LAYER) ne "Metal5" || [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel] < 1} {
  fail "routing layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
}
set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "[$net getName] has a shape on [[$box getTechLayer] getName]"
      }
    }
  }
}

# SCAN
# Every flop is a scan flop. Once stitched, a chain is at most 700 flops long. Spare flops stay out
# of the chains.
set flops 0
set spare_flops 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} {
    continue
  }
  incr flops
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
  } elseif {[$master findMTerm SCD] ne "NULL"} {
    lappend scan_flops $inst
  }
}
puts "flops $flops, scan flops [llength $scan_flops], spare flops $spare_flops (out of the chains)"
if {$flops == 0 || [llength $scan_flops] + $spare_flops != $flops} {
  fail "[expr {$flops - $spare_flops - [llength $scan_flops]}] of $flops flops are not scan flops"
}
# A chain is traced from its scan_in port through buffers and flops to the scan_out port of the
# same index. It holds one clock domain and does not end on a synchronizer's first stage.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne ""} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The next link of a chain is the SCD pin or the scan_out port reached from a net through
# buffers alone, since timing repair buffers a flop output together with its functional loads.
proc next_in_chain {net port} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$port in [lmap out [$net getBTerms] {$out getName}]} {
      return [list port ""]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst]
      }
      if {$pin eq "A" && [$inst findITerm X] ne "NULL" && [llength [[$inst getMaster] getMTerms]] == 4} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return {}
}

set stitched 0
foreach inst $scan_flops {
  set net [[$inst findITerm SCD] getNet]
  if {$net ne "NULL"} {
    incr stitched
  }
}
if {$stitched == 0} {
  puts "chains: not stitched yet, chain length not checked"
} else {
  set chained 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^scan_in\[([0-9]+)\]$} $name -> index]} {
      continue
    }
    set length 0
    set roots {}
    set last ""
    set net [$bterm getNet]
    set reached 0
    while {$net ne "NULL" && $length <= 100000} {
      set step [next_in_chain $net "scan_out\[$index\]"]
      if {$step eq ""} {
        break
      }
      lassign $step kind inst
      if {$kind eq "port"} {
        set reached 1
        break
      }
      incr length
      set last $inst
      dict set roots [clock_root [$inst findITerm CLK]] 1
      set net [[$inst findITerm Q] getNet]
    }
    puts "chain $name: $length flops on [join [dict keys $roots] {, }]"
    incr chained $length
    if {!$reached} {
      fail "chain $name does not end on scan_out\[$index\]"
    }
    if {$length > 700} {
      fail "chain $name holds $length flops"
    }
    set expected [expr {$index == 0 ? "eq_clk" : "core_clk"}]
    if {[dict keys $roots] ne [list $expected]} {
      fail "chain $name is clocked from [dict keys $roots], not $expected alone"
    }
    if {$last ne "" && [string match {*.meta*} [$last getName]]} {
      fail "chain $name ends on the synchronizer stage [$last getName]"
    }
  }
  if {$chained != [llength $scan_flops]} {
    fail "chains hold $chained of [llength $scan_flops] scan flops"
  }
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
