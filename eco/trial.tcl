# lec_core trial of a metal-only change on release 1.2
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1
set change(max_fanout) 8
set change(buffer) sg13g2_buf_4
set change(neighbour_reach) 2.0
set change(neighbour_net_pins) 6
set change(route_attempts) 5

open_stage $::env(TRIAL_INPUT) constraints/lec_core_func.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
source eco/procs.tcl
set cells_before [llength [$block getInsts]]
global_route -start_incremental

proc move_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  return $old
}

# Set REVISION to 0x0103
# Bit 0 moves from its tie-low cell to its tie-high cell.
set touched {}
set bit_net [find_net "u_regs/revision\[0\]"]
set low [find_inst u_regs/u_revision.u_bit0_low]
set high [find_inst u_regs/u_revision.u_bit0_high]
$bit_net setDoNotTouch 0
[$low findITerm L_LO] disconnect
[$high findITerm L_HI] connect $bit_net
lappend touched $bit_net
puts "flow: REVISION bit 0 now on [$high getName]"

# Follow a clock net up its buffers to the cell that drives the branch
proc clock_source {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL" && \
    [regexp {^sg13g2_(buf|inv)} [[[$driver getInst] getMaster] getName]]} {
    set net [pin_net [$driver getInst] A]
  }
  return [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
}

# Take the spare group on CLK nearest the revision decode
# Its NAND, with input B left on its tie, inverts address bit 3 into its flip-flop, and its diode joins the NAND's
# new input net.
set decode [find_inst u_regs/eco_revision_decode]
lassign [$decode getLocation] x y
set group ""
set reach 1e30
foreach inst [$block getInsts] {
  if {![regexp {^(spare_hub_[0-9]+)_flop_0$} [$inst getName] -> name]} continue
  if {[clock_source [pin_net $inst CLK]] ne "u_clkmux_clk.u_cell"} continue
  lassign [$inst getLocation] flop_x flop_y
  set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
  if {$distance < $reach} {
    set reach $distance
    set group $name
  }
}
set nand [find_inst ${group}_nand2_0]
set flop [find_inst ${group}_flop_0]
set diode [find_inst ${group}_diode_0]
puts [format "flow: using %s, %.1f um from the revision decode" $group [expr {$reach / double($dbu)}]]

set address [find_net "req_addr\[3\]"]
if {[sink_count $address] >= $change(max_fanout)} {
  set address ""
  foreach net [buffer_tree [find_net "req_addr\[3\]"]] {
    if {[sink_count $net] < $change(max_fanout) - 1} {
      set address $net
      break
    }
  }
  if {$address eq ""} {
    flow_error "no net of req_addr\[3\] has room for two sinks"
  }
}
lappend touched [move_pin $nand A $address] $address
lappend touched [move_pin $diode A $address]
set inverted [odb::dbNet_create $block ${group}_trial_y]
[$nand findITerm Y] connect $inverted
lappend touched [move_pin $flop D $inverted] $inverted
puts "flow: [$nand getName] inverts [$address getName] into [$flop getName], with [$diode getName] on its input"

# Route the changed nets by metal alone
set cells_added [expr {[llength [$block getInsts]] - $cells_before}]
if {$cells_added != 0} {
  flow_error "the trial added $cells_added cells"
}
foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $build/reports/trial_congestion.rpt -allow_congestion
detailed_route -output_drc $build/reports/trial_route_drc.rpt -droute_end_iter $route(end_iteration) -verbose 1
report_worst_slack -max
report_worst_slack -min
save_stage $::env(TRIAL_OUTPUT)
