# lec_core repair on the routed database
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)
set round $::env(ECO_ROUND)
set mode $::env(ECO_MODE)
set ::clock_tree_built 1
set eco(max_fanout) 8
set eco(setup_margin) 0.05
set eco(hold_margin) 0.05
set eco(diode) sg13g2_antennanp
set eco(neighbour_reach) 2.0
set eco(route_attempts) 3
set eco(antenna_passes) 3
set eco(electrical_margin) 10
set eco(clock_slew) 0.15
set eco(split_buffer) sg13g2_buf_8
set eco(fanout_buffer) sg13g2_buf_4
set ::eco_split_count 0

# Record every cell's place and size
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $states
}

# List the gate pins that break an antenna rule, with their nets
proc antenna_pins {report_file} {
  check_antennas -report_file $report_file
  set pins {}
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {[regexp {^Net: (\S+)} $line -> net_name]} {
      set pin_name ""
    } elseif {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
    } elseif {[string match *VIOLATED* $line] && $pin_name ne ""} {
      dict set pins $pin_name $net_name
    }
  }
  close $report
  return $pins
}

# Put a diode beside each listed gate pin
proc place_diodes {pins prefix} {
  global eco
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $eco(diode)]
  set count 0
  dict for {pin_name net_name} $pins {
    set net [$block findNet $net_name]
    set iterm [$block findITerm $pin_name]
    if {$net eq "NULL" || $iterm eq "NULL" || [$iterm getNet] ne $net} continue
    set box [$iterm getBBox]
    set diode [odb::dbInst_create $block $master ${prefix}_$count]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $kept
    incr count
  }
  return $count
}

# Upsize the drivers of the nets that break a slew or capacitance limit on the extracted wires
# repair_design judges a routed net by its estimate from placement, which lies below the extraction on nets that
# the router took round the SRAMs, so it leaves these alone. Each driver takes at once the smallest drive strength
# of its cell that covers the worst ratio of value to limit on its net with the electrical margin, at least the
# next one; a net whose driver is already the strongest gets a buffer among its loads. A step of one size a round
# left a buffer that the last round had added at a third of the capacitance it needed.
proc upsize_drivers {report_file} {
  global kit eco
  set block [ord::get_db_block]
  set db [ord::get_db]
  sta::redirect_file_begin $report_file
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
  set drivers {}
  set ratios {}
  set report [open $report_file]
  foreach line [split [read $report] \n] {
    if {![regexp {^(\S+)/([^/\s]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name \
      limit value]} continue
    # The report gives plain names, while odb keeps the brackets of instance names escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      flow_error "$inst_name of the electrical report is not in the database"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set driver_name [[$driver getInst] getName]
    dict set drivers $driver_name [$driver getInst]
    set ratio [expr {$limit > 0 ? $value / $limit : 2.0}]
    if {![dict exists $ratios $driver_name] || $ratio > [dict get $ratios $driver_name]} {
      dict set ratios $driver_name $ratio
    }
  }
  close $report
  set count 0
  set split 0
  dict for {name inst} $drivers {
    if {![regexp {^(.*)_([0-9]+)$} [[$inst getMaster] getName] -> base size]} continue
    set target [expr {$size * [dict get $ratios $name] * (1.0 + $eco(electrical_margin) / 100.0)}]
    set chosen ""
    foreach larger {2 4 8 16} {
      set master ${base}_$larger
      if {$larger <= $size || $master in $kit(dont_use) || [$db findMaster $master] eq "NULL"} continue
      set chosen $master
      if {$larger >= $target} break
    }
    set upsized 0
    if {$chosen ne ""} {
      puts "flow: $name [[$inst getMaster] getName] to $chosen, [format %.2f [dict get $ratios $name]] of its limit"
      replace_cell $name $chosen
      set upsized 1
      incr count
    }
    if {$upsized} continue

    # Split the net of a driver at its largest size with a buffer among its loads
    set net [[$inst getFirstOutput] getNet]
    if {[$net isDoNotTouch]} continue
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr loads
    }
    if {$loads == 0} continue
    set dbu [$block getDbUnitsPerMicron]
    set buffer_name eco_${::round}_split_[incr ::eco_split_count]
    insert_buffer -buffer_cell $eco(split_buffer) -net [$net getName] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [expr {$sum_x / $loads / $dbu}] [expr {$sum_y / $loads / $dbu}]]
    incr split
  }
  puts "flow: $split nets split among their loads"
  return $count
}

# Split the loads of nets over the fanout limit
# Antenna diodes count as loads, so a diode on a long net can take it one over the limit. The resizer's own fanout
# repair then adds its weakest buffer with no wire estimate, and that buffer broke the slew and capacitance limits
# once routed. The half of the loads that lies nearest the farthest load gets a buffer of its own among them
# instead, and the diodes stay on the driver's net.
proc split_fanout {report_file} {
  global eco
  set block [ord::get_db_block]
  sta::redirect_file_begin $report_file
  report_check_types -max_fanout -violators
  sta::redirect_file_end
  set report [open $report_file]
  set lines [split [read $report] \n]
  close $report
  set count 0
  foreach line $lines {
    if {![regexp {^(\S+)/([^/\s]+)\s+[0-9]+\s+[0-9]+\s+\(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      flow_error "$inst_name of the fanout report is not in the database"
    }
    set driver [$inst findITerm $pin_name]
    if {$driver eq "NULL" || [$driver getNet] eq "NULL" || [[$driver getNet] isDoNotTouch]} continue
    lassign [$driver getAvgXY] found driver_x driver_y

    # Find the load farthest from the driver
    set loads {}
    set farthest ""
    set reach -1
    foreach iterm [[$driver getNet] getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq $eco(diode)} continue
      lassign [$iterm getAvgXY] found x y
      lappend loads [list $iterm $x $y]
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $reach} {
        set reach $distance
        set farthest [list $x $y]
      }
    }
    if {[llength $loads] < 2} continue

    # Move the half nearest it behind a buffer at their centre
    lassign $farthest far_x far_y
    set ordered {}
    foreach load $loads {
      lassign $load iterm x y
      lappend ordered [list [expr {abs($x - $far_x) + abs($y - $far_y)}] $iterm $x $y]
    }
    set group [lrange [lsort -real -index 0 $ordered] 0 [expr {([llength $loads] + 1) / 2 - 1}]]
    set pins {}
    set sum_x 0.0
    set sum_y 0.0
    foreach load $group {
      lassign $load distance iterm x y
      lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set buffer_name eco_${::round}_fanout_[incr ::eco_split_count]
    insert_buffer -buffer_cell $eco(fanout_buffer) -load_pins $pins -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [expr {$sum_x / [llength $group] / $dbu}] \
      [expr {$sum_y / [llength $group] / $dbu}]]
    incr count
  }
  return $count
}

# Legalize the new and resized cells only, and take the wires off what they touch
# A new or moved cell can cover the access points of its neighbours' pins, so the router has to reach those
# again too (DRT-1231 otherwise).
proc free_changes {before extra_nets} {
  global eco
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
  check_placement -verbose

  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed $inst
  }
  set bucket [expr {round(20.0 * $dbu)}]
  set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend buckets [expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}] $inst
  }
  set reach [expr {round($eco(neighbour_reach) * $dbu)}]
  set touched_insts {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    dict set touched_insts [$inst getName] $inst
    for {set column [expr {$x1 / $bucket - 1}]} {$column <= $x2 / $bucket} {incr column} {
      for {set row [expr {$y1 / $bucket - 1}]} {$row <= $y2 / $bucket} {incr row} {
        if {![dict exists $buckets $column,$row]} continue
        foreach neighbour [dict get $buckets $column,$row] {
          set other [$neighbour getBBox]
          if {[$other xMax] >= $x1 && [$other xMin] <= $x2 && [$other yMax] >= $y1 && [$other yMin] <= $y2} {
            dict set touched_insts [$neighbour getName] $neighbour
          }
        }
      }
    }
  }

  set touched {}
  dict for {name inst} $touched_insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net_name $extra_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      dict set touched $net_name $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "flow: [llength $changed] cells changed, [dict size $touched_insts] with their neighbours,\
    [dict size $touched] nets to route again"
}

# Route the changes
# The repair cells add to the few gcells that are one track over, so the incremental route is allowed to end with
# them, as the first global route was. A pin that still has no access point names its cell in DRT-1231, and that
# cell's nets lose their wires too before the next try.
proc route_changes {report_name} {
  global eco route build
  set block [ord::get_db_block]
  global_route -end_incremental -congestion_report_file $build/reports/${report_name}_congestion.rpt \
    -allow_congestion
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/${report_name}_route_drc.rpt \
      -droute_end_iter $route(end_iteration) -verbose 1} message]} {
      return
    }
    puts "flow: detailed route stopped: $message"
    if {$attempt >= $eco(route_attempts) || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      flow_error "detailed route failed after $attempt attempts"
    }
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "flow: wires of [$inst getName] taken off, routing again"
  }
}

# Read all three corners and the round's mode
# The SRAMs' pins have a lower slew limit at the typical corner than at the others, so it is repaired too. Shift
# paths are disabled in func by case analysis, so a round in shift repairs their setup and hold.
set kit(corners) {slow typ fast}
open_stage $::env(ECO_INPUT) constraints/lec_core_$mode.sdc
set_dont_use $kit(dont_use)
set block [ord::get_db_block]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)

# Read the routed wires' parasitics
# They come from the extraction session that runs before each round, with the slow and fast corners scaled as
# sign-off scales them.
read_spef -corner typ $::env(ECO_SPEF)
foreach corner {slow fast} {
  read_spef -corner $corner [file rootname $::env(ECO_SPEF)]_$corner.spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# Count what is left to repair
# A closing round names the fewest misses that an earlier stage left, and stops without a change when this stage
# has none or no fewer.
set left [dict create slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
  fanout [sta::max_fanout_violation_count] setup [sta::endpoint_violation_count max] \
  hold [sta::endpoint_violation_count min]]
set total [tcl::mathop::+ {*}[dict values $left]]
puts "flow: left before round $round: $left, $total in all"
if {[info exists ::env(ECO_LEFT)]} {
  set file [open $::env(ECO_LEFT) w]
  puts $file $total
  close $file
}
if {[info exists ::env(ECO_FEWEST)] && ($total == 0 || $total >= $::env(ECO_FEWEST))} {
  puts "flow: round $round stops, [expr {$total == 0 ? "nothing left" : "no gain on $::env(ECO_FEWEST)"}]"
  exit
}

# Find the antenna breaks before the repair
set before [cell_states]
set antennas [antenna_pins $build/reports/eco_${round}_antennas_before.rpt]
puts "flow: [dict size $antennas] gate pins break an antenna rule"
global_route -start_incremental

# Split clock nets over the fanout limit
split_clock_fanout $eco(max_fanout) $cts(balance_buffer) eco_${round}_split

# Buffer clock pins with slow edges
# A register at the far end of a long tree net gets a buffer of its own beside it. The threshold is taken over
# all corners and lies about 20% above the typical corner's slew.
set dbu [$block getDbUnitsPerMicron]
set clock_buffers 0
foreach pin [sta::all_registers -clock_pins] {
  if {[get_property $pin slew_max_rise] <= $eco(clock_slew)} continue
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  set name eco_${round}_clock_$clock_buffers
  insert_buffer -buffer_cell $cts(balance_buffer) -load_pins [list [get_full_name $pin]] -buffer_name $name \
    -net_name ${name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4.0}]]
  incr clock_buffers
}
puts "flow: $clock_buffers clock pins buffered"

# Repair slew, capacitance, setup and hold
# The changed nets have no parasitics until they are routed, so slew and capacitance are repaired with a margin.
puts "flow: [upsize_drivers $build/reports/eco_${round}_electrical.rpt] drivers upsized"
puts "flow: [split_fanout $build/reports/eco_${round}_fanout.rpt] nets split at the fanout limit"
repair_design -slew_margin $eco(electrical_margin) -cap_margin $eco(electrical_margin)
# Buffers are never taken out, since the tree's balance buffers would go with them.
repair_timing -setup -setup_margin $eco(setup_margin) -repair_tns 100 -skip_last_gasp -skip_buffer_removal
repair_timing -hold -hold_margin $eco(hold_margin)

# Place the diodes and route the changes
puts "flow: [place_diodes $antennas eco_${round}_diode] antenna diodes"
free_changes $before [lsort -unique [dict values $antennas]]
route_changes eco_$round

# Mend the antenna breaks that the new routes made
# Diodes add no long wire, so a few passes of diodes alone settle them.
for {set pass 1} {$pass <= $eco(antenna_passes)} {incr pass} {
  set antennas [antenna_pins $build/reports/eco_${round}_${pass}_antennas.rpt]
  puts "flow: pass $pass, [dict size $antennas] gate pins break an antenna rule"
  if {[dict size $antennas] == 0} {
    break
  }
  set before [cell_states]
  global_route -start_incremental
  puts "flow: [place_diodes $antennas eco_${round}_${pass}_diode] antenna diodes"
  free_changes $before [lsort -unique [dict values $antennas]]
  route_changes eco_${round}_$pass
}
antenna_pins $build/reports/eco_${round}_antennas.rpt
save_stage $::env(ECO_OUTPUT)
