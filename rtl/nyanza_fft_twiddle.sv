// Twiddle multiply on two real multipliers, shared over the two cycles of a slot.
module nyanza_fft_twiddle #(
  parameter int PAIR = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,    // {q, i}, held for both cycles of the slot
  output logic        out_valid,
  output logic [31:0] out_data    // {q, i}, complete only in the out_valid cycle
);

  logic [7:0]         position;         // wraps to 0 with the last value of a frame
  logic [31:0]        rom_weight;
  logic [15:0]        weight_a;         // W_re in the first cycle of a slot, W_im in the second
  logic [15:0]        weight_b;         // W_im, then W_re
  logic [23:0]        high_a;
  logic [23:0]        low_a;
  logic [23:0]        high_b;
  logic [23:0]        low_b;
  logic               products_valid;
  logic               sums_valid;
  logic               results_valid;
  logic signed [24:0] high_sum;
  logic signed [24:0] low_sum;
  logic signed [24:0] final_sum;
  logic signed [17:0] rounded;
  logic [15:0]        clamped;
  logic               operand_clk;
  logic               sum_clk;
  logic               real_clk;
  logic               imag_clk;
  logic [15:0]        real_part;
  logic [15:0]        imag_part;

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position       <= '0;
      products_valid <= 1'b0;
      sums_valid     <= 1'b0;
      results_valid  <= 1'b0;
      out_valid      <= 1'b0;
    end else begin
      products_valid <= in_valid;
      sums_valid     <= products_valid;
      results_valid  <= sums_valid;
      out_valid      <= results_valid;
      if (in_valid) begin
        position <= position + 8'd1;
      end
    end
  end

  // OPERAND AND SUM CLOCKS
  // Weights and products change only in the two cycles of a slot, and the
  // partial sums one cycle later. Between slots the gates stay shut, which
  // leaves the weight of the next position and the last sums in place.
  nyanza_clock_gate u_operand_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (in_valid | products_valid),
    .scan_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  nyanza_clock_gate u_sum_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (products_valid | sums_valid),
    .scan_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // WEIGHTS
  // In the second cycle of a slot the operands load the weight of the next
  // position, which is W[0] before a frame. In the first cycle they swap, so
  // the second cycle forms the cross products.
  nyanza_fft_twiddle_rom #(
    .PAIR (PAIR)
  ) u_rom (
    .position (position[7-2*PAIR:0]),
    .weight   (rom_weight)
  );

  always_ff @(posedge operand_clk) begin
    if (in_valid) begin
      weight_a <= weight_b;
      weight_b <= weight_a;
    end else begin
      weight_a <= rom_weight[15:0];
      weight_b <= rom_weight[31:16];
    end
  end

  // PRODUCTS
  // Cycle one gives a c and b d, cycle two a d and b c, for (a + jb)(c + jd).
  nyanza_fft_multiplier u_multiplier_a (
    .clk          (operand_clk),
    .sample       (in_data[15:0]),
    .weight       (weight_a),
    .high_product (high_a),
    .low_product  (low_a)
  );

  nyanza_fft_multiplier u_multiplier_b (
    .clk          (operand_clk),
    .sample       (in_data[31:16]),
    .weight       (weight_b),
    .high_product (high_b),
    .low_product  (low_b)
  );

  // PARTIAL SUMS
  // The high and low byte products of the two multipliers are summed apart,
  // which keeps each carry chain near 25 bits. The rounding constant goes in low.
  always_ff @(posedge sum_clk) begin
    if (products_valid) begin
      high_sum <= 25'($signed(high_a)) - 25'($signed(high_b));
      low_sum  <= 25'($signed(low_a)) - 25'($signed(low_b)) + 25'sd16384;
    end else begin
      high_sum <= 25'($signed(high_a)) + 25'($signed(high_b));
      low_sum  <= 25'($signed(low_a)) + 25'($signed(low_b)) + 25'sd16384;
    end
  end

  // ROUND AND SATURATE
  // (256 high + low) >> 15 equals (high + (low >> 8)) >> 7 for floor shifts.
  assign final_sum = high_sum + 25'(low_sum >>> 8);
  assign rounded   = 18'(final_sum >>> 7);
  assign clamped   = (rounded > 18'sd32767)  ? 16'h7fff :
                     (rounded < -18'sd32768) ? 16'h8000 : rounded[15:0];

  nyanza_clock_gate u_real_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sums_valid),
    .scan_enable (scan_en),
    .gated_clk   (real_clk)
  );

  nyanza_clock_gate u_imag_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (results_valid),
    .scan_enable (scan_en),
    .gated_clk   (imag_clk)
  );

  always_ff @(posedge real_clk) begin
    real_part <= clamped;
  end

  always_ff @(posedge imag_clk) begin
    imag_part <= clamped;
  end

  assign out_data = {imag_part, real_part};

endmodule
