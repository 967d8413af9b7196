# lec_core64 hold repair in shift
source flow/common/derived.tcl
derived_stage lec_core lec_core64 shift_hold
