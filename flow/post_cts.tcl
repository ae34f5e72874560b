# Port budgets count from the built tree, so the constraints are read again before timing repair.
set ::clock_tree_built 1
source $::env(AMC_SDC)
estimate_parasitics -placement

source $::env(AMC_FLOW)/clock_report.tcl

# FANOUT
# With buffers 500 um apart, a short subtree has no buffer between its branch points, and its root
# net drove up to 32 buffers against the kit's fanout limit of 8. Such a net's loads are halved
# along the longer side of their box until each group has at most eight, and each group gets a
# buffer of the driver's size at its centre. That adds one stage to those subtrees only.
proc amc_split_loads {loads} {
  if {[llength $loads] <= 8} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [$load getAvgXY] 1}]
  set ys [lmap load $loads {lindex [$load getAvgXY] 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -command [list apply {{index a b} {
    expr {[lindex [$a getAvgXY] $index] - [lindex [$b getAvgXY] $index]}
  }} $index] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [amc_split_loads [lrange $sorted 0 [expr {$half - 1}]]] \
    [amc_split_loads [lrange $sorted $half end]]]
}

set block [ord::get_db_block]
set split 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [llength [$net getITerms]] <= 9} {
    continue
  }
  set master [[$driver getInst] getMaster]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  foreach group [amc_split_loads $loads] {
    set name "amc_clock_split_$split"
    set buffer [odb::dbInst_create $block $master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    set xs [lmap load $group {lindex [$load getAvgXY] 1}]
    set ys [lmap load $group {lindex [$load getAvgXY] 2}]
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    foreach load $group {
      $load disconnect
      $load connect $branch
    }
    incr split
  }
}
global_connect
utl::report "Clock tree: $split buffers split clock nets over fanout 8"
estimate_parasitics -placement

set block [ord::get_db_block]
set fanout_limit 8

# MIXED NETS
# The tree builder leaves a few registers on nets that also drive buffers, up to 600 um from their
# driver. Each such register moves to the nearest leaf net of the same branch (the same clock root
# or gate) that has a free load, so that every trunk net drives buffers alone.
set registers {}
foreach pin [all_registers -clock_pins] {
  dict set registers [sta::sta_to_db_pin $pin] 1
}
set leaves [dict create]
set trunks [dict create]
foreach net [amc_clock_trunks] {
  dict set trunks $net 1
}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [dict exists $trunks $net]
      || [[[$driver getInst] getMaster] findMTerm X] eq "NULL"} {
    continue
  }
  dict lappend leaves [lindex [amc_clock_source $driver] 0] $net
}
set rehung 0
foreach net [dict keys $trunks] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set branch [lindex [amc_clock_source $driver] 0]
  foreach iterm [$net getITerms] {
    if {![dict exists $registers $iterm] || ![dict exists $leaves $branch]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 1e12
    foreach leaf [dict get $leaves $branch] {
      if {[llength [$leaf getITerms]] > $fanout_limit} {
        continue
      }
      lassign [[$leaf getFirstOutput] getAvgXY] found leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $leaf
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      incr rehung
    }
  }
}
utl::report "Clock tree: $rehung registers moved from trunk nets to leaf nets"

# LEAF BUFFERS
# Legalization moves sinks after the tree is built, and leaf buffers ended up to 320 um from their
# flops with 490 ps of clock slew. Each leaf buffer moves to the median of its sinks, and the
# placement is legalized after repair.
set trunks [dict create]
foreach net [amc_clock_trunks] {
  dict set trunks $net 1
}
set moved 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "CLOCK" || $driver eq "NULL" || [dict exists $trunks $net]} {
    continue
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] findMTerm X] eq "NULL" || [$inst isFixed]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $driver} {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  incr moved
}
utl::report "Clock tree: $moved leaf buffers moved to their sinks"
estimate_parasitics -placement

# SKEW
# Leaf and trunk buffers above early registers are made smaller, and leaves still early get delay
# cells, until the core_clk registers lie within 0.3 ns of the latest (clock_skew.tcl). It runs
# before the SRAMs are tapped, so that each tap is timed to its capture flops as balanced.
source $::env(AMC_FLOW)/clock_skew.tcl
amc_balance_clock 0.3 0.2 sg13g2_dlygate4sd1_1
estimate_parasitics -placement

# SRAM CLOCKS
# Each SRAM is tapped from a core_clk tree net near its clock pin, the one whose arrival is nearest
# to 0.5 ns before the mean arrival at the flops that capture its read data. The search starts
# within 300 um of the pin and widens only while no net there comes within 0.15 ns of that time.
set block [ord::get_db_block]
set lead_time 0.5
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

set tap_master [[ord::get_db] findMaster sg13g2_buf_8]
set tap_delay 0.12
set taps 0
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
  set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $lead_time - $tap_delay}]
  set clock_iterm [$inst findITerm A_CLK]
  lassign [$clock_iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_cost 1e9
  for {set radius 300} {$best eq "" || ($best_cost > 0.15 && $radius <= 2400)} {set radius [expr {2 * $radius}]} {
    foreach candidate $candidates {
      lassign $candidate net arrival location
      lassign $location found net_x net_y
      set distance [ord::dbu_to_microns [expr {abs($net_x - $pin_x) + abs($net_y - $pin_y)}]]
      if {$distance > $radius || [llength [$net getITerms]] > $fanout_limit} {
        continue
      }
      set cost [expr {abs($arrival - $target)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best $net
        set best_distance $distance
      }
    }
  }
  # A tap buffer at the pin keeps the SRAM's own net short and the trunk net free of sinks, so that
  # the router holds the trunk to Metal4 and Metal5.
  set tap [odb::dbInst_create $block $tap_master "amc_sram_clock_tap_$taps"]
  set tap_net [odb::dbNet_create $block "amc_sram_clock_tap_${taps}_net"]
  $tap_net setSigType CLOCK
  $tap setLocation $pin_x $pin_y
  $tap setPlacementStatus PLACED
  [$tap findITerm A] connect $best
  [$tap findITerm X] connect $tap_net
  $clock_iterm connect $tap_net
  incr taps
  utl::report [format "Clock tree: %s tapped from %s at %.0f um, capture flops at %.3f ns" $name [$best getName] \
    $best_distance [expr {$target + $lead_time + $tap_delay}]]
}
global_connect
estimate_parasitics -placement

# RULE 1
amc_apply_clock_rule

# REPAIR
# Setup is repaired by sizing, pin swaps and buffer removal alone, and hold after it. With buffering
# allowed, the repair strung 45 rebuffer cells on one lane net in run spares-2, 5.5 ns of delay
# that left the tree stage at -1.19 ns and global routing stuck at -0.84 ns.
repair_timing_helper -setup -sequence unbuffer,sizeup,swap
repair_timing_helper -hold
detailed_placement
source $::env(AMC_FLOW)/trunk_place.tcl
source $::env(AMC_FLOW)/supplies.tcl
amc_clock_report $::env(REPORTS_DIR)/clock_branches.txt
