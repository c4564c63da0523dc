// One FIR lane: complex sample times real coefficient, accumulated over the two cycles of a bin.
module nyanza_fir_lane (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               enable,
  input  logic               select_second,    // second cycle of the bin
  input  logic               accumulate,
  input  logic [23:0]        sample_first,     // {q, i}
  input  logic [23:0]        sample_second,
  input  logic [13:0]        coefficient,
  output logic signed [26:0] result_i,
  output logic signed [26:0] result_q
);

  logic               lane_clk;
  logic [23:0]        sample;
  logic signed [11:0] sample_i;
  logic signed [11:0] sample_q;
  logic signed [7:0]  coefficient_low;         // bits 6:0, unsigned
  logic signed [6:0]  coefficient_high;
  logic signed [18:0] low_i;
  logic signed [18:0] high_i;
  logic signed [18:0] low_q;
  logic signed [18:0] high_q;
  logic signed [26:0] carried_i;
  logic signed [26:0] carried_q;

  nyanza_clock_gate u_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .scan_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // OPERANDS
  assign sample           = select_second ? sample_second : sample_first;
  assign sample_i         = sample[11:0];
  assign sample_q         = sample[23:12];
  assign coefficient_low  = {1'b0, coefficient[6:0]};
  assign coefficient_high = coefficient[13:7];

  // MULTIPLY, FIRST STAGE
  // The 12x14 product is split on the coefficient into two 12x7 halves,
  // so that each stage fits the clock period without a full-adder cell.
  always_ff @(posedge lane_clk) begin
    low_i  <= sample_i * coefficient_low;
    high_i <= sample_i * coefficient_high;
    low_q  <= sample_q * coefficient_low;
    high_q <= sample_q * coefficient_high;
  end

  // MULTIPLY, SECOND STAGE AND ACCUMULATE
  assign carried_i = accumulate ? result_i : 27'sd0;
  assign carried_q = accumulate ? result_q : 27'sd0;

  always_ff @(posedge lane_clk) begin
    result_i <= (27'(high_i) <<< 7) + 27'(low_i) + carried_i;
    result_q <= (27'(high_q) <<< 7) + 27'(low_q) + carried_q;
  end

endmodule
