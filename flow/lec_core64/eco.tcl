# lec_core64 repair on the routed database
source flow/common/derived.tcl
derived_stage lec_core lec_core64 eco
