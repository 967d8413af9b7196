# lec_core detailed placement
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)

open_stage $build/5_1_global_place.odb $design(sdc)
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(min_layer)-$route(max_layer)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the TDM output registers to their pins
# Each output port is driven by one register, which global placement leaves among its unit's logic. Beside the pin,
# the wire lies on the register's input side, where the bclk period pays for it. The registers of irq_n and
# spi_miso stay where they are, because the tree builder gives a sink that far from its tree a clone of the tree's
# root of its own, which reaches it 2.4 ns before the rest of its domain.
foreach port $place(moved_registers) {
  set registers [get_fanin -to [get_ports $port] -startpoints_only -only_cells -flat]
  if {[llength $registers] != 1} {
    flow_error "$port is driven from [llength $registers] registers, not one"
  }
  set inst [sta::sta_to_db_inst [lindex $registers 0]]
  lassign [inside_pin [$block findBTerm $port] $place(register_reach)] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  puts [format "flow: %s moved beside %s at (%.1f, %.1f)" [$inst getName] $port $x $y]
}

# Move the SRAMs' tie cells to their pins
# Global placement leaves some of the ties on the SRAMs' unused BIST pins hundreds of microns away, and a tie's
# weak output then breaks the pin's slew limit. Each goes just outside the halo, level with its pin.
set moved 0
foreach inst [$block getInsts] {
  if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
  set output [$inst getFirstOutput]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {$iterm ne $output} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set pin [[lindex $loads 0] getBBox]
  set macro [[[lindex $loads 0] getInst] getBBox]
  lassign [$inst getLocation] x y
  if {abs($x - [$pin xMin]) + abs($y - [$pin yMin]) < $place(tie_reach) * $dbu} continue
  set away [expr {round(($floorplan(halo) + 1.0) * $dbu)}]
  set x [$pin xMin]
  set y [$pin yMin]
  set gaps [list [expr {[$pin xMin] - [$macro xMin]}] [expr {[$macro xMax] - [$pin xMax]}] \
    [expr {[$pin yMin] - [$macro yMin]}] [expr {[$macro yMax] - [$pin yMax]}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 {set x [expr {[$macro xMin] - $away}]}
    1 {set x [expr {[$macro xMax] + $away}]}
    2 {set y [expr {[$macro yMin] - $away}]}
    3 {set y [expr {[$macro yMax] + $away}]}
  }
  $inst setLocation $x $y
  incr moved
}
puts "flow: $moved SRAM tie cells moved to their pins"

# Repair drive and fanout
estimate_parasitics -placement
repair_design

# Buffer the data ports at their pins
# Each port meets one fixed buffer beside its pin, and the net between them is kept from every later repair, so
# that hold cells and resizing go behind the buffer. test_mode is held by case analysis in the functional
# constraints, and repair_design leaves its whole net to the chip's pad otherwise.
set db [ord::get_db]
foreach port [concat $place(input_ports) $place(output_ports)] {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set cell [expr {$port eq "test_mode" ? $place(input_buffer) : $place(port_buffer)}]
  set buffer [odb::dbInst_create $block [$db findMaster $cell] ${port}_buffer]
  set inner_net [odb::dbNet_create $block ${port}_buffered]
  # The port's net keeps its name and pins only the port and the buffer, so that the netlist needs no assign
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $port_net
  }
  lassign [inside_pin $bterm $place(buffer_reach)] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  $port_net setDoNotTouch 1
  puts "flow: $port buffered by $cell, [[$bterm getNet] getITermCount] pin on the port's net"
}

# Repair setup
repair_timing -setup -setup_margin $place(setup_margin) -repair_tns 100 -skip_last_gasp

# Connect the new cells' supplies
global_connect

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
save_stage $build/5_2_detail_place.odb

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -to [get_clocks clk] -fields {slew cap fanout} -digits 3
report_checks -path_delay max -to [get_clocks clk] -format end -group_path_count 400 -endpoint_path_count 1 \
  -slack_max 0.0 > $build/reports/place_clk_failing.txt
report_design_area
