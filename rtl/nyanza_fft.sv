// Streaming 256-point radix-2^2 FFT with single-path delay feedback.
module nyanza_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic        out_first,
  output logic [7:0]  out_position,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic        stage2_valid;
  logic [31:0] stage2_data;
  logic        twiddle0_valid;
  logic [31:0] twiddle0_data;
  logic        stage3_valid;
  logic [31:0] stage3_data;
  logic        stage4_valid;
  logic [31:0] stage4_data;
  logic        twiddle1_valid;
  logic [31:0] twiddle1_data;
  logic        stage5_valid;
  logic [31:0] stage5_data;
  logic        stage6_valid;
  logic [31:0] stage6_data;
  logic        twiddle2_valid;
  logic [31:0] twiddle2_data;
  logic        stage7_valid;
  logic [31:0] stage7_data;

  // STAGES 1 AND 2
  nyanza_fft_front u_front (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_data   ({in_q, in_i}),
    .out_valid (stage2_valid),
    .out_data  (stage2_data)
  );

  nyanza_fft_twiddle #(
    .PAIR (0)
  ) u_twiddle_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage2_valid),
    .in_data   (stage2_data),
    .out_valid (twiddle0_valid),
    .out_data  (twiddle0_data)
  );

  // STAGES 3 AND 4
  nyanza_fft_stage #(
    .SPAN          (32),
    .ROTATE        (1'b1),
    .REGISTER_FILE (1'b1)
  ) u_stage_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (twiddle0_valid),
    .in_data   (twiddle0_data),
    .out_valid (stage3_valid),
    .out_data  (stage3_data)
  );

  nyanza_fft_stage #(
    .SPAN          (16),
    .ROTATE        (1'b0),
    .REGISTER_FILE (1'b1)
  ) u_stage_4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage3_valid),
    .in_data   (stage3_data),
    .out_valid (stage4_valid),
    .out_data  (stage4_data)
  );

  nyanza_fft_twiddle #(
    .PAIR (1)
  ) u_twiddle_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage4_valid),
    .in_data   (stage4_data),
    .out_valid (twiddle1_valid),
    .out_data  (twiddle1_data)
  );

  // STAGES 5 AND 6
  nyanza_fft_stage #(
    .SPAN          (8),
    .ROTATE        (1'b1),
    .REGISTER_FILE (1'b1)
  ) u_stage_5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (twiddle1_valid),
    .in_data   (twiddle1_data),
    .out_valid (stage5_valid),
    .out_data  (stage5_data)
  );

  nyanza_fft_stage #(
    .SPAN   (4),
    .ROTATE (1'b0)
  ) u_stage_6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage5_valid),
    .in_data   (stage5_data),
    .out_valid (stage6_valid),
    .out_data  (stage6_data)
  );

  nyanza_fft_twiddle #(
    .PAIR (2)
  ) u_twiddle_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage6_valid),
    .in_data   (stage6_data),
    .out_valid (twiddle2_valid),
    .out_data  (twiddle2_data)
  );

  // STAGES 7 AND 8
  nyanza_fft_stage #(
    .SPAN   (2),
    .ROTATE (1'b1)
  ) u_stage_7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (twiddle2_valid),
    .in_data   (twiddle2_data),
    .out_valid (stage7_valid),
    .out_data  (stage7_data)
  );

  nyanza_fft_stage #(
    .SPAN   (1),
    .ROTATE (1'b0)
  ) u_stage_8 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (stage7_valid),
    .in_data   (stage7_data),
    .out_valid (out_valid),
    .out_data  ({out_q, out_i})
  );

  // OUTPUT POSITION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_position <= '0;
    end else if (out_valid) begin
      out_position <= out_position + 8'd1;
    end
  end

  assign out_first = out_valid && out_position == 8'd0;

endmodule
