// Unit testbench of the FFT, replaying generated frames at varied frame spacings.
module nyanza_fft_tb;

  localparam int POINTS = 256;
  localparam int MAX_FRAMES = 64;
  localparam int LATENCY = 530;           // in_first to out_first, in cycles
  localparam int RESET_CYCLES = 12;
  localparam int DRAIN_CYCLES = 2000;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [15:0] in_i = '0;
  logic [15:0] in_q = '0;
  logic        out_valid;
  logic        out_first;
  logic [7:0]  out_position;
  logic [15:0] out_i;
  logic [15:0] out_q;

  logic [31:0] inputs   [MAX_FRAMES * POINTS];
  logic [31:0] expected [MAX_FRAMES * POINTS];
  logic [31:0] schedule [MAX_FRAMES];
  logic [15:0] count_word [1];

  string  vectors;
  int     frame_count;
  longint cycle = 0;
  int     errors = 0;

  // frames between input and output
  int     started = 0;
  int     queue_frame [$];
  longint queue_start [$];

  // output tracking
  bit     receiving = 1'b0;
  int     current_frame = 0;
  int     position = 0;
  longint last_valid = 0;
  int     frames_checked = 0;
  int     frames_dropped = 0;
  int     values_checked = 0;
  int     latency_min = 1 << 30;
  int     latency_max = 0;

  // delay memory tracking
  int     word_wait = 0;
  int     word_wait_max = 0;

  always #5 clk = ~clk;

  nyanza_fft u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_i         (in_i),
    .in_q         (in_q),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_position (out_position),
    .out_i        (out_i),
    .out_q        (out_q)
  );

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("nyanza_fft_tb: cycle %0d: %s", cycle, message);
    end
  endfunction

  // VECTORS
  task automatic require_file(string name);
    int handle;
    handle = $fopen({vectors, "/", name}, "r");
    if (handle == 0) begin
      $fatal(1, "nyanza_fft_tb: %s/%s is missing", vectors, name);
    end
    $fclose(handle);
  endtask

  task automatic load_vectors();
    if (!$value$plusargs("vectors=%s", vectors)) begin
      $fatal(1, "nyanza_fft_tb: no +vectors=DIR given");
    end
    require_file("count.hex");
    require_file("input.hex");
    require_file("expected.hex");
    require_file("schedule.hex");
    $readmemh({vectors, "/count.hex"}, count_word);
    frame_count = int'(count_word[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      $fatal(1, "nyanza_fft_tb: frame count %0d out of range", frame_count);
    end
    $readmemh({vectors, "/input.hex"}, inputs, 0, frame_count * POINTS - 1);
    $readmemh({vectors, "/expected.hex"}, expected, 0, frame_count * POINTS - 1);
    $readmemh({vectors, "/schedule.hex"}, schedule, 0, frame_count - 1);
  endtask

  // STIMULUS
  // Frame f starts schedule[f][31:8] cycles after frame f - 1. A nonzero
  // schedule[f][7:0] cuts the frame at that sample with a reset. Inputs change
  // on the falling edge, because the simulator can let a change made by this
  // process at the rising edge reach a gated clock domain in the same edge.
  initial begin
    longint start;
    int     gap;
    int     cut;

    load_vectors();
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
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
          repeat (RESET_CYCLES) @(negedge clk);
          rst_n = 1'b1;
          break;
        end
        in_valid = 1'b1;
        in_first = sample == 0;
        {in_q, in_i} = inputs[frame * POINTS + sample];
        @(negedge clk);
        in_valid = 1'b0;
        in_first = 1'b0;
        @(negedge clk);
      end
    end

    // DRAIN
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (receiving || queue_frame.size() != 0) begin
      fail($sformatf("%0d frames never came out", queue_frame.size() + int'(receiving)));
    end
    if (frames_checked + frames_dropped != frame_count) begin
      fail($sformatf("%0d frames checked and %0d dropped of %0d", frames_checked,
                     frames_dropped, frame_count));
    end
    if (frames_dropped > 2) begin
      fail($sformatf("%0d frames lost to the reset, at most 2 expected", frames_dropped));
    end

    $display("nyanza_fft_tb: %0d frames checked, %0d values, %0d frames cut by the reset",
             frames_checked, values_checked, frames_dropped);
    $display("nyanza_fft_tb: latency %0d to %0d cycles, expected %0d", latency_min,
             latency_max, LATENCY);
    $display("nyanza_fft_tb: longest wait of a stage 1 word %0d cycles", word_wait_max);
    if (errors != 0) begin
      $fatal(1, "nyanza_fft_tb: FAIL with %0d errors", errors);
    end
    $display("nyanza_fft_tb: PASS");
    $finish;
  end

  // OUTPUT CHECK
  always @(posedge clk) begin
    cycle <= cycle + 1;

    if (!rst_n) begin
      if (out_valid || out_first) begin
        fail("output strobe during reset");
      end
      frames_dropped <= frames_dropped + queue_frame.size() + int'(receiving);
      queue_frame.delete();
      queue_start.delete();
      receiving <= 1'b0;
    end else begin
      if (in_valid && in_first) begin
        queue_frame.push_back(started);
        queue_start.push_back(cycle);
      end
      if (in_valid && in_first) begin
        started <= started + 1;
      end

      if (out_first && !out_valid) begin
        fail("out_first without out_valid");
      end

      if (out_valid) begin
        int latency;
        int frame;
        int slot;
        frame = current_frame;
        slot = position;
        if (out_first) begin
          if (receiving) begin
            fail($sformatf("frame %0d restarted at position %0d", current_frame, position));
          end
          if (queue_frame.size() == 0) begin
            fail("out_first with no frame in flight");
          end else begin
            frame = queue_frame.pop_front();
            latency = int'(cycle - queue_start.pop_front());
            latency_min <= latency < latency_min ? latency : latency_min;
            latency_max <= latency > latency_max ? latency : latency_max;
            if (latency != LATENCY) begin
              fail($sformatf("frame %0d latency %0d", frame, latency));
            end
          end
          slot = 0;
        end else if (!receiving) begin
          fail("out_valid outside a frame");
        end else if (cycle - last_valid != 2) begin
          fail($sformatf("frame %0d position %0d came %0d cycles after the last", frame, slot,
                         cycle - last_valid));
        end

        if (out_position != 8'(slot)) begin
          fail($sformatf("frame %0d position %0d reported as %0d", frame, slot, out_position));
        end
        if ({out_q, out_i} !== expected[frame * POINTS + slot]) begin
          fail($sformatf("frame %0d position %0d: %08h, expected %08h", frame, slot,
                         {out_q, out_i}, expected[frame * POINTS + slot]));
        end
        values_checked <= values_checked + 1;
        last_valid <= cycle;
        current_frame <= frame;
        if (slot == POINTS - 1) begin
          receiving <= 1'b0;
          position <= 0;
          frames_checked <= frames_checked + 1;
        end else begin
          receiving <= 1'b1;
          position <= slot + 1;
        end
      end else if (receiving && cycle - last_valid > 2) begin
        fail($sformatf("frame %0d stopped at position %0d", current_frame, position));
        receiving <= 1'b0;
      end
    end
  end

  // DELAY MEMORY CHECK
  // The fixed accesses must never meet, and a stage 1 word must be written
  // before the next one replaces it.
  always @(posedge clk) begin
    if (rst_n) begin
      if (int'(u_dut.u_front.read1) + int'(u_dut.u_front.read2) + int'(u_dut.u_front.write2) > 1) begin
        fail("fixed accesses of the delay memory meet");
      end
      if (u_dut.u_front.word1_enable && u_dut.u_front.word1_pending && !u_dut.u_front.word1_grant) begin
        fail("stage 1 word replaced before it was written");
      end
      if (u_dut.u_front.word1_grant && word_wait > word_wait_max) begin
        word_wait_max <= word_wait;
      end
      if (u_dut.u_front.word1_enable) begin
        word_wait <= 0;
      end else if (u_dut.u_front.word1_pending && !u_dut.u_front.word1_grant) begin
        word_wait <= word_wait + 1;
      end
    end
  end

endmodule
