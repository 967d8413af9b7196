# Release 1.4 ECO settings
set change(mux2) sg13g2_mux2_1
set reframe(keep_out) 0.5
set reframe(tie_keep_out) 0.35
set reframe(nets_changed) 13
set reframe(revision) 0x0104

# Route of the changed nets
# Every other signal net is held. The pins that the change wires reach Metal2 from Metal1, so the route starts on
# Metal1, and a net over the antenna rule is routed again below Metal4.
set held(route_min_layer) Metal1
set held(antenna_max_layer) Metal3
set held(neighbours) 0
