# RULE 1 TRUNKS FIRST
# Routed among the signal nets, the detailed router joined trunk pins that share or neighbour a
# global routing cell on Metal2 or Metal3 (trunk-1), since every pin's guide there holds the lower
# layers. The trunks are therefore routed before any signal net, alone, in a session of their own
# (eco_route.tcl) with Metal1 to Metal3 blocked around their pins except in a window at each pin,
# and then held as fixed shapes while the signal nets are routed around them. trunk_restore.tcl
# turns them back into ordinary wires after detailed routing.
set block [ord::get_db_block]
set rule [$block findNonDefaultRule amc_clock]
set trunks {}
foreach net [amc_clock_trunks] {
  if {[$net getNonDefaultRule] ne $rule} {
    $net setNonDefaultRule $rule
  }
  lappend trunks [$net getName]
}
set dir $::env(RESULTS_DIR)/trunks
file delete -force $dir
file mkdir $dir
set stream [open $dir/trunks.txt w]
puts $stream [join $trunks "\n"]
close $stream
set ::amc_route_windows $trunks

# Every other net is held without shapes in the routing session, so it is simply not routed there.
set empty $dir/empty.txt
close [open $empty w]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set nets $trunks
set keep {}
set attempts 3
for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
  set stream [open $dir/nets_$attempt.txt w]
  puts $stream [join $nets "\n"]
  close $stream
  set stream [open $dir/keep_$attempt.txt w]
  puts $stream [join $keep "\n"]
  close $stream
  write_def $dir/route.def
  write_guides $dir/guides.txt
  exec env AMC_ROUTE_ITERATIONS=$::env(DETAILED_ROUTE_END_ITERATION) AMC_ROUTE_DEF=$dir/route.def \
    AMC_ROUTE_NETS=$dir/nets_$attempt.txt AMC_ROUTE_CELLS=$empty AMC_ROUTE_SPOTS=$empty \
    AMC_ROUTE_GUIDES=$dir/guides.txt AMC_ROUTE_DRC=$dir/drc_$attempt.rpt AMC_ROUTE_OUT=$dir/wiring_$attempt.txt \
    AMC_ROUTE_WINDOWS=$dir/nets_$attempt.txt AMC_ROUTE_KEEP=$dir/keep_$attempt.txt AMC_ROUTE_WINDOW_SCOPE=die \
    openroad -exit -no_init -no_splash -threads $threads $::env(AMC_FLOW)/eco_route.tcl \
    < /dev/null >@ stdout 2>@ stderr
  if {![file exists $dir/wiring_$attempt.txt]} {
    utl::error FLW 961 "Trunks: the routing session wrote no wiring"
  }
  set copied [amc_copy_wiring $block $dir/wiring_$attempt.txt]
  file delete -force $dir/route.def $dir/guides.txt

  # Trunks named in a violation, other than those against the windows' blockage, route again
  # alone while the others are held. So do those that still leave Metal4 and Metal5 beyond their
  # pins: every trunk of a session may pass through any window, and in the first attempt, with all
  # trunks at once, 56 of 495 took a lower layer between windows of other trunks' pins.
  set named {}
  foreach name [amc_violation_names $dir/drc_$attempt.rpt] {
    set net [amc_find_net $block $name]
    if {$net ne "NULL" && [$net getName] in $trunks} {
      lappend named [$net getName]
    }
  }
  set violating [lsort -unique $named]
  foreach name $nets {
    if {[amc_trunk_reach [$block findNet $name]] > [ord::microns_to_dbu 1.0]} {
      lappend named $name
    }
  }
  set named [lsort -unique $named]
  utl::report "Trunks, attempt $attempt: [llength $nets] nets routed, $copied copied back,\
    [llength [amc_violations $dir/drc_$attempt.rpt]] violations naming [llength $violating] trunks,\
    [llength $named] trunks to route again"
  if {![llength $named]} {
    break
  }
  # After the last attempt only the trunks in a violation lose their wires.
  if {$attempt == $attempts} {
    set named $violating
  }
  foreach name $named {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  set nets $named
  set keep {}
  foreach name $trunks {
    if {$name ni $named} {
      lappend keep $name
    }
  }
}
set last_attempt [expr {min($attempt, $attempts)}]

# Trunks still in a violation after the last attempt are left to the signal routing without
# windows, where rule 1 may fail on them but no violation stays.
set free {}
foreach name $trunks {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend free $name
  }
}
set reach 0
foreach name $trunks {
  if {[amc_trunk_reach [$block findNet $name]] > [ord::microns_to_dbu 1.0]} {
    incr reach
  }
}
utl::report "Trunks: [llength $trunks] trunk nets, [llength $free] left to the signal routing, $reach reach\
  more than 1 um past their pins off Metal4 and Metal5"

# HOLD
# The held trunks lose their guides for the signal routing, since the router looks for a routed net
# behind every guide; trunk_restore.tcl puts them back.
set stream [open $dir/guides_held.txt w]
set held {}
foreach name $trunks {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL"} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    puts $stream [list $name [[$guide getLayer] getName] \
      [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    odb::dbGuide_destroy $guide
  }
  amc_hold_net $net [amc_wire_items $net]
  lappend held $name
}
close $stream
set stream [open $dir/held.txt w]
puts $stream [list $last_attempt $held]
close $stream
utl::report "Trunks: [llength $held] trunk nets held as fixed shapes for the signal routing"
