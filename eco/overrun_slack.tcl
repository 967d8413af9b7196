# Slack of the release 1.3 change before and after
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set ::clock_tree_built 1

# Read one release at the slow corner
set kit(corners) slow
read_kit 0
read_db $::env(SLACK_ODB)
read_sdc constraints/lec_core_func.sdc
read_spef $::env(SLACK_SPEF)

proc through {names} {
  set pins {}
  foreach name $names {
    set nets [get_nets -quiet $name]
    if {![llength $nets]} continue
    lappend pins {*}[get_pins -of_objects $nets -filter "direction == output"]
  }
  if {![llength $pins]} {
    return ""
  }
  set worst 1e30
  foreach path [find_timing_paths -through $pins -path_delay max -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Report the changed paths and the worst path
set tapped {u_seq/_1396_ u_seq/_1358_ u_seq/_1359_ u_seq/_1379_ u_seq/_1395_ u_seq/store_pending overrun_next}
set added {overrun_conflict_n overrun_store_load overrun_queue overrun_queue_1 overrun_queue_2 overrun_queue_3
  overrun_next_wide}
puts [format "overrun_slack: %s through the tapped nets %.3f ns" $::env(SLACK_LABEL) [through $tapped]]
set value [through $added]
if {$value ne ""} {
  puts [format "overrun_slack: %s through the new nets %.3f ns" $::env(SLACK_LABEL) $value]
}
foreach register {u_seq/store_pending_reg u_seq/overrun_reg {u_seq/queued[0]_reg} {u_seq/queued[31]_reg}
  {u_seq/store_rin[0]_reg} {u_seq/store_channel[4]_reg} u_regs/status_clock_enable_q_reg} {
  set pin [get_pins [string map {\[ \\[ \] \\]} $register]/D]
  puts [format "overrun_slack: %s at %s/D %.3f ns" $::env(SLACK_LABEL) $register [get_property $pin slack_max]]
}
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
