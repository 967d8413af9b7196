# Slack of the release 1.4 change at one corner
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set ::clock_tree_built 1

# Read one release at one corner
# A session holds one corner, so that the fast corner's delays are not mixed with the slow one's.
set corner $::env(SLACK_CORNER)
set kit(corners) $corner
read_kit 0
read_db $::env(SLACK_ODB)
read_sdc constraints/lec_core_func.sdc
read_spef $::env(SLACK_SPEF)

# Report the reference registers and the worst paths
set label "$::env(SLACK_LABEL) $corner"
foreach buffer {0 1} {
  set pin [get_pins "u_tdm/load_seen\\\[$buffer\\\]_reg/D"]
  puts [format "reframe_slack: %s load_seen\[%d\]/D setup %.3f ns, hold %.3f ns" $label $buffer \
    [get_property $pin slack_max] [get_property $pin slack_min]]
}
foreach name {u_tdm/slot_head u_tdm/load_follow_0 u_tdm/load_follow_1} {
  set nets [get_nets -quiet $name]
  if {![llength $nets]} continue
  set drivers [get_pins -of_objects $nets -filter "direction == output"]
  set setup [get_property [lindex [find_timing_paths -through $drivers -path_delay max] 0] slack]
  set hold [get_property [lindex [find_timing_paths -through $drivers -path_delay min] 0] slack]
  puts [format "reframe_slack: %s through %s setup %.3f ns, hold %.3f ns" $label $name $setup $hold]
}
set setup [get_property [lindex [find_timing_paths -path_delay max] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min] 0] slack]
puts [format "reframe_slack: %s worst setup %.4f ns, worst hold %.4f ns" $label $setup $hold]
