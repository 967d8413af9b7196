# lec_core fill and final views
source flow/common/kit.tcl
source flow/lec_core/settings.tcl
set build $::env(FLOW_BUILD)
set ::clock_tree_built 1
open_stage $build/9_eco.odb $design(sdc)
set block [ord::get_db_block]

# Fill the rows
# Decap cells are left out of the fill, which follows detailed routing: placed then, their Metal1 meets routes that
# the router drew without them. Release 1.2 places its decap cells before its own detailed route.
filler_placement $final(fill_cells)
global_connect
check_placement -verbose

# Write the final database, DEF and netlist
save_stage $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
write_verilog -include_pwr_gnd $build/final_pg.v

# Write the abstract
file mkdir $build/views
write_abstract_lef -bloat_occupied_layers $build/views/lec_core.lef
puts "flow: wrote $build/views/lec_core.lef"
