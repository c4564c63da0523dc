// FFT delay-feedback stage with its delay line in flops.
module nyanza_fft_stage #(
  parameter int SPAN          = 32,     // butterfly span and delay line length, in samples
  parameter bit ROTATE        = 1'b0,   // odd stage of a pair: -j on the second quarter
  parameter bit REGISTER_FILE = 1'b0    // delay line as an addressed register file, SPAN of 2 or more
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_data,    // {q, i}
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam int SPAN_BIT = $clog2(SPAN);
  localparam logic [8:0] LAST = 9'(255 + SPAN);

  logic        slot;
  logic        slot_clk;
  logic        drain_tick;
  logic        drain_slot;
  logic [8:0]  position;        // stream position of the current or next slot, 0 between frames
  logic        butterfly;
  logic        rotate;
  logic [31:0] delay [SPAN];
  logic [31:0] delayed;
  logic [31:0] feedback;
  logic [31:0] rotated;
  logic [31:0] total;
  logic [31:0] difference;

  // SLOT CONTROL
  // Once started the stage keeps its own two-cycle pace, which meets every
  // input and then drains the line.
  assign slot = in_valid | drain_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position   <= '0;
      drain_tick <= 1'b0;
      drain_slot <= 1'b0;
      out_valid  <= 1'b0;
    end else begin
      drain_tick <= slot && position != LAST;
      drain_slot <= drain_tick;
      out_valid  <= slot && position >= 9'(SPAN);
      if (slot) begin
        position <= (position == LAST) ? 9'd0 : position + 9'd1;
      end
    end
  end

  // The first half of every 2 x SPAN block fills the line. Positions past 255
  // keep this bit low, so the drain also runs in fill mode.
  assign butterfly = position[SPAN_BIT];

  generate
    if (ROTATE) begin : g_rotate
      assign rotate = !position[SPAN_BIT] && position[SPAN_BIT-1];
    end else begin : g_no_rotate
      assign rotate = 1'b0;
    end
  endgenerate

  // DATAPATH
  // (re, im) times -j is (im, -re). A difference is never below -32,767, so
  // the negation needs no clamp.
  assign rotated = {-delayed[15:0], delayed[31:16]};

  nyanza_fft_butterfly u_butterfly (
    .upper      (delayed),
    .lower      (in_data),
    .total      (total),
    .difference (difference)
  );

  nyanza_clock_gate u_slot_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (slot),
    .scan_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  // DELAY LINE
  assign feedback = butterfly ? difference : in_data;

  generate
    if (REGISTER_FILE) begin : g_register_file
      nyanza_fft_delay #(
        .LENGTH (SPAN)
      ) u_delay (
        .clk      (slot_clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .in_data  (feedback),
        .out_data (delayed)
      );
    end else begin : g_shift_register
      assign delayed = delay[SPAN-1];
    end
  endgenerate

  // The shift register stays in this block under its old name, so that stages which keep
  // it also keep their register names.
  always_ff @(posedge slot_clk) begin
    if (!REGISTER_FILE) begin
      delay[0] <= feedback;
      for (int index = 1; index < SPAN; index++) begin
        delay[index] <= delay[index-1];
      end
    end
    if (butterfly) begin
      out_data <= total;
    end else if (rotate) begin
      out_data <= rotated;
    end else begin
      out_data <= delayed;
    end
  end

endmodule
