# lec_core timing view at one corner and mode
# Each corner's view is written in a session of its own, because with several corners loaded the fast view gets
# the slow clock-to-output and hides hold misses at the chip level.
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set ::clock_tree_built 1

# Read one corner
set kit(corners) [list $corner]
read_kit 0
read_db $build/final.odb

# Read the mode's constraints without input drivers
# The chip level times the partition's inputs through its own pads, and write_timing_model would count a driver
# into every arc as well, so set_driving_cell is skipped while the constraints are read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc constraints/lec_core_$mode.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# Extract the parasitics in the functional session, and reuse them in the shift one
# Sign-off takes the slow corner's capacitance 12% above the nominal extraction and the fast corner's 12% below it,
# so the corner's SPEF carries that factor in its capacitance unit.
set spef $build/views/lec_core_$corner.spef
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $kit(platform)/IHP_rcx_patterns.rules
  write_spef $spef.nominal
  set file [open $spef.nominal]
  set text [read $file]
  close $file
  set unit [dict get {slow 1.12 typ 1 fast 0.88} $corner]
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $unit PF" text] != 1} {
    flow_error "no capacitance unit line in $spef.nominal"
  }
  set file [open $spef w]
  puts -nonewline $file $text
  close $file
  file delete $spef.nominal
}
read_spef $spef
report_worst_slack -max
report_worst_slack -min

# Write the view
set_clock_latency -source 0 [all_clocks]
file mkdir $build/views/modes
write_timing_model -library_name lec_core_$corner $build/views/modes/lec_core_${corner}_$mode.lib
puts "flow: wrote $build/views/modes/lec_core_${corner}_$mode.lib"
