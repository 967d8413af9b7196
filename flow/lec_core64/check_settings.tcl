# lec_core64 settings of the floorplan and spare checks
source flow/lec_core64/settings.tcl

# Utilization
# A final database holds the tree, hold and repair cells already, so it is held to the target with no allowance.
if {[info exists ::env(CHECK_ODB)] && [file tail $::env(CHECK_ODB)] eq "final.odb"} {
  set floorplan(allowance) 0.0
}

# Spare flip-flops
# They stay off the scan chains, with their scan enable on a tie-low cell.
set floorplan(off_chain) spare_*_flop_0

# Spare groups
# Every tie and every clock or reset net of a spare flip-flop drives at most the kit's fanout limit.
set spares(max_fanout) 8
