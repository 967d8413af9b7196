# Spare groups of lec_core

source flow/common/kit.tcl
set settings {flow/lec_core/settings.tcl eco/spares_settings.tcl}
if {[info exists ::env(SPARES_SETTINGS)]} {
  set settings $::env(SPARES_SETTINGS)
}
foreach file $settings {
  source $file
}

proc fail {reason} {
  puts "spare_check: FAIL $reason"
  exit 1
}

set odb $::env(SPARES_ODB)
if {![file readable $odb]} {
  fail "$odb is missing"
}
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Find the groups
# Groups on a grid per region are named by their settings. Groups that the flow placed where the logic needs them
# are numbered from 0 in one region, core, and a number missing below the highest is a group missing.
if {[llength [info procs spare_points]]} {
  set points [spare_points $floorplan(halo)]
  puts "spare_check: [llength $points] grid points in $odb"
} else {
  set highest -1
  foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> number]} {
      set highest [expr {max($highest, $number)}]
    }
  }
  set points {}
  for {set number 0} {$number <= $highest} {incr number} {
    lappend points [list spare_$number core]
  }
  set spares(grid) [list [list core [llength $points] 1]]
  puts "spare_check: [llength $points] numbered groups in $odb"
}

# Remove one region's or one numbered group's cells, to show that the check fails
if {[info exists ::env(SPARES_REMOVE)]} {
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match spare_$::env(SPARES_REMOVE)_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          [$iterm getNet] setDoNotTouch 0
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set removed_from [expr {[llength [info procs spare_points]] ? "region" : "group"}]
  puts "spare_check: removed $removed cells of $removed_from $::env(SPARES_REMOVE) from the copy in memory"
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_wired {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Check each group's cells, ties and flop
# A cell whose output is wired, or whose input has left its tie, has been taken by a change: its group is in use,
# no longer complete, and its other cells count as free inventory.
set problems {}
set complete {}
set per_region {}
set in_use {}
set inventory {}
set used_cells {}
foreach point $points {
  lassign $point name region
  set faults {}
  set members {}
  set used {}
  foreach entry $spares(ties) {
    lassign $entry tie master pin
    set inst [$block findInst ${name}_$tie]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend faults "no $master ${name}_$tie"
      continue
    }
    lappend members $inst
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      lappend faults "${name}_$tie drives nothing"
      continue
    }
    set tie_net($tie) $net
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$loads > $spares(max_fanout)} {
      lappend faults "${name}_$tie drives $loads pins"
    }
  }
  foreach entry $spares(cells) {
    lassign $entry cell master inputs
    set inst [$block findInst ${name}_$cell]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master} {
      lappend faults "no $master ${name}_$cell"
      continue
    }
    lappend members $inst
    set taken [output_wired $inst]
    foreach {pin tie} $inputs {
      set net [[$inst findITerm $pin] getNet]
      if {![info exists tie_net($tie)] || $net ne $tie_net($tie)} {
        set taken 1
      }
    }
    if {$taken} {
      lappend used $cell
      lappend used_cells [list ${name}_$cell $master $region]
    } else {
      dict incr inventory "$region $master"
    }
    foreach pin {CLK RESET_B} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [driver $net] eq ""} {
        lappend faults "${name}_$cell/$pin is not driven"
        continue
      }
      set source [[[driver $net] getInst] getMaster]
      if {[string match sg13g2_tie* [$source getName]]} {
        lappend faults "${name}_$cell/$pin is tied"
      }
      set sinks [expr {[llength [$net getITerms]] - 1}]
      if {$sinks > $spares(max_fanout)} {
        lappend faults "${name}_$cell/$pin is on a net of $sinks sinks"
      }
    }
  }
  array unset tie_net
  if {[llength $faults]} {
    lappend problems {*}$faults
    continue
  }
  if {[llength $used]} {
    dict incr in_use $region
    continue
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    lassign [centre_of $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  lappend complete [list $name $region [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  dict incr per_region $region
}

# Read the release before, whose spare cells in use are told from this one's
set base_block ""
if {[info exists ::env(SPARES_BASE)]} {
  set base [odb::dbDatabase_create]
  odb::read_db $base $::env(SPARES_BASE)
  set base_block [[$base getChip] getBlock]
}

proc wired_in {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# List the cells taken and the inventory left
foreach entry $used_cells {
  lassign $entry name master region
  set inst [$block findInst $name]
  lassign [centre_of $inst] x y
  set release ""
  if {$base_block ne ""} {
    set release [expr {[wired_in $base_block $name] ? ", $::env(SPARES_BASE_LABEL)" : ", $::env(SPARES_LABEL)"}]
  }
  puts [format "spare_check: used %s (%s, region %s%s) at %.1f %.1f um" $name $master $region $release \
    [expr {$x / $dbu}] [expr {$y / $dbu}]]
}
dict for {key count} $inventory {
  puts "spare_check: free $key $count"
}

# Count the groups per region
foreach entry $spares(grid) {
  lassign $entry region columns rows
  set count [expr {[dict exists $per_region $region] ? [dict get $per_region $region] : 0}]
  set taken [expr {[dict exists $in_use $region] ? [dict get $in_use $region] : 0}]
  set planned [expr {$columns * $rows}]
  puts "spare_check: region $region has $count complete groups and $taken in use of $planned planned"
  if {$count + $taken != $planned} {
    lappend problems "region $region has $count complete groups, not $planned"
  }
}
if {[llength $complete] == 0} {
  foreach problem [lrange $problems 0 19] {
    puts "spare_check: $problem"
  }
  fail "no complete group"
}

# Measure each logic cell's distance to the nearest complete group
set worst {}
set far 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  lassign [centre_of $inst] x y
  set nearest 1e30
  set region ""
  foreach group $complete {
    set distance [expr {abs($x - [lindex $group 2]) + abs($y - [lindex $group 3])}]
    if {$distance < $nearest} {
      set nearest $distance
      set region [lindex $group 1]
    }
  }
  set nearest [expr {$nearest / $dbu}]
  incr cells
  if {![dict exists $worst $region] || $nearest > [lindex [dict get $worst $region] 0]} {
    dict set worst $region [list $nearest [$inst getName]]
  }
  if {$nearest > $spares(reach)} {
    incr far
  }
}
dict for {region entry} $worst {
  puts [format "spare_check: cells nearest region %s lie at most %.1f um from a group (%s)" $region {*}$entry]
}
puts [format "spare_check: %d logic cells, %d farther than %.0f um from a complete group" $cells $far $spares(reach)]
# The rule binds the base as release 1.2 built it. Once a change has taken cells of some groups, the reach of the
# groups still complete is reported for the next change, and not failed, since spending spares is their purpose.
if {$far && [dict size $in_use] == 0} {
  lappend problems "$far logic cells lie farther than $spares(reach) um from a complete group"
} elseif {$far} {
  puts "spare_check: with [llength $used_cells] spare cells in use, $far logic cells lie farther than $spares(reach) um\
    from a complete group (reported, not failed)"
}

foreach problem [lrange $problems 0 19] {
  puts "spare_check: $problem"
}
if {[llength $problems]} {
  fail "[llength $problems] problems"
}
puts "spare_check: PASS"
