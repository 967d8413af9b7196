# Standard-cell utilization of lec_core

source flow/common/kit.tcl
set settings [expr {[info exists ::env(UTIL_SETTINGS)] ? $::env(UTIL_SETTINGS) : "flow/lec_core/settings.tcl"}]
source $settings
set script [file normalize [info script]]

proc fail {reason} {
  puts "utilization: FAIL $reason"
  exit 1
}

# Measure one database
# The free core area is counted as the floorplan check counts it: the core less each planned macro and its
# halo, clipped to the core. Fill, decap and tap cells are left out, and antenna diodes count as repair cells.
if {[info exists ::env(UTIL_MEASURE)]} {
  set odb $::env(UTIL_MEASURE)
  if {![file readable $odb]} {
    fail "$odb is missing"
  }
  read_db $odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set halo [expr {round($floorplan(halo) * $dbu)}]
  set rects {}
  set entries $floorplan(macros)
  if {[info exists floorplan(state)]} {
    lappend entries $floorplan(state)
  }
  foreach entry $entries {
    set found [find_macro [lindex $entry 0]]
    if {[llength $found] != 1} {
      fail "[lindex $entry 0] matches [llength $found] macros in $odb"
    }
    set box [[lindex $found 0] getBBox]
    lappend rects [lmap value [list \
      [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
      [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]] \
      {expr {$value / double($dbu)}}]
  }
  set area(CORE) 0.0
  set area(CORE_ANTENNACELL) 0.0
  set area(CORE_SPACER) 0.0
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || ![info exists area($type)]} continue
    set area($type) [expr {$area($type) + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {$type ne "CORE_SPACER"} {
      incr cells
    }
  }
  set core_area [expr {([$core dx] / double($dbu)) * ([$core dy] / double($dbu))}]
  set free [expr {$core_area - [union_area $rects]}]
  set cell_area [expr {$area(CORE) + $area(CORE_ANTENNACELL)}]
  puts [list utilization_result $cells $cell_area $area(CORE_ANTENNACELL) $area(CORE_SPACER) $free]
  exit 0
}

# Databases and target
set placed_odb [expr {[info exists ::env(UTIL_PLACED)] ? $::env(UTIL_PLACED) : "build/lec_core/5_2_detail_place.odb"}]
set final_odb [expr {[info exists ::env(UTIL_FINAL)] ? $::env(UTIL_FINAL) : "build/lec_core/final.odb"}]
set tolerance $floorplan(tolerance)
if {[info exists ::env(UTIL_TOLERANCE)]} {
  if {![string is double -strict $::env(UTIL_TOLERANCE)] || $::env(UTIL_TOLERANCE) > $floorplan(tolerance)} {
    fail "UTIL_TOLERANCE=$::env(UTIL_TOLERANCE) is not a number at most $floorplan(tolerance)"
  }
  set tolerance $::env(UTIL_TOLERANCE)
}
set low [expr {100 * ($floorplan(utilization) - $tolerance)}]
set high [expr {100 * ($floorplan(utilization) + $tolerance)}]
puts [format "utilization: target %.0f%% of the free core area, %.1f to %.1f%%" \
  [expr {100 * $floorplan(utilization)}] $low $high]

# Measure each database in its own session
# The placed database has no scan stitching, tree, hold or antenna cells yet, so its figure is projected with the
# floorplan's allowance for them and is an estimate.
if {[auto_execok openroad] eq ""} {
  fail "openroad is not on the PATH"
}
set failures {}
foreach {stage odb} [list placed $placed_odb final $final_odb] {
  puts "utilization: reading $odb"
  set ::env(UTIL_MEASURE) $odb
  set status [catch {exec openroad -exit -no_init -threads 1 $script 2>@1} output]
  unset ::env(UTIL_MEASURE)
  set result [lsearch -inline [split $output \n] "utilization_result *"]
  if {$status || $result eq ""} {
    set reason [lsearch -inline [split $output \n] "utilization: FAIL *"]
    fail [expr {$reason ne "" ? [string range $reason 18 end] : "no figure from $odb"}]
  }
  lassign $result - cells cell_area antenna fill free
  set measured [expr {100 * $cell_area / $free}]
  if {$stage eq "placed"} {
    set judged [expr {$measured * (1.0 + $floorplan(allowance))}]
    set note [format "%.1f%% with the %.0f%% allowance (estimate)" $judged [expr {100 * $floorplan(allowance)}]]
  } else {
    set judged $measured
    set note [format "%.1f%%" $judged]
  }
  puts [format "utilization: %-6s %d cells, %.0f um2 (antenna %.0f, fill and decap %.0f left out) in %.0f um2: %.1f%%, judged %s" \
    $stage $cells $cell_area $antenna $fill $free $measured $note]
  if {$judged < $low || $judged > $high} {
    lappend failures [format "%s %.1f%% outside %.1f to %.1f%%" $stage $judged $low $high]
  }
}

if {[llength $failures]} {
  fail [join $failures "; "]
}
puts "utilization: PASS"
