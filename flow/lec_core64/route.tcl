# lec_core64 global route
source flow/common/derived.tcl

# Leave the last overflow to the detailed router
# The first routing leaves a few gcells one track over, as it does on lec_core, and the incremental routing after
# the repair would stop on them. A buffer that the repair puts on a long macro output wire can land in the blocked
# east notch, farther from a free site than the default displacement reaches, and the hold repair legalizes with the
# default, so the design repair's buffers are legalized first, as far as after the clock tree.
#
# The SRAMs' pins get antenna diodes beside the input ports' (flow/lec_core64/macro_diodes.tcl), legalized as far
# as the repair's buffers.
derived_stage lec_core lec_core64 route {
  "place_port_diodes\ndetailed_placement\n"
  "place_port_diodes\nsource flow/lec_core64/macro_diodes.tcl\nplace_macro_diodes \$floorplan(halo)\ndetailed_placement -max_displacement {1500 500}\n"
  {global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt}
  {global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt -allow_congestion}
  "repair_design\n"
  "repair_design\ndetailed_placement -max_displacement {1500 500}\n"
  "repair_timing -hold -hold_margin \$cts(hold_margin)\ndetailed_placement\n"
  "repair_timing -hold -hold_margin \$cts(hold_margin)\ndetailed_placement -max_displacement {1500 500}\n"
}
