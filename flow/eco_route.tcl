# ECO ROUTING IN A SESSION OF ITS OWN
# The router reroutes neighbours and clock trunks of the nets that it is given, whatever their wire
# type, and it reads the trunks' tapered rule stubs back wrongly (route-4 and eco-2: an open trunk;
# eco-3: 24 spacing violations around one). This session reads the ECO database as DEF, turns every
# net that keeps its route into a special net whose wires become fixed shapes, routes only the nets
# that lost their wires, and writes their new wiring out for eco.tcl to copy back into the database.
#   AMC_ROUTE_DEF     the ECO database, written as DEF
#   AMC_ROUTE_NETS    the nets to route, one name a line
#   AMC_ROUTE_CELLS   the cells that are new or have moved since the last routing, one a line
#   AMC_ROUTE_SPOTS   the boxes of the violations that the last routing of these nets left
#   AMC_ROUTE_GUIDES  the global routes of the ECO session (write_guides)
#   AMC_ROUTE_DRC     the router's violation report
#   AMC_ROUTE_ITERATIONS  the router's last iteration
#   AMC_ROUTE_OUT     the wiring of the routed nets, one Tcl list a line
#   AMC_ROUTE_WINDOWS trunk nets to route through windows at their pins, one a line
#   AMC_ROUTE_KEEP    nets that stay held even over changed cells or beside violations, one a line
# The base flow's routing stage starts this session with the flow's settings already in its
# environment; the ECO stage names them in AMC_VARS.
if {[info exists ::env(AMC_VARS)]} {
  source [file join [file dirname [info script]] .. scripts flow_env.tcl]
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(AMC_ROUTE_DEF)
source [file join [file dirname [info script]] eco_wiring.tcl]
set block [ord::get_db_block]

set stream [open $::env(AMC_ROUTE_NETS)]
set route [dict create]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name eq ""} {
    continue
  }
  if {[$block findNet $name] eq "NULL"} {
    utl::error FLW 940 "ECO route: net $name is not in the DEF"
  }
  dict set route $name 1
}
close $stream
if {[dict size $route] == 0} {
  utl::error FLW 941 "ECO route: no net to route"
}

# The nets that the ECO session's global route covers; a held net without a guide stays held.
set guided_nets [amc_guided_nets $::env(AMC_ROUTE_GUIDES)]

proc amc_read_names {file} {
  set names [dict create]
  set stream [open $file]
  foreach name [split [string trim [read $stream]] "\n"] {
    if {$name ne ""} {
      dict set names $name 1
    }
  }
  close $stream
  return $names
}
set windows [amc_read_names $::env(AMC_ROUTE_WINDOWS)]
set keep [amc_read_names $::env(AMC_ROUTE_KEEP)]
# Whether this session routes trunks through windows.
set windowed 0
dict for {name -} $windows {
  if {[dict exists $route $name]} {
    set windowed 1
  }
}

# CHANGED CELLS
# A held wire that crosses a new or moved cell on Metal1 or Metal2 may cover its pins, which the
# router then cannot reach (eco1n's first pass: 62 shorts on Metal2 left after 20 iterations). Such
# nets are routed again too. The cells lie in buckets of 20 um for the search.
set bucket 20000
set margin 500
set cells [dict create]
set stream [open $::env(AMC_ROUTE_CELLS)]
foreach name [split [string trim [read $stream]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "ECO route: cell $name is not in the DEF"
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      dict lappend cells "$bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}
close $stream

# SPOTS
# Where the last routing of these nets left a violation that the nets it names did not clear, every
# held net with a shape within 1 um of it on Metal1 to Metal3 is routed again as well.
set spots [dict create]
set stream [open $::env(AMC_ROUTE_SPOTS)]
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line x0 y0 x1 y1
  set x0 [expr {$x0 - 2 * $margin}]
  set y0 [expr {$y0 - 2 * $margin}]
  set x1 [expr {$x1 + 2 * $margin}]
  set y1 [expr {$y1 + 2 * $margin}]
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      dict lappend spots "$bx $by" [list $x0 $y0 $x1 $y1]
    }
  }
}
close $stream

# Whether a box meets one in the buckets named.
proc amc_covers {buckets x0 y0 x1 y1} {
  upvar #0 $buckets boxes bucket bucket
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $boxes "$bx $by"]} {
        continue
      }
      foreach box [dict get $boxes "$bx $by"] {
        lassign $box cx0 cy0 cx1 cy1
        if {$x0 < $cx1 && $cx0 < $x1 && $y0 < $cy1 && $cy0 < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

# HELD NETS
# Each segment and patch of a held net becomes a rectangle of a special wire, and each via a special
# via at its point, so that the router sees the exact shapes and keeps its spacing to them.
set held 0
set released 0
set shapes 0
set low {Metal1 Metal2}
set spot_layers {Metal1 Metal2 Metal3}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route [$net getName]]} {
    continue
  }
  set items [amc_wire_items $net]
  set covers 0
  foreach item $items {
    lassign $item kind - x0 y0 x1 y1 layer
    if {$kind eq "patch"} {
      continue
    }
    if {!$covers && $layer in $low && [dict size $cells]} {
      set covers [amc_covers cells $x0 $y0 $x1 $y1]
    }
    # Not while trunks route through windows: the windows' blockage would cut the released nets
    # off from their pins (trunk-2's last trunk attempt: 253 violations against it).
    if {!$covers && $layer in $spot_layers && [dict size $spots] && !$windowed} {
      set covers [amc_covers spots $x0 $y0 $x1 $y1]
    }
  }
  if {$covers && [dict exists $guided_nets [$net getName]] && ![dict exists $keep [$net getName]]} {
    odb::dbWire_destroy [$net getWire]
    dict set route [$net getName] 1
    incr released
    continue
  }
  incr shapes [amc_hold_net $net $items]
  incr held
}
utl::report "ECO route: $released nets over changed cells or beside violations routed again"
utl::report "ECO route: $held nets held as $shapes fixed shapes, [dict size $route] nets to route"

# GUIDES
# Only the routed nets' guides are read; every routed net must have one.
set stream [open $::env(AMC_ROUTE_GUIDES)]
set lines [split [read $stream] "\n"]
close $stream
set guides $::env(AMC_ROUTE_OUT).guides
set out [open $guides w]
set keep 0
set guided 0
foreach line $lines {
  if {!$keep && [regexp {^(\S+)$} $line -> name] && $name ne "(" && $name ne ")"} {
    if {[dict exists $route $name]} {
      set keep 1
      incr guided
      puts $out $line
    }
    continue
  }
  if {$keep} {
    puts $out $line
    if {$line eq ")"} {
      set keep 0
    }
  }
}
close $out
if {$guided != [dict size $route]} {
  set unguided {}
  dict for {name -} $route {
    if {![dict exists $guided_nets $name]} {
      lappend unguided $name
    }
  }
  utl::error FLW 943 "ECO route: nets to route without a global route: [lrange $unguided 0 9]"
}
read_guides $guides

# WINDOWS
# Around the pins of each trunk named in AMC_ROUTE_WINDOWS, in their global routing cells and one
# cell around, Metal1 to Metal3 are blocked except within 0.95 um of each such pin, so that the
# router can leave Metal4 and Metal5 only to reach a pin (rule 1). With AMC_ROUTE_WINDOW_SCOPE set
# to die, the whole die is blocked so, which serves where no signal net is routed at all. Each
# cell's blocked area is cut into bands between the windows' edges.
proc amc_cell_index {value first pitch} {
  return [expr {($value - $first) / $pitch}]
}

# Two windows that overlap would let the router join their pins on Metal2 or Metal3 (a trunk's
# buffer 1.3 um from a pin of the same net, joined by a 5 um Metal3 run). Such windows are cut back
# on the side where their pins lie apart, to 0.1 um each side of the middle of the gap, but never
# inside a pin, so that a wall stays between them.
proc amc_separate_windows {pins windows} {
  set wall 100
  set bucket 20000
  set buckets [dict create]
  for {set index 0} {$index < [llength $windows]} {incr index} {
    lassign [lindex $windows $index] x0 y0 x1 y1
    for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
      for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
        dict lappend buckets "$bx $by" $index
      }
    }
  }
  set pairs [dict create]
  dict for {key members} $buckets {
    foreach first $members {
      foreach second $members {
        if {$first < $second} {
          dict set pairs "$first $second" 1
        }
      }
    }
  }
  set cut 0
  dict for {pair -} $pairs {
    lassign $pair first second
    lassign [lindex $windows $first] ax0 ay0 ax1 ay1
    lassign [lindex $windows $second] bx0 by0 bx1 by1
    if {$ax0 >= $bx1 || $bx0 >= $ax1 || $ay0 >= $by1 || $by0 >= $ay1} {
      continue
    }
    lassign [lindex $pins $first] pa0 qa0 pa1 qa1
    lassign [lindex $pins $second] pb0 qb0 pb1 qb1
    set gap_x [expr {max($pb0 - $pa1, $pa0 - $pb1)}]
    set gap_y [expr {max($qb0 - $qa1, $qa0 - $qb1)}]
    if {$gap_x < 0 && $gap_y < 0} {
      continue
    }
    if {$gap_x >= $gap_y} {
      if {$pa1 <= $pb0} {
        set middle [expr {($pa1 + $pb0) / 2}]
        set ax1 [expr {min($ax1, max($pa1, $middle - $wall))}]
        set bx0 [expr {max($bx0, min($pb0, $middle + $wall))}]
      } else {
        set middle [expr {($pb1 + $pa0) / 2}]
        set bx1 [expr {min($bx1, max($pb1, $middle - $wall))}]
        set ax0 [expr {max($ax0, min($pa0, $middle + $wall))}]
      }
    } else {
      if {$qa1 <= $qb0} {
        set middle [expr {($qa1 + $qb0) / 2}]
        set ay1 [expr {min($ay1, max($qa1, $middle - $wall))}]
        set by0 [expr {max($by0, min($qb0, $middle + $wall))}]
      } else {
        set middle [expr {($qb1 + $qa0) / 2}]
        set by1 [expr {min($by1, max($qb1, $middle - $wall))}]
        set ay0 [expr {max($ay0, min($qa0, $middle + $wall))}]
      }
    }
    lset windows $first [list $ax0 $ay0 $ax1 $ay1]
    lset windows $second [list $bx0 $by0 $bx1 $by1]
    incr cut
  }
  utl::report "ECO route: $cut pairs of overlapping windows separated"
  return $windows
}

if {[dict size $windows]} {
  set tech [ord::get_db_tech]
  set grid [$block getGCellGrid]
  set grid_xs [$grid getGridX]
  set grid_ys [$grid getGridY]
  set pitch_x [expr {[lindex $grid_xs 1] - [lindex $grid_xs 0]}]
  set pitch_y [expr {[lindex $grid_ys 1] - [lindex $grid_ys 0]}]
  set first_x [lindex $grid_xs 0]
  set first_y [lindex $grid_ys 0]
  set die [$block getDieArea]
  set grow 950
  set pins {}
  set pin_windows {}
  dict for {name -} $windows {
    if {![dict exists $route $name]} {
      continue
    }
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend pin_windows [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }
  set pin_windows [amc_separate_windows $pins $pin_windows]
  set openings [dict create]
  set blocked [dict create]
  if {[info exists ::env(AMC_ROUTE_WINDOW_SCOPE)] && $::env(AMC_ROUTE_WINDOW_SCOPE) eq "die"} {
    for {set cx 0} {$cx < [llength $grid_xs]} {incr cx} {
      for {set cy 0} {$cy < [llength $grid_ys]} {incr cy} {
        dict set blocked "$cx $cy" 1
      }
    }
  }
  foreach window $pin_windows {
    lassign $window wx0 wy0 wx1 wy1
    set cx0 [amc_cell_index $wx0 $first_x $pitch_x]
    set cy0 [amc_cell_index $wy0 $first_y $pitch_y]
    set cx1 [amc_cell_index $wx1 $first_x $pitch_x]
    set cy1 [amc_cell_index $wy1 $first_y $pitch_y]
    for {set cx [expr {$cx0 - 1}]} {$cx <= $cx1 + 1} {incr cx} {
      for {set cy [expr {$cy0 - 1}]} {$cy <= $cy1 + 1} {incr cy} {
        dict set blocked "$cx $cy" 1
        if {$cx >= $cx0 && $cx <= $cx1 && $cy >= $cy0 && $cy <= $cy1} {
          dict lappend openings "$cx $cy" $window
        }
      }
    }
  }
  set layers [lmap name {Metal1 Metal2 Metal3} {$tech findLayer $name}]
  set obstructions 0
  dict for {cell -} $blocked {
    lassign $cell cx cy
    set x0 [expr {max([$die xMin], $first_x + $cx * $pitch_x)}]
    set y0 [expr {max([$die yMin], $first_y + $cy * $pitch_y)}]
    set x1 [expr {min([$die xMax], $first_x + ($cx + 1) * $pitch_x)}]
    set y1 [expr {min([$die yMax], $first_y + ($cy + 1) * $pitch_y)}]
    if {$x0 >= $x1 || $y0 >= $y1} {
      continue
    }
    set cuts {}
    if {[dict exists $openings $cell]} {
      foreach window [dict get $openings $cell] {
        lassign $window wx0 wy0 wx1 wy1
        lappend cuts [list [expr {max($x0, $wx0)}] [expr {max($y0, $wy0)}] [expr {min($x1, $wx1)}] [expr {min($y1, $wy1)}]]
      }
    }
    set edges [list $y0 $y1]
    foreach cut $cuts {
      lappend edges [lindex $cut 1] [lindex $cut 3]
    }
    set edges [lsort -integer -unique $edges]
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
      set band_y0 [lindex $edges $index]
      set band_y1 [lindex $edges [expr {$index + 1}]]
      set spans {}
      foreach cut $cuts {
        lassign $cut cut_x0 cut_y0 cut_x1 cut_y1
        if {$cut_y0 <= $band_y0 && $cut_y1 >= $band_y1} {
          lappend spans [list $cut_x0 $cut_x1]
        }
      }
      set from $x0
      foreach span [concat [lsort -integer -index 0 $spans] [list [list $x1 $x1]]] {
        lassign $span span_x0 span_x1
        if {$span_x0 > $from} {
          foreach layer $layers {
            odb::dbObstruction_create $block $layer $from $band_y0 $span_x0 $band_y1
            incr obstructions
          }
        }
        set from [expr {max($from, $span_x1)}]
      }
    }
  }
  utl::report "ECO route: [dict size $blocked] routing cells around trunk pins blocked on Metal1 to Metal3\
    by $obstructions obstructions"
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set route_args [list -output_drc $::env(AMC_ROUTE_DRC) -verbose 1 -droute_end_iter $::env(AMC_ROUTE_ITERATIONS)]
detailed_route {*}$route_args

# WIRING OUT
# The wires are written as the decoder reads them: paths and junctions with their layer, type and
# rule, points with the junction number that later paths refer to, vias, and patch rectangles.
# Vias that the router made go out with their shapes.
set decoder [odb::new_dbWireDecoder]
set out [open $::env(AMC_ROUTE_OUT) w]
set made [dict create]
dict for {name -} $route {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  puts $out [list net $name [amc_wire_sum $wire]]
  $decoder begin $wire
  set pending {}
  while {1} {
    set op [$decoder next]
    switch $op {
      0 {
        if {$pending ne ""} { puts $out $pending }
        set pending [list path [[$decoder getLayer] getName] [$decoder getWireType] {}]
        continue
      }
      1 {
        if {$pending ne ""} { puts $out $pending }
        set pending [list junction [$decoder getJunctionValue] [$decoder getWireType] {}]
        continue
      }
      11 {
        set rule [$decoder getRule]
        set ndr [$rule getNonDefaultRule]
        lset pending 3 [list [$ndr getName] [[$rule getLayer] getName]]
        continue
      }
    }
    if {$pending ne ""} {
      puts $out $pending
      set pending {}
    }
    switch $op {
      4 { puts $out [list point {*}[$decoder getPoint] [$decoder getJunctionId]] }
      5 { puts $out [list ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]] }
      6 {
        set via [$decoder getVia]
        set via_name [$via getName]
        if {![dict exists $made $via_name]} {
          set boxes {}
          foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          dict set made $via_name 1
          puts $out [list blockvia $via_name $boxes]
        }
        puts $out [list via $via_name [$decoder getJunctionId]]
      }
      7 { puts $out [list techvia [[$decoder getTechVia] getName] [$decoder getJunctionId]] }
      8 {
        set id [$decoder getJunctionId]
        puts $out [list rect {*}[amc_wire_data $wire $id 4]]
      }
      9 - 10 {}
      12 { break }
      default { utl::error FLW 944 "ECO route: wire of $name has opcode $op, which is not copied" }
    }
  }
}
close $out
utl::report "ECO route: wiring written"
