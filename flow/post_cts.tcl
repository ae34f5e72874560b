# Port budgets count from the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(AMC_SDC)
estimate_parasitics -placement

source $::env(AMC_FLOW)/clock_report.tcl

# SRAM CLOCKS
# Each SRAM takes the trunk net whose arrival is nearest to 0.5 ns before the mean arrival at the
# flops that capture its read data. Nets near the clock pin are preferred, because the wire adds delay.
set block [ord::get_db_block]
set lead_time 0.5
set fanout_limit 8
set candidates {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [[[$driver getInst] getMaster] findMTerm X] eq "NULL"} {
    continue
  }
  if {[lindex [amc_clock_source $driver] 0] ne "core_clk"} {
    continue
  }
  set pin [get_pins [[$driver getInst] getName]/X]
  lappend candidates [list $net [get_property $pin arrival_max_rise] [$driver getAvgXY]]
}

# Capture flops are found through at most four levels of logic from the SRAM outputs.
proc amc_capture_flops {macro} {
  set flops [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {![$load isInputSignal] || [[$inst getMaster] isBlock]} {
          continue
        }
        if {[$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
          dict set flops $inst 1
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return [dict keys $flops]
}

foreach entry $::amc_sram_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  set arrivals {}
  foreach flop [amc_capture_flops $inst] {
    lappend arrivals [get_property [get_pins "[$flop getName]/CLK"] arrival_max_rise]
  }
  if {![llength $arrivals]} {
    utl::error FLW 911 "$name: no capture flops found"
  }
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead_time}]
  set clock_iterm [$inst findITerm A_CLK]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival location
    lassign $location found net_x net_y
    if {[llength [$net getITerms]] > $fanout_limit} {
      continue
    }
    set distance [expr {(abs($net_x - $pin_x) + abs($net_y - $pin_y)) / 1000.0}]
    set cost [expr {abs($arrival + 0.0004 * $distance - $target)}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $net
    }
  }
  $clock_iterm connect $best
  utl::report [format "Clock tree: %s on %s, capture flops at %.3f ns" $name [$best getName] [expr {$target + $lead_time}]]
}
estimate_parasitics -placement

# RULE 1
amc_apply_clock_rule

# REPAIR
repair_timing_helper
detailed_placement
source $::env(AMC_FLOW)/supplies.tcl
amc_clock_report $::env(REPORTS_DIR)/clock_branches.txt
