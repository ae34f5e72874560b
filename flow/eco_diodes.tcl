# FAR SRAM DIODES
# route.tcl puts a diode beside every gate that an SRAM output drives, and the legalizer places it
# before global routing, where the registers in front of an SRAM's pin edge stand close and padded:
# route-13's base placed 237 of its 408 such diodes more than 30 um from their gate, and the router
# reached two of them by detours that left the table SRAM's A_DOUT[27] and A_DOUT[29] at 147 and
# 109 fF against their 64 fF limit (sign-off's electrical check, slow corner).
#
# On each net named, a diode more than 20 um from the nearest gate on its net moves to the free place
# nearest that gate, within 60 um, if that is nearer than where it stands. Fillers are out at this
# point, and decap cells count as free, since a decap that the diode then covers is removed. A place
# keeps one site to a padded neighbour (rule 2), and a macro's halo and every hard placement blockage
# count as taken. The partial blockages in front of the SRAM pin edges do not: decap.tcl keeps them
# free for buffers, and a diode there stands on the net's way from the SRAM pin to its gate (in
# route-13's base no free site was left within 60 um of the table registers above that band). The caller's snapshot then finds the net's pins moved and removes its
# wires for the router. Returns the number of diodes moved; a far diode left where it is is warned of.

# Each row as y, orientation, x extent and the cells that stand on it (x0 x1 padded name), decaps left
# out.
proc amc_diode_rows {block} {
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$row getOrient] [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [string match sg13g2_decap_* [$master getName]]} {
      continue
    }
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - max([$halo xMin], [$halo xMax])}]
      set y0 [expr {$y0 - max([$halo yMin], [$halo yMax])}]
      set x1 [expr {$x1 + max([$halo xMin], [$halo xMax])}]
      set y1 [expr {$y1 + max([$halo yMin], [$halo yMax])}]
    }
    set padded [expr {[$master isCore] && [amc_signal_pins $master] >= 5}]
    if {$y1 - $y0 == $height && [dict exists $rows $y0]} {
      dict lappend taken $y0 [list $x0 $x1 $padded]
      continue
    }
    foreach y [dict keys $rows] {
      if {$y < $y1 && $y + $height > $y0} {
        dict lappend taken $y [list $x0 $x1 $padded]
      }
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
      continue
    }
    set box [$blockage getBBox]
    foreach y [dict keys $rows] {
      if {$y < [$box yMax] && $y + $height > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax] 0]
      }
    }
  }
  return [list $rows $taken]
}

# The free place nearest (x, y) within reach for a cell of the width given: distance, x, y, orient.
proc amc_free_place {rows taken width x y reach} {
  set best {}
  dict for {row_y segments} $rows {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set cells [lsort -integer -index 0 [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]]
    foreach segment $segments {
      lassign $segment orient row_x0 row_x1 site
      set left $row_x0
      set left_padded 0
      foreach cell [concat $cells [list [list $row_x1 $row_x1 0]]] {
        lassign $cell x0 x1 padded
        if {$x1 <= $left && $x0 < $row_x1} {
          continue
        }
        set from [expr {$left + ($left_padded ? $site : 0)}]
        set to [expr {min($x0, $row_x1) - ($padded ? $site : 0)}]
        # First site at or after from, on the row's grid.
        set from [expr {$row_x0 + (($from - $row_x0 + $site - 1) / $site) * $site}]
        if {$to - $from >= $width} {
          set place [expr {$x - $width / 2}]
          set place [expr {$row_x0 + (($place - $row_x0) / $site) * $site}]
          set place [expr {max($from, min($place, $from + (($to - $width - $from) / $site) * $site))}]
          set distance [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
          if {$distance <= $reach && ($best eq {} || $distance < [lindex $best 0])} {
            set best [list $distance $place $row_y $orient]
          }
        }
        if {$x1 > $left} {
          set left $x1
          set left_padded $padded
        }
        if {$left >= $row_x1} {
          break
        }
      }
    }
  }
  return $best
}

proc amc_near_diodes {block nets} {
  set limit [ord::microns_to_dbu 20]
  set reach [ord::microns_to_dbu 60]
  set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
  if {$diode_master eq "NULL"} {
    utl::error FLW 952 "ECO: sg13g2_antennanp is not in the libraries"
  }
  set width [$diode_master getWidth]
  set height [$diode_master getHeight]
  lassign [amc_diode_rows $block] rows taken
  set moved 0
  foreach net $nets {
    set diodes {}
    set gates {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$master getName] eq "sg13g2_antennanp"} {
        lappend diodes [$iterm getInst]
      } elseif {[$iterm isInputSignal] && ![$master isBlock]} {
        lappend gates $iterm
      }
    }
    foreach diode $diodes {
      lassign [[$diode findITerm A] getAvgXY] found diode_x diode_y
      set gate ""
      foreach iterm $gates {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $diode_x) + abs($y - $diode_y)}]
        if {$gate eq "" || $distance < $gate_distance} {
          set gate $iterm
          set gate_distance $distance
          set gate_x $x
          set gate_y $y
        }
      }
      if {$gate eq "" || $gate_distance <= $limit} {
        continue
      }
      set gate_name "[[$gate getInst] getName]/[[$gate getMTerm] getName]"
      set place [amc_free_place $rows $taken $width $gate_x [expr {$gate_y - $height / 2}] $reach]
      if {$place eq {} || [lindex $place 0] >= $gate_distance} {
        utl::warn FLW 953 [format "ECO: %s stays %.1f um from %s: no nearer free place within 60 um" \
          [$diode getName] [ord::dbu_to_microns $gate_distance] $gate_name]
        continue
      }
      lassign $place distance x y orient
      set removed {}
      foreach inst [$block getInsts] {
        if {![string match sg13g2_decap_* [[$inst getMaster] getName]]} {
          continue
        }
        set box [$inst getBBox]
        if {[$box yMin] == $y && [$box xMin] < $x + $width && [$box xMax] > $x} {
          lappend removed [$inst getName]
          odb::dbInst_destroy $inst
        }
      }
      $diode setOrient $orient
      $diode setLocation $x $y
      $diode setPlacementStatus PLACED
      dict lappend taken $y [list $x [expr {$x + $width}] 0]
      incr moved
      utl::report [format "ECO: %s moved from %.1f um to %.1f um of %s%s" [$diode getName] \
        [ord::dbu_to_microns $gate_distance] [ord::dbu_to_microns $distance] $gate_name \
        [expr {[llength $removed] ? ", in place of [join $removed {, }]" : ""}]]
    }
  }
  return $moved
}
