# ECO ROUTING: THE ECO SESSION'S SIDE
# amc_route_unwired hands every signal net that has lost its wires to eco_route.tcl, which routes
# them in a session of its own with all other wiring held fixed, and copies their new wiring back
# into this database. The rest of the database keeps its wires exactly.

# Signal nets with two connections or more and no wires.
proc amc_unwired_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend nets [$net getName]
    }
  }
  return $nets
}

# The decoder's reader of a patch rectangle takes output arguments, which Tcl cannot pass, so the
# rectangle is read from the wire's data after the opcode: four offsets from the path's last point.
proc amc_wire_data {wire id count} {
  set data {}
  for {set index $id} {$index < $id + $count} {incr index} {
    lappend data [$wire getData $index]
  }
  return $data
}

# A wire's opcode count and the sum of its data, which a copy must keep.
proc amc_wire_sum {wire} {
  set length [$wire length]
  return [list $length [tcl::mathop::+ 0 {*}[amc_wire_data $wire 0 $length]]]
}

# The number of violations in a report of the router.
proc amc_route_violations {file} {
  if {![file exists $file]} {
    utl::error FLW 931 "ECO: the router wrote no violation report ($file)"
  }
  set stream [open $file]
  set count [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  return $count
}

# The layer rule of a non-default rule, which the block or the technology may hold.
proc amc_layer_rule {block rule_name layer} {
  set rule [$block findNonDefaultRule $rule_name]
  if {$rule eq "NULL"} {
    set rule [[ord::get_db_tech] findNonDefaultRule $rule_name]
  }
  if {$rule eq "NULL"} {
    utl::error FLW 945 "ECO wiring: rule $rule_name is not in the database"
  }
  return [$rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
}

# Ends a copied wire, whose opcodes and data must add up as the routed one's.
proc amc_end_wire {encoder net sum} {
  $encoder end
  if {[amc_wire_sum [$net getWire]] ne $sum} {
    utl::error FLW 949 "ECO wiring: [$net getName] copied as [amc_wire_sum [$net getWire]], routed as $sum"
  }
}

# Writes the wiring that eco_route.tcl wrote out into the nets of this database, or into those
# named in the dict only.
proc amc_copy_wiring {block file {only {}}} {
  set tech [ord::get_db_tech]
  set encoder [odb::new_dbWireEncoder]
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  set open 0
  set copied 0
  set skip 0
  foreach line $lines {
    if {$line eq ""} {
      continue
    }
    set args [lrange $line 1 end]
    if {[lindex $line 0] eq "net"} {
      if {$open} {
        amc_end_wire $encoder $net $length
        set open 0
      }
      set skip [expr {[dict size $only] && ![dict exists $only [lindex $args 0]]}]
    }
    # A via that the router made is declared once, where first used, and may serve later nets.
    if {$skip && [lindex $line 0] ne "blockvia"} {
      continue
    }
    switch [lindex $line 0] {
      net {
        set length [lindex $args 1]
        set net [$block findNet [lindex $args 0]]
        if {$net eq "NULL"} {
          utl::error FLW 946 "ECO wiring: net [lindex $args 0] is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        $encoder begin [odb::dbWire_create $net]
        set open 1
        set ids [dict create]
        incr copied
      }
      blockvia {
        lassign $args name boxes
        if {[$block findVia $name] eq "NULL"} {
          set via [odb::dbVia_create $block $name]
          foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $via [$tech findLayer $layer] $x0 $y0 $x1 $y1
          }
        }
      }
      path - junction {
        lassign $args from type rule
        if {[lindex $line 0] eq "path"} {
          set from [$tech findLayer $from]
        } else {
          set from [dict get $ids $from]
        }
        if {$rule eq ""} {
          $encoder newPath $from $type
        } else {
          $encoder newPath $from $type [amc_layer_rule $block {*}$rule]
        }
      }
      point {
        lassign $args x y id
        dict set ids $id [$encoder addPoint $x $y]
      }
      ext {
        lassign $args x y ext id
        # With three arguments the encoder takes the third as the extension.
        dict set ids $id [$encoder addPoint $x $y $ext]
      }
      via {
        lassign $args name id
        dict set ids $id [$encoder addVia [$block findVia $name]]
      }
      techvia {
        lassign $args name id
        dict set ids $id [$encoder addTechVia [$tech findVia $name]]
      }
      rect {
        $encoder addRect {*}$args
      }
      default {
        utl::error FLW 947 "ECO wiring: cannot read the line '$line'"
      }
    }
  }
  if {$open} {
    amc_end_wire $encoder $net $length
  }
  return $copied
}

# HELD NETS
# A net is held by turning it into a special net whose wires become fixed shapes: each segment and
# patch a rectangle of a special wire, each via a special via at its point, so that the router sees
# the exact shapes and keeps its spacing to them. The path iterator that reads segments and vias
# passes patches over, so the decoder reads those.
proc amc_via_layers {via} {
  return [list [$via getBottomLayer] [$via getTopLayer]]
}

proc amc_wire_patches {wire} {
  set decoder [odb::new_dbWireDecoder]
  set patches {}
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch $op {
      0 - 1 { set layer [$decoder getLayer] }
      4 { set last [$decoder getPoint] }
      5 { set last [lrange [$decoder getPoint_ext] 0 1] }
      6 - 7 {
        set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
        lassign [amc_via_layers $via] bottom top
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
      8 {
        lassign [amc_wire_data $wire [$decoder getJunctionId] 4] x0 y0 x1 y1
        lassign $last x y
        lappend patches [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
      }
      12 { break }
    }
  }
  return $patches
}

# A net's wire as items {kind object x0 y0 x1 y1 layer_name ?x y?}: kind rect or patch with its
# layer, or via with the via and its point. A via's layer name is its bottom layer's.
proc amc_wire_items {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set items {}
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[$shape isVia]} {
        set point [odb::dbWirePathShape_point_get $path_shape]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend items [list via $via {*}$box [[$via getBottomLayer] getName] [$point getX] [$point getY]]
      } else {
        lappend items [list rect [$shape getTechLayer] {*}$box [[$shape getTechLayer] getName]]
      }
    }
  }
  foreach patch [amc_wire_patches $wire] {
    lassign $patch layer x0 y0 x1 y1
    lappend items [list patch $layer $x0 $y0 $x1 $y1 [$layer getName]]
  }
  return $items
}

# Holds a net with the items of its wire. Returns the number of fixed shapes.
proc amc_hold_net {net items} {
  if {[llength $items]} {
    set swire [odb::dbSWire_create $net ROUTED]
    foreach item $items {
      lassign $item kind object x0 y0 x1 y1 layer x y
      if {$kind eq "via"} {
        set sbox [odb::dbSBox_create $swire $object $x $y NONE]
        if {[list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] ne [list $x0 $y0 $x1 $y1]} {
          utl::error FLW 942 "ECO route: via [$object getName] of [$net getName] moved in conversion"
        }
      } else {
        odb::dbSBox_create $swire $object $x0 $y0 $x1 $y1 NONE
      }
    }
    odb::dbWire_destroy [$net getWire]
  }
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  return [llength $items]
}

# Each placed cell's master, location and orientation, against which a routing session finds the
# cells that are new or have moved since the last one.
proc amc_cell_places {block} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
  }
  return $places
}

proc amc_changed_cells {block} {
  set changed {}
  dict for {name place} [amc_cell_places $block] {
    if {![dict exists $::amc_routed_places $name] || [dict get $::amc_routed_places $name] ne $place} {
      lappend changed $name
    }
  }
  return $changed
}

# Routes every unwired signal net in a session of its own and copies the wiring back. A held net
# cannot give way, so where the router leaves a violation, the signal nets that it names lose their
# wires and all of them are routed again, five times at the most, and sooner the last time when an
# attempt leaves no fewer violations than the best before it; for the last time the routing
# session also frees the held nets beside each violation left (eco1n: freeing them on every attempt
# took 437 nets to 575 and left 43 violations, against 7 when only the named nets were freed).
# Returns the violation count.
# The nets in a guide file of write_guides.
proc amc_guided_nets {file} {
  set stream [open $file]
  set guided [dict create]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)$} $line -> name] && $name ne "(" && $name ne ")"} {
      dict set guided $name 1
    }
  }
  close $stream
  return $guided
}

# A net that was made before the incremental global route began can lack a global route (eco-5's
# second pass: the nets of two driver buffers, each inside one or two global routing cells, which
# taking a pin off and putting it back inside an incremental global route did not mend). Such a net
# is given a guide of its own: the global routing cells around its pins, on Metal1 to Metal3.
proc amc_guide_missing {block nets file} {
  set guided [amc_guided_nets $file]
  set missing {}
  foreach name $nets {
    if {![dict exists $guided $name]} {
      lappend missing $name
    }
  }
  if {![llength $missing]} {
    return
  }
  set grid [$block getGCellGrid]
  set xs [$grid getGridX]
  set ys [$grid getGridY]
  set pitch_x [expr {[lindex $xs 1] - [lindex $xs 0]}]
  set pitch_y [expr {[lindex $ys 1] - [lindex $ys 0]}]
  set stream [open $file a]
  foreach name $missing {
    set net [$block findNet $name]
    set box {}
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      if {$box eq ""} {
        set box [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]]
      } else {
        lassign $box x0 y0 x1 y1
        set box [list [expr {min($x0, [$pin xMin])}] [expr {min($y0, [$pin yMin])}] \
          [expr {max($x1, [$pin xMax])}] [expr {max($y1, [$pin yMax])}]]
      }
    }
    if {$box eq "" || [llength [$net getBTerms]]} {
      utl::error FLW 951 "ECO route: $name has no global route"
    }
    lassign $box x0 y0 x1 y1
    set x0 [expr {max([lindex $xs 0], ($x0 - [lindex $xs 0]) / $pitch_x * $pitch_x + [lindex $xs 0] - $pitch_x)}]
    set y0 [expr {max([lindex $ys 0], ($y0 - [lindex $ys 0]) / $pitch_y * $pitch_y + [lindex $ys 0] - $pitch_y)}]
    set die [$block getDieArea]
    set x1 [expr {min([$die xMax], (($x1 - [lindex $xs 0]) / $pitch_x + 2) * $pitch_x + [lindex $xs 0])}]
    set y1 [expr {min([$die yMax], (($y1 - [lindex $ys 0]) / $pitch_y + 2) * $pitch_y + [lindex $ys 0])}]
    puts $stream "$name\n("
    foreach layer {Metal1 Metal2 Metal3} {
      puts $stream "$x0 $y0 $x1 $y1 $layer"
    }
    puts $stream ")"
  }
  close $stream
  utl::report "ECO route: [llength $missing] nets without a global route given guides around their pins ($missing)"
}

# A net named in a router report, whose names may or may not carry the database's escapes.
proc amc_find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}

# The signal nets that a router report names lose their wires. Returns how many did.
proc amc_release_nets {block names} {
  set released 0
  foreach name $names {
    set net [amc_find_net $block $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    # A held trunk is routed again while the trunk call runs (amc_violation_nets names it only where
    # its violation names no other net that could move). eco-6: three Metal4 shorts with the supply
    # and five Metal5 spacings to the reserved tracks, which the trunks' first attempt reported and,
    # held from then on, kept to sign-off.
    if {[$net getName] ni $::amc_route_keep || [$net getName] in $::amc_route_windows} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  return $released
}

# The windows' blockage stands on Metal1 to Metal3 in the routing session only: a trunk that meets
# it there has no violation in the database.
proc amc_window_violation {sources layer} {
  return [expr {[llength $::amc_route_windows] && [string match *obstruction:* $sources]
    && $layer in {Metal1 Metal2 Metal3}}]
}

# The sources of each violation in a router report, without those against the windows' blockage.
proc amc_violations {file} {
  set stream [open $file]
  set text [read $stream]
  close $stream
  set found {}
  foreach {match sources layer} [regexp -all -inline {srcs:([^\n]*)\n[^\n]*on Layer (\S+)} $text] {
    if {![amc_window_violation $sources $layer]} {
      lappend found $sources
    }
  }
  return $found
}

# The nets that a report's violations name, without those against the windows' blockage.
proc amc_violation_names {file} {
  set names {}
  foreach sources [amc_violations $file] {
    lappend names {*}[lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]
  }
  return [lsort -unique $names]
}

# The nets to route again after an attempt. Of the nets that a violation names, those that are not
# held; where it names held trunks and no other net that could move (a trunk against the supply, a
# reserved track or another trunk), those trunks, but only while the trunk call runs. Such trunks
# then route alone through their windows, with every signal net held, since the windows' blockage
# would cut signal nets off from their pins (a try that routed both together: 1,374 violations,
# most of them signal pins inside the blockage); the signal nets follow in the next attempt.
proc amc_violation_nets {block file} {
  set signals {}
  set trunks {}
  foreach sources [amc_violations $file] {
    set free {}
    set held {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [amc_find_net $block $name]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[$net getName] in $::amc_route_keep} {
        lappend held $name
      } else {
        lappend free $name
      }
    }
    if {[llength $free]} {
      lappend signals {*}$free
    } else {
      lappend trunks {*}$held
    }
  }
  if {[llength $::amc_route_windows] && [llength $trunks]} {
    set ::amc_route_deferred [lsort -unique [concat $::amc_route_deferred $signals]]
    return [lsort -unique $trunks]
  }
  set names [lsort -unique [concat $signals $::amc_route_deferred]]
  set ::amc_route_deferred {}
  return $names
}

# The signal nets whose violations wait while trunks route alone. The router checks only around
# the nets that it routes, so a violation that no later attempt routes is not reported again (a
# try that dropped them: 157 violations at sign-off, none left by the stage's own count).
set ::amc_route_deferred {}

# LEFTOVER VIOLATIONS
# The nets named in the violations that a call leaves are routed again at the start of the next call,
# and the ECO pass that follows takes them from route_leftover.txt. route-5: a Metal2 spacing that the
# first pass's repair routing left stood between two nets that no later call routed, and so reached
# sign-off, while the router, which checks only around the nets it routes, counted none.
set ::amc_route_leftover {}
proc amc_read_leftover {file} {
  if {[file exists $file]} {
    set stream [open $file]
    set ::amc_route_leftover [split [string trim [read $stream]]]
    close $stream
    utl::report "ECO route: [llength $::amc_route_leftover] nets named in the violations that the last pass left"
  }
}

proc amc_write_leftover {file} {
  set stream [open $file w]
  puts $stream [join $::amc_route_leftover "\n"]
  close $stream
}

set ::amc_route_attempts 5
proc amc_route_unwired {block tag} {
  set report $::env(AMC_ECO_REPORTS)/eco_route_drc.rpt
  set spots {}
  set best -1
  set final 0
  if {[llength $::amc_route_leftover]} {
    set released [amc_release_nets $block $::amc_route_leftover]
    utl::report "ECO route $tag: $released of [llength $::amc_route_leftover] nets named in violations left\
      before are routed again"
    set ::amc_route_leftover {}
  }
  for {set attempt 1} {1} {incr attempt} {
    set nets [amc_unwired_nets $block]
    if {![llength $nets]} {
      utl::report "ECO route $tag: no net to route"
      set stream [open $report w]
      close $stream
      return 0
    }
    set dir $::env(AMC_ECO_OUT)/route_${tag}_$attempt
    file delete -force $dir $report
    file mkdir $dir
    set stream [open $dir/nets.txt w]
    puts $stream [join $nets "\n"]
    close $stream
    set stream [open $dir/cells.txt w]
    puts $stream [join [amc_changed_cells $block] "\n"]
    close $stream
    if {$attempt >= $::amc_route_attempts} {
      set final 1
    }
    set stream [open $dir/spots.txt w]
    if {$final} {
      puts $stream [join $spots "\n"]
    }
    close $stream
    set stream [open $dir/windows.txt w]
    puts $stream [join $::amc_route_windows "\n"]
    close $stream
    set stream [open $dir/keep.txt w]
    puts $stream [join $::amc_route_keep "\n"]
    close $stream
    write_def $dir/eco.def
    write_guides $dir/guides.txt
    amc_guide_missing $block $nets $dir/guides.txt
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    # Past its sixth iteration the router clears few violations on a small net set (eco1n: 57 after
    # six, 49 after twenty, at up to four minutes an iteration), so all but the last attempt stop there.
    set iterations [expr {$final ? $::env(DETAILED_ROUTE_END_ITERATION) : 6}]
    # Trunks through windows start from scratch among fixed wiring (trunk-1: 2,490 violations after
    # the first iteration, 292 after the ninth), so that attempt runs ten.
    if {$attempt == 1 && [llength $::amc_route_windows] && !$final} {
      set iterations 10
    }
    exec env AMC_ROUTE_ITERATIONS=$iterations AMC_ROUTE_DEF=$dir/eco.def AMC_ROUTE_NETS=$dir/nets.txt \
      AMC_ROUTE_CELLS=$dir/cells.txt AMC_ROUTE_SPOTS=$dir/spots.txt AMC_ROUTE_GUIDES=$dir/guides.txt \
      AMC_ROUTE_DRC=$report AMC_ROUTE_OUT=$dir/wiring.txt AMC_ROUTE_WINDOWS=$dir/windows.txt \
      AMC_ROUTE_KEEP=$dir/keep.txt \
      openroad -exit -no_init -no_splash -threads $threads [file join $::amc_eco_dir eco_route.tcl] \
      < /dev/null >@ stdout 2>@ stderr
    if {![file exists $dir/wiring.txt]} {
      utl::error FLW 948 "ECO route $tag: the routing session wrote no wiring"
    }
    set copied [amc_copy_wiring $block $dir/wiring.txt]
    set ::amc_routed_places [amc_cell_places $block]
    file delete -force $dir/eco.def $dir/guides.txt
    set all [amc_route_violations $report]
    set violations [llength [amc_violations $report]]
    set windowed [expr {$all - $violations}]
    file copy -force $report $dir/drc.rpt
    utl::report "ECO route $tag, attempt $attempt: [llength $nets] nets to route, $copied routed and\
      copied back, $violations violations[expr {$windowed ? " and $windowed against the windows' blockage" : ""}]"
    # Signal nets that still wait count as one violation each.
    if {($violations == 0 && ![llength $::amc_route_deferred]) || $final} {
      set waiting [llength $::amc_route_deferred]
      set ::amc_route_leftover [lsort -unique [concat [amc_violation_names $report] $::amc_route_deferred]]
      set ::amc_route_deferred {}
      return [expr {$violations + $waiting}]
    }
    # An attempt that leaves no fewer violations than the best before it makes the next one the last.
    if {$best >= 0 && $violations >= $best} {
      set final 1
    }
    if {$best < 0 || $violations < $best} {
      set best $violations
    }
    set stream [open $report]
    set text [read $stream]
    close $stream
    set spots {}
    foreach {match x0 y0 x1 y1} [regexp -all -inline \
        {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
      lappend spots [list [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    }
    if {[amc_release_nets $block [amc_violation_nets $block $report]] == 0} {
      set waiting [llength $::amc_route_deferred]
      set ::amc_route_leftover [lsort -unique [concat [amc_violation_names $report] $::amc_route_deferred]]
      set ::amc_route_deferred {}
      return [expr {$violations + $waiting}]
    }
  }
}

# RULE 1 IN THE ECO STAGE
# A trunk may leave Metal4 and Metal5 only within 1 um of its pins (scripts/check_rules.tcl). The
# detailed router joins trunk pins that share a global routing cell, or lie in neighbouring ones,
# on Metal2 or Metal3 inside those cells, since every pin's guide there holds Metal1 to Metal3
# (route-5: 343 of 495 trunks). The trunks that break the rule are routed again alone, with
# Metal1 to Metal3 blocked around their pins except in a window at each pin (eco_route.tcl), and
# are then held while the signal nets that their violations name are routed around them (run
# trunk-1: 343 trunks to 71, 275 violations to 24 after the signal nets' routing).
proc amc_trunk_nets {block} {
  set trunks {}
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "amc_clock"} {
      lappend trunks $net
    }
  }
  return $trunks
}

# How far a net's wires reach past its nearest pin off Metal4 and Metal5, in database units.
proc amc_trunk_reach {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set iterator [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set worst 0
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $::amc_clock_layers} {
        continue
      }
      set best ""
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        set beyond [expr {max(0, $x0 - [$shape xMin], [$shape xMax] - $x1, $y0 - [$shape yMin], [$shape yMax] - $y1)}]
        if {$best eq "" || $beyond < $best} {
          set best $beyond
        }
      }
      set worst [expr {max($worst, $best)}]
    }
  }
  return $worst
}

set ::amc_route_windows {}
set ::amc_route_keep {}
proc amc_route_trunks {block tag} {
  set failing {}
  foreach net [amc_trunk_nets $block] {
    if {[amc_trunk_reach $net] > [ord::microns_to_dbu 1.0]} {
      lappend failing [$net getName]
    }
  }
  utl::report "ECO route $tag: [llength $failing] trunk nets leave Metal4 and Metal5 beyond pin access"
  if {![llength $failing]} {
    return -1
  }
  foreach name $failing {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  # The trunks route alone: nets left from the last call wait for the signal attempts.
  set leftover $::amc_route_leftover
  set ::amc_route_leftover {}
  set ::amc_route_windows $failing
  set ::amc_route_keep [lsort -unique [concat $::amc_route_keep $failing]]
  set violations [amc_route_unwired $block $tag]
  set ::amc_route_windows {}
  # A trunk that the call's last attempt leaves in a violation is no longer held: the calls that
  # follow route it again without windows, so that rule 1 may fail on it but no violation stays.
  set named {}
  foreach name $::amc_route_leftover {
    set net [amc_find_net $block $name]
    if {$net ne "NULL"} {
      lappend named [$net getName]
    }
  }
  set held {}
  foreach name $::amc_route_keep {
    if {$name ni $named} {
      lappend held $name
    }
  }
  set ::amc_route_keep $held
  set ::amc_route_leftover [lsort -unique [concat $leftover $::amc_route_leftover]]
  set left 0
  foreach name $failing {
    if {[amc_trunk_reach [$block findNet $name]] > [ord::microns_to_dbu 1.0]} {
      incr left
    }
  }
  utl::report "ECO route $tag: $left of [llength $failing] trunk nets routed again still leave Metal4 and Metal5 beyond pin access"
  return $violations
}
