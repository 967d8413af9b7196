# lec_core64 fill and final views
source flow/common/derived.tcl
derived_stage lec_core lec_core64 final
