// Radix-2 butterfly that halves its sum and difference, rounding half up.
module nyanza_fft_butterfly (
  input  logic [31:0] upper,        // {q, i}, the earlier sample of the pair
  input  logic [31:0] lower,
  output logic [31:0] total,
  output logic [31:0] difference
);

  logic signed [15:0] upper_i;
  logic signed [15:0] upper_q;
  logic signed [15:0] lower_i;
  logic signed [15:0] lower_q;
  logic signed [16:0] difference_i;
  logic signed [16:0] difference_q;

  assign upper_i = upper[15:0];
  assign upper_q = upper[31:16];
  assign lower_i = lower[15:0];
  assign lower_q = lower[31:16];

  // SUM
  // A one below each operand gives the rounding carry inside the adder. The
  // halved sum always fits 16 bits, so it needs no clamp.
  assign total[15:0]  = 16'(({upper_i[15], upper_i, 1'b1} + {lower_i[15], lower_i, 1'b1}) >> 2);
  assign total[31:16] = 16'(({upper_q[15], upper_q, 1'b1} + {lower_q[15], lower_q, 1'b1}) >> 2);

  // DIFFERENCE
  assign difference_i = 17'((18'(upper_i) - 18'(lower_i) + 18'sd1) >>> 1);
  assign difference_q = 17'((18'(upper_q) - 18'(lower_q) + 18'sd1) >>> 1);

  // Only +32,768 is out of range, from a full-scale antiphase pair.
  assign difference[15:0]  = (difference_i[16:15] == 2'b01) ? 16'h7fff : difference_i[15:0];
  assign difference[31:16] = (difference_q[16:15] == 2'b01) ? 16'h7fff : difference_q[15:0];

endmodule
