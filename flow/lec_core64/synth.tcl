# lec_core64 synthesis
source flow/common/derived.tcl
derived_stage lec_core lec_core64 synth
