# lec_core64 global placement
source flow/common/kit.tcl
source flow/lec_core64/settings.tcl
set build $::env(FLOW_BUILD)

# Read the grid database
open_stage $build/4_pdn.odb $design(sdc)
set_dont_use $kit(dont_use)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Set the routing resources that the placer's congestion estimate sees
set_routing_layers -signal $route(min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Place globally
global_placement -density $place(density) -routability_driven -timing_driven -pad_left 1 -pad_right 1

# Choose the spare group centres
# Each next centre is the logic cell farthest from every centre chosen so far, until no logic cell lies farther
# than the cover radius from one. The radius stays under the 250 um rule by what the legalizer and later cells
# may add.
set logic {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set nearest {}
set first ""
set best 1e12
foreach point $logic {
  lassign $point x y
  set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
  if {$distance < $best} {
    set best $distance
    set first $point
  }
}
set centres [list $first]
foreach point $logic {
  lassign $point x y
  lappend nearest [expr {hypot($x - [lindex $first 0], $y - [lindex $first 1])}]
}
while 1 {
  set far 0.0
  set far_index 0
  set index 0
  foreach distance $nearest {
    if {$distance > $far} {
      set far $distance
      set far_index $index
    }
    incr index
  }
  if {$far <= $spares(cover_radius)} break
  set chosen [lindex $logic $far_index]
  lappend centres $chosen
  lassign $chosen chosen_x chosen_y
  set updated {}
  foreach point $logic distance $nearest {
    lassign $point x y
    lappend updated [expr {min($distance, hypot($x - $chosen_x, $y - $chosen_y))}]
  }
  set nearest $updated
}
puts [format "flow: %d spare groups cover every logic cell within %.1f um" [llength $centres] $far]

# Keep the groups off the macros and the core's edge
# Global placement leaves some cells over macros before legalization. A centre there steps toward the core's
# middle until it clears every macro's halo, and a centre within the edge margin of the core's edge moves that far
# in, so that the whole group finds free rows near it.
set keepouts {}
foreach inst [find_macro *u_macro] {
  set box [$inst getBBox]
  set reach [expr {$floorplan(halo) + $spares(edge_margin)}]
  lappend keepouts [list [expr {[$box xMin] / $dbu - $reach}] [expr {[$box yMin] / $dbu - $reach}] \
    [expr {[$box xMax] / $dbu + $reach}] [expr {[$box yMax] / $dbu + $reach}]]
}
proc over_macro {x y} {
  global keepouts
  foreach box $keepouts {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}
set centres [lmap centre $centres {
  lassign $centre x y
  set length [expr {max(1.0, hypot($centre_x - $x, $centre_y - $y))}]
  set step_x [expr {10.0 * ($centre_x - $x) / $length}]
  set step_y [expr {10.0 * ($centre_y - $y) / $length}]
  while {[over_macro $x $y]} {
    set x [expr {$x + $step_x}]
    set y [expr {$y + $step_y}]
  }
  list $x $y
}]
set core_x1 [expr {[$core xMin] / $dbu}]
set core_x2 [expr {[$core xMax] / $dbu}]
set core_y1 [expr {[$core yMin] / $dbu}]
set core_y2 [expr {[$core yMax] / $dbu}]
set centres [lmap centre $centres {
  lassign $centre x y
  list [expr {min(max($x, $core_x1 + $spares(edge_margin)), $core_x2 - $spares(edge_margin))}] \
    [expr {min(max($y, $core_y1 + $spares(edge_margin)), $core_y2 - $spares(edge_margin))}]
}]

# Find the clock and reset nets of a group
# A group along an edge, among the lanes, joins the lane clock and the core reset, one in the middle the ungated
# clock and the chip reset's clk-domain release.
proc in_lanes {x y} {
  global spares
  set core [[ord::get_db_block] getCoreArea]
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set edge [expr {min($x - [$core xMin] / $dbu, [$core xMax] / $dbu - $x, $y - [$core yMin] / $dbu, [$core yMax] / $dbu - $y)}]
  return [expr {$edge < $spares(lane_depth)}]
}
foreach name [list $cts(lane_net) $cts(root_net) core_rst_n clk_rst_n] {
  if {[$block findNet $name] eq "NULL"} {
    flow_error "net $name for the spare flops is missing"
  }
}

# Place the spare groups
# Every cell of a group starts on a small array about its centre, and the legalizer takes it to the nearest free
# sites. Tie nets are kept from repair, so that no buffer goes between a tie and its spare inputs.
set group 0
set added 0
foreach centre $centres {
  lassign $centre x y
  set name spare_$group
  set ties {}
  foreach entry $spares(ties) {
    lassign $entry tie master pin
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$tie]
    set net [odb::dbNet_create $block ${name}_${tie}_net]
    [$inst findITerm $pin] connect $net
    dict set ties $tie [list $inst $net]
  }
  set members [lmap entry [dict values $ties] {lindex $entry 0}]
  foreach entry $spares(cells) {
    lassign $entry cell master inputs
    set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$cell]
    foreach {pin tie} $inputs {
      [$inst findITerm $pin] connect [lindex [dict get $ties $tie] 1]
    }
    if {[string match *flop* $cell]} {
      set in_lane [in_lanes $x $y]
      [$inst findITerm CLK] connect [$block findNet [expr {$in_lane ? $cts(lane_net) : $cts(root_net)}]]
      [$inst findITerm RESET_B] connect [$block findNet [expr {$in_lane ? "core_rst_n" : "clk_rst_n"}]]
    }
    lappend members $inst
  }
  dict for {tie entry} $ties {
    [lindex $entry 1] setDoNotTouch 1
  }
  set index 0
  foreach inst $members {
    set cell_x [expr {$x + ($index % 5 - 2) * 4.0}]
    set cell_y [expr {$y + ($index / 5 - 1) * 3.78}]
    $inst setLocation [expr {round($cell_x * $dbu)}] [expr {round($cell_y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
    incr added
  }
  incr group
}
global_connect
puts "flow: $group spare groups of [llength [concat $spares(ties) $spares(cells)]] cells, $added cells placed"

save_stage $build/5_1_global_place.odb
