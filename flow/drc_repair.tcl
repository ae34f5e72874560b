# ROUTE REPAIR
# The detailed router can end with a few shorts that no later iteration removes, where SRAM pins
# lie under a rail's via stack. The nets of each remaining violation and of every cell within 8 um
# of it lose their wires and are routed again from a fresh global route.
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $report]} {
  utl::error FLW 913 "route repair: no violation report $report"
}
set block [ord::get_db_block]
set stream [open $report]
set boxes {}
set names [dict create]
foreach line [split [read $stream] "\n"] {
  if {[regexp {srcs: (.*)} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        dict set names $name 1
      }
    }
  } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
    lappend boxes [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}]
  }
}
close $stream

if {[llength $boxes]} {
  set margin [ord::microns_to_dbu 8]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach violation $boxes {
      lassign $violation x0 y0 x1 y1
      if {[$box xMax] >= $x0 - $margin && [$box xMin] <= $x1 + $margin
          && [$box yMax] >= $y0 - $margin && [$box yMin] <= $y1 + $margin} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            dict set names [[$iterm getNet] getName] 1
          }
        }
      }
    }
  }

  global_route -start_incremental
  set rerouted 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
  global_route -end_incremental
  utl::report "Route repair: [llength $boxes] violations, $rerouted nets routed again"
  if {[info exists ::all_args]} {
    detailed_route {*}$::all_args
  } else {
    detailed_route -output_drc $report -verbose 1
  }
}
