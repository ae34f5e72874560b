# SPARE CELLS
# Clusters of spare gates on a grid over the standard-cell area, for later metal-only changes. They
# go in after global placement, so that the placer does not pull them towards their tie cells, and
# detailed placement legalizes them with the rest. The plan derives the mix, the grid and the radius.
set block [ord::get_db_block]
set db [ord::get_db]
set columns 13
set rows 7

# Kind, cell, count and the inputs that are tied.
set mix {
  flop  sg13g2_sdfrbpq_1 1 {D SCD SCE CLK RESET_B}
  buf   sg13g2_buf_2     1 {A}
  inv   sg13g2_inv_1     2 {A}
  nand2 sg13g2_nand2_1   2 {A B}
  nor2  sg13g2_nor2_1    2 {A B}
  ao21  sg13g2_a21o_1    1 {A1 A2 B1}
  mux2  sg13g2_mux2_1    1 {A0 A1 S}
  xor2  sg13g2_xor2_1    1 {A B}
}
set tie_cell sg13g2_tielo
set tie_pin L_LO
set tie_fanout 8

# The flop and the buffer fill the lower row of a cluster, the gates the upper one.
set lower_kinds {flop buf inv}

# FREE AREA
# A cluster stays outside every macro and its halo, and outside the partial blockages in front of
# the SRAM pin edges, where the capture flops already crowd the rows.
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set grow [expr {$halo eq "NULL" ? 0 : max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax])}]
  lappend keepouts [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc amc_spare_free {keepouts x_low y_low x_high y_high} {
  foreach box $keepouts {
    lassign $box left bottom right top
    if {$x_low < $right && $x_high > $left && $y_low < $top && $y_high > $bottom} {
      return 0
    }
  }
  return 1
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padding $site_width
set widths {lower 0 upper 0}
foreach {kind cell count pins} $mix {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 1101 "Spare cell $cell is not in the libraries."
  }
  set side [expr {$kind in $lower_kinds ? "lower" : "upper"}]
  dict incr widths $side [expr {$count * ([$master getWidth] + 2 * $padding)}]
}
set tie_master [$db findMaster $tie_cell]
set tie_count 0
foreach {kind cell count pins} $mix {
  incr tie_count [expr {$count * [llength $pins]}]
}
set tie_count [expr {($tie_count + $tie_fanout - 1) / $tie_fanout}]
dict incr widths upper [expr {$tie_count * [$tie_master getWidth]}]
set span [expr {max([dict get $widths lower], [dict get $widths upper])}]

# ROW PAIRS
# A cluster takes two abutting rows of the same x extent. Rows are ordered by y.
set row_boxes {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend row_boxes [list [$box yMin] [$box xMin] [$box xMax] [$box yMax] [$row getOrient]]
}
set row_boxes [lsort -integer -index 0 [lsort -integer -index 1 $row_boxes]]
set pairs {}
foreach lower $row_boxes {
  lassign $lower y x_low x_high top lower_orient
  foreach upper $row_boxes {
    lassign $upper upper_y upper_low upper_high upper_top upper_orient
    if {$upper_y == $top && $upper_low == $x_low && $upper_high == $x_high} {
      lappend pairs [list $x_low $y $x_high $upper_top $top $lower_orient $upper_orient]
    }
  }
}

# PLACES
# Each grid point takes the nearest free span of two rows. Spans that another cluster already
# holds count as taken.
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
set places {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set target_x [expr {[$core xMin] + ($column + 0.5) * $core_width / $columns}]
    set target_y [expr {[$core yMin] + ($row + 0.5) * $core_height / $rows}]
    set best ""
    set best_distance 0
    foreach pair $pairs {
      lassign $pair x_low y_low x_high y_high middle lower_orient upper_orient
      if {$x_high - $x_low < $span || ($best ne "" && abs($middle - $target_y) >= $best_distance)} {
        continue
      }
      set x [expr {min(max(round($target_x - $span / 2.0), $x_low), $x_high - $span)}]
      set x [expr {$x_low + (($x - $x_low) / $site_width) * $site_width}]
      if {![amc_spare_free [concat $keepouts [lmap place $places {lrange $place 0 3}]] $x $y_low [expr {$x + $span}] $y_high]} {
        continue
      }
      set distance [expr {hypot($x + $span / 2.0 - $target_x, $middle - $target_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $x $y_low [expr {$x + $span}] $y_high $lower_orient $upper_orient]
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 1102 "No free span of [ord::dbu_to_microns $span] um for the spare cluster at grid point $column, $row."
    }
    lappend places $best
  }
}

# CELLS
# A tie net must not take its tie cell's name, since a SPEF node name (net:index) would then read as
# a pin of that cell. Every input is tied low. A tie cell drives at most the fanout limit, and the tie nets and the
# spare gates are dont_touch, so that no repair step buffers, sizes or removes them. The flops are
# left free, since a dont_touch flop stops the clock tree builder.
set cluster 0
set held {}
set spare_cells 0
set tie_cells 0
foreach place $places {
  lassign $place x_low y_low x_high y_high lower_orient upper_orient
  set name [format "spare_%02d" $cluster]
  set cursor [dict create lower $x_low upper $x_low]
  set inputs {}
  foreach {kind cell count pins} $mix {
    set master [$db findMaster $cell]
    set side [expr {$kind in $lower_kinds ? "lower" : "upper"}]
    set y [expr {$side eq "lower" ? $y_low : $y_low + [$master getHeight]}]
    set orient [expr {$side eq "lower" ? $lower_orient : $upper_orient}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${name}_${kind}_$index]
      set x [expr {[dict get $cursor $side] + $padding}]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set cursor $side [expr {$x + [$master getWidth] + $padding}]
      foreach pin $pins {
        lappend inputs [$inst findITerm $pin]
      }
      if {$kind ne "flop"} {
        lappend held $inst
      }
      incr spare_cells
    }
  }
  set y [expr {$y_low + [$tie_master getHeight]}]
  for {set index 0} {$index < $tie_count} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tie_$index]
    $tie setOrient $upper_orient
    $tie setLocation [dict get $cursor upper] $y
    $tie setPlacementStatus PLACED
    dict set cursor upper [expr {[dict get $cursor upper] + [$tie_master getWidth]}]
    set net [odb::dbNet_create $block ${name}_tie_${index}_net]
    [$tie findITerm $tie_pin] connect $net
    foreach iterm [lrange $inputs [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend held $tie
    $net setDoNotTouch 1
    incr tie_cells
  }
  incr cluster
}

# Supplies are connected before dont_touch is set, since global_connect skips dont_touch cells.
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
utl::report "Spare cells: $cluster clusters, $spare_cells spare cells, $tie_cells tie cells"
