# CLOCK SKEW
# The tree builder leaves the core_clk registers spread over 0.76 ns behind the port (route-5's
# tree stage: 1.75 to 2.51 ns at the slow corner, against the plan's 0.3 ns). The late end is a few
# gated branches far along the trunk; the early end is the free branch and the gates near the root.
# The tree's buffers are mostly buf_16, so from the port down, a buffer whose registers all come
# earlier than the window takes the smallest size that keeps its registers no later than the
# latest and the slew at its loads within the bound; a leaf buffer that is still early then gets
# delay cells in front of it. Resizing adds no net, and so no trunk to hold to rule 1. On route-5's
# placement (run cts-1, placement parasitics, slow corner) a window of 0.3 ns took 13 size steps and
# no delay cell, and the tree stage ended with the registers 2.217 to 2.497 ns behind the port.

# The clock pins of the core_clk registers, SRAMs left out, each with its database pin.
proc amc_skew_registers {} {
  set registers {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] && [get_name [lindex $clocks 0]] eq "core_clk"
        && ![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      lappend registers $pin [sta::sta_to_db_pin $pin]
    }
  }
  return $registers
}

# Registers of core_clk (no SRAM) by the leaf buffer that drives their clock pins.
proc amc_skew_leaves {} {
  set leaves [dict create]
  foreach {pin iterm} [amc_skew_registers] {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    dict lappend leaves [[$driver getInst] getName] $pin
  }
  return $leaves
}

# The earliest and latest arrival, and the worst slew, at a leaf's registers.
proc amc_skew_span {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  set slews [lmap pin $pins {get_property $pin slew_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [tcl::mathfunc::max {*}$slews]]
}

# Clock buffers above the core_clk registers, each with the register clock pins below it and its
# depth below the port. Clock gates are passed through; they keep their size.
proc amc_skew_tree {} {
  set below [dict create]
  set depth [dict create]
  foreach {pin iterm} [amc_skew_registers] {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [$inst findITerm A]
      if {$input eq "NULL"} {
        set input [$inst findITerm CLK]
      } else {
        lappend chain [$inst getName]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
    set level [llength $chain]
    foreach name $chain {
      dict lappend below $name $pin
      dict set depth $name [incr level -1]
    }
  }
  return [list $below $depth]
}

# The worst slew at the loads of a cell's output.
proc amc_skew_load_slew {name} {
  set worst 0
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction==input"] {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# replace_cell leaves the nets at the cell's pins without parasitics, which would time them as if
# they had no wire; both are estimated again at once.
proc amc_skew_resize {name size} {
  replace_cell $name $size
  foreach pin {A X} {
    est::estimate_parasitic_net [get_nets -of_objects [get_pins $name/$pin]]
  }
}

proc amc_balance_clock {window slew_limit delay_cell} {
  set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
  set block [ord::get_db_block]
  estimate_parasitics -placement
  lassign [amc_skew_tree] below depth
  set leaves [amc_skew_leaves]
  set latest 0
  set earliest 1e9
  dict for {name pins} $leaves {
    lassign [amc_skew_span $pins] low high
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
  }
  utl::report [format "Clock skew: core_clk registers %.3f to %.3f ns before balancing" $earliest $latest]
  # From the port down, a buffer whose registers all come early takes the smallest size that keeps
  # them no later than the latest and the slew at its loads within the bound.
  set order [lsort -integer -stride 2 -index 1 [dict get $depth]]
  set resized 0
  foreach {name level} $order {
    set pins [dict get $below $name]
    set master [[[$block findInst $name] getMaster] getName]
    lassign [amc_skew_span $pins] low high
    if {$low >= $latest - $window || [lsearch $sizes $master] < 0} {
      continue
    }
    foreach size [lrange $sizes [expr {[lsearch $sizes $master] + 1}] end] {
      amc_skew_resize $name $size
      lassign [amc_skew_span $pins] new_low new_high
      if {$new_high > $latest || [amc_skew_load_slew $name] > $slew_limit} {
        amc_skew_resize $name $master
        break
      }
      set master $size
      incr resized
      if {$new_low >= $latest - $window} {
        break
      }
    }
  }
  # A leaf that is still early gets up to three delay cells in front of its buffer.
  set delayed 0
  set step 0.15
  foreach pass {1 2 3} {
    estimate_parasitics -placement
    dict for {name pins} $leaves {
      set inst [$block findInst $name]
      lassign [amc_skew_span $pins] low high
      if {$low >= $latest - $window || $high + $step > $latest} {
        continue
      }
      set input [get_pins $name/A]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $delay_cell -load_pins $input \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name amc_clock_delay_$delayed
      set step [expr {[lindex [amc_skew_span $pins] 0] - $low}]
      incr delayed
    }
  }
  set earliest 1e9
  set latest 0
  dict for {name pins} $leaves {
    lassign [amc_skew_span $pins] low high
    set latest [expr {max($latest, $high)}]
    set earliest [expr {min($earliest, $low)}]
  }
  utl::report [format "Clock skew: %d buffers made smaller, %d delay cells; registers %.3f to %.3f ns" \
    $resized $delayed $earliest $latest]
}
