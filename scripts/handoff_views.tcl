source [file join [file dirname [info script]] handoff_env.tcl]
read_db $::env(AMC_HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(AMC_HANDOFF_OUT)
set work $::env(AMC_HANDOFF_WORK)

# NETLISTS
# Physical-only cells are the masters without a signal pin (fill and decap cells). Antenna diodes
# and ties have a signal pin and stay. The netlist with supplies keeps the decaps, which hold
# transistors between the supplies, so that it serves the chip's LVS.
set physical {}
set fillers {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical [$master getName]
      if {![string match sg13g2_decap_* [$master getName]]} {
        lappend fillers [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical $out/amc.v
write_verilog -include_pwr_gnd -remove_cells $fillers $out/amc_pg.v

# ABSTRACT
# Only the pins are taken from the written abstract. The obstructions are redrawn from the layout
# (handoff_lef.py), because the abstract covers Metal5 whole, reserved tracks included.
write_abstract_lef -bloat_occupied_layers $work/abstract.lef

# LAYOUT FACTS
set die [$block getDieArea]
set stream [open $work/layout.json w]
puts $stream "\{"
puts $stream "  \"dbu\": [$block getDbUnitsPerMicron],"
puts $stream "  \"die\": \[[$die xMin], [$die yMin], [$die xMax], [$die yMax]\],"
puts $stream "  \"gds_map\": \"$::env(PLATFORM_DIR)/sg13g2.map\","
puts $stream "  \"layers\": \["
set entries {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  lappend entries [format {    {"name": "%s", "width": %d, "spacing": %d, "pitch": %d, "direction": "%s"}} \
    [$layer getName] [$layer getWidth] [$layer getSpacing] [$layer getPitch] [$layer getDirection]]
}
puts $stream [join $entries ",\n"]
puts $stream "  \]"
puts $stream "\}"
close $stream
