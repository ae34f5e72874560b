# STATUS COUNTERS ECO
# From release 1.2 the framing error, configuration error and no-signal counters count the events
# since the previous status packet and saturate at 0xFFFF. The change is made on release 1.1's final
# database by query on named objects: each counter bit's D input gets a gate that restarts or holds
# it, the counters' clock gate opens on the sampling edge too, and the sampling edge (the status
# packet's take in the decision unit) is brought to the counters. New cells go to free sites near
# their loads, taking out only the fillers under them, and only nets whose pins changed are routed
# again in the project's ECO routing session, with every other net held.
set ::amc_eco_dir [file normalize [file join [file dirname [info script]] .. flow]]
source [file join $::amc_eco_dir .. scripts flow_env.tcl]
source $::env(AMC_FLOW)/eco_wiring.tcl
read_db $::env(AMC_ECO_IN)/6_final.odb
read_sdc $::env(AMC_ECO_IN)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef -corner slow $::env(AMC_ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(AMC_ECO_SPEF)/fast_1p32V_m40C.spef
est::set_parasitics_src placement
set_dont_use $::env(DONT_USE_CELLS)
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(AMC_ECO_REPORTS)
set counters {framing_count cfg_err_count nosig_count}

# START
set ::amc_routed_places [amc_cell_places $block]
amc_read_leftover $::env(AMC_ECO_IN)/route_leftover.txt
source $::env(AMC_FLOW)/route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $::amc_clock_layers -]
global_route -start_incremental
set start_cells [dict create]
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set snapshot [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set snapshot [$net getName] [lsort $pins]
  }
}

# Electrical misses of the start, which the patch must not add to.
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical_start [utl::redirectStringEnd]

# QUERIES
proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "status ECO: no cell $name"
  }
  return $inst
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 961 "status ECO: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  utl::error FLW 962 "status ECO: net [$net getName] has no driving cell"
}

# The net behind a chain of buffers.
proc eco_unbuffered {net} {
  while {1} {
    set driver [eco_driver $net]
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [eco_pin_net [$driver getInst] A]
  }
}

proc eco_counter_flop {counter bit} {
  return [eco_find_inst "u_cfg.$counter\\\[$bit\\\]\$_SDFF_PN0_"]
}

# The sampling edge is the select of the muxes that load the status beat 1 registers, behind its
# buffers. Every such mux must give the same net.
set takes {}
for {set bit 0} {$bit < 64} {incr bit} {
  set flop [$block findInst "u_dec.status_beat1\\\[$bit\\\]\$_DFFE_PP_"]
  if {$flop eq "NULL"} {
    continue
  }
  set driver [eco_driver [eco_pin_net $flop D]]
  if {[string match sg13g2_mux2_* [[[$driver getInst] getMaster] getName]]} {
    lappend takes [eco_unbuffered [eco_pin_net [$driver getInst] S]]
  }
}
set takes [lsort -unique $takes]
if {[llength $takes] != 1} {
  utl::error FLW 963 "status ECO: the status beat 1 muxes give [llength $takes] select nets"
}
set take [lindex $takes 0]
utl::report "status ECO: sampling edge on [$take getName]"

# The core reset, inverted, is the input of each counter bit's D gate that is 1 while the reset
# synchronizer holds 0 and 0 once it holds 1, in functional mode.
set sync_q [get_pins {u_ingress.u_core_rst_sync.u_sync.q$_DFF_P_/Q}]
# The constraints hold scan_mode at 0, as in functional mode.
proc eco_reset_input {inst} {
  set found ""
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set values {}
    foreach level {0 1} {
      set_case_analysis $level $::sync_q
      lappend values [sta::pin_sim_logic_value [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      unset_case_analysis $::sync_q
    }
    if {$values eq {1 0}} {
      set found [$iterm getNet]
    }
  }
  return $found
}

# NEW CELLS
set new_cells {}
proc eco_cell {master name connections} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend ::new_cells $inst
  return $inst
}

# A net takes its driver's name with a suffix, since a netlist cannot give a cell and a net one name.
proc eco_net {name} {
  return [odb::dbNet_create $::block ${name}_net]
}

# Each counter bit takes D = D_old & !take | hold, where hold = all ones & !reset & !take, and bit 0
# also takes the counter's event on the sampling edge: D = D_old & !take | (!reset & (take ? event :
# all ones)). D_old is the release 1.1 next state, the count plus the event or 0 in reset.
set take_counters [eco_net status_take_counters]
eco_cell sg13g2_buf_4 status_take_counters [list A $take X $take_counters]
foreach counter $counters {
  set reset [eco_reset_input [[eco_driver [eco_pin_net [eco_counter_flop $counter 15] D]] getInst]]
  if {$reset eq ""} {
    utl::error FLW 965 "status ECO: no reset input found in the D gate of $counter\[15\]"
  }
  utl::report "status ECO: $counter reset [$reset getName]"

  # Every reset buffer of the start drives its limit of eight, so the counter's reset buffer takes
  # over the D gate of bit 15 from the net it taps.
  set reset_local [eco_net status_reset_$counter]
  eco_cell sg13g2_buf_2 status_reset_$counter [list A $reset X $reset_local]
  set gate_15 [[eco_driver [eco_pin_net [eco_counter_flop $counter 15] D]] getInst]
  foreach iterm [$gate_15 getITerms] {
    if {[$iterm getNet] eq $reset} {
      $iterm disconnect
      $iterm connect $reset_local
    }
  }

  set take_local [eco_net status_take_$counter]
  eco_cell sg13g2_buf_2 status_take_$counter [list A $take_counters X $take_local]
  set not_take {}
  foreach half {0 1} {
    set net [eco_net status_not_take_${counter}_$half]
    eco_cell sg13g2_inv_2 status_not_take_${counter}_$half [list A $take_local Y $net]
    lappend not_take $net
  }

  # all ones
  set groups {}
  for {set group 0} {$group < 4} {incr group} {
    set net [eco_net status_partial_${counter}_$group]
    set connections [list Y $net]
    foreach pin {A B C D} offset {0 1 2 3} {
      lappend connections $pin [eco_pin_net [eco_counter_flop $counter [expr {4 * $group + $offset}]] Q]
    }
    eco_cell sg13g2_nand4_1 status_partial_${counter}_$group $connections
    lappend groups $net
  }
  set not_full [eco_net status_not_full_$counter]
  eco_cell sg13g2_or4_1 status_not_full_$counter [list A [lindex $groups 0] B [lindex $groups 1] \
    C [lindex $groups 2] D [lindex $groups 3] X $not_full]
  set holds {}
  foreach half {0 1} {
    set net [eco_net status_hold_${counter}_$half]
    eco_cell sg13g2_nor3_1 status_hold_${counter}_$half [list A $not_full B $reset_local C $take_local Y $net]
    lappend holds $net
  }

  # bit 0
  # Out of reset bit 0 of D_old is bit 0 of the count XOR the event, so the event is recovered from
  # it. The events reach the counters through logic of the parser's own reset (framing errors of a
  # partial block under eq_rst_n), which no flop's name gives.
  set flop_0 [eco_counter_flop $counter 0]
  set not_event [eco_net status_not_event_$counter]
  eco_cell sg13g2_xnor2_1 status_not_event_$counter [list A [eco_pin_net $flop_0 Q] B [eco_pin_net $flop_0 D] \
    Y $not_event]
  set restart [eco_net status_restart_$counter]
  eco_cell sg13g2_mux2_1 status_restart_$counter [list S $take_local A0 $not_full A1 $not_event X $restart]
  set first [eco_net status_first_$counter]
  eco_cell sg13g2_nor2_1 status_first_$counter [list A $reset_local B $restart Y $first]

  # every bit
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [eco_counter_flop $counter $bit]
    set d_old [eco_pin_net $flop D]
    set d_new [eco_net status_next_${counter}_$bit]
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $d_new
    eco_cell sg13g2_a21o_1 status_next_${counter}_$bit [list A1 $d_old A2 [lindex $not_take [expr {$bit / 8}]] \
      B1 [expr {$bit == 0 ? $first : [lindex $holds [expr {$bit / 8}]]}] X $d_new]
  }
}

# CLOCK GATE
# The gate opens on the sampling edge as well, so that a status read restarts the counters when no
# event and no other register of the gate opens it.
set gate [eco_find_inst u_cfg.u_cg_regs.u_cell]
set enable_old [eco_pin_net $gate GATE]
set enable_new [eco_net status_regs_load]
[$gate findITerm GATE] disconnect
[$gate findITerm GATE] connect $enable_new
eco_cell sg13g2_or2_2 status_regs_load [list A $enable_old B $take_counters X $enable_new]
utl::report "status ECO: [llength $new_cells] cells added"

# PLACEMENT
# Each new cell goes to the nearest span of a row that fillers alone cover, one site wider on each
# side (two for a padded cell), so that it keeps rule 2's padding from every neighbour with signal pins. The fillers in the
# span are taken out and the rest of the span is filled again. Cells are placed in the order in
# which they first touch a placed cell, each at the mean place of the placed cells on its nets.
set rows {}
foreach row [$block getRows] {
  lappend rows [list [[$row getBBox] yMin] [[$row getBBox] xMin] [[$row getBBox] xMax] [$row getOrient] \
    [[$row getSite] getWidth]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set row_cells [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] \
    [string match sg13g2_fill_* [[$inst getMaster] getName]]]
}
dict for {y cells} $row_cells {
  dict set row_cells $y [lsort -integer -index 0 $cells]
}

# The fillers that cover [x0, x1) in the row at y exactly, or an empty list.
proc eco_filler_span {y x0 x1} {
  set span {}
  set covered $x0
  foreach cell [dict get $::row_cells $y] {
    lassign $cell cell_x0 cell_x1 name filler
    if {$cell_x1 <= $x0} {
      continue
    }
    if {$cell_x0 >= $x1} {
      break
    }
    if {!$filler || $cell_x0 > $covered} {
      return {}
    }
    lappend span $cell
    set covered $cell_x1
  }
  return [expr {$covered >= $x1 ? $span : {}}]
}

set filler_masters {}
foreach width {8 4 2 1} {
  lappend filler_masters $width [$db findMaster sg13g2_fill_$width]
}
set fillers_removed 0
set fillers_added 0
proc eco_fill {y x0 x1 orient site} {
  set x $x0
  while {$x < $x1} {
    foreach {width master} $::filler_masters {
      if {$x + $width * $site <= $x1} {
        break
      }
    }
    set inst [odb::dbInst_create $::block $master status_fill_$::fillers_added]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend ::row_cells $y [list $x [expr {$x + $width * $site}] [$inst getName] 1]
    incr ::fillers_added
    set x [expr {$x + $width * $site}]
  }
  dict set ::row_cells $y [lsort -integer -index 0 [dict get $::row_cells $y]]
}

# A cell with five or more signal pins is padded (rule 2), and the placer's check keeps a padded
# cell's padding clear of a padded neighbour's, so such a cell keeps two sites of fillers each side.
proc eco_margin {master} {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  return [expr {$signals >= 5 ? 2 : 1}]
}

proc eco_place {inst target_x target_y} {
  set width [[$inst getMaster] getWidth]
  set margin [eco_margin [$inst getMaster]]
  set best {}
  set best_distance -1
  foreach row $::rows {
    lassign $row y row_x0 row_x1 orient site
    set dy [expr {abs($y - $target_y)}]
    if {($best_distance >= 0 && $dy >= $best_distance) || $dy > 40 * $::row_height || ![dict exists $::row_cells $y]} {
      continue
    }
    set start [expr {$row_x0 + (($target_x - $width / 2 - $row_x0) / $site) * $site}]
    for {set step 0} {$step < 400} {incr step} {
      foreach x [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        set distance [expr {abs($x + $width / 2 - $target_x) + $dy}]
        if {$best_distance >= 0 && $distance >= $best_distance} {
          continue
        }
        if {$x - $margin * $site < $row_x0 || $x + $width + $margin * $site > $row_x1} {
          continue
        }
        set span [eco_filler_span $y [expr {$x - $margin * $site}] [expr {$x + $width + $margin * $site}]]
        if {[llength $span]} {
          set best [list $x $y $orient $site $span]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 966 "status ECO: no free span for [$inst getName]"
  }
  lassign $best x y orient site span
  set keep {}
  foreach cell [dict get $::row_cells $y] {
    if {$cell ni $span} {
      lappend keep $cell
    }
  }
  dict set ::row_cells $y $keep
  foreach cell $span {
    odb::dbInst_destroy [$::block findInst [lindex $cell 2]]
    incr ::fillers_removed
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::row_cells $y [list $x [expr {$x + $width}] [$inst getName] 0]
  eco_fill $y [lindex $span 0 0] $x $orient $site
  eco_fill $y [expr {$x + $width}] [lindex $span end 1] $orient $site
  return [expr {$best_distance}]
}

proc eco_place_cells {cells} {
  set waiting $cells
  while {[llength $waiting]} {
    set next {}
    set placed 0
    foreach inst $waiting {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
          continue
        }
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell ne $inst && [$cell isPlaced]} {
            lassign [$other getAvgXY] found x y
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {![llength $xs]} {
        lappend next $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set distance [eco_place $inst $x $y]
      utl::report [format "status ECO: %s placed %.1f um from its target" [$inst getName] [ord::dbu_to_microns $distance]]
      incr placed
    }
    if {!$placed} {
      utl::error FLW 967 "status ECO: [llength $next] cells touch no placed cell"
    }
    set waiting $next
  }
}

eco_place_cells [lreverse $new_cells]
global_connect

# Fillers carry no routing shapes, so only the patch's cells count as changed for the router.
set ::amc_routed_places [amc_cell_places $block]
foreach inst $new_cells {
  dict unset ::amc_routed_places [$inst getName]
}
utl::report "status ECO: $fillers_removed fillers taken out, $fillers_added put back"

# TIMING
# The extraction times every net that kept its pins; new and changed nets are estimated from their
# placement. Nothing is repaired here: the patch is sized for its loads, and a miss stops the stage.
report_checks -through [get_pins status_regs_load/X] -format full_clock_expanded
report_checks -through [get_pins status_next_framing_count_15/X]
report_checks -through [get_pins status_first_cfg_err_count/Y]
report_checks -path_delay min -through [get_pins status_next_framing_count_0/X]
utl::redirectStringBegin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [utl::redirectStringEnd]
set added_misses {}
foreach line [split $electrical "\n"] {
  if {[string match *VIOLATED* $line] && [string first $line $electrical_start] < 0} {
    lappend added_misses $line
  }
}
utl::report "status ECO: [llength $added_misses] electrical misses added ([join $added_misses {; }])"
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
utl::report [format "status ECO: worst setup %.3f ns, worst hold %.3f ns before routing" $setup $hold]
if {$setup < 0 || $hold < 0 || [llength $added_misses]} {
  utl::error FLW 968 "status ECO: the patch misses timing or an electrical limit before routing"
}

# ROUTING
# Every net whose pins changed loses its wires and is routed again with all other nets held.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
  }
  set name [$net getName]
  if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq [lsort $pins]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::report "status ECO: $rerouted nets to route"
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set violations [amc_route_unwired $block status]

# OPENS
# Each round writes the database and lets eco_opens.tcl extract it in a session of its own.
proc eco_open_nets {} {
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
    utl::error FLW 969 "status ECO: the open check did not run"
  }
  file delete -force $db
  return [lrange $lines 1 end]
}

# ANTENNAS AND OPENS
# The placer cannot place repair_antennas' diodes among the fillers, so each pin that the antenna
# check names gets a diode placed like the patch's cells, and its net is routed again. A round
# follows while a net is open, breaks the antenna rule or keeps a routing violation, three rounds at
# the most.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
proc eco_antenna_pins {file} {
  set pins {}
  set stream [open $file]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^Net: (\S+)} $line -> net]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst pin]} {
      lappend pins [list $net $inst]
    }
  }
  close $stream
  return [lsort -unique $pins]
}

for {set round 1} {1} {incr round} {
  set antennas [check_antennas -report_file $reports/status_antennas_$round.txt]
  set opens [eco_open_nets]
  utl::report "status ECO round $round: $antennas antenna nets, [llength $opens] open nets, $violations routing violations"
  if {$antennas == 0 && ![llength $opens] && $violations == 0} {
    break
  }
  if {$round > 3} {
    utl::error FLW 970 "status ECO: antenna, open or routing misses remain after three rounds"
  }
  foreach item [eco_antenna_pins $reports/status_antennas_$round.txt] {
    lassign $item net_name inst_name
    set net [amc_find_net $block $net_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$net eq "NULL" || $inst eq "NULL"} {
      utl::error FLW 971 "status ECO: antenna report names $net_name at $inst_name, which the database lacks"
    }
    set diode [odb::dbInst_create $block $diode_master status_diode_$diodes]
    incr diodes
    [$diode findITerm A] connect $net
    lassign [$inst getLocation] x y
    eco_place $diode $x $y
    lappend new_cells $diode
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_connect
  set ::amc_routed_places [amc_cell_places $block]
  foreach inst [lrange $new_cells end-[expr {$diodes - 1}] end] {
    dict unset ::amc_routed_places [$inst getName]
  }
  foreach name $opens {
    set net [amc_find_net $block $name]
    if {$net eq "NULL"} {
      utl::error FLW 972 "status ECO: open net $name is not in the database"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set violations [amc_route_unwired $block status_round_$round]
}

# FINISH
set added [expr {[llength [$block getInsts]] - [dict size $start_cells] + $fillers_removed}]
utl::report "status ECO: [llength $new_cells] cells of the patch, $fillers_removed fillers taken out,\
  $fillers_added put back, $rerouted nets routed again"
amc_write_leftover $::env(AMC_ECO_OUT)/route_leftover.txt
global_connect
check_placement
write_db $::env(AMC_ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(AMC_ECO_OUT)/6_1_fill.sdc
