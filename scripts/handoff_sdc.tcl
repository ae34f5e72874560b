source [file join [file dirname [info script]] handoff_env.tcl]
read_db $::env(AMC_HANDOFF_DB)

# CORNERS
# All three corners are loaded, so that at_mean_arrival picks the reference register that lies
# nearest the mean clock arrival at every corner.
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  amc_load_corner $corner $::env(AMC_HANDOFF_PARASITICS) $corner
}

# RESOLUTION
# Every command of the project SDC runs here as written. Variables, Tcl conditions and the sourced
# clock-arrival helper are resolved, and each constraint is written again with its arguments after
# substitution, every design object by its full name.
set sdc_commands {
  create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check
  set_clock_groups set_clock_latency set_clock_transition set_clock_uncertainty set_disable_timing
  set_drive set_driving_cell set_false_path set_input_delay set_input_transition set_load
  set_max_capacitance set_max_delay set_max_fanout set_max_transition set_min_delay
  set_multicycle_path set_output_delay set_propagated_clock set_sense set_timing_derate
}
set object_queries {Port get_ports Pin get_pins Instance get_cells Net get_nets Clock get_clocks}

proc amc_capture {args} {
  return $args
}

proc amc_object_name {object} {
  switch [sta::object_type $object] {
    Clock {
      return [sta::get_name $object]
    }
    LibertyCell {
      return "[[$object liberty_library] name]/[$object name]"
    }
    default {
      return [sta::get_full_name $object]
    }
  }
}

# Long name lists are broken inside their braces, where a line break is list white space.
proc amc_name_list {names} {
  set lines {}
  set line ""
  foreach name $names {
    if {[string length $line] + [string length $name] > 100 && $line ne ""} {
      lappend lines $line
      set line ""
    }
    append line [expr {$line eq "" ? "" : " "}] [list $name]
  }
  lappend lines $line
  return "{[join $lines "\n    "]}"
}

proc amc_render {value} {
  global object_queries
  if {![llength $value] || ![sta::is_object [lindex $value 0]]} {
    return [list $value]
  }
  set groups {}
  foreach object $value {
    if {![sta::is_object $object]} {
      error "mixed argument: $value"
    }
    set type [sta::object_type $object]
    if {$type eq "LibertyCell"} {
      dict lappend groups get_lib_cells [amc_object_name $object]
    } elseif {[dict exists $object_queries $type]} {
      dict lappend groups [dict get $object_queries $type] [amc_object_name $object]
    } else {
      error "no query for a $type object"
    }
  }
  set queries {}
  dict for {query names} $groups {
    lappend queries "\[$query [amc_name_list $names]\]"
  }
  if {[llength $queries] == 1} {
    return [lindex $queries 0]
  }
  return "\[concat [join $queries { }]\]"
}

# A comment keeps no blank line below it once the variables that stood there are resolved.
proc amc_flush {} {
  global output pending
  if {[lsearch -glob $pending #*] >= 0} {
    while {[llength $pending] && [lindex $pending end] eq ""} {
      set pending [lrange $pending 0 end-1]
    }
  }
  foreach line $pending {
    append output $line "\n"
  }
  set pending {}
}

# A paragraph of comments right above a condition that is false goes with it.
proc amc_drop_paragraph {} {
  global pending
  set last [lsearch -exact -all $pending ""]
  set pending [lrange $pending 0 [expr {[llength $last] ? [lindex $last end] : -1}]]
}

proc amc_resolve {text} {
  global sdc_commands output pending
  set command ""
  foreach line [split $text "\n"] {
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
        lappend pending $trimmed
        continue
      }
    }
    append command $line "\n"
    if {![info complete $command]} {
      continue
    }
    set command [string trim $command]
    regexp {^(\S+)\s*(.*)$} $command -> name rest
    if {$name eq "set" || $name eq "source"} {
      uplevel #0 $command
    } elseif {$name eq "if"} {
      if {[catch {llength $command}]} {
        error "unsupported condition: $command"
      }
      set words [lrange $command 1 end]
      set taken 0
      while {[llength $words]} {
        set condition [lindex $words 0]
        set words [lrange $words 1 end]
        if {[lindex $words 0] eq "then"} {
          set words [lrange $words 1 end]
        }
        set body [lindex $words 0]
        set words [lrange $words 1 end]
        if {[uplevel #0 [list expr $condition]]} {
          amc_resolve [string trim $body]
          set taken 1
          break
        }
        set keyword [lindex $words 0]
        set words [lrange $words 1 end]
        if {$keyword eq "elseif"} {
          continue
        }
        if {$keyword eq "else"} {
          set keyword [lindex $words 0]
        }
        if {$keyword ne ""} {
          amc_resolve [string trim $keyword]
          set taken 1
        }
        break
      }
      if {!$taken} {
        amc_drop_paragraph
      }
    } elseif {$name in $sdc_commands} {
      # OpenSTA reads the calling frames as lists (sdc_file_line), so the call is a plain list.
      set arguments [uplevel #0 "amc_capture $rest"]
      set call [list $name {*}$arguments]
      uplevel #0 $call
      set words [list $name]
      foreach argument $arguments {
        lappend words [amc_render $argument]
      }
      amc_flush
      append output [join $words " "] "\n"
    } else {
      error "$name is no SDC command: $command"
    }
    set command ""
  }
  if {$command ne ""} {
    error "incomplete command at the end: $command"
  }
}

set output ""
set pending {}
set stream [open $::env(AMC_HANDOFF_SDC)]
set project [read $stream]
close $stream
amc_resolve $project
amc_flush
regsub -all {\n{3,}} $output "\n\n" output

set stream [open $::env(AMC_HANDOFF_OUT) w]
puts -nonewline $stream [string trimleft $output "\n"]
close $stream

# The constraints as the timer holds them, for the read-back check of the resolved file.
write_sdc -no_timestamp $::env(AMC_HANDOFF_LIVE)
