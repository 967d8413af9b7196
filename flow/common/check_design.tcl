# Constraint, macro and supply checks of a stage database
source flow/common/kit.tcl
# Read the level's settings where the flow names them, for its own macros
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
}
set odb $::env(FLOW_ODB)
set sdc $::env(FLOW_SDC)
set failures 0

# Report one result
proc verdict {name problems} {
  global failures
  if {[llength $problems] > 0} {
    puts "check_design: FAIL $name ([llength $problems]): [lrange $problems 0 9]"
    incr failures
  } else {
    puts "check_design: ok   $name"
  }
}

open_stage $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check_design: $odb with $sdc"

# Read the constraints
# Every warning or error while reading means a name that matches nothing or a command that was dropped.
set ::clock_tree_built 0
tee -variable sdc_log -quiet [list read_sdc $sdc]
set problems {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR) STA} $line]} {
    lappend problems $line
  }
}
verdict "constraints match the netlist" $problems

# Find unconstrained endpoints
tee -variable setup_log -quiet {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks}
set problems {}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    lappend problems [string trim $line]
  }
}
verdict "every endpoint constrained" $problems

# Check the macros
set problems {}
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  lappend macros $inst
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend problems "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name is outside the core"
  }
  if {[$box xMin] % 5 || [$box yMin] % 5} {
    lappend problems "$name is off the manufacturing grid"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set a [[lindex $macros $i] getBBox]
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend problems "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
verdict "macros legal" $problems

# Check the supply connections
set problems {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $type} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict "every supply pin on its net" $problems
set problems {}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend problems "$net: $message"
  }
}
verdict "supply nets connected" $problems

if {$failures} {
  puts "check_design: FAIL, $failures checks failed"
  exit 1
}
puts "check_design: PASS"
