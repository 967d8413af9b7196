# Power of a partition from pin activity, typical corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set top [expr {[info exists ::env(POWER_TOP)] ? $::env(POWER_TOP) : "lec_core"}]
set sdc [expr {[info exists ::env(POWER_SDC)] ? $::env(POWER_SDC) : "constraints/lec_core_func.sdc"}]
set macros {RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(POWER_MACROS)]} {
  set macros $::env(POWER_MACROS)
}

# Read views and parasitics
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib
}
read_verilog $::env(POWER_NETLIST)
link_design $top
set ::clock_tree_built 1
read_sdc $sdc
read_spef $::env(POWER_SPEF)

# Apply one case's pin activity
# Densities are toggles per ns, and every cell pin gets its own, so that gated and stopped clocks count.
proc apply_activity {path} {
  set handle [open $path]
  set count 0
  while {[gets $handle line] >= 0} {
    lassign $line instance_name port_name density duty
    set instance [sta::find_instance $instance_name]
    if {$instance eq "NULL" || $instance eq ""} {
      error "instance $instance_name not in the netlist"
    }
    set pin [$instance find_pin $port_name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "pin $instance_name/$port_name not in the netlist"
    }
    set_power_activity -pins $pin -density $density -duty $duty
    incr count
  }
  close $handle
  puts "activity: $count pins from $path"
}

# Count where each pin's activity comes from
proc report_origins {case} {
  array set origins {}
  foreach pin [get_pins -hierarchical *] {
    set origin [lindex [get_property $pin activity] 2]
    if {![info exists origins($origin)]} {
      set origins($origin) 0
    }
    incr origins($origin)
  }
  foreach origin [lsort [array names origins]] {
    puts "origin $case $origin $origins($origin)"
  }
}

# Print one case's groups on tagged lines
proc report_case {case path} {
  apply_activity $path
  report_origins $case
  report_power -digits 6 > $::env(POWER_OUT)/${case}_power.rpt
  set handle [open $::env(POWER_OUT)/${case}_power.rpt]
  set text [read $handle]
  close $handle
  puts $text
  foreach line [split $text "\n"] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
           -> group internal switching leakage total]} {
      puts "power $case $group $internal $switching $leakage $total"
    }
  }
}

report_case idle $::env(POWER_IDLE)
report_case workload $::env(POWER_WORKLOAD)
