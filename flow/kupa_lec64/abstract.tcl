# Provisional abstract of lec_core64
source flow/common/derived.tcl
derived_stage kupa_lec kupa_lec64 abstract
