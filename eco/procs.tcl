# lec_core ECO procs

# Escape a plain name as odb keeps it
proc odb_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [odb_name $name]]
  if {$inst eq "NULL"} {
    flow_error "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet [odb_name $name]]
  if {$net eq "NULL"} {
    flow_error "no net $name"
  }
  return $net
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    flow_error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  flow_error "net [$net getName] has no driver"
}

# Read the hold multiplexer in front of a register
# Returns the select net and the pin of the input that loads, after checking that the other input is the register's
# own output.
proc load_mux {register} {
  global change
  set mux [driver_of [pin_net $register D]]
  set q [pin_net $register Q]
  if {[[$mux getMaster] getName] ne $change(mux2)} {
    flow_error "[$register getName] is loaded by [[$mux getMaster] getName], not by $change(mux2)"
  }
  if {[pin_net $mux A1] eq $q} {
    return [list [pin_net $mux S] A0 [pin_net $mux A0]]
  }
  if {[pin_net $mux A0] eq $q} {
    return [list [pin_net $mux S] A1 [pin_net $mux A1]]
  }
  flow_error "the multiplexer [$mux getName] in front of [$register getName] does not hold its output"
}

# Add a placed cell and its output net
set added {}
proc add_cell {master_name name x y} {
  global db added
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [$db findMaster $master_name] [odb_name $name]]
  if {$inst eq "NULL"} {
    flow_error "cannot create $name"
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  lappend added $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [odb_name $name]]
  if {$net eq "NULL"} {
    flow_error "cannot create net $name"
  }
  return $net
}

proc connect {inst pin net} {
  [$inst findITerm $pin] connect $net
}

proc centre {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

# Pick the net nearest a register, by its driver, that has room for one more sink
proc nearest_with_room {reference nets pin_name} {
  global change
  lassign [$reference getLocation] x y
  set best ""
  set reach 1e30
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [sink_count $net] >= $change(max_fanout) || [$net isDoNotTouch]} continue
    lassign [[$driver getInst] getLocation] net_x net_y
    set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
    if {$distance < $reach} {
      set reach $distance
      set best $net
    }
  }
  if {$best eq ""} {
    flow_error "no net of the tree of $pin_name has room"
  }
  return $best
}

# List the nets of the buffer tree that a net belongs to, from its root
proc buffer_tree {net} {
  set root $net
  while {[set driver [$root getFirstOutput]] ne "NULL" && \
    [regexp {^sg13g2_buf_} [[[$driver getInst] getMaster] getName]]} {
    set root [pin_net [$driver getInst] A]
  }
  set nets [list $root]
  set tree {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend tree $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
        lappend nets [pin_net $inst X]
      }
    }
  }
  return $tree
}

# Pick the net of a buffer tree nearest a register that has room for one more sink
# The reset and scan enable reach the registers through trees of buffers, whose nets are at the fanout limit near
# the registers, so a new register takes the nearest net of its neighbour's tree that has room.
proc tree_net {reference pin} {
  global change
  set net [pin_net $reference $pin]
  if {[sink_count $net] < $change(max_fanout)} {
    return $net
  }
  return [nearest_with_room $reference [buffer_tree $net] "[$reference getName]/$pin"]
}

# Put a group of new load pins behind a buffer of their own at their centre
proc buffer_pins {name net iterms} {
  global change
  set insts [lmap iterm $iterms {$iterm getInst}]
  set buffer [add_cell $change(buffer) $name {*}[centre $insts]]
  connect $buffer A $net
  set out [add_net ${name}_x]
  connect $buffer X $out
  foreach iterm $iterms {
    $iterm connect $out
  }
  return $buffer
}

# Count the sinks of a net
proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Take the wires off every net of the new cells and the small nets of their neighbours
# A new cell can cover the access points of its neighbours' pins, so those are routed again too (DRT-1231 otherwise).
# A neighbour's net of more pins, or one that an SRAM drives, keeps its wires, because a new route can take it over a
# limit that it met (an SRAM output's 64 fF), and a pin of it that has lost its access is routed again below.
proc route_change {added tag} {
  global change route build dbu
  set block [ord::get_db_block]
  set reach [expr {round($change(neighbour_reach) * $dbu)}]
  set bucket [expr {round(20.0 * $dbu)}]
  set buckets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend buckets [expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}] $inst
  }
  set touched {}
  foreach inst $added {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $reach}]
    set y1 [expr {[$box yMin] - $reach}]
    set x2 [expr {[$box xMax] + $reach}]
    set y2 [expr {[$box yMax] + $reach}]
    set nearby {}
    for {set column [expr {$x1 / $bucket - 1}]} {$column <= $x2 / $bucket} {incr column} {
      for {set row [expr {$y1 / $bucket - 1}]} {$row <= $y2 / $bucket} {incr row} {
        if {[dict exists $buckets $column,$row]} {
          lappend nearby {*}[dict get $buckets $column,$row]
        }
      }
    }
    foreach other $nearby {
      set box [$other getBBox]
      if {[$box xMax] < $x1 || [$box xMin] > $x2 || [$box yMax] < $y1 || [$box yMin] > $y2} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set driver [$net getFirstOutput]
        set from_macro [expr {$driver ne "NULL" && [[[$driver getInst] getMaster] isBlock]}]
        if {$other eq $inst || (!$from_macro && [llength [$net getITerms]] <= $change(neighbour_net_pins))} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "flow: [dict size $touched] nets to route again"

  # Route the changes
  # The steps are those of the repair rounds in flow/lec_core/eco.tcl, which stays as release 1.0 left it.
  global_route -end_incremental -congestion_report_file $build/reports/${tag}_congestion.rpt -allow_congestion
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $build/reports/${tag}_route_drc.rpt -droute_end_iter $route(end_iteration) \
      -verbose 1} message]} {
      break
    }
    puts "flow: detailed route stopped: $message"
    if {$attempt >= $change(route_attempts) || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
      flow_error "detailed route failed after $attempt attempts"
    }
    set inst [$block findInst [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

# Record the cells of the release before the change and their masters for the repair rounds
# The rounds then keep each one in its place, at its size unless a larger one fits there. A cell that an earlier
# release recorded takes its present master.
proc record_release {names release} {
  set block [ord::get_db_block]
  set count 0
  foreach inst [$block getInsts] {
    if {![dict exists $names [$inst getName]]} continue
    set property [odb::dbStringProperty_find $inst release_master]
    if {$property eq "NULL"} {
      odb::dbStringProperty_create $inst release_master [[$inst getMaster] getName]
    } else {
      $property setValue [[$inst getMaster] getName]
    }
    incr count
  }
  set property [odb::dbIntProperty_find $block release_cells]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $block release_cells $count
  } else {
    $property setValue $count
  }
  puts "flow: $count cells of release $release recorded"
}

# List a wire's shapes, patches included, by layer and via name
proc wire_shapes {wire} {
  set shapes {}
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list via [$via getName] {*}[$shape getViaXY]]
      } else {
        set box [$shape getBox]
        lappend shapes [list wire [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # Add the patches, which the path iterator skips
  # A patch is stored as four offsets from the last point, on the layer that the path has reached.
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$opcode == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      set id [$decoder getJunctionId]
      lappend shapes [list wire [[$decoder getLayer] getName] [expr {$x + [$wire getData $id]}] \
        [expr {$y + [$wire getData [expr {$id + 1}]]}] [expr {$x + [$wire getData [expr {$id + 2}]]}] \
        [expr {$y + [$wire getData [expr {$id + 3}]]}]]
    }
  }
  return $shapes
}

# Hold a net as a special net, with its own shapes as special wires
proc hold_net {net} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set copy [odb::dbSWire_create $net ROUTED]
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape kind name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      odb::dbSBox_create $copy $via $x $y NONE
    } else {
      lassign $shape kind name x1 y1 x2 y2
      odb::dbSBox_create $copy [$tech findLayer $name] $x1 $y1 $x2 $y2 NONE
    }
  }
  $net setSpecial
}

# List a net's global routes by layer name
proc net_guides {net} {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [[$guide getLayer] getName] [[$guide getViaLayer] getName] [$box xMin] [$box yMin] \
      [$box xMax] [$box yMax] [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  return $guides
}

proc add_guides {net guides} {
  set tech [[ord::get_db] getTech]
  foreach entry $guides {
    lassign $entry layer via_layer x1 y1 x2 y2 congested jumper connected
    set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x1 $y1 $x2 $y2] $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $connected
  }
}

# Read the nets that a held route takes, each with its kind (net or released) and its global routes
proc patch_nets {file} {
  set nets {}
  set in [open $file]
  while {[gets $in line] >= 0} {
    lassign $line kind name guides
    dict set nets $name [list $kind $guides]
  }
  close $in
  return $nets
}

# List the signal nets whose wires differ between a block and a base, leaving out the names in skip
# A net of only one of the two counts as rerouted.
proc rerouted_nets {block base skip} {
  set rerouted {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND} || [dict exists $skip $name]} continue
    set match [$base findNet $name]
    if {$match eq "NULL" || [wire_list $net] ne [wire_list $match]} {
      lappend rerouted $name
    }
  }
  foreach net [$base getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && ![dict exists $skip $name] && [$block findNet $name] eq "NULL"} {
      lappend rerouted $name
    }
  }
  return [lsort $rerouted]
}

proc wire_list {net} {
  if {[$net getWire] eq "NULL"} {
    return {}
  }
  return [wire_shapes [$net getWire]]
}

# Check the antennas and write the changed database
proc save_change {output} {
  set violations [check_antennas -verbose]
  puts "flow: $violations antenna violations after the route"
  if {$violations} {
    flow_error "the changed nets break the antenna rule"
  }
  report_worst_slack -max
  report_worst_slack -min
  save_stage $output
}
