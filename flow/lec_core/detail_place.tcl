# lec_core detailed placement
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)

# Repair drive and fanout
open_stage $build/5_1_global_place.odb $design(sdc)
set_dont_use $kit(dont_use)
set_routing_layers -signal $route(min_layer)-$route(max_layer)
estimate_parasitics -placement
repair_design

# Buffer test_mode at its pin
# Case analysis holds it in the functional constraints, so repair_design leaves its whole net to the chip's pad,
# whose slew limit it then breaks.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin_box [[$block findBTerm test_mode] getBBox]
insert_buffer -buffer_cell $place(input_buffer) -net test_mode -buffer_name test_mode_buffer \
  -location [list [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMax] / double($dbu) + 10.0}]]
puts "flow: test_mode drives [[[$block findBTerm test_mode] getNet] getITermCount] pin"

# Repair setup
# The bclk outputs tdm_sout and tdm_rout miss by the bclk uncertainty, which no cell can recover, so they are left
# out of the repair and put back for the reports.
set infeasible [get_ports {tdm_sout tdm_rout}]
set_false_path -setup -to $infeasible
repair_timing -setup -setup_margin $place(setup_margin) -repair_tns 100 -skip_last_gasp
unset_path_exceptions -setup -to $infeasible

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
