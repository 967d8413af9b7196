# lec_core64 extraction of a routed stage
source flow/common/derived.tcl
derived_stage lec_core lec_core64 extract
