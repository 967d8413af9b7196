# kupa_lec64 synthesis
source flow/common/derived.tcl

# Read the derivative's file list and macros, and black-box its partition
# The black box carries every parameter, localparam and genvar of the partition's RTL, and their names follow the
# RTL, so the ones to drop are read from the cell rather than listed.
derived_stage kupa_lec kupa_lec64 synth {
  {[open design.json]} {[open $::env(FLOW_JSON)]}
  RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
  {--top kupa_lec --blackboxed-module lec_core } {--top kupa_lec64 --blackboxed-module lec_core64 }
  {hierarchy -check -top kupa_lec} {hierarchy -check -top kupa_lec64}
  {synth -top kupa_lec } {synth -top kupa_lec64 }
  {setparam -unset LANES t:lec_core
setparam -unset k t:lec_core} {tee -q -o $build/partition.il dump t:lec_core64
set partition [open $build/partition.il]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $partition]] {
  setparam -unset $name t:lec_core64
}
close $partition}
}
