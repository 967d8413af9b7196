// Reset synchronizer

module lec_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1_q;
  logic stage2_q;

  // Assert asynchronously, release on the second edge
  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Bypass in test mode so that rst_n alone controls every flip-flop
  assign rst_n_out = test_mode ? rst_n_async : stage2_q;

endmodule
