# lec_core64 flow settings

# Design
set design(top) lec_core64
set design(sdc) constraints/lec_core64_func.sdc
set kit(macros) {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

# Units kept as modules in synthesis
set synth(keep_modules) {lec_lane lec_channel_unit lec_sequencer lec_tdm lec_spi lec_regs lec_g711}
set synth(clock_period_ps) 11097

# Utilization
# The side was taken at RTL freeze for the scan netlist's cell area plus 18% for the tree, hold, repair and spare
# cells, as the first full pass measured 17.4% (757,913 um2 to 889,426 um2), and is kept since. The placed design,
# which holds the scan and placement repair cells, is held to the target with an allowance of 10% (the first pass
# grew 10.9% from placement to the final database).
set floorplan(utilization) 0.53
set floorplan(allowance) 0.10
set floorplan(tolerance) 0.03
set floorplan(side) 2007.18

# Macro plan
# Each entry: instance pattern, orientation, edge of the core and place along it (0 at the corner that the edge's
# row or column is flush with, going clockwise). Every macro's pins face the middle. Lane k's two macros share one
# edge, and the lanes follow the history chain clockwise from the north.
set floorplan(macros) {
  {*u_coef?0?.u_sram.u_macro R0 north 0}
  {*u_hist?0?.u_sram.u_macro R0 north 1}
  {*u_coef?1?.u_sram.u_macro R270 east 0}
  {*u_hist?1?.u_sram.u_macro R270 east 1}
  {*u_coef?2?.u_sram.u_macro MX south 0}
  {*u_hist?2?.u_sram.u_macro MX south 1}
  {*u_coef?3?.u_sram.u_macro R90 west 0}
  {*u_hist?3?.u_sram.u_macro R90 west 1}
}
set floorplan(state) {*u_state.u_sram.u_macro R0}
set floorplan(halo) 12.0
set floorplan(east_gap) 20.0

# Pin plan
# Each side lists its pins in order (west to east, south to north), the channel that they enter and, where it
# differs from the common one, its pitch.
set pins(north) {
  layer Metal4 channel north_notch
  ports {spi_sclk spi_cs_n spi_mosi spi_miso rst_n irq_n}
}
set pins(south) {
  layer Metal4 channel south_notch
  ports {tclk test_mode scan_en scan_in[5] scan_in[4] scan_in[3] scan_in[2] scan_in[1]}
}
set pins(east_upper) {
  layer Metal3 channel east_gap
  ports {scan_in[0] scan_out[0] scan_out[1] scan_out[2]}
}
set pins(east_lower) {
  layer Metal3 channel east_notch
  ports {scan_out[3] scan_out[4] scan_out[5]}
}
set pins(west) {
  layer Metal5 channel west_notch pitch 3.0
  ports {tdm_sout tdm_rout tdm_bclk clk tdm_fsync tdm_rin tdm_sin}
}
set pins(layers) {Metal2 Metal3 Metal4 Metal5}
set pins(pitch) 6.0

# Power grid
set pdn(rail_width) 0.44
set pdn(strap_layer) TopMetal1
set pdn(strap_width) 4.0
set pdn(strap_pitch) 50.0
# The offset puts a VDD strap over the west column's periphery band, 38.8 um wide at its pin edge 336.46 um from
# the west edge, and the floorplan steps the east column onto another.
set pdn(strap_offset) 15.06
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
set place(port_buffer) sg13g2_buf_4
set place(buffer_reach) 8.0
set place(register_reach) 16.0
set place(tie_reach) 50.0
set place(input_ports) {tdm_fsync tdm_rin tdm_sin spi_cs_n spi_mosi rst_n test_mode}
set place(output_ports) {irq_n spi_miso tdm_sout tdm_rout}
set place(moved_registers) {tdm_sout tdm_rout}

# Spare groups
# Release 1.2's group kit. Every tie cell drives at most eight pins, the kit's fanout limit. The flop's clock and
# reset join its place's clock and reset nets before the tree is built.
set spares(cells) {
  {nand2_0 sg13g2_nand2_1 {A high B high}}
  {nand2_1 sg13g2_nand2_1 {A high B high}}
  {aoi_0 sg13g2_a21oi_1 {A1 high A2 high B1 high}}
  {nor2_0 sg13g2_nor2_1 {A low_0 B low_0}}
  {nor2_1 sg13g2_nor2_1 {A low_0 B low_0}}
  {inv_0 sg13g2_inv_1 {A low_0}}
  {inv_1 sg13g2_inv_1 {A low_0}}
  {xor_0 sg13g2_xor2_1 {A low_0 B low_0}}
  {mux_0 sg13g2_mux2_1 {A0 low_1 A1 low_1 S low_1}}
  {buf_0 sg13g2_buf_2 {A low_1}}
  {flop_0 sg13g2_sdfrbpq_1 {D low_1 SCD low_1 SCE low_1}}
  {diode_0 sg13g2_antennanp {A low_1}}
}
set spares(ties) {
  {high sg13g2_tiehi L_HI}
  {low_0 sg13g2_tielo L_LO}
  {low_1 sg13g2_tielo L_LO}
}
set spares(reach) 250.0
set spares(cover_radius) 190.0
set spares(edge_margin) 40.0
# Lanes lie within this depth of the core edge, behind their macros
set spares(lane_depth) 640.0

# Clock tree
set cts(root_beside) {*u_state.u_sram.u_macro}
set cts(root_cells) {
  u_clkmux_clk.u_cell u_clkmux_bclk.u_cell u_clkmux_sclk.u_cell
  u_gate_lane.u_cell u_gate_chan.u_cell u_seq/lane_clock_enable_reg u_seq/chan_clock_enable_reg
  u_regs/u_gate_control.u_cell u_regs/control_clock_enable_q_reg
  u_regs/u_gate_status.u_cell u_regs/status_clock_enable_q_reg
  u_spi/u_gate_response.u_cell u_spi/response_clock_enable_q_reg
  u_tdm/u_gate_buffer.u_cell u_tdm/buffer_clock_enable_q_reg
  u_seq/u_gate_arrival.u_cell u_seq/arrival_clock_enable_q_reg
  u_seq/u_gate_access.u_cell u_seq/access_clock_enable_q_reg
  u_seq/u_gate_pass.u_cell u_seq/pass_clock_enable_q_reg
  u_seq/u_gate_report.u_cell u_seq/report_clock_enable_q_reg
}
# Clock gates below the root and the branch that each one starts
set cts(gates) {
  u_gate_chan.u_cell chan
  u_regs/u_gate_control.u_cell control
  u_regs/u_gate_status.u_cell status
  u_spi/u_gate_response.u_cell response
  u_tdm/u_gate_buffer.u_cell buffer
  u_seq/u_gate_arrival.u_cell arrival
  u_seq/u_gate_access.u_cell access
  u_seq/u_gate_pass.u_cell pass
  u_seq/u_gate_report.u_cell report
}
set cts(root_buffer) sg13g2_buf_16
set cts(buffers) {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(cluster_size) 7
set cts(cluster_diameter) 150
set cts(buffer_distance) 800
# Without obstruction awareness: the tree builder moved buffers off the edge macros to the die's edge, out of reach
# of every row, and legalization takes them from over a macro to the lane beside it instead.
set cts(options) {-balance_levels}
set cts(root_net) clk_root
set cts(hub_net) clk_hub
set cts(lane_net) clk_lane
# Each lane is a region of the lane tree, and the lane clock's other sinks join the lane along the nearest edge
set cts(lane_regions) {0 1 2 3}
set cts(lane_edges) {north 0 east 1 south 2 west 3}
set cts(tree_nets) {clk_hub clk_chan clk_lane_0 clk_lane_1 clk_lane_2 clk_lane_3 bclk_root sclk_root}
set cts(max_fanout) 8
set cts(branches) {lane_0 lane_1 lane_2 lane_3 chan root control status response buffer arrival access pass report}
set cts(hold_margin) 0.05
set route(clock_min_layer) Metal4
set route(clock_wire_layer) Metal4
set route(end_iteration) 64

# Decap before detailed routing
set decap(master) sg13g2_decap_8
set decap(keep) 4
set decap(free_run) 40

# Final
set final(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set cts(balance_buffer) sg13g2_buf_16
set cts(balance_step) 0.13
set cts(branch_buffer) sg13g2_buf_4
set cts(balance_rounds) 6

# Shift clock balance
set shift(input_ports) {scan_in[*] tdm_fsync tdm_rin tdm_sin spi_cs_n spi_mosi}
set shift(output_ports) {scan_out[*] irq_n spi_miso tdm_sout tdm_rout}
set shift(reference_mux) u_clkmux_clk.u_cell
set shift(delayed_muxes) {u_clkmux_bclk.u_cell u_clkmux_sclk.u_cell}
set shift(delay_cell) sg13g2_buf_2
set shift(delay_step) 0.12
set shift(delay_attempts) 4
