# Release 1.5 ECO settings
set change(mux2) sg13g2_mux2_1
set select(revision) 0x0105
set select(clock_cell) u_clkmux_sclk.u_cell
set select(nets_changed) 22

# Route of the changed nets
# As in release 1.4, the route starts on Metal1 and a net over the antenna rule is routed again below Metal4. The
# Metal2 wire of g_lane[3].u_lane/_04199_ passes a track from the flip-flop's D pin, whose new tie-high wire broke
# its spacing in every iteration while it was held, and that of net14119 runs over the tie-low pin of the spare
# diode that protects test_mode, whose tie net is routed again, so both nets are released to the router.
set held(route_min_layer) Metal1
set held(antenna_max_layer) Metal3
set select(released) {g_lane[3].u_lane/_04199_ net14119}
set held(neighbours) 2

# Gates that a new wire takes over the antenna rule, each after its net
set select(protect) {test_mode_buffered _1334_}

# SRAM inputs over the antenna rule in release 1.4's GDS, each an instance and pin
# A_ADDR[7]'s net runs about 330 um from a sg13g2_buf_1, and with a diode alone its edge at the pin took 0.688 ns
# against the SRAM's 0.595 ns at the slow corner, so it takes a spare buffer too.
set select(buffer_pins) {
  u_state.u_sram.u_macro A_ADDR[7]
}
set select(protect_pins) {
  u_state.u_sram.u_macro A_ADDR[5]
  u_hist[3].u_sram.u_macro A_ADDR[6]
}
