# lec_core64 clock tree
source flow/common/kit.tcl
source flow/lec_core64/settings.tcl
set build $::env(FLOW_BUILD)
open_stage $build/5_3_scan.odb $design(sdc)
set_dont_use $kit(dont_use)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find a flip-flop that an SRAM's read data feeds
# The lanes' read registers take DOUT straight; u_state's data passes some logic first, so the search goes forward
# from every DOUT bit, one cell level at a time.
proc read_register {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        if {[$load findITerm CLK] ne "NULL" && [[$load getMaster] getName] ne [[$inst getMaster] getName]} {
          return $load
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  flow_error "[$inst getName] feeds no flip-flop within four cell levels"
}

# Name the branch that a clock pin hangs on: lane, chan or root
proc branch_of {iterm} {
  global cts
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return root
    }
    set name [[$driver getInst] getName]
    if {[regexp {^trunk_lane_([0-3])$} $name -> region]} {
      return lane_$region
    }
    if {$name eq "u_gate_lane.u_cell"} {
      return lane
    }
    if {[dict exists $cts(gates) $name]} {
      return [dict get $cts(gates) $name]
    }
    if {[string match u_clkmux_* $name]} {
      return root
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return root
}

# Measure each branch's mean clk latency at one corner, in ns
proc branch_means {corner} {
  global cts
  set sums {}
  set counts {}
  foreach branch $cts(branches) {
    dict set sums $branch 0.0
    dict set counts $branch 0
  }
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    set branch [branch_of $iterm]
    dict set sums $branch [expr {[dict get $sums $branch] + [dict get $corners $corner] * 1e9}]
    dict incr counts $branch
  }
  set means {}
  foreach branch $cts(branches) {
    dict set means $branch [format %.3f [expr {[dict get $sums $branch] / max(1, [dict get $counts $branch])}]]
  }
  return $means
}

# List the cells from a branch's first sink up to the clk mux
proc branch_path {branch} {
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if {[branch_of $iterm] ne $branch || [[[$iterm getInst] getMaster] isBlock]} continue
    set path {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match u_clkmux_* [$driver getName]]} {
        break
      }
      lappend path $driver
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      set net [$input getNet]
    }
    return $path
  }
  flow_error "the $branch branch has no sink"
}

# Add buffers at a branch's top, or take delay or balance buffers out of its path
# A branch's top is its clock gate, or for the ungated branch the first buffer of its own tree.
proc shift_branch {branch steps round} {
  global cts
  set path [branch_path $branch]
  if {$steps > 0} {
    set top ""
    foreach inst $path {
      set name [$inst getName]
      if {[regexp {^lane_([0-3])$} $branch -> region]} {
        if {$name eq "trunk_lane_$region"} {
          set top $inst
        }
      } elseif {$name eq "trunk_hub" || [dict exists $cts(gates) $name]} {
        set top $inst
      }
    }
    if {$top eq ""} {
      flow_error "the $branch branch has no top to add buffers at"
    }
    set input [$top findITerm A]
    if {$input eq "NULL"} {
      set input [$top findITerm CLK]
    }
    for {set index 0} {$index < $steps} {incr index} {
      set name balance_${branch}_${round}_$index
      insert_buffer -buffer_cell $cts(branch_buffer) -load_pins [list [$top getName]/[[$input getMTerm] getName]] \
        -buffer_name $name -net_name ${name}_net
    }
    puts "flow: added $steps buffers above [$top getName]"
    return
  }
  set removable {}
  foreach inst $path {
    if {[regexp {^(delaybuf|balance)_} [$inst getName]] && [llength $removable] < -$steps} {
      lappend removable [$inst getName]
    }
  }
  if {[llength $removable] == 0} {
    puts "flow: no delay buffers left to take out above the $branch branch"
    return
  }
  remove_buffers {*}$removable
  puts "flow: took out [llength $removable] delay buffers above the $branch branch"
}

# Insert a buffer ahead of some clock pins and give it and its net the names asked for
# insert_buffer appends a number to both names. The tree builder skips a net whose driver is one of its buffers
# that a timing repair added, so the buffer is marked as part of the netlist.
proc insert_clock_buffer {pins name net_name location} {
  global cts
  insert_buffer -buffer_cell $cts(root_buffer) -load_pins $pins -buffer_name $name -net_name $net_name \
    -location $location
  set block [ord::get_db_block]
  set pin [lindex $pins 0]
  set load_name [string range $pin 0 [expr {[string last / $pin] - 1}]]
  set pin_name [string range $pin [expr {[string last / $pin] + 1}] end]
  set net [[[$block findInst $load_name] findITerm $pin_name] getNet]
  set inst [[$net getFirstOutput] getInst]
  $inst rename $name
  $inst setSourceType NETLIST
  $net rename $net_name
  return $inst
}

# Place the clock root at the core's middle
# The muxes, the two root gates and the gates' enable flip-flops stand in columns just north of u_state's halo,
# centred on it, so that the trunks to the four lanes are short and alike and the gates see their enables early.
set state_box [[lindex [find_macro $cts(root_beside)] 0] getBBox]
set root_columns [expr {([llength $cts(root_cells)] + 3) / 4}]
set root_x [expr {([$state_box xMin] + [$state_box xMax]) / 2.0 / $dbu - $root_columns * 10.0}]
set root_y [expr {[$state_box yMax] / double($dbu) + $floorplan(halo) + 4 * 3.78}]
set offset 0
foreach name $cts(root_cells) {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    flow_error "clock root cell $name is missing"
  }
  set y [expr {$root_y + ($offset % 4 - 2) * 3.78}]
  set x [expr {$root_x + ($offset / 4) * 20.0}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  incr offset
}
set_placement_padding -global -left 1 -right 1
detailed_placement -max_displacement {1500 500}
foreach name $cts(root_cells) {
  set box [[$block findInst $name] getBBox]
  puts [format "flow: root cell %s at (%.2f, %.2f)" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}]]
}

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from their read registers. They are
# hung on their read registers' leaf nets once the tree is built, so leaf clusters leave room for one more sink.
set sram_clocks {}
foreach inst [find_macro *u_macro] {
  set clock_pin [$inst findITerm A_CLK]
  lappend sram_clocks [list $inst [[$clock_pin getNet] getName]]
  $clock_pin disconnect
}

# Drive the test clock from its pin
# tclk enters at the south end of the hub column and runs about a millimetre to the clock muxes. As a data net of the
# functional constraints it got the resizer's smallest buffers, 2.3 ns from the pin to the muxes at the slow corner,
# so those are taken out and two strong buffers, one at the pin and one at the muxes, drive it.
set cts(test_clock) tclk
set test_clock [[$block findBTerm $cts(test_clock)] getNet]
set repair_buffers {}
set mux_pins {}
set nets [list $test_clock]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match u_clkmux_* [$inst getName]]} {
      lappend mux_pins [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
      lappend repair_buffers [$inst getName]
      lappend nets [[$inst getFirstOutput] getNet]
    } else {
      flow_error "$cts(test_clock) reaches [$inst getName] ahead of the clock muxes"
    }
  }
}
if {[llength $repair_buffers]} {
  remove_buffers {*}$repair_buffers
}
set pin_box [[$block findBTerm $cts(test_clock)] getBBox]
set mux_box [[$block findInst u_clkmux_clk.u_cell] getBBox]
insert_clock_buffer $mux_pins $cts(test_clock)_mux $cts(test_clock)_muxes \
  [list [expr {[$mux_box xMax] / double($dbu) + 10.0}] [expr {[$mux_box yMin] / double($dbu)}]]
insert_clock_buffer [list $cts(test_clock)_mux/A] $cts(test_clock)_pin $cts(test_clock)_trunk \
  [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 10.0}]]
puts "flow: [llength $repair_buffers] repair buffers taken off $cts(test_clock), [llength $mux_pins] mux pins driven"

# Give the ungated registers a trunk of their own
# Left on the mux's net, they would make the tree builder put two levels of buffers ahead of the clock gates too.
# Every gate stays on the mux's net, and its gated net gets a tree of its own.
set root_net [$block findNet $cts(root_net)]
set hub_pins {}
foreach iterm [$root_net getITerms] {
  set name [[$iterm getInst] getName]
  if {[$iterm isInputSignal] && $name ne "u_gate_lane.u_cell" && ![dict exists $cts(gates) $name]} {
    lappend hub_pins $name/[[$iterm getMTerm] getName]
  }
}
dict for {name branch} $cts(gates) {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[[$inst findITerm CLK] getNet] getName] ne $cts(root_net)} {
    flow_error "clock gate $name is missing or not on $cts(root_net)"
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  if {[$gated_net getName] ni $cts(tree_nets)} {
    lappend cts(tree_nets) [$gated_net getName]
  }
}
puts "flow: trees on $cts(tree_nets)"
set mux_box [[$block findInst u_clkmux_clk.u_cell] getBBox]
insert_clock_buffer $hub_pins trunk_hub $cts(hub_net) \
  [list [expr {[$mux_box xMax] / double($dbu) + 30.0}] [expr {[$mux_box yMin] / double($dbu)}]]

# Split the lane branch into one trunk a lane
# Each lane lies along its own edge of the core, and one tree over all lanes would hang leaves of one lane on
# buffers of another across the middle. Each lane gets a buffer of its own at the centre of its sinks, fed through a
# repeater halfway to the core's middle, and the tree builder grows one tree inside each lane.
set core_box [$block getCoreArea]
set middle_x [expr {([$core_box xMin] + [$core_box xMax]) / 2.0 / $dbu}]
set middle_y [expr {([$core_box yMin] + [$core_box yMax]) / 2.0 / $dbu}]
set side [expr {([$core_box xMax] - [$core_box xMin]) / double($dbu)}]
set lane_net [$block findNet $cts(lane_net)]
set region_pins {}
set region_sums {}
foreach region $cts(lane_regions) {
  dict set region_pins $region {}
  dict set region_sums $region {0 0 0}
}
foreach iterm [$lane_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {![regexp {^g_lane\\\[(\d)\\\]} [[$iterm getInst] getName] -> region]} {
    set distances [list north [expr {$side - $y}] east [expr {$side - $x}] south $y west $x]
    set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    set region [dict get $cts(lane_edges) $nearest]
  }
  dict lappend region_pins $region [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  lassign [dict get $region_sums $region] count sum_x sum_y
  dict set region_sums $region [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}
set trunk_pins {}
foreach region $cts(lane_regions) {
  lassign [dict get $region_sums $region] count sum_x sum_y
  if {$count == 0} {
    flow_error "lane region $region has no clock sinks"
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  insert_clock_buffer [dict get $region_pins $region] trunk_lane_$region $cts(lane_net)_$region [list $x $y]
  puts [format "flow: lane %s, %d sinks, trunk buffer at (%.0f, %.0f)" $region $count $x $y]
  insert_clock_buffer [list trunk_lane_$region/A] trunk_lane_${region}_repeater $cts(lane_net)_${region}_trunk \
    [list [expr {($x + $middle_x) / 2.0}] [expr {($y + $middle_y) / 2.0}]]
  lappend trunk_pins trunk_lane_${region}_repeater/A
}
set gate_box [[$block findInst u_gate_lane.u_cell] getBBox]
insert_clock_buffer $trunk_pins trunk_lane_root $cts(lane_net)_trunk \
  [list [expr {[$gate_box xMax] / double($dbu) + 20.0}] [expr {[$gate_box yMin] / double($dbu)}]]
detailed_placement -max_displacement {1500 500}

# Build the trees
# The legalizer searches farther than its default throughout, because the tree builder puts some buffers over the
# macros, whose nearest legal sites can lie beyond the default reach.
# Liberty's fanout limit of 8 binds the clock nets too. Only the listed nets get a tree, so the trunks stay as
# placed.
repair_clock_inverters
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $cts(buffers) -sink_clustering_enable \
  -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
  -distance_between_buffers $cts(buffer_distance) -repair_clock_nets {*}$cts(options) \
  -clk_nets $cts(tree_nets)
set_propagated_clock [all_clocks]

# Bring the tree's buffers into the middle
# The tree builder puts some buffers at the die's edge, behind the edge macros, where only the notches hold rows,
# and the wires to them crowd the notches. Each buffer outside the middle, where the logic lies, moves to the
# nearest point of it before legalization.
set middle_box {}
foreach edge {west south east north} pattern {*u_coef?3?.u_sram.u_macro *u_coef?2?.u_sram.u_macro
  *u_coef?1?.u_sram.u_macro *u_coef?0?.u_sram.u_macro} {
  set box [[lindex [find_macro $pattern] 0] getBBox]
  set margin [expr {round(($floorplan(halo) + 4.0) * $dbu)}]
  switch $edge {
    west { lappend middle_box [expr {[$box xMax] + $margin}] }
    south { lappend middle_box [expr {[$box yMax] + $margin}] }
    east { lappend middle_box [expr {[$box xMin] - $margin}] }
    north { lappend middle_box [expr {[$box yMin] - $margin}] }
  }
}
lassign $middle_box middle_x1 middle_y1 middle_x2 middle_y2
set moved 0
foreach inst [$block getInsts] {
  if {![regexp {^clk(buf|load)} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, $middle_x1), $middle_x2)}]
  set new_y [expr {min(max($y, $middle_y1), $middle_y2)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr moved
  }
}
puts "flow: $moved tree buffers brought into the middle"

# Hang each SRAM on its read register's leaf net
foreach entry $sram_clocks {
  lassign $entry inst old_net
  set register [read_register $inst]
  set leaf [[$register findITerm CLK] getNet]
  [$inst findITerm A_CLK] connect $leaf
  puts "flow: [$inst getName] A_CLK on [$leaf getName] with [$register getName]"
}
split_clock_fanout $cts(max_fanout) $cts(balance_buffer) split
estimate_parasitics -placement
detailed_placement -max_displacement {1500 500}

# Balance the branches
# The trees are built apart, so each branch is brought to the latest lane region's mean latency at the slow corner
# by adding buffers below its top or taking out the delay buffers that the builder put above it. The added buffers
# above the root gates run in idle too, so they are small ones.
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
  estimate_parasitics -placement
  set means [branch_means slow]
  puts "flow: branch mean latencies $means"
  set target 0.0
  foreach region $cts(lane_regions) {
    set target [expr {max($target, [dict get $means lane_$region])}]
  }
  set changed 0
  foreach branch $cts(branches) {
    # A step is taken only for a gap of more than 0.7 of its size, so that branches within one step stop chasing
    set ratio [expr {($target - [dict get $means $branch]) / $cts(balance_step)}]
    set steps [expr {$ratio > 0 ? int(floor($ratio + 0.3)) : -int(floor(0.3 - $ratio))}]
    if {$steps != 0} {
      shift_branch $branch $steps $round
      set changed 1
    }
  }
  if {!$changed} {
    break
  }
  detailed_placement -max_displacement {1500 500}
}

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival, which is only known once the tree exists.
set ::clock_tree_built 1
read_sdc $design(sdc)
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# Repair setup and hold in func
repair_timing -setup -setup_margin $place(setup_margin) -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $cts(hold_margin)
global_connect
detailed_placement -max_displacement {1500 500}
check_placement -verbose
save_stage $build/6_1_cts.odb

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -to [get_clocks clk] -fields {slew cap fanout} -digits 3
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_clock_skew
report_design_area
