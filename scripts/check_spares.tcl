set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

if {![info exists ::env(AMC_CHECK_DB)] || ![file isfile $::env(AMC_CHECK_DB)]} {
  puts "FAIL: no database at AMC_CHECK_DB"
  puts "check_spares: 1 failures"
  exit 1
}
if {![info exists ::env(AMC_SPARE_DUMP)]} {
  puts "FAIL: no output file in AMC_SPARE_DUMP"
  puts "check_spares: 1 failures"
  exit 1
}
read_db $::env(AMC_CHECK_DB)
set block [ord::get_db_block]
set tie_fanout 8
set cluster_count 91
set mix {flop 1 buf 1 inv 2 nand2 2 nor2 2 ao21 1 mux2 1 xor2 1 tie 3}
set in_use_allowed [expr {[info exists ::env(AMC_SPARES_IN_USE)] ? $::env(AMC_SPARES_IN_USE) : 0}]

# DAMAGE
# A named fault is put into the database in this session only, to show the check failing on it.
if {[info exists ::env(AMC_SPARES_DAMAGE)]} {
  source [file join [file dirname [info script]] .. tests damage_spares.tcl]
  amc_damage_spares $block $::env(AMC_SPARES_DAMAGE)
}

# SPARES BY CLUSTER
set clusters [dict create]
set counts [dict create]
set ties {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_([0-9]+)_([a-z0-9]+)_([0-9]+)$} $name -> cluster kind index]} {
    fail "$name does not follow spare_<cluster>_<kind>_<index>"
    continue
  }
  dict incr counts [scan $cluster %d],$kind
  if {$kind eq "tie"} {
    lappend ties $inst
  } else {
    dict lappend clusters $cluster $kind $inst
  }
}

# MIX
# Every cluster of the grid holds the whole mix.
for {set cluster 0} {$cluster < $cluster_count} {incr cluster} {
  foreach {kind count} $mix {
    set found [expr {[dict exists $counts $cluster,$kind] ? [dict get $counts $cluster,$kind] : 0}]
    if {$found != $count} {
      fail "cluster $cluster holds $found $kind, $count expected"
    }
  }
}
foreach key [dict keys $counts] {
  lassign [split $key ,] cluster kind
  if {$cluster >= $cluster_count || ![dict exists $mix $kind]} {
    fail "spare kind $kind in cluster $cluster is not in the plan"
  }
}

# TIES
# A tie net is driven by a spare tie cell and drives spare inputs alone, at most the fanout limit.
set tie_nets [dict create]
foreach tie $ties {
  set output ""
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
  if {$net eq "NULL"} {
    fail "[$tie getName] drives no net"
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    incr loads
    if {![string match spare_* [[$iterm getInst] getName]]} {
      fail "tie net [$net getName] reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName], which is no spare"
    }
  }
  if {$loads > $tie_fanout} {
    fail "[$tie getName] drives $loads inputs, the fanout limit is $tie_fanout"
  }
  if {![$tie isDoNotTouch] || ![$net isDoNotTouch]} {
    fail "[$tie getName] or its net is not dont_touch"
  }
  dict set tie_nets $net 1
}

# SPARE PINS
# Every input is on a tie net, so that no spare flop reaches the clock tree, a scan chain or a reset.
# An output that drives a net marks the spare as in use.
set in_use 0
set kinds [dict create]
set stream [open $::env(AMC_SPARE_DUMP) w]
dict for {cluster members} $clusters {
  foreach {kind inst} $members {
    dict incr kinds $kind
    set name [$inst getName]
    set used 0
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND}} {
        if {[$iterm getNet] eq "NULL"} {
          fail "$name/[[$iterm getMTerm] getName] has no supply"
        }
        continue
      }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} {
          set used 1
        }
      } elseif {$net eq "NULL" || ![dict exists $tie_nets $net]} {
        fail "$name/[[$iterm getMTerm] getName] is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not on a spare tie"
      }
    }
    if {$used} {
      incr in_use
      puts "in use: $name"
      continue
    }
    if {$kind ne "flop" && ![$inst isDoNotTouch]} {
      fail "$name is not dont_touch"
    }
    if {![$inst isPlaced]} {
      fail "$name is not placed"
      continue
    }
    set box [$inst getBBox]
    puts $stream [format "spare %s %s %s %s %.3f %.3f" $name $cluster $kind [[$inst getMaster] getName] \
      [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
}
if {$in_use > $in_use_allowed} {
  fail "$in_use spares in use, $in_use_allowed expected"
}

# ROWS
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [ord::dbu_to_microns [[$row getSite] getWidth]]
  puts $stream [format "row %.3f %.3f %.3f %.3f %.3f" [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]] $site]
}
close $stream

dict for {kind count} $kinds {
  puts "spares: $kind $count"
}
puts "spares: [dict size $clusters] clusters, [llength $ties] tie cells, $in_use in use"
puts "check_spares: $failures failures"
exit [expr {$failures ? 1 : 0}]
