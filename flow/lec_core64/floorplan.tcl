# lec_core64 floorplan
source flow/common/kit.tcl
source flow/lec_core64/settings.tcl
set build $::env(FLOW_BUILD)
open_stage $build/2_scan.odb $design(sdc)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Measure the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set needed_area [expr {$cell_area * (1.0 + $floorplan(allowance)) / $floorplan(utilization)}]
puts [format "flow: standard cells %.0f um2, %.0f um2 with allowance, needing %.0f um2 of free core at %.0f%%" \
  $cell_area [expr {$cell_area * (1.0 + $floorplan(allowance))}] $needed_area [expr {$floorplan(utilization) * 100}]]

# Find the macros of the plan
set placements {}
foreach entry $floorplan(macros) {
  lassign $entry pattern orient column row
  set found [find_macro $pattern]
  if {[llength $found] != 1} {
    flow_error "macro pattern $pattern matches [llength $found] instances"
  }
  lappend placements [list [lindex $found 0] $orient $column $row]
}

# Give a macro's size as placed
proc placed_size {inst orient} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {$orient in {R90 R270 MXR90 MYR90}} {
    return [list $height $width]
  }
  return [list $width $height]
}

# Snap a coordinate down to a grid
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# Lay out the macros for a core side
# The lane macros stand in a pinwheel round the core, two to a side with their pins facing the middle: north and
# south in rows, west and east in turned columns, each row or column flush with one corner and leaving a notch at
# the other. The logic forms one region inside, each lane along its own side, and u_state lies across the middle.
# The east column's two macros stand apart by the east gap, which the upper scan pins enter, because no signal
# crosses a turned macro on Metal5 beside its supply via stacks.
# The two macros of a row abut exactly, since a sliver between them breaks the well rules. The east column steps in
# from the edge, where it must, until a VDD strap lies within 15 um of the middle of its
# periphery band, 38.8 um wide at its pin edge, as the west column's does by the strap offset.
proc macro_boxes {side} {
  global placements state_placement floorplan pdn
  set row_height 3.78
  set site_width 0.48
  set right [snap $side $site_width]
  set boxes {}
  set strap_x [expr {$pdn(strap_offset) + $pdn(strap_width) / 2.0}]
  foreach placement $placements {
    lassign $placement inst orient edge slot
    lassign [placed_size $inst $orient] width height
    switch $edge {
      north {
        set x [expr {$slot * $width}]
        set y [expr {$side - $height}]
      }
      south {
        set x [expr {[snap [expr {$right - $width}] $site_width] - $slot * $width}]
        set y 0.0
      }
      west {
        set x 0.0
        set y [expr {$slot * $height}]
      }
      east {
        set band_x [expr {$right - $width + 19.4}]
        set below [expr {$strap_x + floor(($band_x - $strap_x) / $pdn(strap_pitch)) * $pdn(strap_pitch)}]
        if {$band_x - $below > 15.0 && $below + $pdn(strap_pitch) - $band_x > 15.0} {
          set band_x [expr {$below + 15.0}]
        }
        set x [snap [expr {$band_x - 19.4}] $site_width]
        set y [expr {$side - ($slot + 1) * $height - $slot * $floorplan(east_gap)}]
      }
    }
    set y [expr {round($y * 200) / 200.0}]
    lappend boxes [list $inst $orient $x $y [expr {$x + $width}] [expr {$y + $height}]]
  }
  lassign $state_placement inst orient
  lassign [placed_size $inst $orient] width height
  set x [snap [expr {($side - $width) / 2.0}] $site_width]
  set y [snap [expr {($side - $height) / 2.0}] $row_height]
  lappend boxes [list $inst $orient $x $y [expr {$x + $width}] [expr {$y + $height}]]
  return $boxes
}

# Measure the macros and halos inside the core
proc keepout_area {side} {
  global floorplan
  set rects {}
  foreach box [macro_boxes $side] {
    lassign $box inst orient x1 y1 x2 y2
    set halo $floorplan(halo)
    lappend rects [list [expr {max(0, $x1 - $halo)}] [expr {max(0, $y1 - $halo)}] \
      [expr {min($side, $x2 + $halo)}] [expr {min($side, $y2 + $halo)}]]
  }
  return [union_area $rects]
}

# Solve for the side
# The side is a whole number of rows, so that the core stays square and the top row meets the north edge.
lassign [find_macro [lindex $floorplan(state) 0]] state_inst
set state_placement [list $state_inst [lindex $floorplan(state) 1]]
set side 2000.0
for {set pass 0} {$pass < 8} {incr pass} {
  set side [expr {sqrt([keepout_area $side] + $needed_area)}]
}
set side [expr {round($side / 3.78) * 3.78}]
set solved $side
if {[info exists floorplan(side)]} {
  set side $floorplan(side)
  puts [format "flow: core side %.2f um frozen, %.2f um solved" $side $solved]
} else {
  puts [format "flow: core side %.2f um solved" $side]
}

# Make the die, rows and tracks
initialize_floorplan -die_area [list 0 0 $side $side] -core_area [list 0 0 $side $side] -site $kit(site)
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
set core [$block getCoreArea]
set side [expr {[$core yMax] / double($dbu)}]
set free_area [expr {$side * $side - [keepout_area $side]}]
puts [format "flow: core side %.2f um, macros and halos %.0f um2, free %.0f um2" $side [keepout_area $side] $free_area]
puts [format "flow: utilization %.1f%% now, %.1f%% with the allowance" [expr {100.0 * $cell_area / $free_area}] \
  [expr {100.0 * $cell_area * (1.0 + $floorplan(allowance)) / $free_area}]]

# Measure the middle and the notches
set boxes [macro_boxes $side]
foreach box [lrange $boxes 0 end-1] {
  lassign $box inst orient x1 y1 x2 y2
  lassign [lsearch -inline -index 0 $placements $inst] - - edge slot
  set edge_box($edge,$slot) [list $x1 $y1 $x2 $y2]
}
set inner_x1 [lindex $edge_box(west,0) 2]
set inner_x2 [lindex $edge_box(east,0) 0]
set inner_y1 [lindex $edge_box(south,0) 3]
set inner_y2 [lindex $edge_box(north,0) 1]
set notch(north) [list [lindex $edge_box(north,1) 2] $inner_x2]
set notch(south) [list $inner_x1 [lindex $edge_box(south,1) 0]]
set notch(west) [list [lindex $edge_box(west,1) 3] $inner_y2]
set notch(east) [list $inner_y1 [lindex $edge_box(east,1) 1]]
puts [format "flow: middle %.1f by %.1f um, notches %.1f %.1f %.1f %.1f um" [expr {$inner_x2 - $inner_x1}] \
  [expr {$inner_y2 - $inner_y1}] {*}[lmap edge {north east south west} {expr {[lindex $notch($edge) 1] - [lindex $notch($edge) 0]}}]]
foreach edge {north east south west} {
  if {[lindex $notch($edge) 1] - [lindex $notch($edge) 0] < 20.0} {
    flow_error "the $edge notch is under 20 um, the side is too small for the macro plan"
  }
}

# Place the macros
foreach box $boxes {
  lassign $box inst orient x1 y1 x2 y2
  $inst setOrient $orient
  $inst setLocation [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  $inst setPlacementStatus FIRM
  set bbox [$inst getBBox]
  if {[$bbox xMin] != round($x1 * $dbu) || [$bbox yMin] != round($y1 * $dbu)} {
    flow_error "[$inst getName] landed at [$bbox xMin] [$bbox yMin]"
  }
  puts [format "flow: %s %s at (%.2f, %.2f)" [$inst getName] $orient $x1 $y1]
}

# Cut rows and block halos
cut_rows -halo_width_x $floorplan(halo) -halo_width_y $floorplan(halo)
foreach box $boxes {
  lassign $box inst orient x1 y1 x2 y2
  set halo $floorplan(halo)
  odb::dbBlockage_create $block \
    [expr {round(max(0, $x1 - $halo) * $dbu)}] [expr {round(max(0, $y1 - $halo) * $dbu)}] \
    [expr {round(min($side, $x2 + $halo) * $dbu)}] [expr {round(min($side, $y2 + $halo) * $dbu)}]
}

# Keep cells out of the strip behind the east column
if {$side - [lindex $edge_box(east,0) 2] > 0.01} {
  odb::dbBlockage_create $block [expr {round([lindex $edge_box(east,0) 2] * $dbu)}] \
    [expr {round([lindex $edge_box(east,1) 1] * $dbu)}] [expr {round($side * $dbu)}] [expr {round($side * $dbu)}]
}

# Keep cells out of the east gap
# Between the east macros' halos it leaves no whole row, in which legalization found no room for the cells that
# global placement put there. The south-east notch stays open: the ties, buffers and antenna diodes of the SRAM pins
# on its edges must stand in it, since the nearest rows outside it lie over 300 um away.
set low [lindex $edge_box(east,1) 3]
set high [lindex $edge_box(east,0) 1]
odb::dbBlockage_create $block [expr {round($inner_x2 * $dbu)}] [expr {round($low * $dbu)}] \
  [expr {round($side * $dbu)}] [expr {round($high * $dbu)}]

# Place the pins
# Each group is centred on its channel, on that layer's tracks. The north, south and west pins enter by the notch
# of their edge. East of the core the notch takes the lower scan group and the east gap the upper one, so that the
# pad ring's two east scan runs stand apart.
set span(north_notch) $notch(north)
set span(south_notch) $notch(south)
set span(west_notch) $notch(west)
set span(east_notch) $notch(east)
set span(east_gap) [list [lindex $edge_box(east,1) 3] [lindex $edge_box(east,0) 1]]

# Move a north or south pin off the supply straps
# Each TopMetal1 strap has a via stack down to the Metal1 rails of the first and last rows, whose Metal4 pads would
# short a Metal4 pin at the die edge, so a pin that lands within a strap's width steps east of it. It also keeps a
# track clear of the previous pin.
proc clear_of_straps {x previous} {
  global pdn
  set half [expr {$pdn(strap_width) / 2.0 + 1.0}]
  set step [expr {$pdn(strap_pitch) / 2.0}]
  set x [expr {max($x, $previous + 0.96)}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set nearest [expr {$pdn(strap_offset) + round(($x - $pdn(strap_offset)) / $step) * $step}]
    if {abs($x - $nearest) >= $half} {
      break
    }
    set x [expr {ceil(($nearest + $half) / 0.48) * 0.48}]
  }
  return $x
}

foreach group {north south east_upper east_lower west} {
  set layer [dict get $pins($group) layer]
  set channel [dict get $pins($group) channel]
  set ports [dict get $pins($group) ports]
  lassign $span($channel) low high
  set pitch $pins(pitch)
  if {[dict exists $pins($group) pitch]} {
    set pitch [dict get $pins($group) pitch]
  }
  set first [expr {($low + $high) / 2.0 - $pitch * ([llength $ports] - 1) / 2.0}]
  set index 0
  set previous -1e9
  foreach port $ports {
    set along [expr {$first + $index * $pitch}]
    if {$group in {north south}} {
      set along [clear_of_straps [snap $along 0.48] $previous]
      set previous $along
    }
    switch -glob $group {
      north { set location [list [snap $along 0.48] $side] ; set size {0.2 1.0} }
      south { set location [list [snap $along 0.48] 0] ; set size {0.2 1.0} }
      east* { set location [list $side [snap $along 0.42]] ; set size {1.0 0.2} }
      west { set location [list 0 [snap $along 0.42]] ; set size {1.0 0.2} }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  flow_error "pins without a place in the plan: $unplaced"
}

# Set the routing layers
set_routing_layers -signal $route(min_layer)-$route(max_layer)

save_stage $build/3_floorplan.odb
