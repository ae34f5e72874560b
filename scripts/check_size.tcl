set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {![info exists ::env(AMC_CHECK_DB)] || ![file isfile $::env(AMC_CHECK_DB)]} {
  puts "FAIL: no database at AMC_CHECK_DB"
  puts "check_size: 1 failures"
  exit 1
}
source [file join [file dirname [info script]] flow_env.tcl]
read_db $::env(AMC_CHECK_DB)
set block [ord::get_db_block]

# SIZE TARGETS
# The plan's corrected size is about 65,000 logic cells with two lanes, and the count must stay
# within 15% of it. The size bar holds logic cells and inverters, without buffers, delay cells and
# ties, to 1.5 times the locked size, which is read from the locked limits.
set planned 65000
set tolerance 0.15
set size_bar 0
set limits [file join [file dirname [info script]] .. signoff amc.limits.toml]
if {[catch {open $limits} stream]} {
  fail "the locked limits do not read: $stream"
} else {
  if {[regexp -line {^cells\s*=\s*(\d+)\s*$} [read $stream] -> locked]} {
    set size_bar [expr {1.5 * $locked}]
  } else {
    fail "$limits gives no cells"
  }
  close $stream
}

# COUNT BY KIND
set kinds {macro filler decap tap antenna buffer inverter clock_buffer delay tie logic spare spare_tie}
foreach kind $kinds {
  set count($kind) 0
}
set unplaced 0
set other_macros {}
set other_cells {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[$master isBlock]} {
    if {[string match RM_IHPSG13_1P_* $name]} {
      incr count(macro)
    } else {
      lappend other_macros $name
    }
    continue
  }
  if {![$master isCore]} {
    lappend other_cells $name
    continue
  }
  if {[string match spare_*_tie_* [$inst getName]]} {
    set kind spare_tie
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spare
  } elseif {[string match sg13g2_decap_* $name]} {
    set kind decap
  } elseif {$type eq "CORE_SPACER" || [string match sg13g2_fill_* $name]} {
    set kind filler
  } elseif {$type eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {$type eq "CORE_ANTENNACELL"} {
    set kind antenna
  } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $name -> function]} {
    # A buffer or inverter that drives a clock net belongs to the clock tree.
    set kind [expr {$function eq "buf" ? "buffer" : "inverter"}]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        set kind clock_buffer
      }
    }
  } elseif {[string match sg13g2_dlygate* $name]} {
    set kind delay
  } elseif {[regexp {^sg13g2_tie(hi|lo)$} $name]} {
    set kind tie
  } else {
    set kind logic
  }
  incr count($kind)
}

# REPORT
puts "instances by kind"
foreach kind $kinds {
  puts [format "  %-13s %7d" $kind $count($kind)]
}
set cells [expr {$count(buffer) + $count(inverter) + $count(clock_buffer) + $count(delay) + $count(tie) + $count(logic)}]
set sized [expr {$count(logic) + $count(inverter)}]
puts [format "standard cells %d, of them logic %d (%.2f of the planned %d)" $cells $count(logic) \
  [expr {double($count(logic)) / $planned}] $planned]
puts [format "logic and inverters %d against the size bar of %.0f" $sized $size_bar]
puts [format "spare cells %d and their tie cells %d, apart from the counts above" $count(spare) $count(spare_tie)]

if {$unplaced} {
  fail "$unplaced instances are not placed"
}
if {[llength $other_cells]} {
  fail "[llength $other_cells] instances are neither macros nor core cells: [lsort -unique $other_cells]"
}
if {[llength $other_macros]} {
  fail "macros other than the SRAMs: [lsort -unique $other_macros]"
}
if {$count(macro) != 9} {
  fail "found $count(macro) SRAM macros, expected 9"
}
if {$count(logic) == 0} {
  fail "no logic cells found"
}
if {abs(double($count(logic)) / $planned - 1) > $tolerance} {
  fail [format "%d logic cells are more than %.0f%% from the planned %d" $count(logic) [expr {100 * $tolerance}] $planned]
}
if {$size_bar > 0 && $sized > $size_bar} {
  fail [format "%d logic cells and inverters exceed the size bar of %.0f" $sized $size_bar]
}

if {$failures} {
  puts "check_size: $failures failures"
  exit 1
}
puts "check_size: passed"
