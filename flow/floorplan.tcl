set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

set tech [ord::get_db_tech]
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set band [expr {4 * [ord::dbu_to_microns [[$tech findLayer Metal5] getPitch]]}]

# MACROS BY QUERY
set buffers {}
set table ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {(ping|pong)\\?\[(\d)\\?\]} [$inst getName] -> bank index]} {
    dict set buffers $bank $index $inst
  } else {
    set table $inst
  }
}
if {[dict size $buffers] != 2 || [dict size [dict get $buffers ping]] != 4 || [dict size [dict get $buffers pong]] != 4 || $table eq ""} {
  utl::error FLW 701 "Expected eight buffer SRAMs (ping and pong, 0 to 3) and one table SRAM."
}

set buffer_master [[dict get $buffers ping 0] getMaster]
set buffer_width [ord::dbu_to_microns [$buffer_master getWidth]]
set buffer_height [ord::dbu_to_microns [$buffer_master getHeight]]
set table_width [ord::dbu_to_microns [[$table getMaster] getWidth]]
set table_height [ord::dbu_to_microns [[$table getMaster] getHeight]]

# PLAN
# The ingress strip holds the FIFO and parser west of every macro. Macros in a row are 40 um apart,
# and every macro keeps a 10 um halo that rows are cut to. X snaps to the site grid and y to a
# multiple of four Metal5 tracks, so that the macro grid straps land in the same free band on
# every SRAM whatever its orientation.
set ingress 120.0
set gap 40.0
set halo 10.0

proc snap {value step direction} {
  set count [expr {$value / $step}]
  set count [expr {$direction eq "up" ? ceil($count - 1e-6) : floor($count + 1e-6)}]
  return [expr {$count * $step}]
}

set columns {}
for {set column 0} {$column < 3} {incr column} {
  lappend columns [snap [expr {$core_left + $ingress + $column * ($buffer_width + $gap)}] $site_width up]
}
set row_right [expr {[lindex $columns end] + $buffer_width + $halo}]
if {$row_right > $core_right} {
  utl::error FLW 702 "Macro rows need [format %.1f [expr {$row_right - $core_left}]] um, the core is [format %.1f [expr {$core_right - $core_left}]] um wide."
}

set north_y [snap [expr {$core_top - $halo - $buffer_height}] $band down]
set south_y [snap [expr {$core_bottom + $halo}] $band up]
set pong3_y [snap [expr {$core_middle - $halo / 2 - $buffer_height}] $band down]
set ping3_y [snap [expr {$pong3_y + $buffer_height + $halo}] $band up]
set table_x [snap [expr {$core_right - $halo - $table_width}] $site_width down]
set table_y [snap [expr {$core_middle - $table_height}] $band down]

# Buffer rows face the centre: ping along the north edge (pins on the bottom edge, R0), pong along
# the south edge (mirrored, MX). The fourth SRAM of each bank sits back to back at the west end of
# the centre band with its pins towards its own bank. The table faces the centre band at the east end.
# The back-to-back pair stands one halo apart. Every macro keeps a full halo: a halo is stored as
# a normalized box and turned with the instance when rows are cut, so a halo empty on one side of a
# mirrored SRAM ends up empty on the other. Run route-2 gave the upper SRAM of the pair an empty
# bottom side, which cut_rows took as its pin side, and a row with its rail's via stacks ran 0.9 um
# above that SRAM's pins.
set halo_dbu [ord::microns_to_dbu $halo]
set full [list $halo_dbu $halo_dbu $halo_dbu $halo_dbu]
set placement {}
for {set index 0} {$index < 3} {incr index} {
  lappend placement [list [dict get $buffers ping $index] [lindex $columns $index] $north_y R0 $full]
  lappend placement [list [dict get $buffers pong $index] [lindex $columns $index] $south_y MX $full]
}
lappend placement [list [dict get $buffers ping 3] [lindex $columns 0] $ping3_y MX $full]
lappend placement [list [dict get $buffers pong 3] [lindex $columns 0] $pong3_y R0 $full]
lappend placement [list $table $table_x $table_y MX $full]

foreach entry $placement {
  lassign $entry inst x y orient sides
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst {*}$sides
  utl::report [format "Macro %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# PLACEMENT BLOCKAGES
# Capture flops gather at the SRAM pin edges. A partial blockage in front of each pin edge keeps
# the placer to 60% there, so that the pin rows keep room to route and to take buffers.
set pin_depth 30.0
foreach entry $placement {
  lassign $entry inst x y orient sides
  set box [$inst getBBox]
  set x_low [$box xMin]
  set x_high [$box xMax]
  if {$orient eq "R0"} {
    set y_high [expr {[$box yMin] - $halo_dbu}]
    set y_low [expr {$y_high - [ord::microns_to_dbu $pin_depth]}]
  } else {
    set y_low [expr {[$box yMax] + $halo_dbu}]
    set y_high [expr {$y_low + [ord::microns_to_dbu $pin_depth]}]
  }
  set blockage [odb::dbBlockage_create $block $x_low $y_low $x_high $y_high]
  $blockage setMaxDensity 60
}

# PINS
# The stream input and its clock enter from the west, next to the ingress strip. The result port,
# core_clk and the core scan chains leave to the east, beside the centre band and the decision unit.
set west_pins {}
foreach port [get_ports {s_axis_* eq_rst_n scan_en scan_mode scan_in[0] scan_out[0]}] {
  lappend west_pins [get_full_name $port]
}
set east_pins {}
foreach port [get_ports {m_axis_* core_rst_n scan_in[*] scan_out[*]}] {
  if {[get_full_name $port] ni $west_pins} {
    lappend east_pins [get_full_name $port]
  }
}

set west_low [expr {$south_y + $buffer_height + $halo}]
set west_high [expr {$north_y - $halo}]
set east_low [expr {$table_y + $table_height + $halo}]
set east_high [expr {$north_y - $halo}]
set_io_pin_constraint -pin_names $west_pins -region left:${west_low}-${west_high}
set_io_pin_constraint -pin_names $east_pins -region right:${east_low}-${east_high}

# Both clock pins are on Metal5 so that the clock root meets rule 1 from the pin. Each sits on the
# middle track of a free band near the middle of its edge, and is as wide as a double-width wire.
set metal5 [$tech findLayer Metal5]
set clock_width [expr {2 * [ord::dbu_to_microns [$metal5 getWidth]]}]
set die [$block getDieArea]
set eq_clock_y [expr {[snap $core_middle $band down] + $band / 4.0}]
set core_clock_y [expr {[snap [expr {($east_low + $east_high) / 2.0}] $band down] + $band / 4.0}]
place_pin -pin_name eq_clk -layer Metal5 -location [list [ord::dbu_to_microns [$die xMin]] $eq_clock_y] \
  -pin_size [list 2.0 $clock_width] -force_to_die_boundary
place_pin -pin_name core_clk -layer Metal5 -location [list [ord::dbu_to_microns [$die xMax]] $core_clock_y] \
  -pin_size [list 2.0 $clock_width] -force_to_die_boundary

# SCAN
source $::env(AMC_FLOW)/scan.tcl
