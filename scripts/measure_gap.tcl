source [file join [file dirname [info script]] flow_env.tcl]
read_db $::env(AMC_CHECK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set ::env(AMC_SCAN_FREE) 0
source $::env(AMC_CHECK_SDC)
set count 200

proc endpoint_slacks {corner delay count} {
  close [file tempfile report]
  report_checks -path_delay $delay -corner $corner -group_path_count $count -endpoint_path_count 1 \
    -format end > $report
  set slacks [dict create]
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)\s*$} $line -> pin slack]} {
      dict set slacks $pin $slack
    }
  }
  close $stream
  file delete $report
  if {![dict size $slacks]} {
    error "no endpoint slack read for $corner $delay"
  }
  return $slacks
}

proc measure {name count} {
  dict set ::views $name setup [endpoint_slacks slow max $count]
  dict set ::views $name hold [endpoint_slacks fast min $count]
}

# FLOW VIEWS
estimate_parasitics -placement
measure placement 3000
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set flow_spef [file join [file dirname $::env(AMC_GAP_REPORT)] flow_rcx.spef]
write_spef $flow_spef
read_spef $flow_spef
measure flow_rcx 3000

# SIGN-OFF VIEW
foreach corner {slow fast} file [list $::env(AMC_SPEF_SLOW) $::env(AMC_SPEF_FAST)] {
  read_spef -corner $corner $file
}
measure signoff $count

# GAP
# Each endpoint of the sign-off view's worst list is compared with the same endpoint in each flow view.
set out [open $::env(AMC_GAP_REPORT) w]
foreach check {setup hold} {
  set reference [dict get $::views signoff $check]
  foreach view {placement flow_rcx} {
    set gaps {}
    dict for {pin slack} $reference {
      set flow [dict get $::views $view $check]
      if {[dict exists $flow $pin]} {
        lappend gaps [expr {[dict get $flow $pin] - $slack}]
      }
    }
    set gaps [lsort -real $gaps]
    set n [llength $gaps]
    if {$n == 0} {
      puts $out "$check $view: no common endpoint"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$gaps] / $n}]
    puts $out [format "%-5s %-9s endpoints %3d  gap mean %+.3f  median %+.3f  p90 %+.3f  max %+.3f ns" \
      $check $view $n $mean [lindex $gaps [expr {$n / 2}]] [lindex $gaps [expr {int($n * 0.9)}]] [lindex $gaps end]]
  }
  set worst [lrange [lsort -stride 2 -index 1 -real $reference] 0 1]
  puts $out [format "%-5s signoff   worst %s %.3f ns" $check {*}$worst]
}

# NEAR-CRITICAL ENDPOINTS
puts $out "\nsign-off view, worst setup endpoints"
dict for {pin slack} [dict get $::views signoff setup] {
  puts $out [format "%8.3f %s" $slack $pin]
}
close $out
puts [exec cat $::env(AMC_GAP_REPORT)]
