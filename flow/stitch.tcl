# SCAN CHAINS
# Chains are stitched from the global placement, before timing repair, so that repair sizes and
# buffers the scan enable and the chain wires with the rest of the netlist.
set block [ord::get_db_block]
set max_chain 700

# FLOPS BY DOMAIN
# Chain 0 takes the eq_clk domain, chains 1 and up the core_clk domain.
set domain_flops [dict create eq_clk {} core_clk {}]
foreach clock {eq_clk core_clk} {
  foreach register [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      dict lappend domain_flops $clock $inst
    }
  }
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set eq_count [llength [dict get $domain_flops eq_clk]]
set core_count [llength [dict get $domain_flops core_clk]]
if {$eq_count + $core_count != $scan_flops} {
  utl::error FLW 901 "scan flops: $scan_flops in the netlist, $eq_count on eq_clk and $core_count on core_clk"
}

set core_ports [llength [get_ports {scan_in[*]}]]
set core_chains [expr {$core_ports - 1}]
if {$eq_count > $max_chain || [expr {($core_count + $core_chains - 1) / $core_chains}] > $max_chain} {
  utl::error FLW 902 "$eq_count eq_clk and $core_count core_clk flops do not fit $core_ports chains of $max_chain"
}

# ORDER
# A domain is cut into horizontal bands of equal flop count, one a chain. Each band is walked in an
# even number of east-west passes, so that a chain starts and ends on the side of its ports.
proc amc_flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc amc_flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc amc_by_y {a b} {
  return [expr {[amc_flop_y $a] - [amc_flop_y $b]}]
}

proc amc_by_x {a b} {
  return [expr {[amc_flop_x $a] - [amc_flop_x $b]}]
}

proc amc_split {items count} {
  set parts {}
  set total [llength $items]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last [expr {($part + 1) * $total / $count - 1}]
    lappend parts [lrange $items $first $last]
  }
  return $parts
}

proc amc_band_order {flops start_side pass_height} {
  set sorted [lsort -command amc_by_y $flops]
  set height [expr {[amc_flop_y [lindex $sorted end]] - [amc_flop_y [lindex $sorted 0]]}]
  set passes [expr {2 * max(1, round($height / (2.0 * $pass_height)))}]
  set order {}
  set pass 0
  foreach row [amc_split $sorted $passes] {
    set direction [expr {($pass % 2 == 0) == ($start_side eq "east") ? "-decreasing" : "-increasing"}]
    lappend order {*}[lsort $direction -command amc_by_x $row]
    incr pass
  }
  return $order
}

# A chain must not end on the first stage of a synchronizer, whose data input is asynchronous. It
# ends on a flop whose synchronous reset wins over its enable (named $_SDFF_* or $_SDFFE_* by
# synthesis, not $_SDFFCE_*) and whose clock comes from no clock gate, so that the reset acts
# while every gate is closed and the scan output is known once the reset has acted (run route-2
# ended seven chains on flops behind closed gates, and their scan outputs stayed unknown). The reset
# is also active low (PN in the synthesized name): the RTL's resets, the reset synchronizers'
# outputs, are active low, while an active-high synchronous reset is a derived clear, such as the
# FIFO's clear sequence, which acts nine edges after the reset input falls (route-3 ended chain 0
# on u_ingress.write_bin[0], and scan_out[0] stayed unknown for edges 4 to 8).
proc amc_clock_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match {*lgcp*} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc amc_can_end {inst} {
  set name [$inst getName]
  return [expr {![string match {*.meta*} $name] &&
                ([string match {*$_SDFF_PN*} $name] || [string match {*$_SDFFE_PN*} $name]) &&
                ![amc_clock_gated $inst]}]
}

# The flop nearest the end of the order that can end it becomes the last one. A band without such
# a flop is left as it is and takes one from another band below.
proc amc_end_safe {order} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {[amc_can_end [lindex $order $index]]} {
      break
    }
  }
  if {$index >= 0 && $index != $last} {
    set swap [lindex $order $index]
    lset order $index [lindex $order $last]
    lset order $last $swap
  }
  return $order
}

proc amc_distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# A chain that cannot end safely takes the nearest flop that can from another chain of its clock,
# where that chain keeps another one for its own end.
proc amc_borrow_ends {chains} {
  for {set taker 0} {$taker < [llength $chains]} {incr taker} {
    set order [lindex $chains $taker 1]
    if {[amc_can_end [lindex $order end]]} {
      continue
    }
    set best ""
    foreach giver_index [lsearch -all -exact [lmap chain $chains {lindex $chain 2}] [lindex $chains $taker 2]] {
      set giver [lindex $chains $giver_index 1]
      if {$giver_index == $taker || ![amc_can_end [lindex $giver end]]} {
        continue
      }
      foreach inst [lrange $giver 0 end-1] {
        if {![amc_can_end $inst]} {
          continue
        }
        set distance [amc_distance $inst [lindex $order end]]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $giver_index $inst]
        }
      }
    }
    if {$best eq ""} {
      utl::error FLW 903 "no flop can end the chain starting at [[lindex $order 0] getName]"
    }
    lassign $best distance giver_index inst
    set giver [lindex $chains $giver_index 1]
    set position [lsearch -exact $giver $inst]
    lset chains $giver_index 1 [lreplace $giver $position $position]
    lset chains $taker 1 [linsert $order end $inst]
    utl::report "Scan chain [lindex $chains $taker 0] ends on [$inst getName], taken from chain [lindex $chains $giver_index 0]"
  }
  return $chains
}

set pass_height [expr {[ord::microns_to_dbu 27.0]}]
set chains {}
lappend chains [list 0 [amc_end_safe [amc_band_order [dict get $domain_flops eq_clk] west $pass_height]] eq_clk]
set bands [amc_split [lsort -command amc_by_y [dict get $domain_flops core_clk]] $core_chains]

# Core chains take the east ports in the order of their height.
set east_ports {}
for {set chain 1} {$chain < $core_ports} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  lappend east_ports [list $chain [lindex [[$bterm getBBox] yMin] 0]]
}
set east_ports [lsort -integer -index 1 $east_ports]
foreach band $bands port $east_ports {
  lappend chains [list [lindex $port 0] [amc_end_safe [amc_band_order $band east $pass_height]] core_clk]
}
set chains [amc_borrow_ends $chains]

# STITCH
set scan_enable [[$block findBTerm scan_en] getNet]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
foreach chain [lsort -integer -index 0 $chains] {
  lassign $chain index order
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $order {
    [$inst findITerm SCD] connect $net
    [$inst findITerm SCE] connect $scan_enable
    set net [[$inst findITerm Q] getNet]
  }

  # The output port leaves its tie cell for the last flop.
  set out [$block findBTerm "scan_out\[$index\]"]
  set old [$out getNet]
  foreach iterm [$old getITerms] {
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
        incr used
      }
    }
    if {$used == 0} {
      odb::dbInst_destroy $tie
    }
  }
  $out disconnect
  odb::dbNet_destroy $old
  $out connect $net
  set clock [expr {$index == 0 ? "eq_clk" : "core_clk"}]
  puts $report "chain $index $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  utl::report "Scan chain $index: [llength $order] flops on $clock"
}
close $report

# PORT BUFFERS
# The flow buffers ports before the chains exist, when the scan ports are still unconnected or
# tied, so each scan port gets its own buffer here, beside the port inside the core.
set core [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
proc amc_port_buffer {block master bterm name core} {
  set inst [odb::dbInst_create $block $master $name]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}
set buffered 0
foreach chain $chains {
  set index [lindex $chain 0]
  set port [$block findBTerm "scan_in\[$index\]"]
  set outer [$port getNet]
  set inner [odb::dbNet_create $block "scan_in_buffered_$index"]
  foreach iterm [$outer getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set inst [amc_port_buffer $block $buffer_master $port "scan_in_buffer_$index" $core]
  [$inst findITerm A] connect $outer
  [$inst findITerm X] connect $inner

  set port [$block findBTerm "scan_out\[$index\]"]
  set inner [$port getNet]
  set outer [odb::dbNet_create $block "scan_out_buffered_$index"]
  $port disconnect
  $port connect $outer
  set inst [amc_port_buffer $block $buffer_master $port "scan_out_buffer_$index" $core]
  [$inst findITerm A] connect $inner
  [$inst findITerm X] connect $outer
  incr buffered 2
}
utl::report "Scan port buffers: $buffered"

source $::env(AMC_FLOW)/supplies.tcl
