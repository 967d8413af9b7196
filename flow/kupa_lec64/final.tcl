# kupa_lec64 final database
source flow/common/derived.tcl
derived_stage kupa_lec kupa_lec64 final
