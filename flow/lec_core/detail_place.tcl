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

# Connect the new cells' supplies
global_connect

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage $build/5_2_detail_place.odb
