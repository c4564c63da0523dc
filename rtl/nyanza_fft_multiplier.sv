// First register stage of a 16x16 signed multiplier: the two byte products of the weight.
module nyanza_fft_multiplier (
  input  logic        clk,
  input  logic [15:0] sample,
  input  logic [15:0] weight,
  output logic [23:0] high_product,   // sample times weight[15:8], signed
  output logic [23:0] low_product     // sample times the unsigned weight[7:0], below 2^23
);

  logic signed [15:0] sample_signed;
  logic signed [7:0]  weight_high;
  logic signed [8:0]  weight_low;

  assign sample_signed = sample;
  assign weight_high   = weight[15:8];
  assign weight_low    = {1'b0, weight[7:0]};

  always_ff @(posedge clk) begin
    high_product <= sample_signed * weight_high;
    low_product  <= sample_signed * weight_low;
  end

endmodule
