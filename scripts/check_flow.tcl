source [file join [file dirname [info script]] flow_env.tcl]
read_db $::env(AMC_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# CONSTRAINTS
# Every object query in the SDC must find something. The queries are wrapped while the file is
# read, because OpenSTA only warns about an empty match.
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command amc_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [amc_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      fail "constraints: COMMAND $args matches nothing"
    }
    return $found
  }]
}
set ::env(AMC_SCAN_FREE) 0
if {[catch {source $::env(AMC_CHECK_SDC)} message]} {
  fail "constraints: $::env(AMC_CHECK_SDC) does not read: $message"
}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename amc_$command $command
}

# ENDPOINTS
# Every register input and output port needs a required time, every input port a delay and every
# register a clock. Scan inputs of flops that the chains do not reach yet float, and are not counted.
# Spare flops have their clock tied, so they are counted apart.
close [file tempfile report]
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops > $report
set stream [open $report]
set lines [split [read $stream] "\n"]
close $stream
file delete $report
set problems 0
set floating 0
set spares 0
foreach line $lines {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    if {[string trim $line] ne ""} {
      puts $line
    }
    continue
  }
  set inst [$block findInst [string map {[ \\[ ] \\]} [file dirname $name]]]
  if {$inst ne "NULL" && [file tail $name] in {SCD SCE} && [[$inst findITerm [file tail $name]] getNet] eq "NULL"} {
    incr floating
    continue
  }
  if {$inst ne "NULL" && [string match spare_* [$inst getName]]} {
    incr spares
    continue
  }
  incr problems
  if {$problems <= 20} {
    puts "  $name"
  }
}
puts "timing: $floating unconnected scan inputs and $spares spare flop pins left out"
if {$problems} {
  fail "timing: $problems unconstrained endpoints, ports without delay or unclocked registers"
}

# SUPPLIES
# Every cell and macro supply pin is on VDD or VSS, and both grids reach every one of them. Before
# detailed placement the cells are off their rows, so only the grid itself and the macros are
# traced (AMC_CHECK_LEGAL unset).
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
      if {$floating <= 10} {
        fail "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
}
set scope [expr {[info exists ::env(AMC_CHECK_LEGAL)] && $::env(AMC_CHECK_LEGAL) ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net {*}$scope} message]} {
    fail "supply: check_power_grid -net $net: $message"
  }
}

if {$failures} {
  puts "check_flow: $failures failures"
  exit 1
}
puts "check_flow: passed"
