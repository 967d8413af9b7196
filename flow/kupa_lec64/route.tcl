# kupa_lec64 signal routing
source flow/common/derived.tcl
derived_stage kupa_lec kupa_lec64 route
