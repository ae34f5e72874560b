# SRAM PIN FLOPS
# Each SRAM's read data goes straight into a capture flop, and its address and write data come
# straight from launch flops. The placer spreads them up to 200 um from the pins, so the pin nets
# carried up to 90 fF. Every such flop is moved to its pin, beyond the macro halo, and legalized
# there.
set block [ord::get_db_block]
set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set flop [$other getInst]
      if {$flop eq $macro || [$flop findITerm CLK] eq "NULL" || [$flop isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$y < ([$box yMin] + [$box yMax]) / 2} {
        set y [expr {[$box yMin] - [ord::microns_to_dbu 14]}]
      } else {
        set y [expr {[$box yMax] + [ord::microns_to_dbu 10.5]}]
      }
      $flop setLocation $x $y
      incr moved
    }
  }
}
utl::report "SRAM pin flops: $moved moved to their pins"
detailed_placement

# SCAN MODE
# Case analysis holds scan_mode constant in both modes, so repair skips its net, which reaches
# every clock gate and reset bypass. The case is lifted for one design repair.
unset_case_analysis [get_ports scan_mode]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
set_case_analysis 0 [get_ports scan_mode]

# Setup repair on the legal placement, ahead of the clock tree, because the lane multipliers and the
# pruning multiplier miss the period by up to 0.7 ns after timing-driven placement alone. Only
# sizing, pin swaps and buffer removal are allowed: with buffering, the resizer strung chains of
# rebuffer cells that landed on the critical path after legalization (-0.73 ns became -1.50 ns).
# The iteration cap bounds the stage time. Resized cells leave the rows, so the placement is
# legalized again with the rule 2 padding.
estimate_parasitics -placement
repair_timing -setup -sequence unbuffer,sizeup,swap -repair_tns 100 -max_iterations 3000 -verbose

source $::env(AMC_FLOW)/rules.tcl
detailed_placement
global_connect
estimate_parasitics -placement
report_wns
report_tns
