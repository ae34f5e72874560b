# PIN CHECK
# Compares the database's signal pin shapes (layer and box) with a pin summary of a hand-off LEF
# (scripts/lef_pins.py): the shapes of release 1.2 must stay. Power pins and the outline are
# compared on the hand-off LEF itself (make lef-pins). Input: AMC_CHECK_DB, AMC_PINS (the summary).
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

foreach name {AMC_CHECK_DB AMC_PINS} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    puts "FAIL: no file at $name"
    puts "check_pins: 1 failures"
    exit 1
  }
}
set expected [dict create]
set stream [open $::env(AMC_PINS)]
set number 0
foreach line [split [read $stream] "\n"] {
  incr number
  if {$line eq "" || [string match "#*" $line] || [string match "size *" $line]} {
    continue
  }
  if {[llength $line] != 9 || [lindex $line 0] ne "pin"} {
    fail "$::env(AMC_PINS):$number: unparsed line: $line"
    continue
  }
  lassign $line kind name direction use layer x0 y0 x1 y1
  if {$use in {POWER GROUND}} {
    continue
  }
  dict lappend expected $name [format "%s %.3f %.3f %.3f %.3f" $layer $x0 $y0 $x1 $y1]
}
close $stream
if {![dict size $expected]} {
  fail "$::env(AMC_PINS) names no signal pin"
}

read_db $::env(AMC_CHECK_DB)
set block [ord::get_db_block]
set found [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend found $name [format "%s %.3f %.3f %.3f %.3f" [[$box getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
  if {![dict exists $found $name]} {
    dict set found $name {}
  }
}
set differ 0
dict for {name shapes} $expected {
  if {![dict exists $found $name]} {
    fail "pin $name is missing"
    incr differ
  } elseif {[lsort [dict get $found $name]] ne [lsort $shapes]} {
    fail "pin $name at [join [dict get $found $name] {, }], expected $shapes"
    incr differ
  }
}
dict for {name shapes} $found {
  if {![dict exists $expected $name]} {
    fail "pin $name is new"
    incr differ
  }
}
puts "check_pins: [dict size $found] signal pins against [dict size $expected] in $::env(AMC_PINS), $differ differ"
puts "check_pins: $failures failures"
exit [expr {$failures > 0}]
