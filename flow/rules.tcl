set tech [ord::get_db_tech]
set block [ord::get_db_block]

# RULE 1 CLOCK TRUNKS
# Double width and double spacing on Metal4 and Metal5, from the layers' own minimum values. Other
# layers keep their minimum values so that the rule is complete. The rule is assigned to the trunk
# nets once the tree exists (amc_apply_clock_rule).
set ::amc_clock_layers {Metal4 Metal5}
if {[$block findNonDefaultRule amc_clock] eq "NULL"} {
  set widths {}
  set spacings {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] == 0} {
      continue
    }
    set factor [expr {[$layer getName] in $::amc_clock_layers ? 2 : 1}]
    lappend widths [$layer getName] [expr {$factor * [ord::dbu_to_microns [$layer getWidth]]}]
    lappend spacings [$layer getName] [expr {$factor * [ord::dbu_to_microns [$layer getSpacing]]}]
  }
  create_ndr -name amc_clock -width $widths -spacing $spacings
}

# A leaf net drives only register and SRAM clock pins, besides the tree builder's dummy loads
# (buffers whose output drives nothing). Every other clock net, from the root down to the last
# buffer, is part of the trunk.
proc amc_clock_trunks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [sta::sta_to_db_pin $pin] 1
  }
  set trunks {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [[$inst getMaster] isBlock] || [dict exists $sinks $iterm]} {
        continue
      }
      set drives 0
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          set drives 1
        }
      }
      if {$drives} {
        lappend trunks $net
        break
      }
    }
  }
  return $trunks
}

# The clock wire estimate is that of the trunk layers at double width, from the platform's layer values.
proc amc_clock_wire_rc {} {
  set stream [open $::env(PLATFORM_DIR)/setRC.tcl]
  set resistance {}
  set capacitance {}
  foreach line [split [read $stream] "\n"] {
    if {[regexp {set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $line -> layer r c]
        && $layer in $::amc_clock_layers} {
      lappend resistance [expr {$r / 2.0}]
      lappend capacitance $c
    }
  }
  close $stream
  if {[llength $resistance] != [llength $::amc_clock_layers]} {
    utl::error FLW 912 "setRC.tcl gives no layer RC for $::amc_clock_layers"
  }
  set resistance [expr {[tcl::mathop::+ {*}$resistance] / [llength $resistance]}]
  set capacitance [expr {[tcl::mathop::+ {*}$capacitance] / [llength $capacitance]}]
  set_wire_rc -clock -resistance $resistance -capacitance $capacitance
  utl::report [format "Clock wires: %.3g kohm/um, %.3g pF/um" $resistance $capacitance]
}

proc amc_apply_clock_rule {} {
  set rule [[ord::get_db_block] findNonDefaultRule amc_clock]
  foreach net [amc_clock_trunks] {
    $net setNonDefaultRule $rule
  }
  set_routing_layers -clock [join $::amc_clock_layers -]
}

# RULE 2 PADDING
# Every core cell with five or more signal pins gets one site of padding on each side. Clock pins
# count as signal pins, supplies do not.
set padded {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isCore]} {
      continue
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals >= 5} {
      lappend padded [$master getName]
    }
  }
}
set_placement_padding -masters $padded -left 1 -right 1

# RULE 3 RESERVED METAL5 TRACKS
# Track k of Metal5 lies at y = k * pitch from the die origin, and every track with k mod 4 = 3 is
# kept for the chip. Each one is blocked across the die as if it held a minimum-width wire, so
# that a neighbour keeps the spacing that its own width or rule needs.
set metal5 [$tech findLayer Metal5]
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $metal5} {
    incr reserved
  }
}
if {$reserved == 0} {
  set die [$block getDieArea]
  set pitch [$metal5 getPitch]
  set half_width [expr {[$metal5 getWidth] / 2}]
  for {set track [expr {[$die yMin] / $pitch}]} {$track * $pitch <= [$die yMax]} {incr track} {
    if {$track % 4 != 3} {
      continue
    }
    set y [expr {$track * $pitch}]
    odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
    incr reserved
  }
  utl::report "Rule 3: $reserved Metal5 tracks reserved"
}
