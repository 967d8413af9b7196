# lec_core64 scan flop replacement
source flow/common/derived.tcl
derived_stage lec_core lec_core64 scan
