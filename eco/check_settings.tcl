# Floorplan check settings of a final database
# The placed design is held to the target with an allowance for the tree, hold and repair cells to come. A final
# database holds those cells already, so it is held to the target with none.
source flow/lec_core/settings.tcl
set floorplan(allowance) 0.0
