// Input pad wrapper

module lec_pad_in (
  input  wire  pad,
  output logic core
);

  // Join the port to the cell's inout pin through a net, because Verilator rejects an input
  // port that reaches an inout pin directly (ASSIGNIN)
  wire pad_net;

  assign pad_net = pad;

  sg13g2_IOPadIn u_cell (
    .pad (pad_net),
    .p2c (core)
  );

endmodule
