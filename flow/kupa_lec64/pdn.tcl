# kupa_lec64 power grid
source flow/common/derived.tcl
derived_stage kupa_lec kupa_lec64 pdn
