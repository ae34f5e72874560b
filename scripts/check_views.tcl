set step $::env(AMC_CHECK_STEP)
set out $::env(AMC_CHECK_OUT)

# SDC READ-BACK
# A hand-off SDC must read into a fresh timer that knows only the hand-off netlist and libraries.
if {$step eq "sdc"} {
  foreach library $::env(AMC_CHECK_LIBS) {
    read_liberty $library
  }
  read_verilog $::env(AMC_CHECK_NETLIST)
  link_design amc
  read_sdc $::env(AMC_CHECK_SDC)
  write_sdc -no_timestamp $out
  exit 0
}

# LIBERTY READ-BACK
if {$step eq "liberty"} {
  read_liberty $::env(AMC_CHECK_LIB)
  set cells [get_lib_cells -quiet */amc]
  if {[llength $cells] != 1} {
    error "$::env(AMC_CHECK_LIB) defines no cell amc"
  }
  set stream [open $out w]
  puts $stream [llength [get_lib_pins -of_objects $cells]]
  close $stream
  exit 0
}

set stream [open $::env(AMC_VARS)]
foreach line [split [read $stream] "\n"] {
  catch {eval $line}
}
close $stream
read_db $::env(AMC_CHECK_DB)
set block [ord::get_db_block]

# LAYOUT
if {$step eq "layout"} {
  set stream [open $out w]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $stream "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
  puts $stream "dbu [$block getDbUnitsPerMicron]"
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      puts $stream "layer [$layer getName] [$layer getWidth] [$layer getSpacing] [$layer getPitch]"
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $stream "pin [$bterm getName] [$bterm getSigType] [$bterm getIoType] [[$box getTechLayer] getName]\
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $stream "obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  set counts {}
  set masters {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    dict set masters [$master getName] $master
  }
  dict for {name count} $counts {
    set signals 0
    foreach mterm [[dict get $masters $name] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    puts $stream "master $name $count $signals"
  }
  close $stream
  exit 0
}

# TIMING
# The project SDC is read as sign-off reads it, without its port delays and without a driving cell
# on the clock ports, and every port then gets a zero delay against one clock at a time. A setup
# value is the period less the slack, a hold value the negated slack and a clock-to-output value
# the arrival, all with the clock uncertainty removed. Values are taken twice: nominal, which is
# what write_timing_model writes, and with the SDC's derates, which sign-off times.
set corner $::env(AMC_CHECK_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_spef $::env(AMC_CHECK_SPEF)
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
  error "$::env(AMC_CHECK_SPEF) does not annotate the database: $annotation"
}

set ::env(AMC_SCAN_FREE) 0
set ::clock_tree_built 1
foreach command {set_input_delay set_output_delay set_driving_cell} {
  rename ::$command ::amc_$command
}
proc set_input_delay {args} {}
proc set_output_delay {args} {}
proc set_driving_cell {args} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $sources} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    amc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}
source $::env(AMC_CHECK_SDC)
foreach command {set_input_delay set_output_delay set_driving_cell} {
  rename ::$command {}
  rename ::amc_$command ::$command
}
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend sources [get_full_name $source]
  }
}
set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $sources} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

proc amc_measure {stream basis} {
  global inputs outputs
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
    foreach port $inputs {
      foreach rf {rise fall} {
        foreach {delay role} {max setup min hold} {
          set worst ""
          set bounded 0
          foreach end [find_timing_paths -${rf}_from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            if {[$end is_path_delay]} {
              set bounded 1
              continue
            }
            set target [$end target_clk]
            if {$target eq "NULL" || [get_name $target] ne $name || [$end check_role] ne $role} {
              continue
            }
            set slack [expr {[$end slack] * 1e9}]
            set value [expr {$role eq "setup" ? $period - $slack : -$slack}]
            if {$worst eq "" || $value > $worst} {
              set worst $value
            }
          }
          if {$worst ne ""} {
            puts $stream "$basis $role [get_full_name $port] $name $rf [format %.5f $worst]"
          } elseif {$bounded} {
            puts $stream "$basis bounded [get_full_name $port] $name $rf"
          }
        }
      }
    }
    foreach port $outputs {
      set load [expr {[sta::port_ext_pin_cap $port max] * 1e12}]
      foreach rf {rise fall} {
        set worst ""
        foreach end [find_timing_paths -from $clock -${rf}_to $port -path_delay max -group_path_count 1 -endpoint_path_count 1] {
          if {![$end is_output_delay] || [get_name [$end target_clk]] ne $name} {
            continue
          }
          set arrival [expr {[$end data_arrival_time] * 1e9}]
          if {$worst eq "" || $arrival > $worst} {
            set worst $arrival
          }
        }
        if {$worst ne ""} {
          puts $stream "$basis output [get_full_name $port] $name $rf [format %.5f $worst] [format %.5f $load]"
        }
      }
    }
    unset_input_delay -clock $clock $inputs
    unset_output_delay -clock $clock $outputs
  }
}

set stream [open $out w]
amc_measure $stream derated
unset_timing_derate
amc_measure $stream nominal
close $stream
