# Wires of lec_core against a base database

source flow/common/kit.tcl
source eco/procs.tcl

proc fail {reason} {
  puts "wire_compare: FAIL $reason"
  exit 1
}

# Read both databases
foreach file [list $::env(COMPARE_ODB) $::env(COMPARE_BASE)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}
read_db $::env(COMPARE_ODB)
set block [ord::get_db_block]
set base [odb::dbDatabase_create]
odb::read_db $base $::env(COMPARE_BASE)
puts "wire_compare: $::env(COMPARE_ODB) against $::env(COMPARE_BASE)"

# Take one more net's wires off, to show that the comparison fails
if {[info exists ::env(COMPARE_REMOVE)]} {
  set net [find_net $::env(COMPARE_REMOVE)]
  odb::dbWire_destroy [$net getWire]
  puts "wire_compare: wires of [$net getName] taken off"
}

# Compare every signal net's wires
set rerouted [rerouted_nets $block [[$base getChip] getBlock] {}]
set clocks {}
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    lappend clocks $name
  }
}
puts "wire_compare: [llength $rerouted] of [llength [$block getNets]] nets rerouted: $rerouted"
puts "wire_compare: [llength $clocks] clock nets rerouted: $clocks"
if {[llength $rerouted] > $::env(COMPARE_MAX)} {
  fail "[llength $rerouted] nets rerouted, more than $::env(COMPARE_MAX)"
}
set clocks_max [expr {[info exists ::env(COMPARE_CLOCKS)] ? $::env(COMPARE_CLOCKS) : 0}]
if {[llength $clocks] > $clocks_max} {
  fail "[llength $clocks] clock nets rerouted, more than $clocks_max"
}
puts "wire_compare: PASS"
