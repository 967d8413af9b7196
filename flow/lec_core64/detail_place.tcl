# lec_core64 detailed placement
source flow/common/derived.tcl
derived_stage lec_core lec_core64 detail_place
