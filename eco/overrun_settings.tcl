# Release 1.3 ECO settings
set change(mux2) sg13g2_mux2_1
set change(max_fanout) 8
set overrun(clock_cell) u_clkmux_clk.u_cell
set overrun(candidates) 4
set overrun(min_slack) 0.1
set overrun(nets_changed) 25
set overrun(hold) none
set overrun(neighbours) 15
