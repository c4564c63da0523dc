// Unit testbench of FFT stages 3 to 6, each with its delay line as a shift register and as a register file.
module nyanza_fft_stage_tb;

  localparam int POINTS = 256;
  localparam int STAGES = 4;              // stages 3 to 6
  localparam int MAX_FRAMES = 32;
  localparam int RESET_CYCLES = 40;       // at least the longest line, so that both forms refill
  localparam int DRAIN_CYCLES = 400;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic [31:0] in_data [STAGES];
  logic        shift_valid [STAGES];
  logic [31:0] shift_data [STAGES];
  logic        file_valid [STAGES];
  logic [31:0] file_data [STAGES];

  logic [31:0] inputs   [STAGES][MAX_FRAMES * POINTS];
  logic [31:0] expected [STAGES][MAX_FRAMES * POINTS];
  logic [31:0] schedule [MAX_FRAMES];
  logic [15:0] count_word [1];

  string  vectors;
  int     frame_count;
  longint cycle = 0;
  int     errors = 0;
  int     frames_driven = 0;
  int     cuts = 0;

  // output tracking, per stage
  int     out_frame [STAGES];
  int     out_position [STAGES];
  int     values_checked [STAGES];
  int     cycles_compared = 0;

  always #5 clk = ~clk;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("nyanza_fft_stage_tb: cycle %0d: %s", cycle, message);
    end
  endfunction

  // STAGES UNDER TEST
  for (genvar index = 0; index < STAGES; index++) begin : g_stage
    localparam int SPAN = 32 >> index;
    localparam bit ROTATE = index % 2 == 0;

    nyanza_fft_stage #(
      .SPAN          (SPAN),
      .ROTATE        (ROTATE),
      .REGISTER_FILE (1'b0)
    ) u_shift (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .in_valid  (in_valid),
      .in_data   (in_data[index]),
      .out_valid (shift_valid[index]),
      .out_data  (shift_data[index])
    );

    nyanza_fft_stage #(
      .SPAN          (SPAN),
      .ROTATE        (ROTATE),
      .REGISTER_FILE (1'b1)
    ) u_file (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (1'b0),
      .in_valid  (in_valid),
      .in_data   (in_data[index]),
      .out_valid (file_valid[index]),
      .out_data  (file_data[index])
    );
  end

  // VECTORS
  task automatic require_file(string name);
    int handle;
    handle = $fopen({vectors, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "nyanza_fft_stage_tb: %s/%s is missing", vectors, name);
    end
    $fclose(handle);
  endtask

  task automatic load_vectors();
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "nyanza_fft_stage_tb: no +vectors=DIR given");
    end
    require_file("count.hex");
    require_file("schedule.hex");
    $readmemh({vectors, "/count.hex"}, count_word);
    frame_count = int'(count_word[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      $fatal(1, "nyanza_fft_stage_tb: frame count %0d out of range", frame_count);
    end
    $readmemh({vectors, "/schedule.hex"}, schedule, 0, frame_count - 1);
    for (int index = 0; index < STAGES; index++) begin
      require_file($sformatf("stage%0d_input.hex", index + 3));
      require_file($sformatf("stage%0d_expected.hex", index + 3));
      $readmemh({vectors, $sformatf("/stage%0d_input.hex", index + 3)}, inputs[index], 0,
                frame_count * POINTS - 1);
      $readmemh({vectors, $sformatf("/stage%0d_expected.hex", index + 3)}, expected[index], 0,
                frame_count * POINTS - 1);
    end
  endtask

  // STIMULUS
  // Frame f starts schedule[f][31:8] cycles after frame f - 1, one sample every two cycles.
  // A nonzero schedule[f][7:0] cuts the frame at that sample with a reset. Between samples
  // the inputs take random values, which the drain slots write into the lines. During a
  // reset they are zero, because both forms then fill every word with the same value.
  task automatic hold_inputs(bit random);
    for (int index = 0; index < STAGES; index++) begin
      in_data[index] = random ? $urandom : 32'd0;
    end
  endtask

  initial begin
    longint start;
    int     gap;
    int     cut;

    load_vectors();
    hold_inputs(1'b0);
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    hold_inputs(1'b1);
    start = cycle;

    for (int frame = 0; frame < frame_count; frame++) begin
      gap = int'(schedule[frame][31:8]);
      cut = int'(schedule[frame][7:0]);
      start = start + longint'(gap);
      while (cycle < start) begin
        @(negedge clk);
      end
      for (int sample = 0; sample < POINTS; sample++) begin
        if (cut != 0 && sample == cut) begin
          rst_n = 1'b0;
          hold_inputs(1'b0);
          repeat (RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
          hold_inputs(1'b1);
          cuts++;
          break;
        end
        in_valid = 1'b1;
        for (int index = 0; index < STAGES; index++) begin
          in_data[index] = inputs[index][frame * POINTS + sample];
        end
        @(negedge clk);
        in_valid = 1'b0;
        hold_inputs(1'b1);
        @(negedge clk);
      end
      frames_driven++;
    end

    // DRAIN
    repeat (DRAIN_CYCLES) @(negedge clk);
    for (int index = 0; index < STAGES; index++) begin
      if (values_checked[index] != (frame_count - cuts) * POINTS + cut_outputs(index)) begin
        fail($sformatf("stage %0d gave %0d values", index + 3, values_checked[index]));
      end
      $display("nyanza_fft_stage_tb: stage %0d, span %0d: %0d values checked", index + 3,
               32 >> index, values_checked[index]);
    end
    $display("nyanza_fft_stage_tb: %0d frames, %0d cut by a reset, %0d cycles compared in full",
             frame_count, cuts, cycles_compared);
    if (errors != 0) begin
      $fatal(1, "nyanza_fft_stage_tb: FAIL with %0d errors", errors);
    end
    $display("nyanza_fft_stage_tb: PASS");
    $finish;
  end

  // Outputs that leave a cut frame before its reset: every position from SPAN on that
  // entered, as sums, up to the cut.
  function automatic int cut_outputs(int index);
    int total = 0;
    int span = 32 >> index;
    for (int frame = 0; frame < frame_count; frame++) begin
      int cut = int'(schedule[frame][7:0]);
      if (cut != 0) begin
        total += cut > span ? cut - span : 0;
      end
    end
    return total;
  endfunction

  // OUTPUT CHECK
  // Out of reset both forms must agree on every pin in every cycle, valid or not, and valid
  // values must match the model. In reset the shift register still moves its old words
  // out while the register file already reads zero.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      cycles_compared <= cycles_compared + 1;
    end

    for (int index = 0; index < STAGES; index++) begin
      if (rst_n && (file_valid[index] !== shift_valid[index] || file_data[index] !== shift_data[index])) begin
        fail($sformatf("stage %0d: register file %b %08h, shift register %b %08h", index + 3,
                       file_valid[index], file_data[index], shift_valid[index], shift_data[index]));
      end

      if (!rst_n) begin
        if (shift_valid[index]) begin
          fail($sformatf("stage %0d: output strobe during reset", index + 3));
        end
        if (out_position[index] != 0) begin
          out_frame[index] <= out_frame[index] + 1;
          out_position[index] <= 0;
        end
      end else if (shift_valid[index]) begin
        if (out_frame[index] >= frame_count) begin
          fail($sformatf("stage %0d: output after the last frame", index + 3));
        end else if (shift_data[index] !== expected[index][out_frame[index] * POINTS + out_position[index]]) begin
          fail($sformatf("stage %0d frame %0d position %0d: %08h, expected %08h", index + 3,
                         out_frame[index], out_position[index], shift_data[index],
                         expected[index][out_frame[index] * POINTS + out_position[index]]));
        end
        values_checked[index] <= values_checked[index] + 1;
        if (out_position[index] == POINTS - 1) begin
          out_frame[index] <= out_frame[index] + 1;
          out_position[index] <= 0;
        end else begin
          out_position[index] <= out_position[index] + 1;
        end
      end
    end
  end

endmodule
