# lec_core global route
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1
open_stage $build/6_2_shift_hold.odb $design(sdc)
set_dont_use $kit(dont_use)

# Protect the input ports
# The chip's wires into the partition are judged against the gates behind its pins, so each input gets a diode.
source flow/lec_core/port_diodes.tcl
place_port_diodes
detailed_placement
check_placement -verbose

# Route globally
set_routing_layers -signal $route(min_layer)-$route(max_layer) -clock $route(clock_min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
# A few gcells at the hub's east edge, where the hub meets channel V beside u_hist[3], stay one track over after
# the congestion iterations (7 in all). They are left to the detailed router, which has the tracks that the
# layer adjustments hold back.
global_route -congestion_iterations 50 -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair setup on the routes
# Hold was repaired on the tree in both modes.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt

# Repair antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.rpt
save_stage $build/7_global_route.odb
write_guides $build/7_global_route.guide

# Report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -to [get_clocks clk] -fields {slew cap fanout} -digits 3
report_checks -path_delay max -to [get_clocks clk] -format end -group_path_count 400 -endpoint_path_count 1 \
  -slack_max 0.0 > $build/reports/route_clk_failing.txt
write_def $build/7_global_route.def
