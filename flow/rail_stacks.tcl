set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pitch [[$tech findLayer Metal5] getPitch]

# VIA ARRAYS
# One array per cut layer, sized to fit the stack. Cut size and pitch follow the kit's via
# generate rules, enclosures the larger of the rule and the cut layer.
proc stack_via {name bottom cut top cut_size cut_space columns rows bottom_enclosure top_enclosure} {
  set tech [ord::get_db_tech]
  set params [odb::dbViaParams]
  $params setBottomLayer [$tech findLayer $bottom]
  $params setCutLayer [$tech findLayer $cut]
  $params setTopLayer [$tech findLayer $top]
  $params setXCutSize [ord::microns_to_dbu $cut_size]
  $params setYCutSize [ord::microns_to_dbu $cut_size]
  $params setXCutSpacing [ord::microns_to_dbu $cut_space]
  $params setYCutSpacing [ord::microns_to_dbu $cut_space]
  $params setXBottomEnclosure [ord::microns_to_dbu [lindex $bottom_enclosure 0]]
  $params setYBottomEnclosure [ord::microns_to_dbu [lindex $bottom_enclosure 1]]
  $params setXTopEnclosure [ord::microns_to_dbu [lindex $top_enclosure 0]]
  $params setYTopEnclosure [ord::microns_to_dbu [lindex $top_enclosure 1]]
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  set via [odb::dbVia_create [ord::get_db_block] $name]
  $via setViaParams $params
  return $via
}

set via1 [stack_via amc_rail_via1 Metal1 Via1 Metal2 0.19 0.29 5 1 {0.05 0.01} {0.05 0.005}]
set via2 [stack_via amc_rail_via2 Metal2 Via2 Metal3 0.19 0.29 5 1 {0.05 0.005} {0.05 0.005}]
set via3 [stack_via amc_rail_via3 Metal3 Via3 Metal4 0.19 0.29 5 1 {0.05 0.005} {0.05 0.005}]
set via4 [stack_via amc_rail_via4 Metal4 Via4 Metal5 0.19 0.29 5 2 {0.05 0.005} {0.05 0.005}]
set top_via [stack_via amc_rail_topvia1 Metal5 TopVia1 TopMetal1 0.42 0.42 2 1 {0.1 0.1} {0.61 0.42}]

# LANDING POSITION
# The Metal5 landing of a stack is centred on the middle track of the nearest free band (track
# index 1 mod 4), so it keeps its spacing to the reserved tracks on both sides.
proc band_middle {y pitch} {
  set track [expr {round(double($y) / $pitch)}]
  set best ""
  for {set candidate [expr {$track - 2}]} {$candidate <= $track + 2} {incr candidate} {
    if {($candidate % 4 + 4) % 4 != 1} {
      continue
    }
    set middle [expr {$candidate * $pitch}]
    if {$best eq "" || abs($middle - $y) < abs($best - $y)} {
      set best $middle
    }
  }
  return $best
}

# STACKS
set pad_half_width [ord::microns_to_dbu 1.2]
set rail_half_height [ord::microns_to_dbu 0.22]
set landing_half_height [ord::microns_to_dbu 0.4]
set stacks 0
set stepped 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set rails {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      switch [[$box getTechLayer] getName] {
        Metal1 { lappend rails [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
        TopMetal1 { lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
      }
    }
  }

  # pdngen's own stacks, vias and their metal patches, stand on the rail centre line, where no
  # other supply shape of the block sits.
  set centres {}
  foreach rail $rails {
    dict set centres [expr {([lindex $rail 1] + [lindex $rail 3]) / 2}] 1
  }
  set removed 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set centre [lindex [$box getViaXY] 1]
      } elseif {[[$box getTechLayer] getName] ni {Metal1 TopMetal1}} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        continue
      }
      if {[dict exists $centres $centre]} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  utl::report "Rail stacks: $removed plain stack shapes of $net_name removed"

  set wire [odb::dbSWire_create $net ROUTED]
  foreach rail $rails {
    lassign $rail rail_left rail_bottom rail_right rail_top
    set y [expr {($rail_bottom + $rail_top) / 2}]
    set landing [band_middle $y $pitch]
    foreach strap $straps {
      lassign $strap strap_left strap_bottom strap_right strap_top
      set x [expr {($strap_left + $strap_right) / 2}]
      if {$x - $pad_half_width < $rail_left || $x + $pad_half_width > $rail_right} {
        continue
      }
      if {$y < $strap_bottom || $y > $strap_top} {
        continue
      }
      set left [expr {$x - $pad_half_width}]
      set right [expr {$x + $pad_half_width}]
      odb::dbSBox_create $wire $via1 $x $y STRIPE
      odb::dbSBox_create $wire [$tech findLayer Metal2] $left [expr {$y - $rail_half_height}] $right [expr {$y + $rail_half_height}] STRIPE
      odb::dbSBox_create $wire $via2 $x $y STRIPE
      odb::dbSBox_create $wire [$tech findLayer Metal3] $left [expr {$y - $rail_half_height}] $right [expr {$y + $rail_half_height}] STRIPE
      odb::dbSBox_create $wire $via3 $x $y STRIPE
      odb::dbSBox_create $wire [$tech findLayer Metal4] $left [expr {min($y - $rail_half_height, $landing - $landing_half_height)}] \
        $right [expr {max($y + $rail_half_height, $landing + $landing_half_height)}] STRIPE
      odb::dbSBox_create $wire $via4 $x $landing STRIPE
      odb::dbSBox_create $wire [$tech findLayer Metal5] $left [expr {$landing - $landing_half_height}] \
        $right [expr {$landing + $landing_half_height}] STRIPE
      odb::dbSBox_create $wire $top_via $x $landing STRIPE
      incr stacks
      if {$landing != $y} {
        incr stepped
      }
    }
  }
}
utl::report "Rail stacks: $stacks, of which $stepped step in Metal4 to a free Metal5 band"

# The reserved Metal5 tracks are blocked only now, because pdngen drops straps next to a routing
# obstruction even where they keep their spacing.
source $::env(AMC_FLOW)/rules.tcl
