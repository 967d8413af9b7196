# lec_core repair round of the release 1.1 ECO
# Release 1.0's round (flow/lec_core/eco.tcl) runs as it stands, but no 1.0 cell may move or go. Its legalization
# goes through the proc below, which locks every 1.0 cell in place first, and a 1.0 cell that the round resized
# keeps its new size only where it covers free sites of its row as it stands. The round's own driver upsizing
# gives a 1.0 driver that has no such room a buffer among its loads instead.

# Find the 1.0 cells that a box of a row overlaps
proc release_overlap {inst box} {
  foreach other [[ord::get_db_block] getInsts] {
    if {$other eq $inst || [odb::dbStringProperty_find $other release_master] eq "NULL"} continue
    set other_box [$other getBBox]
    if {[$other_box xMin] < [lindex $box 2] && [$other_box xMax] > [lindex $box 0] && \
      [$other_box yMin] < [lindex $box 3] && [$other_box yMax] > [lindex $box 1]} {
      return 1
    }
  }
  return 0
}

proc fits_in_place {inst width} {
  set box [$inst getBBox]
  set x2 [expr {[$box xMin] + $width}]
  if {$x2 > [[[ord::get_db_block] getCoreArea] xMax]} {
    return 0
  }
  return [expr {![release_overlap $inst [list [$box xMin] [$box yMin] $x2 [$box yMax]]]}]
}

rename replace_cell resize_cell
proc replace_cell {name master} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [odb::dbStringProperty_find $inst release_master] eq "NULL" ||
    [fits_in_place $inst [[[ord::get_db] findMaster $master] getWidth]]} {
    return [resize_cell $name $master]
  }

  # Buffer the loads of a 1.0 driver with no room
  set net [[$inst getFirstOutput] getNet]
  set dbu [$block getDbUnitsPerMicron]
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
  set buffer_name eco_${::round}_beside_[incr ::eco_split_count]
  insert_buffer -buffer_cell $::eco(split_buffer) -net [$net getName] -buffer_name $buffer_name \
    -net_name ${buffer_name}_net -location [list [expr {$sum_x / $loads / $dbu}] [expr {$sum_y / $loads / $dbu}]]
  puts "flow: $name has no room for $master, so $buffer_name takes its loads"
}

rename detailed_placement legalize_new_cells
proc detailed_placement {args} {
  set block [ord::get_db_block]
  set db [ord::get_db]

  # Find the 1.0 cells
  set release {}
  foreach inst [$block getInsts] {
    set master [odb::dbStringProperty_find $inst release_master]
    if {$master ne "NULL"} {
      lappend release [list $inst [$master getValue]]
    }
  }
  set expected [[odb::dbIntProperty_find $block release_cells] getValue]
  if {[llength $release] != $expected} {
    flow_error "[llength $release] cells of release 1.0 left of $expected"
  }

  # Return a resized 1.0 cell to its master where the new one does not fit
  set kept 0
  set returned 0
  foreach entry $release {
    lassign $entry inst master
    if {[[$inst getMaster] getName] eq $master} continue
    if {[fits_in_place $inst [[$inst getMaster] getWidth]]} {
      incr kept
    } else {
      $inst swapMaster [$db findMaster $master]
      incr returned
    }
  }
  puts "flow: $kept resized 1.0 cells fit in place, $returned returned to their 1.0 size"

  # Legalize the new cells around the 1.0 cells, which keep their placement status
  set statuses {}
  foreach entry $release {
    set inst [lindex $entry 0]
    lappend statuses [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  legalize_new_cells {*}$args
  foreach entry $release status $statuses {
    [lindex $entry 0] setPlacementStatus $status
  }
}

# Buffer the SRAM outputs over their capacitance limit ahead of the resizer's repair
# The resizer judges a routed net by its estimate from placement, which lies below the extraction, and an SRAM
# can't be upsized, so an SRAM output that the extraction puts over its limit gets a buffer beside its pin.
rename repair_design repair_design_estimated
proc repair_design {args} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set report_file $::build/reports/eco_${::round}_macro_outputs.rpt
  sta::redirect_file_begin $report_file
  report_check_types -max_capacitance -violators
  sta::redirect_file_end
  set report [open $report_file]
  set lines [split [read $report] \n]
  close $report
  set count 0
  foreach line $lines {
    if {![regexp {^(\S+)/([^/\s]+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm $pin_name]
    lassign [$iterm getAvgXY] found x y
    set buffer_name eco_${::round}_macro_[incr count]
    insert_buffer -buffer_cell $::eco(fanout_buffer) -net [[$iterm getNet] getName] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    puts "flow: $inst_name/$pin_name over its capacitance limit, $buffer_name beside it"
  }
  repair_design_estimated {*}$args
}

source flow/lec_core/eco.tcl
