// FFT stages 1 and 2, whose delay lines share one single-port memory.
module nyanza_fft_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [31:0] in_data,    // {q, i}
  output logic        out_valid,
  output logic [31:0] out_data
);

  localparam logic [8:0] SWEEP_LAST = 9'd257;
  localparam logic [8:0] STAGE2_LAST = 9'd319;

  // stage 1 line input
  logic [7:0]  fill_position;     // wraps to 0 with the last sample of a frame
  logic        fill_parity;       // memory half of the frame being written
  logic [31:0] fill_value;
  logic        pair1_enable;
  logic        word1_enable;
  logic        pair1_clk;
  logic        word1_clk;
  logic [31:0] pair1;
  logic [63:0] word1;
  logic [6:0]  word1_address;
  logic        word1_pending;
  logic        word1_grant;

  // stage 1 sweep
  logic        sweep_start;
  logic        sweep_tick;
  logic        sweep_slot;
  logic [8:0]  sweep;             // slot count from the first line read
  logic        sweep_parity;
  logic        sweep_output;
  logic        sweep_butterfly;
  logic        sweep_rotate;
  logic        read1;
  logic        load1;
  logic        old1_enable;
  logic        old1_clk;
  logic        high1_clk;
  logic        out1_clk;
  logic [31:0] old1;
  logic [31:0] high1;
  logic [31:0] rotated1;
  logic [31:0] total1;
  logic [31:0] difference1;
  logic        stage1_valid;
  logic [31:0] stage1_data;

  // stage 2
  logic        slot2;
  logic        drain2_tick;
  logic        drain2_slot;
  logic [8:0]  position2;
  logic        butterfly2;
  logic        read2;
  logic [4:0]  read2_word;
  logic        load2;
  logic        write2;
  logic        old2_enable;
  logic        old2_clk;
  logic        high2_clk;
  logic        out2_clk;
  logic        pair2_enable;
  logic        word2_enable;
  logic        pair2_clk;
  logic        word2_clk;
  logic [31:0] old2;
  logic [31:0] high2;
  logic [31:0] total2;
  logic [31:0] difference2;
  logic [31:0] fill2_value;
  logic [31:0] pair2;
  logic [63:0] word2;
  logic [4:0]  word2_address;

  // memory port: stage 1 halves at words 0 and 64, stage 2 at 128
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data;

  // STAGE 1 LINE INPUT
  // Fill samples and differences are packed in pairs and wait in word1 for a
  // memory cycle without a fixed access. Frames alternate between the two
  // halves of the stage 1 area, because the next frame fills while the
  // current one still drains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_position <= '0;
      fill_parity   <= 1'b0;
      word1_pending <= 1'b0;
    end else begin
      if (in_valid) begin
        fill_position <= fill_position + 8'd1;
      end
      if (in_valid && in_first) begin
        fill_parity <= !fill_parity;
      end
      word1_pending <= word1_enable || (word1_pending && !word1_grant);
    end
  end

  assign fill_value   = fill_position[7] ? difference1 : in_data;
  assign pair1_enable = in_valid && !fill_position[0];
  assign word1_enable = in_valid && fill_position[0];

  nyanza_clock_gate u_pair1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pair1_enable),
    .scan_enable (scan_en),
    .gated_clk   (pair1_clk)
  );

  nyanza_clock_gate u_word1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (word1_enable),
    .scan_enable (scan_en),
    .gated_clk   (word1_clk)
  );

  always_ff @(posedge pair1_clk) begin
    pair1 <= fill_value;
  end

  always_ff @(posedge word1_clk) begin
    word1         <= {fill_value, pair1};
    word1_address <= {fill_parity, fill_position[6:1]};
  end

  // STAGE 1 SWEEP
  // The sweep reads the line from input position 126 on, one word every two
  // slots, and emits the sums and then the drained differences.
  assign sweep_start = in_valid && fill_position == 8'd125;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_tick      <= 1'b0;
      sweep_slot      <= 1'b0;
      sweep           <= '0;
      sweep_parity    <= 1'b0;
      sweep_output    <= 1'b0;
      sweep_butterfly <= 1'b0;
      sweep_rotate    <= 1'b0;
      load1           <= 1'b0;
      stage1_valid    <= 1'b0;
    end else begin
      sweep_tick   <= sweep_start || (sweep_slot && sweep != SWEEP_LAST);
      sweep_slot   <= sweep_tick;
      load1        <= sweep_slot && sweep[0];
      stage1_valid <= sweep_slot && sweep_output;
      if (sweep_start) begin
        sweep_parity <= fill_parity;
      end
      if (sweep_slot) begin
        sweep           <= (sweep == SWEEP_LAST) ? 9'd0 : sweep + 9'd1;
        sweep_output    <= sweep >= 9'd1 && sweep < SWEEP_LAST;
        sweep_butterfly <= sweep <= 9'd128;
        sweep_rotate    <= sweep >= 9'd193;
      end
    end
  end

  assign read1       = sweep_slot && !sweep[0] && sweep <= 9'd254;
  assign old1_enable = load1 || (sweep_slot && !sweep[0]);

  nyanza_clock_gate u_old1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (old1_enable),
    .scan_enable (scan_en),
    .gated_clk   (old1_clk)
  );

  nyanza_clock_gate u_high1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load1),
    .scan_enable (scan_en),
    .gated_clk   (high1_clk)
  );

  always_ff @(posedge old1_clk) begin
    old1 <= load1 ? memory_read_data[31:0] : high1;
  end

  always_ff @(posedge high1_clk) begin
    high1 <= memory_read_data[63:32];
  end

  nyanza_fft_butterfly u_butterfly1 (
    .upper      (old1),
    .lower      (in_data),
    .total      (total1),
    .difference (difference1)
  );

  // A difference is never below -32,767, so the -j needs no clamp.
  assign rotated1 = {-old1[15:0], old1[31:16]};

  nyanza_clock_gate u_out1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (sweep_slot),
    .scan_enable (scan_en),
    .gated_clk   (out1_clk)
  );

  always_ff @(posedge out1_clk) begin
    if (sweep_butterfly) begin
      stage1_data <= total1;
    end else if (sweep_rotate) begin
      stage1_data <= rotated1;
    end else begin
      stage1_data <= old1;
    end
  end

  // STAGE 2 CONTROL
  assign slot2 = stage1_valid || drain2_slot;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      position2   <= '0;
      drain2_tick <= 1'b0;
      drain2_slot <= 1'b0;
      load2       <= 1'b0;
      write2      <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      drain2_tick <= slot2 && position2 != STAGE2_LAST;
      drain2_slot <= drain2_tick;
      load2       <= slot2 && position2[0];
      write2      <= slot2 && !position2[0] && position2 >= 9'd2 && position2 <= 9'd256;
      out_valid   <= slot2 && position2 >= 9'd64;
      if (slot2) begin
        position2 <= (position2 == STAGE2_LAST) ? 9'd0 : position2 + 9'd1;
      end
    end
  end

  assign butterfly2 = position2[6];
  assign read2      = slot2 && !position2[0] && position2 >= 9'd62 && position2 <= 9'd316;
  assign read2_word = position2[5:1] + 5'd1;

  // STAGE 2 DATAPATH
  assign old2_enable  = load2 || (slot2 && !position2[0]);
  assign pair2_enable = slot2 && !position2[0];
  assign word2_enable = slot2 && position2[0];

  nyanza_clock_gate u_old2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (old2_enable),
    .scan_enable (scan_en),
    .gated_clk   (old2_clk)
  );

  nyanza_clock_gate u_high2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load2),
    .scan_enable (scan_en),
    .gated_clk   (high2_clk)
  );

  always_ff @(posedge old2_clk) begin
    old2 <= load2 ? memory_read_data[31:0] : high2;
  end

  always_ff @(posedge high2_clk) begin
    high2 <= memory_read_data[63:32];
  end

  nyanza_fft_butterfly u_butterfly2 (
    .upper      (old2),
    .lower      (stage1_data),
    .total      (total2),
    .difference (difference2)
  );

  nyanza_clock_gate u_out2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (slot2),
    .scan_enable (scan_en),
    .gated_clk   (out2_clk)
  );

  always_ff @(posedge out2_clk) begin
    out_data <= butterfly2 ? total2 : old2;
  end

  assign fill2_value = butterfly2 ? difference2 : stage1_data;

  nyanza_clock_gate u_pair2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pair2_enable),
    .scan_enable (scan_en),
    .gated_clk   (pair2_clk)
  );

  nyanza_clock_gate u_word2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (word2_enable),
    .scan_enable (scan_en),
    .gated_clk   (word2_clk)
  );

  always_ff @(posedge pair2_clk) begin
    pair2 <= fill2_value;
  end

  always_ff @(posedge word2_clk) begin
    word2         <= {fill2_value, pair2};
    word2_address <= position2[5:1];
  end

  // MEMORY PORT
  // Fixed accesses fall on their own cycle of every four: stage 1 reads, then
  // stage 2 reads, then stage 2 writes, counted from the frame start. Frames
  // never bring fixed accesses at once, and the fourth cycle is always free,
  // so a waiting stage 1 word is written before the next one is complete.
  assign word1_grant       = word1_pending && !(read1 || read2 || write2);
  assign memory_enable     = read1 || read2 || write2 || word1_pending;
  assign memory_write      = write2 || word1_grant;
  assign memory_write_data = write2 ? word2 : word1;

  always_comb begin
    if (read1) begin
      memory_address = {1'b0, sweep_parity, sweep[6:1]};
    end else if (read2) begin
      memory_address = {3'b100, read2_word};
    end else if (write2) begin
      memory_address = {3'b100, word2_address};
    end else begin
      memory_address = {1'b0, word1_address};
    end
  end

  nyanza_sram_256x64 #(.MASKED(1'b0)) u_delay_memory (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .write_mask ({64{1'b1}}),
    .read_data  (memory_read_data)
  );

endmodule
