# Floorplan check settings of release 1.2's final database
# The spare flip-flops stay off the scan chains.
source eco/check_settings.tcl
set floorplan(off_chain) spare_*_flop_0
