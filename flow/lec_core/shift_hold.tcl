# lec_core hold repair in shift
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)

# Read the tree with the shift constraints
# Scan paths are disabled in func by scan_en's case analysis, so their hold is repaired here, on the same tree.
set ::clock_tree_built 1
open_stage $build/6_1_cts.odb constraints/lec_core_shift.sdc
set_dont_use $kit(dont_use)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Name the clock mux above a register's clock pin
proc clock_mux_of {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match u_clkmux_* [$inst getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Measure the port registers' clock arrival under each mux at the slow corner, in ns
proc port_register_spread {} {
  global shift
  set registers {}
  foreach inst [get_fanout -from [get_ports $shift(input_ports)] -endpoints_only -only_cells -flat] {
    dict set registers [get_full_name $inst] 1
  }
  foreach inst [get_fanin -to [get_ports $shift(output_ports)] -startpoints_only -only_cells -flat] {
    dict set registers [get_full_name $inst] 1
  }
  set spread {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] tclk] {
    if {![dict exists $registers [get_full_name [$pin instance]]]} continue
    set mux [clock_mux_of $pin]
    if {$mux eq ""} {
      flow_error "[get_full_name $pin] hangs on no clock mux"
    }
    dict lappend spread $mux [expr {[dict get $corners slow] * 1e9}]
  }
  set result {}
  dict for {mux times} $spread {
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    dict set result $mux [list [llength $times] $low [expr {($low + $high) / 2.0}] $high]
    puts [format "flow: port registers under %s: %d, arrival %.3f to %.3f ns" $mux [llength $times] $low $high]
  }
  return $result
}

# Delay the test clock ahead of the bclk and sclk muxes
# In shift every register runs on tclk, and the bclk and sclk trees are far shallower than the clk trees, so their
# port registers would see tclk well before the clk domain's. Buffers on the muxes' test inputs add the difference
# in shift alone and leave the functional trees as they are.
set spread [port_register_spread]
set target [lindex [dict get $spread $shift(reference_mux)] 2]
foreach mux $shift(delayed_muxes) {
  set pin $mux/A1
  set mux_box [[$block findInst $mux] getBBox]
  set location [list [expr {[$mux_box xMax] / double($dbu) + 6.0}] [expr {[$mux_box yMin] / double($dbu)}]]
  set count 0
  for {set attempt 0} {$attempt < $shift(delay_attempts)} {incr attempt} {
    set middle [lindex [dict get $spread $mux] 2]
    if {$middle >= $target - $shift(delay_step) / 2.0} break
    set steps [expr {max(1, round(($target - $middle) / $shift(delay_step)))}]
    for {set index 0} {$index < $steps} {incr index} {
      set name tclk_delay_[string map {u_clkmux_ "" .u_cell ""} $mux]_$count
      insert_buffer -buffer_cell $shift(delay_cell) -load_pins [list $pin] -buffer_name $name -net_name ${name}_net \
        -location $location
      incr count
    }
    estimate_parasitics -placement
    set spread [port_register_spread]
  }
  puts "flow: $count delay buffers ahead of $pin"
}

# Read the constraints again
# The port budgets count from the mean tclk arrival, which the delay moved.
read_sdc constraints/lec_core_shift.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Repair hold
repair_timing -hold -hold_margin $cts(hold_margin)
global_connect
detailed_placement
check_placement -verbose
save_stage $build/6_2_shift_hold.odb

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -fields {slew cap fanout} -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3
report_design_area
