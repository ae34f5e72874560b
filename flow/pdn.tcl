# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Metal1 rails and TopMetal1 straps, which are the supply pins of the block. pdngen keeps only
# straps that connect to something, so it joins rails and straps with plain stacks. Those put
# their Metal5 landing on the rail, mostly on or beside a reserved track, and rail_stacks.tcl
# replaces them with stepped stacks after pdngen.
set strap_width 3.0
set strap_pitch 75.6
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs take their supplies on upright Metal4 pins (VDD!, VDDARRAY!, VSS!). Metal5 straps cross
# them and reach the TopMetal1 straps. Each strap is centred on the middle track of a free Metal5
# band: the macros sit on a four-track grid, so an offset from the macro edge is a band position.
# pdngen counts a macro grid offset to the strap centre line.
set tech [ord::get_db_tech]
set metal5 [$tech findLayer Metal5]
set band [expr {4 * [ord::dbu_to_microns [$metal5 getPitch]]}]
set sram_strap_width 0.8
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch [expr {6 * $band}] \
  -spacing [expr {3 * $band - $sram_strap_width}] -offset [expr {$band + $band / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
