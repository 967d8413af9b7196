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

# Find the clock and reset nets of a group
# A group whose centre lies in a lane's channel joins the lane clock and the core reset, one in the hub the
# ungated clock and the chip reset's clk-domain release.
proc lane_channel_at {x y} {
  foreach inst [find_macro *u_coef?*.u_sram.u_macro] {
    set box [$inst getBBox]
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    if {$x >= [$box xMin] / $dbu && $x <= [$box xMax] / $dbu} {
      return 1
    }
  }
  return 0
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
      set in_lane [lane_channel_at $x $y]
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
