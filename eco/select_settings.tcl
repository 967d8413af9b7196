# Release 1.5 ECO settings
set change(mux2) sg13g2_mux2_1
set select(revision) 0x0105
set select(clock_cell) u_clkmux_sclk.u_cell
set select(nets_changed) 14

# Route of the changed nets
# As in release 1.4: the route starts on Metal1, and a net over the antenna rule is routed again below Metal4.
set held(route_min_layer) Metal1
set held(antenna_max_layer) Metal3
set held(neighbours) 0
