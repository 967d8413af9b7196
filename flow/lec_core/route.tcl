# lec_core global route
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)
open_stage $build/5_2_detail_place.odb $design(sdc)

# Route globally
set_routing_layers -signal $route(min_layer)-$route(max_layer)
foreach {layer adjustment} $route(adjustments) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose

# Report timing on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -to [get_clocks clk] -fields {slew cap fanout} -digits 3
report_checks -path_delay max -to [get_clocks clk] -format end -group_path_count 400 -endpoint_path_count 1 \
  -slack_max 0.0 > $build/reports/route_clk_failing.txt

save_stage $build/6_global_route.odb
write_def $build/6_global_route.def
