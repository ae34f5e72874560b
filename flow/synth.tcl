yosys -import

# REGISTER ARRAYS
# Arrays are mapped to flops before synth runs, because its memory passes widen a small array into
# one word, and the flops then lose the element index (tag_offset[0][5] for tag_offset[2][1]).
rename synth orfs_synth
proc synth {args} {
  if {[string match *:fine* $args]} {
    memory -nowiden -nordff
    set ::hooked(synth) 1
  }
  orfs_synth {*}$args
}

# REGISTER NAMES
# Nets are split so that each flop is named after its own bit. The other names of a flop's net are
# hidden, because opt_clean would otherwise keep one of them, often the wire of the parent module
# (lane_word for u_buf.lane_word). One step reaches every alias, as opt_clean assigns each one
# straight from the driven net.
rename renames orfs_renames
proc renames {args} {
  if {$args ne "-wire"} {
    return [orfs_renames {*}$args]
  }
  splitnets
  orfs_renames -wire
  select -set register_outputs t:*DFF* {%co:+[Q]} w:* %i
  orfs_renames -hide @register_outputs {%x:+[NONE]} w:* %i x:* %d @register_outputs %d
  set ::hooked(renames) 1
}

source $::env(SCRIPTS_DIR)/synth.tcl

# HOOK GUARD
# A later ORFS may stop calling the wrapped commands. The netlist is then deleted, so that make
# does not take it as current.
foreach step {synth renames} {
  if {![info exists ::hooked($step)]} {
    file delete $::env(RESULTS_DIR)/1_2_yosys.v
    error "ORFS synthesis no longer calls '$step' as flow/synth.tcl expects"
  }
}
