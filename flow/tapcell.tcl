# The kit has no tap or end cells. Rows are cut around every macro by the widest halo that the
# floorplan gave them. A row piece narrower than the TopMetal1 strap pitch plus a strap could miss
# the straps of one supply, so such pieces (the 20 um channels between the SRAMs of a row) are
# dropped and stay routing channels.
set halo 0
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getHalo]
  if {$box ne "NULL"} {
    set halo [expr {max($halo, [$box xMin], [$box yMin], [$box xMax], [$box yMax])}]
  }
}
cut_rows -halo_width_x [ord::dbu_to_microns $halo] -halo_width_y [ord::dbu_to_microns $halo] -row_min_width 80
