source $::env(AMC_FLOW)/rules.tcl

# LAYERS
# Pin access crowds Metal2 and Metal3, so they keep more headroom than the upper layers. Placement
# reads its own, flatter adjustments from fastroute.tcl.
set_global_routing_layer_adjustment Metal2 0.55
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.2
set_global_routing_layer_adjustment Metal5 0.2
set_routing_layers -clock [join $::amc_clock_layers -]

# SRAM ANTENNAS
# The SRAM abstracts carry no antenna areas, so the router cannot see charge collected on wires
# that end at an SRAM pin or start at one. A diode goes beside every SRAM input pin and beside
# every gate input that an SRAM output drives.
set block [ord::get_db_block]
if {[$block findInst amc_sram_diode_0] eq "NULL"} {
  set diode [[ord::get_db] findMaster sg13g2_antennanp]
  set count 0
  proc amc_add_diode {block diode net x y} {
    upvar count count
    set inst [odb::dbInst_create $block $diode "amc_sram_diode_$count"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    incr count
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        amc_add_diode $block $diode $net $x $y
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lassign [[$load getInst] getLocation] x y
            amc_add_diode $block $diode $net $x $y
          }
        }
      }
    }
  }
  utl::report "SRAM antennas: $count diodes"
  global_connect
  detailed_placement
}
