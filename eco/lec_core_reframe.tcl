# lec_core release 1.4 late send loads
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
source eco/reframe_settings.tcl
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1

open_stage $::env(REFRAME_INPUT) constraints/lec_core_func.sdc
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source eco/procs.tcl

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc microns {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# Follow a net up through buffers to the net that the logic drives
proc unbuffered {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && [regexp {^sg13g2_buf_} [master_of [$driver getInst]]]} {
    set net [pin_net [$driver getInst] A]
  }
  return $net
}

# Find the reference enables
# Each reference register holds its value through a multiplexer whose select is an OAI of the framed flag and of an
# OR of two terms: the parity term of the other buffer's timeslots and the not-starting term. The two parity terms
# must be bit 3 of the bit counter and its inverse.
set framed [pin_net [find_inst u_tdm/framed_reg] Q]
set parity [pin_net [find_inst {u_tdm/parity_reg}] Q]
set bit_1 [pin_net [find_inst {u_tdm/bit_position[1]_reg} ] Q]
set bit_2 [pin_net [find_inst {u_tdm/bit_position[2]_reg}] Q]
if {[plain [$parity getName]] ne {u_tdm/bit_position[3]}} {
  flow_error "parity_reg drives [$parity getName]"
}
set enables {}
foreach buffer {0 1} {
  set register [find_inst "u_tdm/load_seen\[$buffer\]_reg"]
  lassign [load_mux $register] select pin loaded
  if {[plain [$loaded getName]] ne "u_tdm/g_load_sync\[$buffer\].u_sync.q"} {
    flow_error "load_seen\[$buffer\] loads [$loaded getName]"
  }
  set gate [driver_of $select]
  if {[master_of $gate] ne "sg13g2_o21ai_1" || [pin_net $gate B1] ne $framed} {
    flow_error "the select of load_seen\[$buffer\] is driven by [master_of $gate] [$gate getName]"
  }
  set parity_pin ""
  foreach candidate {A1 A2} {
    set net [unbuffered [pin_net $gate $candidate]]
    set driver [$net getFirstOutput]
    if {$net eq $parity} {
      set polarity 1
    } elseif {$driver ne "NULL" && [master_of [$driver getInst]] eq "sg13g2_inv_1" && \
      [unbuffered [pin_net [$driver getInst] A]] eq $parity} {
      set polarity 0
    } else {
      continue
    }
    set parity_pin $candidate
    set other_pin [expr {$candidate eq "A1" ? "A2" : "A1"}]
  }
  if {$parity_pin eq ""} {
    flow_error "no parity term at [$gate getName]"
  }
  if {$polarity != ($buffer == 0)} {
    flow_error "load_seen\[$buffer\] follows in timeslots of the other parity"
  }
  dict set enables $buffer [list $gate [pin_net $gate $parity_pin] $parity_pin $other_pin]
  puts "flow: load_seen\[$buffer\] select [plain [$select getName]] from [plain [$gate getName]]\
    (parity term [plain [[pin_net $gate $parity_pin] getName]] on $parity_pin,\
    start term [plain [[pin_net $gate $other_pin] getName]] on $other_pin)"
}

# Spare NOR gates
# A spare NOR2 serves as it is, and a spare AOI21 with A2 on its tie-high net serves as a NOR of A1 and B1. A cell
# is a candidate while its output is unconnected.
proc tie_kind {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [master_of [$driver getInst]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Count the complete groups of each region
# A group is complete while no cell of it drives a net. The last complete group of a region is left for later
# changes there.
set group_used {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.*)_[0-9]+_(nand2|nor2|aoi|inv|xor|mux|buf|flop)_[0-9]+$} [$inst getName] -> region kind]} continue
  regexp {^spare_(.*_[0-9]+)_} [$inst getName] -> group
  set net [[output_iterm $inst] getNet]
  if {![dict exists $group_used $group]} {
    dict set group_used $group [list $region 0]
  }
  if {$net ne "NULL"} {
    dict set group_used $group [list $region 1]
  }
}
set complete {}
dict for {group entry} $group_used {
  lassign $entry region in_use
  if {!$in_use} {
    dict incr complete $region
  }
}

set logic [list [lindex [dict get $enables 0] 0] [lindex [dict get $enables 1] 0] [find_inst {u_tdm/bit_position[1]_reg}] \
  [find_inst {u_tdm/bit_position[2]_reg}]]
lassign [centre $logic] logic_x logic_y
set candidates {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_.*_(nor2|aoi)_[0-9]+$} [$inst getName] -> kind]} continue
  if {[[output_iterm $inst] getNet] ne "NULL"} continue
  if {$kind eq "nor2"} {
    set inputs {A B}
  } else {
    if {[tie_kind [pin_net $inst A2]] ne "sg13g2_tiehi"} continue
    set inputs {A1 B1}
  }
  regexp {^spare_(.*_[0-9]+)_} [$inst getName] -> group
  lassign [dict get $group_used $group] region in_use
  if {!$in_use && [dict get $complete $region] < 2} {
    puts "flow: [$inst getName] refused, its group is the last complete one of region $region"
    continue
  }
  lassign [$inst getLocation] x y
  lappend candidates [list $inst $inputs [microns [expr {abs($x - $logic_x) + abs($y - $logic_y)}]]]
}
set candidates [lsort -real -index 2 $candidates]

# Access points of a pin
# An access point is a crossing of a Metal2 track with a Metal1 track inside the pin's Metal1 shapes. It is free when
# no Metal2 shape of another net comes within the keep-out of a via's landing there.
proc pin_shapes {iterm} {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal1"} continue
      set x1 [$box xMin]
      set x2 [$box xMax]
      set y1 [$box yMin]
      set y2 [$box yMax]
      switch [$inst getOrient] {
        R0 {}
        MX {lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2}
        MY {lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2}
        R180 {
          lassign [list [expr {$width - $x2}] [expr {$width - $x1}]] x1 x2
          lassign [list [expr {$height - $y2}] [expr {$height - $y1}]] y1 y2
        }
        default {flow_error "[$inst getName] has orientation [$inst getOrient]"}
      }
      lappend shapes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  return $shapes
}

proc track_positions {layer direction low high} {
  global block tech
  set grid [$block findTrackGrid [$tech findLayer $layer]]
  set all [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [lmap value $all {if {$value >= $low && $value <= $high} {set value} else continue}]
}

# Collect the Metal2 shapes of every signal net near a point, leaving out some nets
proc metal2_shapes {x y reach skip} {
  global block tech
  set shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $skip [$net getName]]} continue
    if {[$net getWire] eq "NULL"} continue
    set box [$net getTermBBox]
    if {[$box xMax] < $x - $reach || [$box xMin] > $x + $reach || [$box yMax] < $y - $reach || \
      [$box yMin] > $y + $reach} continue
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 0] eq "wire"} {
        lassign $shape kind layer x1 y1 x2 y2
        if {$layer eq "Metal2"} {
          lappend shapes [list $x1 $y1 $x2 $y2 [$net getName]]
        }
        continue
      }
      lassign $shape kind name via_x via_y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      foreach via_box [$via getBoxes] {
        if {[$via_box getTechLayer] ne "NULL" && [[$via_box getTechLayer] getName] eq "Metal2"} {
          lappend shapes [list [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
            [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}] [$net getName]]
        }
      }
    }
  }
  return $shapes
}

proc free_access_points {iterm shapes keep_out} {
  global dbu
  set keep [expr {round($keep_out * $dbu)}]
  set free {}
  set total 0
  foreach pin [pin_shapes $iterm] {
    lassign $pin x1 y1 x2 y2
    foreach x [track_positions Metal2 x $x1 $x2] {
      foreach y [track_positions Metal1 y $y1 $y2] {
        incr total
        set blocked 0
        foreach shape $shapes {
          lassign $shape sx1 sy1 sx2 sy2
          if {$sx1 < $x + $keep && $sx2 > $x - $keep && $sy1 < $y + $keep && $sy2 > $y - $keep} {
            set blocked 1
            break
          }
        }
        if {!$blocked} {
          lappend free [list $x $y]
        }
      }
    }
  }
  return [list [llength $free] $total]
}

# Choose three gates by distance and pin access
# Every pin of a gate that the change wires must keep an access point clear of other nets' Metal2 by a track. The
# tie nets that the gate's inputs leave are rerouted, so their wires are not counted, and each other input on them
# must keep an access point that a via can land on.
set chosen {}
foreach candidate $candidates {
  lassign $candidate inst inputs distance
  set skip {}
  foreach pin $inputs {
    dict set skip [[pin_net $inst $pin] getName] 1
  }
  lassign [$inst getLocation] x y
  set shapes [metal2_shapes $x $y [expr {30 * $dbu}] $skip]
  set counts {}
  set usable 1
  set iterms [lmap pin [concat $inputs [[[output_iterm $inst] getMTerm] getName]] {$inst findITerm $pin}]
  foreach tie [dict keys $skip] {
    foreach iterm [[$block findNet $tie] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lappend iterms $iterm
      }
    }
  }
  foreach iterm $iterms {
    set pin [[$iterm getMTerm] getName]
    set keep_out $reframe(keep_out)
    if {[$iterm getInst] ne $inst} {
      set pin [[$iterm getInst] getName]/$pin
      set keep_out $reframe(tie_keep_out)
    }
    lassign [free_access_points $iterm $shapes $keep_out] free total
    lappend counts $pin $free/$total
    if {!$free} {
      set usable 0
    }
  }
  puts [format "flow: candidate %s (%s) %.1f um, free of all access points %s: %s" [$inst getName] [master_of $inst] \
    $distance $counts [expr {$usable ? "used" : "refused"}]]
  if {$usable} {
    lappend chosen [list $inst $inputs]
  }
  if {[llength $chosen] == 3} break
}
if {[llength $chosen] < 3} {
  flow_error "only [llength $chosen] spare NOR gates have free access points"
}
if {[info exists ::env(REFRAME_MAP_ONLY)]} {
  exit 0
}

# Rewire a pin, remembering the nets that change and the spares used
set changed {}
set used {}
proc rewire {inst pin net} {
  global changed used
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set changed [$old getName] $old
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    dict set changed [$net getName] $net
    $iterm connect $net
  }
  if {[regexp {^spare_} [$inst getName]]} {
    dict set used [$inst getName] [master_of $inst]
  }
  puts "flow: [plain [$inst getName]]/$pin from [expr {$old eq "NULL" ? "none" : [plain [$old getName]]}] to\
    [expr {$net eq "NULL" ? "none" : [plain [$net getName]]}]"
}

proc nor_gate {entry a b name} {
  lassign $entry inst inputs
  set net [add_net $name]
  rewire $inst [lindex $inputs 0] $a
  rewire $inst [lindex $inputs 1] $b
  rewire $inst [[[output_iterm $inst] getMTerm] getName] $net
  return $net
}

# Wire the new enables
# slot_head marks the first two bit periods of a timeslot. Each enable's OAI keeps framed on B1 and takes on both A
# pins the AND of its parity term and the end of the timeslot, made as the NOR of the other parity term and
# slot_head, so that it reads not framed, or a timeslot of its own parity, or slot_head.
global_route -start_incremental
set slot_head [nor_gate [lindex $chosen 0] $bit_1 $bit_2 u_tdm/slot_head]
foreach buffer {0 1} {
  lassign [dict get $enables $buffer] gate parity_net parity_pin other_pin
  set other_parity [lindex [dict get $enables [expr {1 - $buffer}]] 1]
  set term [nor_gate [lindex $chosen [expr {$buffer + 1}]] $other_parity $slot_head u_tdm/load_follow_$buffer]
  rewire $gate $parity_pin $term
  rewire $gate $other_pin $term
}

# Set REVISION by swapping tie cells
# A bit whose value changes moves from its tie cell of the old value to that of the new one. The frozen check counts
# a tie cell only while its output is wired, so each swap counts as one cell added and one removed.
set swaps 0
for {set bit 0} {$bit < 16} {incr bit} {
  set net [find_net "u_regs/revision\[$bit\]"]
  set value [expr {($reframe(revision) >> $bit) & 1}]
  set low [find_inst "u_regs/u_revision.u_bit${bit}_low"]
  set high [find_inst "u_regs/u_revision.u_bit${bit}_high"]
  set now [expr {[[$high findITerm L_HI] getNet] eq $net}]
  if {!$now && [[$low findITerm L_LO] getNet] ne $net} {
    flow_error "REVISION bit $bit is on neither of its tie cells"
  }
  if {$now == $value} continue
  $net setDoNotTouch 0
  if {$value} {
    rewire $low L_LO NULL
    rewire $high L_HI $net
  } else {
    rewire $high L_HI NULL
    rewire $low L_LO $net
  }
  puts "flow: REVISION bit $bit set to $value"
  incr swaps
}
puts "flow: $swaps REVISION tie swaps"

# State the figures that the frozen check will report
puts "flow: [dict size $used] spare cells used: [lsort [dict keys $used]]"
puts "flow: [dict size $changed] nets change: [lsort [lmap name [dict keys $changed] {plain $name}]]"
puts "flow: expected cells_added $swaps, cells_removed $swaps, cells_moved 0, nets_rerouted [dict size $changed]"
if {[dict size $changed] != $reframe(nets_changed)} {
  flow_error "[dict size $changed] nets change, not the $reframe(nets_changed) stated"
}

# Slack of the reference registers at placement parasitics
estimate_parasitics -placement
foreach buffer {0 1} {
  set pin [get_pins "u_tdm/load_seen\\\[$buffer\\\]_reg/D"]
  puts [format "flow: load_seen\[%d\]/D estimated setup slack %.3f ns, hold slack %.3f ns" $buffer \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}

# Take the changed nets' wires off and route them globally
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/reframe_congestion.rpt -allow_congestion

# Hand the changed nets to sessions of their own
# The detailed router of this session cannot hold the other nets, so the patched database and its DEF are written
# with the changed nets unrouted and listed with their global routes, for eco/held_route.tcl and eco/held_splice.tcl.
set out [open $build/9_patch_nets.txt w]
dict for {name net} $changed {
  puts $out [list net $name [net_guides $net]]
}
close $out
save_stage $build/9_patch.odb
write_def $build/9_patch.def
puts "flow: wrote $build/9_patch.def"
