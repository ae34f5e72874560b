# ECO ON THE ROUTED DATABASE
# Repairs what the routed database misses with extracted parasitics, then routes the changed nets
# again. The input is the base flow's 6_final.odb; the output is 6_1_fill.odb of the eco variant,
# from which the flow writes the final views and the GDS.
source [file join [file dirname [info script]] .. scripts flow_env.tcl]
read_db $::env(AMC_ECO_IN)/6_final.odb
read_sdc $::env(AMC_ECO_IN)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# The sign-off extraction of the routed database gives each corner its parasitics, with the kit's
# via resistances and its corner scaling, which the flow's own extraction does not apply.
read_spef -corner slow $::env(AMC_ECO_SPEF)/slow_1p08V_125C.spef
read_spef -corner fast $::env(AMC_ECO_SPEF)/fast_1p32V_m40C.spef
source $::env(AMC_FLOW)/rules.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# NET SNAPSHOT
# A net keeps its wires only if its pins and the cells behind them are where they were.
proc amc_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getMaster] [$inst getLocation] [$inst getOrient]"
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

remove_fillers
set before [amc_snapshot $block]

# REPAIR
# scan_mode is held by case analysis in both modes, so repair would leave its net unbuffered. It is
# released while the design is repaired, and held again before the constraints are written.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock [join $::amc_clock_layers -]
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.05 -repair_tns 100
repair_timing -hold -hold_margin 0.05

# The clock tree stays where it is, so that its trunks keep their routes and their rule.
set clock_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend clock_cells $inst
    }
  }
}
detailed_placement
foreach inst $clock_cells {
  $inst setPlacementStatus PLACED
}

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
utl::report "ECO: $changed nets changed"

# After the repairs the incremental router can end with a few overflowing cells. Detailed routing
# resolves local congestion and its violation count decides, so overflow is reported, not fatal.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(AMC_ECO_REPORTS)/eco_congestion.rpt

# ROUTE
# Antennas are only reported here. A second detailed route after diode insertion stops on the
# congested guides of the incremental global route (DRT-0352).
detailed_route -verbose 1 -output_drc $::env(AMC_ECO_REPORTS)/eco_route_drc.rpt
check_antennas

# FINISH
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(AMC_ECO_OUT)/6_1_fill.odb
write_sdc -no_timestamp $::env(AMC_ECO_OUT)/6_1_fill.sdc
