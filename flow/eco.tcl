# ECO ON THE ROUTED DATABASE
# Repairs what the routed database misses with the sign-off extraction, then routes the changed nets
# again. The input is the base flow's 6_final.odb; the output is 6_1_fill.odb of the eco variant,
# from which the flow writes the final views and the GDS. Only new and resized cells move, and only
# nets whose pins changed or moved lose their wires, so that the clock trunks and every other net
# keep their routes (eco-1 moved clock cells, and 46 nets came out without a complete route). The
# router works in a session of its own, with every other net held fixed (eco_wiring.tcl).
set ::amc_eco_dir [file dirname [file normalize [info script]]]
source [file join $::amc_eco_dir .. scripts flow_env.tcl]
source [file join $::amc_eco_dir eco_wiring.tcl]
source [file join $::amc_eco_dir eco_diodes.tcl]
read_db $::env(AMC_ECO_IN)/6_final.odb
read_sdc $::env(AMC_ECO_IN)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
# The placement estimate of wire capacitance is raised by a quarter: route-5's net of fanout25298
# (below), routed and extracted at sign-off with 0.345 pF of wire, was estimated at 0.276 pF.
set scene [sta::find_scene slow]
set_wire_rc -signal -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
  -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * 1.25}]

# The sign-off extraction of the routed database gives each corner its parasitics, with the kit's
# via resistances and its corner scaling, which the flow's own extraction does not apply (runs/gap-1).
read_spef -corner slow $::env(AMC_ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(AMC_ECO_SPEF)/fast_1p32V_m40C.spef
# Nets that a repair makes or changes are estimated from their placement; the others keep the
# extraction. route-5: without a source of estimates the repairs timed each net they made with wire
# load models, which the kit's libraries lack, and so with no wire at all; the second pass's fanout
# buffer fanout25298, a buf_1, then drove 0.37 pF over 850 by 670 um at sign-off.
est::set_parasitics_src placement
source $::env(AMC_FLOW)/rules.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set reports $::env(AMC_ECO_REPORTS)

# CONVERGENCE
# A pass times the nets that it changes on placement estimates, and only the next pass sees them
# extracted (route-15: the second pass estimated +0.102 ns, and sign-off read -0.464 ns and a new
# fanout buffer at 323.6 fF on its routed database). A pass with AMC_ECO_CHECK set to 1 first reads
# its input with the sign-off extraction: where setup and hold are met with the floors below and no
# output misses its slew or capacitance limit, it changes nothing, and its output is its input.
# The floors allow for this session reading setup 22 ps better than sign-off (route-15, first pass).
set setup_floor 0.03
set hold_floor 0.005
if {[info exists ::env(AMC_ECO_CHECK)] && $::env(AMC_ECO_CHECK)} {
  set input_setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set input_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set input_slew [sta::max_slew_violation_count]
  set input_cap [sta::max_capacitance_violation_count]
  set leftover 0
  if {[file exists $::env(AMC_ECO_IN)/route_leftover.txt]} {
    set stream [open $::env(AMC_ECO_IN)/route_leftover.txt]
    set leftover [llength [split [string trim [read $stream]]]]
    close $stream
  }
  set verdict [expr {$input_setup >= $setup_floor && $input_hold >= $hold_floor && $input_slew == 0
                     && $input_cap == 0 && $leftover == 0 ? "converged" : "repair"}]
  set summary [format "ECO check: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance misses,\
    %d nets left by the router: %s" $input_setup $input_hold $input_slew $input_cap $leftover $verdict]
  utl::report $summary
  set stream [open $reports/eco_check.txt w]
  puts $stream $summary
  close $stream
  if {$verdict eq "converged"} {
    file copy -force $::env(AMC_ECO_IN)/6_final.odb $::env(AMC_ECO_OUT)/6_1_fill.odb
    file copy -force $::env(AMC_ECO_IN)/6_final.sdc $::env(AMC_ECO_OUT)/6_1_fill.sdc
    if {[file exists $::env(AMC_ECO_IN)/route_leftover.txt]} {
      file copy -force $::env(AMC_ECO_IN)/route_leftover.txt $::env(AMC_ECO_OUT)/route_leftover.txt
    }
    exit 0
  }
}

# Margins: nets that the repair changes are timed on placement estimates until they are extracted
# again, so setup keeps 0.1 ns in hand; hold keeps 0.03 ns (signoff-3 read +0.017 ns at fast).
set setup_margin 0.1
set hold_margin 0.03

# SNAPSHOTS
# A net keeps its wires only if its pins and the cells behind them are where they were.
proc amc_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

proc amc_snapshot {block} {
  set snapshot [dict create]
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set snapshot [$net getName] [amc_net_pins $net]
    }
  }
  return $snapshot
}

proc amc_masters {block} {
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# LEGALIZATION
# Cells that kept their master since the snapshot, and are not named in free, are held while the
# placer legalizes the rest.
proc amc_legalize {block masters {free {}}} {
  set held {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || $name in $free} {
      continue
    }
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  return [expr {[llength [$block getInsts]] - [llength $held]}]
}

# The wires of every net that changed since the snapshot are removed, for the router to redo.
proc amc_unroute_changed {block before} {
  set after [amc_snapshot $block]
  set changed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || ([dict exists $before $name] && [dict get $before $name] eq [dict get $after $name])} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
  return $changed
}

# RULE 2 AFTER REPAIR
# Cell pairs in a row that stand closer than one site where one of them is padded. The cell of a
# pair that may move is the one without padding (a diode or a buffer of the repair).
proc amc_signal_pins {master} {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  return $signals
}

proc amc_crowding {block} {
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || ![$inst isPlaced]} {
      continue
    }
    set signals [amc_signal_pins $master]
    if {$signals == 0} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {$signals >= 5}] [$inst getName]]
  }
  set movers {}
  dict for {y cells} $rows {
    set cells [lsort -integer -index 0 $cells]
    for {set index 1} {$index < [llength $cells]} {incr index} {
      lassign [lindex $cells [expr {$index - 1}]] x0 left_x1 left_padded left
      lassign [lindex $cells $index] right_x0 x1 right_padded right
      if {($left_padded || $right_padded) && $right_x0 - $left_x1 < $site} {
        lappend movers [expr {$left_padded ? $right : $left}]
      }
    }
  }
  return [lsort -unique $movers]
}

# START
remove_fillers
set ::amc_routed_places [amc_cell_places $block]
amc_read_leftover $::env(AMC_ECO_IN)/route_leftover.txt
set before [amc_snapshot $block]
set masters [amc_masters $block]
source $::env(AMC_FLOW)/route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $::amc_clock_layers -]

# FAR REGISTERS
# Timing repair at global routing clones registers next to their loads, on the original's leaf
# net, so a clone can stand far from its leaf buffer (route-10: a lane flop 860 um away, 154 ps of
# clock slew at the typical corner against 150). A register more than 100 um from its leaf buffer
# moves to the nearest leaf net of the same branch with a free load whose buffer is nearer. Leaf
# nets that clock an SRAM keep their loads.
source $::env(AMC_FLOW)/clock_report.tcl
set far_limit [ord::microns_to_dbu 100]
set fanout_limit 8
set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] 1
}
set trunk_nets [dict create]
foreach net [amc_clock_trunks] {
  dict set trunk_nets $net 1
}
set leaves [dict create]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [dict exists $trunk_nets $net]
      || [[[$driver getInst] getMaster] findMTerm X] eq "NULL"} {
    continue
  }
  set macro 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  if {!$macro} {
    dict lappend leaves [lindex [amc_clock_source $driver] 0] $net
  }
}
set rehung 0
dict for {branch nets} $leaves {
  foreach net $nets {
    lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
    foreach iterm [$net getITerms] {
      if {![dict exists $registers $iterm]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance <= $far_limit} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach leaf $nets {
        if {$leaf eq $net || [llength [$leaf getITerms]] > $fanout_limit} {
          continue
        }
        lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
        set leaf_distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$leaf_distance < $best_distance} {
          set best $leaf
          set best_distance $leaf_distance
        }
      }
      if {$best ne ""} {
        $iterm disconnect
        $iterm connect $best
        incr rehung
        utl::report [format "ECO: %s moved from %s (%.0f um) to %s (%.0f um)" [[$iterm getInst] getName] \
          [$net getName] [ord::dbu_to_microns $distance] [$best getName] [ord::dbu_to_microns $best_distance]]
      }
    }
  }
}
utl::report "ECO: $rehung registers far from their leaf buffer moved to a nearer leaf net"

# A buffer beside each driver named takes over its net. Drivers on macros are left out.
proc amc_buffer_drivers {block pins} {
  set count 0
  set index 0
  foreach pin $pins {
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    while {[$block findInst amc_eco_drive_$index] ne "NULL"} {
      incr index
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects $pin] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name amc_eco_drive_$index
    incr count
  }
  utl::report "ECO: $count drivers buffered"
  return $count
}

# ELECTRICAL MISSES
# Before any change, the extraction shows every slew and capacitance miss as routed. The driver of
# each such net gets a buffer beside it: the design repair that follows splits nets it changes from
# their extracted load, and route-4's first pass left the misses of its input database in place
# (lane-0 scale1 inputs at 2.85 ns behind o21ai_1 cells, table SRAM data pins at 1.01 ns).
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -violators
set electrical [utl::redirectStringEnd]
set drivers {}
foreach line [split $electrical "\n"] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    continue
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
    if {$driver ni $drivers} {
      lappend drivers $driver
    }
  }
}
amc_buffer_drivers $block $drivers

# The nets of those drivers that are SRAM pins keep their driver, and a far diode on them moves beside
# its gate (eco_diodes.tcl).
set macro_nets {}
foreach driver $drivers {
  set iterm [sta::sta_to_db_pin $driver]
  if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] isBlock] && [$iterm getNet] ne "NULL"} {
    lappend macro_nets [$iterm getNet]
  }
}
utl::report "ECO: [amc_near_diodes $block [lsort -unique $macro_nets]] far diodes moved beside their gates"

# REPAIR
# scan_mode is held by case analysis in both modes, so repair would leave its net unbuffered. It is
# released while the design is repaired, and held again before the timing repair.
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# REBUFFER CHAINS
# The setup repair can string new buffers one behind another on a side path, which legalization
# then spreads apart (spares-2: 32 rebuffer cells in a row, -0.96 ns once routed against +0.08 ns
# estimated). Every new rebuffer cell that drives a new rebuffer cell alone is removed with it, and
# setup is repaired again without buffering. remove_buffers strips every buffer when given no name.
set chained [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] || ![string match rebuffer* $name] || [$inst findITerm X] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]
    }
  }
  if {[llength $loads] == 1 && ![dict exists $masters [lindex $loads 0]] && [string match rebuffer* [lindex $loads 0]]} {
    dict set chained $name 1
    dict set chained [lindex $loads 0] 1
  }
}
utl::report "ECO: [dict size $chained] chained rebuffer cells removed"
if {[dict size $chained]} {
  remove_buffers {*}[dict keys $chained]
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence unbuffer,sizeup,swap
}

# WEAK DRIVERS
# The timing repair cannot size a cell that has no larger size, and it times a net that it has split
# against the net's whole extracted load (route-4: a nand4_1 drove a 0.19 pF clock-gate enable with
# 3.3 ns of slew and was left at -0.46 ns). On every path that still misses setup, an output with
# more than 1 ns of slew gets a buffer beside its driver, which then drives the net.
set weak {}
foreach end [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0] {
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port] && [sta::pin_direction $pin] eq "output"
        && [get_property $pin slew_max] > 1.0 && $pin ni $weak} {
      lappend weak $pin
    }
  }
}
if {[amc_buffer_drivers $block $weak]} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -sequence unbuffer,sizeup,swap
}
repair_timing -hold -hold_margin $hold_margin
report_worst_slack -max
report_worst_slack -min
set moved [amc_legalize $block $masters]
set changed [amc_unroute_changed $block $before]
utl::report "ECO: $moved cells new or resized, $changed nets to route again"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set violations [amc_route_unwired $block repair]

# RULE 1
# The trunks that leave Metal4 and Metal5 beyond their pins are routed again through windows, then
# held while the signal nets around them are (eco_wiring.tcl), where AMC_ECO_TRUNKS is 1 (the
# Makefile's ECO_TRUNKS, off by default: eco-6 left three Metal4 shorts with the supply). Only the
# first pass does so: the rerouted trunks change the clock arrivals after this pass's repairs
# (eco-6: hold -0.005 ns at two fast-corner endpoints), and the second pass repairs with their
# extraction.
if {$::env(AMC_ECO_TRUNKS)} {
  set trunk_violations [amc_route_trunks $block trunks]
  if {$trunk_violations >= 0} {
    set violations $trunk_violations
  }
}

# OPENS
# The router counts no open. On route-3's database it cut eq_clk from its port, a net that the
# ECO had not changed, and reported no violation (sign-off's routing check found the open). Each
# round writes the database and lets eco_opens.tcl extract it in a session of its own.
proc amc_open_nets {} {
  set db $::env(AMC_ECO_OUT)/eco_check.odb
  set list $::env(AMC_ECO_REPORTS)/eco_opens.txt
  file delete -force $list
  write_db $db
  set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
  exec env AMC_OPENS_DB=$db AMC_OPENS_OUT=$list openroad -exit -no_init -no_splash -threads $threads \
    [file join $::amc_eco_dir eco_opens.tcl] < /dev/null >@ stdout 2>@ stderr
  set stream [open $list]
  set lines [split [string trim [read $stream]] "\n"]
  close $stream
  if {![string match "checked *" [lindex $lines 0]]} {
    utl::error FLW 934 "ECO: the open check did not run"
  }
  file delete -force $db
  return [lrange $lines 1 end]
}

# ANTENNAS, PADDING AND OPENS
# Each round repairs the antenna violations of the routed nets, moves any cell that now crowds a
# padded one, and removes the wires of open nets, then routes again.
# Antenna repair stops once a round leaves as many antenna nets as the one before: on route-4 one
# net kept its violation through three rounds of four diodes each. What is left is reported and
# left to sign-off's antenna check; padding and opens must be clean. A round also follows while the
# router leaves violations, whose nets it then routes again.
set rounds 4
set last_antennas -1
for {set round 1} {1} {incr round} {
  set antennas [check_antennas]
  set crowding [amc_crowding $block]
  set opens [amc_open_nets]
  utl::report "ECO round $round: $antennas antenna nets, [llength $crowding] cells beside padded cells,\
    [llength $opens] open nets ([lrange $opens 0 9]), $violations routing violations left"
  set repair_antennas [expr {$antennas > 0 && ($last_antennas < 0 || $antennas < $last_antennas)}]
  set last_antennas $antennas
  if {!$repair_antennas && ![llength $crowding] && ![llength $opens] && $violations == 0
      && ![llength $::amc_route_leftover]} {
    break
  }
  if {$round > $rounds} {
    if {[llength $crowding] || [llength $opens]} {
      utl::error FLW 932 "ECO: padding or open misses remain after $rounds rounds"
    }
    break
  }
  if {$repair_antennas} {
    set before [amc_snapshot $block]
    repair_antennas
    set changed [amc_unroute_changed $block $before]
    utl::report "ECO round $round: antenna repair changed $changed nets"
    set crowding [amc_crowding $block]
  }
  if {[llength $crowding]} {
    set before [amc_snapshot $block]
    set masters [amc_masters $block]
    global_route -start_incremental
    amc_legalize $block $masters $crowding
    set changed [amc_unroute_changed $block $before]
    utl::report "ECO round $round: [llength $crowding] cells moved, $changed nets to route again"
    global_route -end_incremental -congestion_report_file $reports/eco_congestion_$round.rpt
  }
  foreach name $opens {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      utl::error FLW 937 "ECO: open net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set violations [amc_route_unwired $block round_$round]
}

check_antennas -report_file $reports/eco_antennas.txt
if {$antennas > 0} {
  utl::warn FLW 935 "ECO: $antennas antenna nets left after $round rounds (eco_antennas.txt)"
}

# CHECKS
# The router's last violation count, and every signal net with two pins or more must have wires.
set unrouted [amc_unwired_nets $block]
# Violations that the router leaves are warned of and left to sign-off's routing and drc checks, which
# judge them; a net without wires stops the stage.
utl::report "ECO: $violations routing violations, [llength $unrouted] nets without wires"
if {[llength $unrouted]} {
  utl::error FLW 933 "ECO: routing incomplete ([lrange $unrouted 0 9])"
}
if {$violations > 0} {
  utl::warn FLW 938 "ECO: the router left $violations violations (eco_route_drc.rpt)"
}

# FINISH
amc_write_leftover $::env(AMC_ECO_OUT)/route_leftover.txt
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(AMC_ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(AMC_ECO_OUT)/6_1_fill.sdc
