# Floorplan and scan check of a placed database
source flow/common/kit.tcl
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/lec_core/settings.tcl"}]
source $settings
set odb $::env(CHECK_ODB)
set failures 0

# Report one result
proc verdict {name problems} {
  global failures
  if {[llength $problems] > 0} {
    puts "check_floorplan: FAIL $name: [lrange $problems 0 9]"
    incr failures
  } else {
    puts "check_floorplan: ok   $name"
  }
}

puts "check_floorplan: reading $odb with $settings"
if {![file exists $odb]} {
  puts "check_floorplan: FAIL $odb does not exist"
  exit 1
}
read_db $odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Find the macros and their keep-outs
set halo [expr {round($floorplan(halo) * $dbu)}]
set keepouts {}
set problems {}
foreach entry $floorplan(macros) {
  lassign $entry pattern orient column row
  set found [find_macro $pattern]
  if {[llength $found] != 1} {
    lappend problems "$pattern matches [llength $found] macros"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] \
    [expr {max([$core xMin], [$box xMin] - $halo)}] [expr {max([$core yMin], [$box yMin] - $halo)}] \
    [expr {min([$core xMax], [$box xMax] + $halo)}] [expr {min([$core yMax], [$box yMax] + $halo)}]]
  set placed($column,$row) $inst
  if {[$inst getOrient] ne $orient} {
    lappend problems "[$inst getName] is [$inst getOrient], planned $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend problems "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  switch $row {
    top { set on_row [expr {[$box yMax] == [$core yMax]}] }
    bottom { set on_row [expr {[$box yMin] == [$core yMin]}] }
    middle { set on_row [expr {[$box yMin] > [$core yMin] && [$box yMax] < [$core yMax]}] }
  }
  if {!$on_row} {
    lappend problems "[$inst getName] is not in the $row row"
  }
  if {$column eq "west" && [$box xMin] != [$core xMin]} {
    lappend problems "[$inst getName] is not on the west edge"
  }
  if {$column ne "west" && [$box xMin] - [$core xMin] < ([$core xMax] - [$core xMin]) / 4} {
    lappend problems "[$inst getName] is not in the east part"
  }
}
foreach row {top middle bottom} {
  if {[info exists placed(a,$row)] && [info exists placed(b,$row)]} {
    if {[[$placed(a,$row) getBBox] xMax] >= [[$placed(b,$row) getBBox] xMin]} {
      lappend problems "column a is not west of column b in the $row row"
    }
  }
}
verdict "macros at their planned orientation and side" $problems

# Check the keep-outs
set problems {}
foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x1 && [$box yMin] <= $y1 && [$box xMax] >= $x2 && [$box yMax] >= $y2} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend problems "$name has no placement blockage over its halo"
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} {
        lappend problems "[$inst getName] lies in the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  lappend problems "and [expr {$intruders - 5}] more cells"
}
verdict "keep-outs present and empty" $problems

# Measure the utilization
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cells
}
set rects {}
foreach keepout $keepouts {
  lassign $keepout name x1 y1 x2 y2
  lappend rects [list [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]
}
set core_area [expr {([$core dx] / double($dbu)) * ([$core dy] / double($dbu))}]
set free_area [expr {$core_area - [union_area $rects]}]
set utilization [expr {$cell_area / $free_area}]
set projected [expr {$utilization * (1.0 + $floorplan(allowance))}]
puts [format "check_floorplan: %d cells, %.0f um2 in %.0f um2 of free core: %.1f%% now, %.1f%% with the %.0f%% allowance" \
  $cells $cell_area $free_area [expr {100 * $utilization}] [expr {100 * $projected}] [expr {100 * $floorplan(allowance)}]]
set problems {}
if {abs($projected - $floorplan(utilization)) > $floorplan(tolerance)} {
  lappend problems [format "%.1f%% against %.0f%% +- %.0f" [expr {100 * $projected}] \
    [expr {100 * $floorplan(utilization)}] [expr {100 * $floorplan(tolerance)}]]
}
if {abs([$die dx] - [$die dy]) > 2 * 0.48 * $dbu} {
  lappend problems "the die is not square"
}
verdict "utilization within the target" $problems

# Check the pins
set problems {}
set planned {}
foreach group {north south east_upper east_lower west} {
  set side [lindex [split $group _] 0]
  set layer [dict get $pins($group) layer]
  foreach port [dict get $pins($group) ports] {
    dict set planned $port [list $side $layer]
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $planned $name]} {
    lappend problems "$name has no planned side"
    continue
  }
  lassign [dict get $planned $name] side layer
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set on_layer [[$box getTechLayer] getName]
      if {$on_layer ni $pins(layers) || $on_layer ne $layer} {
        lappend problems "$name is on $on_layer, planned $layer"
      }
      switch $side {
        north { set edge [expr {[$box yMax] == [$die yMax]}] }
        south { set edge [expr {[$box yMin] == [$die yMin]}] }
        east { set edge [expr {[$box xMax] == [$die xMax]}] }
        west { set edge [expr {[$box xMin] == [$die xMin]}] }
      }
      if {!$edge} {
        lappend problems "$name is not on the $side edge"
      }
    }
  }
}
verdict "pins on their planned side and layer" $problems

# Check the routing layers
set problems {}
set top [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
if {$route(max_layer) ne "Metal5"} {
  lappend problems "the settings route signals up to $route(max_layer)"
}
if {$top ne "Metal5"} {
  lappend problems "the database routes signals up to $top"
}
verdict "signal routing up to Metal5" $problems

# Trace the scan chains
# A chain may pass buffers and delay cells that repair has put on a flop's output.
proc through_buffers {net} {
  set nets [list $net]
  set found {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc chain_step {net} {
  foreach reached [through_buffers $net] {
    foreach iterm [$reached getITerms] {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [$iterm getInst]
      }
    }
  }
  return ""
}
proc chain_end {net} {
  foreach reached [through_buffers $net] {
    if {[llength [$reached getBTerms]]} {
      return $reached
    }
  }
  return $net
}
set problems {}
set lengths {}
for {set chain 0} {$chain < 6} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  while {$length < 100000} {
    set next [chain_step $net]
    if {$next eq ""} break
    incr length
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  set net [chain_end $net]
  set ends {}
  if {$net ne "NULL"} {
    foreach end [$net getBTerms] {
      lappend ends [$end getName]
    }
  }
  if {"scan_out\[$chain\]" ni $ends} {
    lappend problems "chain $chain from scan_in\[$chain\] ends after $length flops at '$ends'"
  }
  lappend lengths $length
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
puts "check_floorplan: chain lengths $lengths, $scan_flops scan flip-flops"
if {[llength $lengths] == 6} {
  if {[tcl::mathop::+ {*}$lengths] != $scan_flops} {
    lappend problems "the chains hold [tcl::mathop::+ {*}$lengths] of $scan_flops scan flip-flops"
  }
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1 + $scan_flops / 60} {
    lappend problems "the chain lengths differ by more than 10%"
  }
}
verdict "six scan chains" $problems

if {$failures} {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
