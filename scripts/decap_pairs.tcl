set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef
set out $::env(AMC_DECAP_OUT)
read_lef $kit/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell.lef

set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip decap_pairs]
set site [[lindex [$db getLibs] end] findSite CoreSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

# MASTERS
# Every core master of the kit is tried, since repair, hold and tree buffers can bring in any of
# them after the cell list of synthesis. The decaps and the narrow fillers are tried too, for decap
# runs and for the fillers placed beside them at the end of the flow.
set spacers {sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_4 sg13g2_fill_8}
set masters {}
foreach master [[lindex [$db getLibs] end] getMasters] {
  if {[$master isCore] && [$master getName] ni {sg13g2_fill_4 sg13g2_fill_8}} {
    lappend masters $master
  }
}
set separator [$db findMaster sg13g2_fill_1]

# A positive control of the DRC run: with AMC_DECAP_SHIFT (um) every spacer moves left by that much
# into the cell on its left.
set shift [expr {[info exists ::env(AMC_DECAP_SHIFT)] ? [ord::microns_to_dbu $::env(AMC_DECAP_SHIFT)] : 0}]

# LAYOUT
# Two rows per master, one upright and one flipped. A row holds one group per spacer and per
# mirroring of the master and of the spacer: the master, the spacer abutted on its right, the
# master again abutted on the spacer's right, then a one-site filler before the next group. The
# fill_4 and fill_8 groups are the controls of decap_4 and decap_8 (same width).
set count 0
proc add_cell {master x y orient} {
  global block count
  set inst [odb::dbInst_create $block $master "cell_$count"]
  incr count
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [expr {$x + [$master getWidth]}]
}

set boundaries [open $out/boundaries.txt w]
set y 0
set width 0
set rows {}
foreach master $masters {
  foreach row_orient {R0 MX} {
    set x 0
    foreach spacer_name $spacers {
      set spacer [$db findMaster $spacer_name]
      foreach mirrored {0 1} {
        set cell_orient [expr {$mirrored ? ($row_orient eq "R0" ? "MY" : "R180") : $row_orient}]
        foreach spacer_mirrored {0 1} {
          set spacer_orient [expr {$spacer_mirrored ? ($row_orient eq "R0" ? "MY" : "R180") : $row_orient}]
          set x [add_cell $master $x $y $cell_orient]
          puts $boundaries "[ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $spacer_name [$master getName] $cell_orient $spacer_name $spacer_orient"
          add_cell $spacer [expr {$x - $shift}] $y $spacer_orient
          incr x [$spacer getWidth]
          puts $boundaries "[ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $spacer_name $spacer_name $spacer_orient [$master getName] $cell_orient"
          set x [add_cell $master $x $y $cell_orient]
          set x [add_cell $separator $x $y $row_orient]
        }
      }
    }
    lappend rows [list $y $x $row_orient]
    set width [expr {max($width, $x)}]
    incr y $row_height
  }
}
close $boundaries

# Short rows are padded with fillers to the longest, so that every row ends on one line.
set row_index 0
foreach row $rows {
  lassign $row row_y x row_orient
  foreach name {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} {
    set filler [$db findMaster $name]
    while {$x + [$filler getWidth] <= $width} {
      set x [add_cell $filler $x $row_y $row_orient]
    }
  }
  odb::dbRow_create $block "row_$row_index" $site 0 $row_y $row_orient HORIZONTAL [expr {$width / $site_width}] $site_width
  incr row_index
}
$block setDieArea [odb::new_Rect 0 0 $width $y]

# SUPPLIES
foreach name {VDD VSS} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

$block setDefUnits [$tech getDbUnitsPerMicron]
write_def $out/decap_pairs.def
utl::report "Decap pairs: [llength $masters] masters, $count cells, [ord::dbu_to_microns $width] x [ord::dbu_to_microns $y] um"
