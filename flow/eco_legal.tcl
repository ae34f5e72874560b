# LEGAL PLACES AFTER THE ECO PASSES
# Sign-off's legality check (check_placement) reads every placement blockage that is not soft as a
# hard one, the partial blockages of 60% in front of the SRAM pin edges among them, and fails a cell
# that overlaps one on its placed-in-rows test. Route-16's far-diode step had put
# amc_sram_diode_393 into the lowest row under the north band, 0.74 um inside it (sign-off's
# placement check, the only check that failed). This step runs on the last pass's database in place:
# each core cell that overlaps such a blockage is legalized with every other cell held, the nets on
# its pins lose their wires, and the router routes them again in its session of its own
# (eco_wiring.tcl). With no such cell the database is left as it is.
set ::amc_eco_dir [file dirname [file normalize [info script]]]
source [file join $::amc_eco_dir .. scripts flow_env.tcl]
source [file join $::amc_eco_dir eco_wiring.tcl]
set database $::env(AMC_ECO_OUT)/6_1_fill.odb
read_db $database
set block [ord::get_db_block]

proc amc_blocked_cells {block} {
  set boxes {}
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isCore] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    set box [$inst getBBox]
    foreach blocked $boxes {
      if {[$box xMax] > [$blocked xMin] && [$box xMin] < [$blocked xMax] && [$box yMax] > [$blocked yMin]
          && [$box yMin] < [$blocked yMax]} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

set cells [amc_blocked_cells $block]
utl::report "ECO legal: [llength $cells] cells overlap a placement blockage\
  ([lmap inst [lrange $cells 0 9] {$inst getName}])"
if {![llength $cells]} {
  exit 0
}

read_sdc $::env(AMC_ECO_OUT)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(AMC_FLOW)/rules.tcl
remove_fillers
set ::amc_routed_places [amc_cell_places $block]
amc_read_leftover $::env(AMC_ECO_OUT)/route_leftover.txt
source $::env(AMC_FLOW)/route.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $::amc_clock_layers -]

global_route -start_incremental
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
set nets {}
foreach inst $cells {
  utl::report "ECO legal: [$inst getName] now at [$inst getLocation] [$inst getOrient]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
      lappend nets $net
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
utl::report "ECO legal: [llength $nets] nets to route again ([lmap net $nets {$net getName}])"
global_route -end_incremental -congestion_report_file $::env(AMC_ECO_REPORTS)/eco_legal_congestion.rpt
set violations [amc_route_unwired $block legal]

# The blockages must now be clear, every signal net must have wires, and no net may be open
# (eco_opens.tcl, as the passes check). Antenna nets and router violations are warned of and left
# to sign-off's antenna, routing and drc checks.
set left [amc_blocked_cells $block]
if {[llength $left]} {
  utl::error FLW 954 "ECO legal: [llength $left] cells still overlap a placement blockage"
}
set unrouted [amc_unwired_nets $block]
if {[llength $unrouted]} {
  utl::error FLW 955 "ECO legal: routing incomplete ([lrange $unrouted 0 9])"
}
set check $::env(AMC_ECO_OUT)/eco_legal_check.odb
set opens $::env(AMC_ECO_REPORTS)/eco_legal_opens.txt
file delete -force $opens
write_db $check
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
exec env AMC_OPENS_DB=$check AMC_OPENS_OUT=$opens openroad -exit -no_init -no_splash -threads $threads \
  [file join $::amc_eco_dir eco_opens.tcl] < /dev/null >@ stdout 2>@ stderr
file delete -force $check
set stream [open $opens]
set lines [split [string trim [read $stream]] "\n"]
close $stream
if {![string match "checked *" [lindex $lines 0]]} {
  utl::error FLW 956 "ECO legal: the open check did not run"
}
if {[llength $lines] > 1} {
  utl::error FLW 957 "ECO legal: open nets after routing ([lrange $lines 1 10])"
}
set antennas [check_antennas -report_file $::env(AMC_ECO_REPORTS)/eco_legal_antennas.txt]
utl::report "ECO legal: $violations routing violations, $antennas antenna nets, 0 open nets"
if {$violations > 0 || $antennas > 0} {
  utl::warn FLW 958 "ECO legal: $violations routing violations and $antennas antenna nets left"
}

amc_write_leftover $::env(AMC_ECO_OUT)/route_leftover.txt
filler_placement $::env(FILL_CELLS)
global_connect
write_db $database
write_sdc -no_timestamp $::env(AMC_ECO_OUT)/6_1_fill.sdc
