// Polyphase FIR: six taps per bin from one history word, bins 255 down to 0.
module nyanza_fir #(
  parameter int FIR_LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_start,
  input  logic [10:0]  frame_slot,
  output logic         fir_read,
  output logic [7:0]   fir_address,
  input  logic [143:0] history_word,
  input  logic         host_req,
  input  logic         host_write,
  input  logic [9:0]   host_address,
  input  logic [13:0]  host_wdata,
  output logic         host_ack,
  output logic [13:0]  host_rdata,
  output logic         out_valid,
  output logic         out_first,
  output logic [15:0]  out_i,
  output logic [15:0]  out_q
);

  // Lanes 0 to DOUBLE_LANES-1 take one tap in each cycle of a bin. The other
  // lanes take a single tap, in the first cycle (lanes below 3) or the second.
  localparam int DOUBLE_LANES = 6 - FIR_LANES;
  localparam int PAIRS        = (FIR_LANES + 1) / 2;

  logic               pass_active;
  logic [8:0]         pass_count;              // cycle of the pass, 0 to 511
  logic [11:0]        first_slot;
  logic [10:0]        read_slot;               // (S - k) mod 1536
  logic [9:1]         read_pipe;               // bit d: history read d cycles ago
  logic [9:1]         first_pipe;
  logic [2:0]         block_pipe [1:3];
  logic               host_grant;
  logic               host_busy;
  logic [3:1]         host_pipe;               // bit d: host read granted d cycles ago
  logic [1:0]         host_field;
  logic               coefficient_enable;
  logic               coefficient_write;
  logic [7:0]         coefficient_address;
  logic [47:0]        coefficient_mask;
  logic [47:0]        coefficient_word;
  logic [23:0]        history_block [6];
  logic [2:0]         tap_block [6];
  logic [23:0]        broadcast_tap [6];
  logic [13:0]        broadcast_coefficient [3];
  logic               tap_clk;
  logic               coefficient_clk;
  logic               pair_clk;
  logic               output_clk;
  logic               lane_enable;
  logic signed [26:0] lane_i [FIR_LANES];
  logic signed [26:0] lane_q [FIR_LANES];
  logic signed [27:0] pair_i [PAIRS];
  logic signed [27:0] pair_q [PAIRS];
  logic signed [27:0] total_i;
  logic signed [27:0] total_q;

  // PASS CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_active <= 1'b0;
      pass_count  <= 9'd0;
      fir_read    <= 1'b0;
    end else if (frame_start) begin
      pass_active <= 1'b1;
      pass_count  <= 9'd0;
      fir_read    <= 1'b1;
    end else if (pass_active) begin
      pass_active <= (pass_count != 9'd511);
      pass_count  <= pass_count + 9'd1;
      fir_read    <= pass_count[0] & (pass_count != 9'd511);
    end
  end

  // HISTORY ADDRESS
  assign first_slot = {1'b0, frame_slot} - 12'd255;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      read_slot <= first_slot[11] ? first_slot[10:0] + 11'd1536 : first_slot[10:0];
    end else if (fir_read) begin
      read_slot <= (read_slot == 11'd1535) ? 11'd0 : read_slot + 11'd1;
    end
  end

  assign fir_address = read_slot[7:0];

  // BIN PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe  <= '0;
      first_pipe <= '0;
    end else begin
      read_pipe  <= {read_pipe[8:1], fir_read};
      first_pipe <= {first_pipe[8:1], fir_read & (pass_count == 9'd0)};
    end
  end

  always_ff @(posedge clk) begin
    block_pipe[1] <= read_slot[10:8];
    block_pipe[2] <= block_pipe[1];
    block_pipe[3] <= block_pipe[2];
  end

  // COEFFICIENT MEMORY
  // Word k is read with the history word of bin k, word 255 - k in the next
  // cycle. The host is also held off in the frame start cycle, because a
  // write taken there would land after the pass has started.
  assign host_grant = host_req & ~host_busy & ~pass_active & ~frame_start;

  assign coefficient_enable  = pass_active | host_grant;
  assign coefficient_write   = host_grant & host_write;
  assign coefficient_address = pass_active ? (pass_count[0] ? pass_count[8:1] : ~pass_count[8:1]) : host_address[7:0];

  // Bits 47:42 are written as 0 by every host write.
  always_comb begin
    coefficient_mask = {6'h3f, 42'd0};
    case (host_address[9:8])
      2'd0:    coefficient_mask[13:0]  = '1;
      2'd1:    coefficient_mask[27:14] = '1;
      default: coefficient_mask[41:28] = '1;
    endcase
  end

  nyanza_sram_256x48 u_coefficients (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (coefficient_enable),
    .write      (coefficient_write),
    .address    (coefficient_address),
    .write_data ({6'd0, host_wdata, host_wdata, host_wdata}),
    .write_mask (coefficient_mask),
    .read_data  (coefficient_word)
  );

  // HOST ACCESS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_pipe <= '0;
      host_ack  <= 1'b0;
    end else begin
      host_pipe <= {host_pipe[2:1], host_grant & ~host_write};
      host_ack  <= (host_grant & host_write) | host_pipe[3];
      if (host_grant) begin
        host_busy <= 1'b1;
      end else if (host_ack) begin
        host_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_grant) begin
      host_field <= host_address[9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (host_pipe[3]) begin
      case (host_field)
        2'd0:    host_rdata <= coefficient_word[13:0];
        2'd1:    host_rdata <= coefficient_word[27:14];
        default: host_rdata <= coefficient_word[41:28];
      endcase
    end
  end

  // TAP SELECTION
  // Block b of the history word sits in memory b mod 3, half b div 3. Tap m
  // of the bin is block (B - m) mod 6, a reflection of the block order.
  for (genvar b = 0; b < 6; b++) begin : g_block
    assign history_block[b] = history_word[48 * (b % 3) + 24 * (b / 3) +: 24];
  end

  always_comb begin
    for (int m = 0; m < 6; m++) begin
      tap_block[m] = (block_pipe[3] >= 3'(m)) ? block_pipe[3] - 3'(m) : block_pipe[3] + 3'(6 - m);
    end
  end

  // BROADCAST REGISTERS
  // Kept as named registers that feed every lane, so that placement can
  // clone them per lane group.
  nyanza_clock_gate u_tap_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_pipe[3]),
    .scan_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  // Blocks 6 and 7 do not exist. They are reached only from a read slot that was never
  // loaded, and read as zero so that synthesis has no value left to choose.
  always_ff @(posedge tap_clk) begin
    for (int m = 0; m < 6; m++) begin
      broadcast_tap[m] <= (tap_block[m] < 3'd6) ? history_block[tap_block[m]] : 24'd0;
    end
  end

  // Word 255 - k holds taps 5, 4, 3 in fields 0, 1, 2, so it is reversed to
  // give every lane the same coefficient slot in both cycles.
  nyanza_clock_gate u_coefficient_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_pipe[3] | read_pipe[4]),
    .scan_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    for (int slot = 0; slot < 3; slot++) begin
      if (read_pipe[4]) begin
        broadcast_coefficient[slot] <= coefficient_word[14 * (2 - slot) +: 14];
      end else begin
        broadcast_coefficient[slot] <= coefficient_word[14 * slot +: 14];
      end
    end
  end

  // LANES
  assign lane_enable = read_pipe[4] | read_pipe[5] | read_pipe[6];

  for (genvar lane = 0; lane < FIR_LANES; lane++) begin : g_lane
    localparam int SLOT = (lane < 3) ? lane : lane - 3 + DOUBLE_LANES;

    logic [23:0] sample_first;
    logic [23:0] sample_second;

    if (lane < DOUBLE_LANES) begin : g_double
      assign sample_first  = broadcast_tap[lane];
      assign sample_second = broadcast_tap[lane + 3];
    end else if (lane < 3) begin : g_first
      assign sample_first  = broadcast_tap[lane];
      assign sample_second = 24'd0;
    end else begin : g_second
      assign sample_first  = 24'd0;
      assign sample_second = broadcast_tap[lane + DOUBLE_LANES];
    end

    nyanza_fir_lane u_lane (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .enable        (lane_enable),
      .select_second (read_pipe[5]),
      .accumulate    (read_pipe[6]),
      .sample_first  (sample_first),
      .sample_second (sample_second),
      .coefficient   (broadcast_coefficient[SLOT]),
      .result_i      (lane_i[lane]),
      .result_q      (lane_q[lane])
    );
  end

  // LANE SUM, FIRST STAGE
  nyanza_clock_gate u_pair_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_pipe[7]),
    .scan_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    if (2 * pair + 1 < FIR_LANES) begin : g_two
      always_ff @(posedge pair_clk) begin
        pair_i[pair] <= 28'(lane_i[2 * pair]) + 28'(lane_i[2 * pair + 1]);
        pair_q[pair] <= 28'(lane_q[2 * pair]) + 28'(lane_q[2 * pair + 1]);
      end
    end else begin : g_one
      always_ff @(posedge pair_clk) begin
        pair_i[pair] <= 28'(lane_i[2 * pair]);
        pair_q[pair] <= 28'(lane_q[2 * pair]);
      end
    end
  end

  // LANE SUM, SECOND STAGE, ROUND AND SATURATE
  // Six products fit 28 bits with the rounding constant added as one more
  // operand, so the sum cannot wrap.
  always_comb begin
    total_i = 28'sd256;
    total_q = 28'sd256;
    for (int pair = 0; pair < PAIRS; pair++) begin
      total_i = total_i + pair_i[pair];
      total_q = total_q + pair_q[pair];
    end
  end

  nyanza_clock_gate u_output_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_pipe[8]),
    .scan_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (total_i[27:24] == 4'h0 || total_i[27:24] == 4'hf) begin
      out_i <= total_i[24:9];
    end else begin
      out_i <= total_i[27] ? 16'h8000 : 16'h7fff;
    end
    if (total_q[27:24] == 4'h0 || total_q[27:24] == 4'hf) begin
      out_q <= total_q[24:9];
    end else begin
      out_q <= total_q[27] ? 16'h8000 : 16'h7fff;
    end
  end

  // OUTPUT CONTROL
  assign out_valid = read_pipe[9];
  assign out_first = first_pipe[9];

endmodule
