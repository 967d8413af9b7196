# lec_core scan flop replacement
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)

# Read the netlist
read_kit
read_verilog $build/1_synth.v
link_design $design(top)

# Replace flip-flops by scan flip-flops
# The power grid must not exist yet, because scan_replace stops on IHP once it does.
set_dft_config -max_chains 6 -clock_mixing clock_mix
scan_replace
set plain 0
set scan 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_dfrbp* $master]} {
    incr plain
  } elseif {[string match sg13g2_sdfrbp* $master]} {
    incr scan
  }
}
puts "flow: $scan scan flip-flops, $plain plain flip-flops left"
if {$plain > 0} {
  flow_error "scan_replace left $plain flip-flops without scan"
}

save_stage $build/2_scan.odb
