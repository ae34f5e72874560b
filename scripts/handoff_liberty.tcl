source [file join [file dirname [info script]] handoff_env.tcl]
read_db $::env(AMC_HANDOFF_DB)
set block [ord::get_db_block]
set corner $::env(AMC_HANDOFF_CORNER)

# One corner a session. With several corners loaded, write_timing_model takes the slow corner's
# clock-to-output into every view and the fast view loses its hold margins.
amc_load_corner $corner $::env(AMC_HANDOFF_PARASITICS)

# CONSTRAINTS
# write_timing_model adds the delay of a clock port's driving cell to every arc, so a run-time copy
# of the resolved SDC drops the clock ports from set_driving_cell.
set stream [open $::env(AMC_HANDOFF_SDC)]
set resolved [read $stream]
close $stream

set clock_ports {}
foreach {-> names} [regexp -all -inline {create_clock [^\n]*\[get_ports \{([^\}]*)\}\]} $resolved] {
  lappend clock_ports {*}$names
}
if {![llength $clock_ports]} {
  error "$::env(AMC_HANDOFF_SDC) creates no clock on a port"
}

set copy ""
set command ""
foreach line [split $resolved "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  if {[regexp {^set_driving_cell (.*) \[get_ports \{(.*)\}\]\s*$} $command -> options names]} {
    set kept {}
    foreach name $names {
      if {$name ni $clock_ports} {
        lappend kept $name
      }
    }
    set command [expr {[llength $kept] ? "set_driving_cell $options \[get_ports [list $kept]\]\n" : ""}]
  } elseif {[string match set_driving_cell* $command]} {
    error "unexpected form: $command"
  }
  append copy $command
  set command ""
}
set model_sdc $::env(AMC_HANDOFF_WORK)/amc_func_$corner.sdc
set stream [open $model_sdc w]
puts -nonewline $stream $copy
close $stream
source $model_sdc

# MODEL
set library $::env(AMC_HANDOFF_OUT)
write_timing_model -library_name amc_$corner -cell_name amc $library

# SUPPLY PINS
# The model writes the supplies as plain inputs. They become pg_pins of the corner's voltage.
set stream [open $library]
set text [read $stream]
close $stream
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$library has no nominal voltage"
}
set maps ""
foreach bterm [$block getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pg_type [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}]
  set level [expr {$type eq "POWER" ? $voltage : 0}]
  set pattern "\n    pin\\(\"$name\"\\) \{\n      direction : input;\n      capacitance : \[0-9.\]+;\n    \}\n"
  set pg_pin "\n    pg_pin(\"$name\") \{\n      pg_type : $pg_type;\n      voltage_name : \"$name\";\n    \}\n"
  if {![regsub $pattern $text $pg_pin text]} {
    error "$library: supply pin $name not found in the form written by write_timing_model"
  }
  append maps "  voltage_map ($name, $level);\n"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1$maps" text
set stream [open $library w]
puts -nonewline $stream $text
close $stream
