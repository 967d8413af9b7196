# lec_core64 global route
source flow/common/derived.tcl
derived_stage lec_core lec_core64 route
