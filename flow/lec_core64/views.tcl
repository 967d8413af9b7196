# lec_core64 timing view at one corner and mode
source flow/common/derived.tcl
derived_stage lec_core lec_core64 views
