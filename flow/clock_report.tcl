# CLOCK BRANCHES
# A branch is the part of a tree between a clock port or a clock gate and the sinks that it reaches
# through buffers alone. Skew and insertion delay are given per branch, at the latest arrival.
proc amc_clock_source {iterm} {
  set levels 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[$net getBTerms] ne ""} {
      return [list [[lindex [$net getBTerms] 0] getName] $levels]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      return [list [$inst getName] $levels]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      break
    }
    incr levels
    set net [$input getNet]
  }
  return [list unclocked $levels]
}

proc amc_clock_report {path} {
  set branches [dict create]
  set roots [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set iterm [$inst findITerm A_CLK]
    } else {
      set iterm [$inst findITerm CLK]
    }
    # A spare flop's clock is tied until a change puts it on a leaf net.
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [$master findMTerm X] ne "NULL"
        || [$master findMTerm GCLK] ne "NULL" || [string match spare_*_tie_* [[$iterm getNet] getName]]} {
      continue
    }
    lassign [amc_clock_source $iterm] source levels
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    set arrival [get_property $pin arrival_max_rise]
    dict lappend branches $source [list $arrival $levels [$master isBlock] [$inst getName]]
    if {![$master isBlock]} {
      set root [lindex [get_property $pin clocks] 0]
      dict lappend roots [get_name $root] [list $arrival [get_property $pin slew_max_rise]]
    }
  }

  set stream [open $path w]
  puts $stream [format "%-10s %6s %8s %8s %8s %10s" clock registers min_ns max_ns skew_ns max_slew_ns]
  dict for {root sinks} $roots {
    set arrivals [lmap sink $sinks {lindex $sink 0}]
    set slews [lmap sink $sinks {lindex $sink 1}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $stream [format "%-10s %6d %8.3f %8.3f %8.3f %10.3f" $root [llength $sinks] $low $high \
      [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
  }
  set fanout 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set fanout [expr {max($fanout, [llength [$net getITerms]] - 1)}]
    }
  }
  puts $stream "largest clock net fanout $fanout"
  puts $stream ""
  puts $stream [format "%-44s %6s %6s %8s %8s %8s %8s" branch sinks levels min_ns mean_ns max_ns skew_ns]
  dict for {source sinks} $branches {
    set arrivals [lmap sink $sinks {lindex $sink 0}]
    set levels [lsort -integer -unique [lmap sink $sinks {lindex $sink 1}]]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts $stream [format "%-44s %6d %6s %8.3f %8.3f %8.3f %8.3f" $source [llength $sinks] [join $levels ,] \
      $low $mean $high [expr {$high - $low}]]
  }
  puts $stream ""
  puts $stream "SRAM clock pins"
  dict for {source sinks} $branches {
    foreach sink $sinks {
      lassign $sink arrival levels macro name
      if {$macro} {
        puts $stream [format "%-44s %8.3f ns, %d buffers below %s" $name $arrival $levels $source]
      }
    }
  }
  close $stream
}

