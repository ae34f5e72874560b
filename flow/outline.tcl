# OUTLINE
# The core is a 2:1 rectangle, sized at RTL freeze for 52% utilization of standard cells plus macros. Synthesis buffers
# are left out of the cell area because the floorplan stage removes them.
set utilization 0.52
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set lib_cell [get_lib_cells -quiet */[$master getName]]
  if {$lib_cell ne "" && [get_property [lindex $lib_cell 0] is_buffer]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
}

foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]

# FROZEN OUTLINE
# The outline was fixed at RTL freeze from that RTL's synthesized area (run place-4), and later RTL
# changes keep it. A core computed afresh from a larger netlist grew the die past the locked goal.
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height 1213.38
set core_width 2426.88
if {abs($core_height - round($core_height / $row_height) * $row_height) > 0.001
    || abs($core_width - round($core_width / $site_width) * $site_width) > 0.001} {
  utl::error FLW 914 "the frozen core $core_width x $core_height um is off the row and site grid"
}

# The margins are about 10 um, a whole number of sites across and of rows up, so that rows, cell
# pins and the reserved Metal5 tracks keep one grid from the die origin (a row is nine tracks).
set margin_x [expr {ceil(10.0 / $site_width) * $site_width}]
set margin_y [expr {ceil(10.0 / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# The synthesized cell area stays on the block for the floorplan check.
odb::dbDoubleProperty_create $block amc_synth_cell_area $cell_area

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::report "Outline: cells [format %.0f $cell_area] um2, macros [format %.0f $macro_area] um2, [format %.1f [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]% of the core"
utl::report "Outline: core [format %.2f $core_width] x [format %.2f $core_height] um, die $::env(DIE_AREA)"
