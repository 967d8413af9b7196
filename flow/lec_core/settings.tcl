# lec_core flow settings

# Design
set design(top) lec_core
set design(sdc) constraints/lec_core_func.sdc

# Units kept as modules in synthesis
set synth(keep_modules) {lec_lane lec_channel_unit lec_sequencer lec_tdm lec_spi lec_regs lec_g711}
set synth(clock_period_ps) 11097

# Utilization
# Tree, hold and repair cells are not yet in the netlist that sizes the core, so the side is taken for the
# scan netlist's cell area plus an allowance of 18%, the middle of the 15 to 20% that they add on this kit.
set floorplan(utilization) 0.53
set floorplan(allowance) 0.18
set floorplan(tolerance) 0.03

# Macro plan
# Each entry: instance pattern, orientation, column (west, a, b), row (top, middle, bottom).
set floorplan(macros) {
  {*u_coef?3?.u_sram.u_macro R90 west top}
  {*u_hist?3?.u_sram.u_macro R90 west bottom}
  {*u_state.u_sram.u_macro R90 west middle}
  {*u_coef?0?.u_sram.u_macro R0 a top}
  {*u_coef?1?.u_sram.u_macro R0 b top}
  {*u_hist?0?.u_sram.u_macro MX a middle}
  {*u_hist?1?.u_sram.u_macro MX b middle}
  {*u_coef?2?.u_sram.u_macro MX a bottom}
  {*u_hist?2?.u_sram.u_macro MX b bottom}
}
set floorplan(halo) 12.0
set floorplan(column_gap) 40.0

# Pin plan
# Each side lists its pins in order (west to east, south to north), the channel that they enter and, where it
# differs from the common one, its pitch.
set pins(north) {
  layer Metal4 channel V
  ports {spi_sclk spi_cs_n spi_mosi spi_miso rst_n irq_n}
}
set pins(south) {
  layer Metal4 channel V
  ports {tclk test_mode scan_en scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}
}
set pins(east_upper) {
  layer Metal3 channel U
  ports {scan_in[0] scan_out[0] scan_out[1] scan_out[2]}
}
set pins(east_lower) {
  layer Metal3 channel L
  ports {scan_out[3] scan_out[4] scan_out[5]}
}
set pins(west) {
  layer Metal5 channel hub pitch 3.0
  ports {tdm_sout tdm_rout tdm_bclk clk tdm_fsync tdm_rin tdm_sin}
}
set pins(layers) {Metal2 Metal3 Metal4 Metal5}
set pins(pitch) 6.0

# Power grid
set pdn(rail_width) 0.44
set pdn(strap_layer) TopMetal1
set pdn(strap_width) 4.0
set pdn(strap_pitch) 50.0
set pdn(strap_offset) 57.0
set pdn(sram_strap_width) 4.0
set pdn(sram_strap_pitch) 80.0

# Routing
set route(min_layer) Metal2
set route(max_layer) Metal5
set route(adjustments) {Metal2 0.5 Metal3 0.4 Metal4 0.15 Metal5 0.15}

# Placement
set place(density) 0.62
set place(setup_margin) 0.1
set place(input_buffer) sg13g2_buf_8

# Clock tree
set cts(root_beside) {*u_state.u_sram.u_macro}
set cts(root_cells) {
  u_clkmux_clk.u_cell u_clkmux_bclk.u_cell u_clkmux_sclk.u_cell
  u_gate_lane.u_cell u_gate_chan.u_cell u_seq/lane_clock_enable_reg u_seq/chan_clock_enable_reg
}
set cts(root_buffer) sg13g2_buf_16
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(cluster_size) 7
set cts(cluster_diameter) 150
set cts(buffer_distance) 800
set cts(options) {-balance_levels -obstruction_aware}
set cts(root_net) clk_root
set cts(hub_net) clk_hub
set cts(lane_net) clk_lane
set cts(tree_nets) {clk_hub clk_chan clk_lane_U clk_lane_L clk_lane_W bclk_root sclk_root}
set cts(max_fanout) 8
set cts(branches) {lane_U lane_L lane_W chan root}
set cts(hold_margin) 0.05
set route(clock_min_layer) Metal4
set route(clock_wire_layer) Metal4
set route(end_iteration) 64

# Final
set final(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cts(balance_buffer) sg13g2_buf_16
set cts(balance_step) 0.1
