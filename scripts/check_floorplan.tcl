# Floorplan and scan check of a placed database
source flow/common/kit.tcl

# Choose the settings
# Without CHECK_SETTINGS, a level that the flow names by FLOW_DESIGN is checked with its check settings where it
# has them, else with its flow settings.
set settings flow/lec_core/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)]} {
  set settings $::env(CHECK_SETTINGS)
} elseif {[info exists ::env(FLOW_DESIGN)]} {
  set settings flow/$::env(FLOW_DESIGN)/settings.tcl
  if {[file exists flow/$::env(FLOW_DESIGN)/check_settings.tcl]} {
    set settings flow/$::env(FLOW_DESIGN)/check_settings.tcl
  }
}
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
# A plan may also name a state macro, which lies across the middle of the core.
set halo [expr {round($floorplan(halo) * $dbu)}]
set keepouts {}
set problems {}
set entries $floorplan(macros)
if {[info exists floorplan(state)]} {
  lappend entries [list {*}$floorplan(state) middle state]
}
foreach entry $entries {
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
  if {[string is integer -strict $row] || $row eq "state"} continue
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

# Check the macros of an edge plan
# Each edge's macros are numbered from the corner that the first one is flush with, going clockwise. The east
# column may stand in from its edge by up to one strap pitch, to put a supply strap over its periphery band.
set site [[[lindex [$block getRows] 0] getSite] getWidth]
set step [expr {[info exists pdn(strap_pitch)] ? round($pdn(strap_pitch) * $dbu) : $site}]
foreach edge {north east south west} {
  for {set slot 0} {[info exists placed($edge,$slot)]} {incr slot} {
    set inst $placed($edge,$slot)
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems [format "[$inst getName] reaches outside the core, to (%.2f, %.2f) (%.2f, %.2f) um" \
        {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]]
      continue
    }
    switch $edge {
      north { set on_edge [expr {[$box yMax] == [$core yMax]}] }
      east { set on_edge [expr {[$core xMax] - [$box xMax] < $step}] }
      south { set on_edge [expr {[$box yMin] == [$core yMin]}] }
      west { set on_edge [expr {[$box xMin] == [$core xMin]}] }
    }
    if {!$on_edge} {
      lappend problems "[$inst getName] is not on the $edge edge"
    }
    if {$slot == 0} {
      switch $edge {
        north { set in_place [expr {[$box xMin] == [$core xMin]}] }
        east { set in_place [expr {[$box yMax] == [$core yMax]}] }
        south { set in_place [expr {[$core xMax] - [$box xMax] < $site}] }
        west { set in_place [expr {[$box yMin] == [$core yMin]}] }
      }
    } else {
      set before [$placed($edge,[expr {$slot - 1}]) getBBox]
      switch $edge {
        north { set in_place [expr {[$box xMin] >= [$before xMax]}] }
        east { set in_place [expr {[$box yMax] <= [$before yMin]}] }
        south { set in_place [expr {[$box xMax] <= [$before xMin]}] }
        west { set in_place [expr {[$box yMin] >= [$before yMax]}] }
      }
    }
    if {!$in_place} {
      lappend problems "[$inst getName] is not in place $slot of the $edge edge"
    }
  }
}

# Check the state macro
# It covers the middle of the core, with its halo clear of every other macro's halo.
if {[info exists placed(middle,state)]} {
  set inst $placed(middle,state)
  set box [$inst getBBox]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  if {[$box xMin] > $middle_x || [$box xMax] < $middle_x || [$box yMin] > $middle_y || [$box yMax] < $middle_y} {
    lappend problems "[$inst getName] does not cover the middle of the core"
  }
  foreach other [dict values [array get placed]] {
    if {$other eq $inst} continue
    set near [$other getBBox]
    if {[$box xMin] - $halo < [$near xMax] + $halo && [$near xMin] - $halo < [$box xMax] + $halo &&
        [$box yMin] - $halo < [$near yMax] + $halo && [$near yMin] - $halo < [$box yMax] + $halo} {
      lappend problems "the halo of [$inst getName] meets that of [$other getName]"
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
# The allowance stands for the tree, hold and repair cells, so buffers that the flow has already added (any cell
# whose leaf name is not Yosys's _N_ and that is a buffer, inverter or delay cell) count once, without it.
set cell_area 0.0
set added_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set leaf [lindex [split [$inst getName] /] end]
  if {![string match _* $leaf] && [regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
    set added_area [expr {$added_area + $area}]
  }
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
set projected [expr {(($cell_area - $added_area) * (1.0 + $floorplan(allowance)) + $added_area) / $free_area}]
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
# A chain may pass buffers and delay cells that repair has put on a flop's output, and a lockup latch where it
# changes clock tree.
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
  set next {}
  foreach reached [through_buffers $net] {
    foreach iterm [$reached getITerms] {
      set pin [[$iterm getMTerm] getName]
      set master [[[$iterm getInst] getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* $master])} {
        lappend next [$iterm getInst]
      }
    }
  }
  return $next
}
proc chain_end {net} {
  foreach reached [through_buffers $net] {
    if {[llength [$reached getBTerms]]} {
      return $reached
    }
  }
  return $net
}

# Trace a clock pin back to its clock mux through buffers, inverters and clock gates
proc clock_of {iterm} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    switch -regexp -- [[$inst getMaster] getName] {
      {^sg13g2_inv} {
        incr inversions
        set iterm [$inst findITerm A]
      }
      {^sg13g2_(buf|dlygate)} {
        set iterm [$inst findITerm A]
      }
      {^sg13g2_s?lgcp} {
        set iterm [$inst findITerm CLK]
      }
      {^sg13g2_mux2} {
        set tree [string map {\\ ""} [$inst getName]]
        regexp {u_clkmux_([A-Za-z0-9]+)} $tree -> tree
        return [list $tree [expr {$inversions % 2 ? "falling" : "rising"}]]
      }
      default break
    }
  }
  return {}
}

set problems {}
set end_problems {}
set edge_problems {}
set lockup_problems {}
set lengths {}
set lockup_total 0
for {set chain 0} {$chain < 6} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend problems "scan_in\[$chain\] is missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set previous ""
  set lockup ""
  set seen_rising 0
  set last ""
  while {$length < 100000} {
    set next [chain_step $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      lappend problems "chain $chain forks after $length flops"
      break
    }
    set inst [lindex $next 0]
    set name [string map {\\ ""} [$inst getName]]
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
      set clock [clock_of [$inst findITerm GATE_N]]
      if {$previous eq "" || $lockup ne ""} {
        lappend lockup_problems "$name stands where no flop launches into it"
      } elseif {[lindex $clock 0] ne [lindex $previous_clock 0]} {
        lappend lockup_problems "$name is not gated by the clock of [lindex $previous_clock 0]"
      }
      set lockup $name
      incr lockup_total
      set net [[$inst findITerm Q] getNet]
      if {$net eq "NULL"} break
      continue
    }
    if {[info exists visited($inst)]} {
      lappend problems "chain $chain meets $name a second time"
      break
    }
    set visited($inst) $chain
    incr length
    set clock [clock_of [$inst findITerm CLK]]
    if {$clock eq ""} {
      lappend edge_problems "the clock of $name leads to no clock mux"
    }
    lassign $clock tree edge
    if {$edge eq "rising"} {
      set seen_rising 1
    } elseif {$seen_rising} {
      lappend edge_problems "chain $chain has the falling-edge $name after a rising one"
    }
    if {$previous ne "" && $tree ne [lindex $previous_clock 0]} {
      set from "[lindex $previous_clock 0] [lindex $previous_clock 1]"
      if {$edge eq "falling"} {
        lappend lockup_problems "chain $chain passes from $from to the falling-edge $name"
      } elseif {[lindex $previous_clock 1] eq "rising" && $lockup eq ""} {
        lappend lockup_problems "chain $chain passes from $from to $tree at $name without a lockup latch"
      }
    }
    set previous $inst
    set previous_clock $clock
    set lockup ""
    set last $name
    set net [[$inst findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$lockup ne ""} {
    lappend lockup_problems "chain $chain ends on the latch $lockup"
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

  # Check the last flop
  # A synchronizer's first stage keeps the name stage1_q_reg of lec_sync and lec_reset_sync.
  if {[string match *stage1_q_reg $last]} {
    lappend end_problems "chain $chain ends on the synchronizer first stage $last"
  }
  lappend lengths $length
}
# Count the scan flops, and hold the spares off the chains with their scan enable tied low
set scan_flops 0
set spare_flops 0
set off_chain [expr {[info exists floorplan(off_chain)] ? $floorplan(off_chain) : ""}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
    set name [string map {\\ ""} [$inst getName]]
    if {$off_chain ne "" && [string match $off_chain $name]} {
      incr spare_flops
      set enable [[$inst findITerm SCE] getNet]
      set driver [expr {$enable eq "NULL" ? "NULL" : [$enable getFirstOutput]}]
      if {[info exists visited($inst)]} {
        lappend problems "the spare $name is on chain $visited($inst)"
      } elseif {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sg13g2_tielo"} {
        lappend problems "the spare $name has its scan enable not on a tie-low cell"
      }
      continue
    }
    incr scan_flops
    if {![info exists visited($inst)]} {
      lappend problems "$name is in no chain"
    }
  }
}
if {$off_chain ne ""} {
  puts "check_floorplan: $spare_flops spare flip-flops off the chains"
  if {$spare_flops == 0} {
    lappend problems "no spare flip-flop matches $off_chain"
  }
}
puts "check_floorplan: chain lengths $lengths, $scan_flops scan flip-flops, $lockup_total lockup latches"
if {[llength $lengths] == 6} {
  if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend problems "the chain lengths differ by more than one flop"
  }
}
if {$scan_flops == 0} {
  lappend problems "no scan flip-flops"
}
verdict "six scan chains of equal length" $problems
verdict "chain ends off synchronizer first stages" $end_problems
verdict "falling-edge flops ahead of rising ones" $edge_problems
verdict "lockup latch at each clock tree change" $lockup_problems

if {$failures} {
  puts "check_floorplan: FAIL ($failures checks)"
  exit 1
}
puts "check_floorplan: PASS"
