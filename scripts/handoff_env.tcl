# FLOW SETTINGS
# The settings are read line by line as in flow_env.tcl, but the flow's libraries are not loaded,
# because every hand-off session loads the libraries of its own corners.
set stream [open $::env(AMC_VARS)]
foreach line [split [read $stream] "\n"] {
  catch {eval $line}
}
close $stream

# The flow leaves scan_en free (AMC_SCAN_FREE). The hand-off views hold it low as sign-off does.
set ::env(AMC_SCAN_FREE) 0
set ::clock_tree_built 1

# CORNERS
# Corner names are the ones of the flow's library lists (SLOW_LIB_FILES and so on). The sign-off
# SPEF of a corner is the one file in the parasitics folder whose name starts with the corner.
proc amc_corner_spef {folder corner} {
  set found [glob -nocomplain -directory $folder ${corner}_*.spef]
  if {[llength $found] != 1} {
    error "$folder holds [llength $found] SPEF files for corner $corner, expected one"
  }
  return [lindex $found 0]
}

# A SPEF of another database leaves nets partly annotated, or leaves a driver with loads
# unannotated. Only dummy clock loads, whose outputs drive nothing, may stay unannotated.
proc amc_check_annotation {spef} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set problems {}
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      if {$section eq "partially unannotated" && $count > 0} {
        lappend problems "$count drivers partially annotated"
      }
      continue
    }
    set pin_name [string trim $line]
    if {$pin_name eq "" || $section ne "unannotated"} {
      continue
    }
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL"} {
      lappend problems "driver $pin_name not found"
    } elseif {[$pin net] ne "NULL" && [llength [get_pins -quiet -of_objects [$pin net]]] > 1} {
      lappend problems "driver $pin_name has loads but no parasitics"
    }
  }
  if {![regexp {Found \d+ partially unannotated drivers} $report]} {
    lappend problems "no annotation report"
  }
  if {[llength $problems]} {
    error "$spef does not match the database: [join [lrange $problems 0 9] {; }]"
  }
}

# A SPEF read with -name is not used by the timer unless a scene names it, so none is given.
proc amc_load_corner {corner folder {scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty {*}$options $library
  }
  set spef [amc_corner_spef $folder $corner]
  read_spef {*}$options $spef
  amc_check_annotation $spef
}
