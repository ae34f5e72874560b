# SPARE FAULTS
proc amc_damage_spares {block damage} {
  set flop [$block findInst spare_45_flop_0]
  set gate [$block findInst spare_45_nand2_0]
  if {$flop eq "NULL" || $gate eq "NULL"} {
    error "cluster 45 has no flop or no nand2"
  }
  # dont_touch is lifted for the edit and set again after it, so that only the named fault remains.
  set held {}
  if {$damage ne "dont-touch"} {
    foreach object [concat [$block getNets] [$block getInsts]] {
      if {[string match spare_45_* [$object getName]] && [$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend held $object
      }
    }
  }
  switch $damage {
    removed {
      foreach inst [$block getInsts] {
        if {[string match spare_45_* [$inst getName]]} {
          odb::dbInst_destroy $inst
        }
      }
      set held {}
      puts "damage: cluster 45 removed"
    }
    rewired {
      # As a repair step would leave it: the input taken off its tie and onto a live net
      set live [[[$block findInst spare_45_tie_1] findITerm L_LO] getNet]
      foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && ![string match spare_* [$net getName]] && [llength [$net getITerms]] > 1} {
          set live $net
          break
        }
      }
      [$gate findITerm A] disconnect
      [$gate findITerm A] connect $live
      puts "damage: spare_45_nand2_0/A moved to [$live getName]"
    }
    tie-fanout {
      # A load of the third tie moves to the second, which then drives nine
      set target [[[$block findInst spare_45_tie_1] findITerm L_LO] getNet]
      set inst [$block findInst spare_45_xor2_0]
      [$inst findITerm A] disconnect
      [$inst findITerm A] connect $target
      puts "damage: spare_45_xor2_0/A moved to [$target getName]"
    }
    flop-clock {
      set clock [[$block findBTerm core_clk] getNet]
      [$flop findITerm CLK] disconnect
      [$flop findITerm CLK] connect $clock
      puts "damage: spare_45_flop_0/CLK on [$clock getName]"
    }
    flop-chain {
      set chain [[$block findBTerm {scan_in[1]}] getNet]
      [$flop findITerm SCD] disconnect
      [$flop findITerm SCD] connect $chain
      puts "damage: spare_45_flop_0/SCD on [$chain getName]"
    }
    dont-touch {
      $gate setDoNotTouch 0
      puts "damage: spare_45_nand2_0 no longer dont_touch"
    }
    default {
      error "unknown damage $damage"
    }
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}
