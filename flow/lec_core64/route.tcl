# lec_core64 global route
source flow/common/derived.tcl

# Leave the last overflow to the detailed router
# The first routing leaves a few gcells one track over, as it does on lec_core, and the incremental routing after
# the repair would stop on them.
derived_stage lec_core lec_core64 route {
  {global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt}
  {global_route -end_incremental -congestion_report_file $build/reports/congestion_repair.rpt -allow_congestion}
}
