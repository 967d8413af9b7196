// G.711 expand and compress

module lec_g711 (
  input  logic               alaw,
  input  logic [7:0]         expand_code,
  output logic signed [15:0] expand_linear,
  input  logic signed [15:0] compress_linear,
  output logic [7:0]         compress_code
);

  logic [7:0]         mu_code;
  logic [14:0]        mu_biased;
  logic [7:0]         a_code;
  logic [14:0]        a_magnitude;
  logic signed [15:0] mu_linear;
  logic signed [15:0] a_linear;

  logic signed [13:0] mu_sample;
  logic [12:0]        mu_level;
  logic               mu_clip;
  logic [13:0]        mu_offset;
  logic [3:0]         mu_segment;
  logic [3:0]         mu_mantissa;
  logic [7:0]         mu_mask;
  logic [7:0]         mu_result;
  logic signed [12:0] a_sample;
  logic [11:0]        a_level;
  logic [2:0]         a_segment;
  logic [3:0]         a_mantissa;
  logic [7:0]         a_mask;
  logic [7:0]         a_result;

  // Expand mu-law
  // The bias 0x84 fills bits the mantissa never uses, so it is wired in rather than added.
  assign mu_code = ~expand_code;
  assign mu_biased = 15'({1'b1, mu_code[3:0], 3'b100}) << mu_code[6:4];
  assign mu_linear = mu_code[7] ? $signed(16'h0084 - {1'b0, mu_biased}) : $signed({1'b0, mu_biased} - 16'h0084);

  // Expand A-law
  assign a_code = expand_code ^ 8'h55;

  always_comb begin
    case (a_code[6:4])
      3'd0:    a_magnitude = {7'd0, a_code[3:0], 4'b1000};
      3'd1:    a_magnitude = {6'd0, 1'b1, a_code[3:0], 4'b1000};
      default: a_magnitude = 15'({1'b1, a_code[3:0], 4'b1000}) << (a_code[6:4] - 3'd1);
    endcase
  end

  assign a_linear = a_code[7] ? $signed({1'b0, a_magnitude}) : -$signed({1'b0, a_magnitude});

  assign expand_linear = alaw ? a_linear : mu_linear;

  // Compress mu-law
  // Fold the negation into the bias: for a negative sample the magnitude is ~p + 1, so ~p + 34 is added.
  assign mu_sample = compress_linear[15:2];
  assign mu_level = mu_sample[13] ? ~mu_sample[12:0] : mu_sample[12:0];
  assign mu_mask = mu_sample[13] ? 8'h7F : 8'hFF;
  assign mu_clip = mu_sample[13] ? (mu_level >= 13'd8159) : (mu_level > 13'd8159);
  assign mu_offset = mu_clip ? 14'd8192 : ({1'b0, mu_level} + (mu_sample[13] ? 14'd34 : 14'd33));

  always_comb begin
    casez (mu_offset)
      14'b1?????????????: mu_segment = 4'd8;
      14'b01????????????: mu_segment = 4'd7;
      14'b001???????????: mu_segment = 4'd6;
      14'b0001??????????: mu_segment = 4'd5;
      14'b00001?????????: mu_segment = 4'd4;
      14'b000001????????: mu_segment = 4'd3;
      14'b0000001???????: mu_segment = 4'd2;
      14'b00000001??????: mu_segment = 4'd1;
      default:            mu_segment = 4'd0;
    endcase
  end

  assign mu_mantissa = 4'(mu_offset >> (mu_segment + 4'd1));
  assign mu_result = mu_segment[3] ? (8'h7F ^ mu_mask) : {1'b0, mu_segment[2:0], mu_mantissa} ^ mu_mask;

  // Compress A-law
  // The level never exceeds 0xFFF after the shift by three, so no segment 8 exists here.
  assign a_sample = compress_linear[15:3];
  assign a_level = a_sample[12] ? ~a_sample[11:0] : a_sample[11:0];
  assign a_mask = a_sample[12] ? 8'h55 : 8'hD5;

  always_comb begin
    casez (a_level)
      12'b1???????????: a_segment = 3'd7;
      12'b01??????????: a_segment = 3'd6;
      12'b001?????????: a_segment = 3'd5;
      12'b0001????????: a_segment = 3'd4;
      12'b00001???????: a_segment = 3'd3;
      12'b000001??????: a_segment = 3'd2;
      12'b0000001?????: a_segment = 3'd1;
      default:          a_segment = 3'd0;
    endcase
  end

  assign a_mantissa = (a_segment < 3'd2) ? a_level[4:1] : 4'(a_level >> a_segment);
  assign a_result = {1'b0, a_segment, a_mantissa} ^ a_mask;

  assign compress_code = alaw ? a_result : mu_result;

endmodule
