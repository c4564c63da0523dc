`timescale 1ns / 1ps

module nyanza_detector_tb;

  localparam int MAX_FRAMES       = 64;
  localparam int RECORD_LATENCY   = 15;
  localparam int SNAPSHOT_LATENCY = 22;
  localparam int BUSY_CYCLES      = 23;
  localparam int CLEAR_CYCLES     = 256;
  localparam int HOST_TIMEOUT     = 12;

  // DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_first = 1'b0;
  logic [7:0]  in_position = 8'd0;
  logic [15:0] in_i = 16'd0;
  logic [15:0] in_q = 16'd0;
  logic        frame_odd = 1'b0;
  logic [11:0] frame_shift = 12'd0;
  logic        frame_snapshot = 1'b0;
  logic        clear_start = 1'b0;
  logic        clear_busy;
  logic        busy;
  logic        record_valid;
  logic [47:0] record;
  logic        record_last;
  logic        snapshot_valid;
  logic        snapshot_last;
  logic [7:0]  snapshot_bin;
  logic [15:0] snapshot_value;
  logic        session_restart = 1'b0;
  logic [15:0] snap_count;
  logic        host_req = 1'b0;
  logic [10:0] host_address = 11'd0;
  logic        host_ack;
  logic [15:0] host_rdata;

  // vectors
  logic [15:0] frame_total [1];
  logic [63:0] control [MAX_FRAMES];
  logic [31:0] input_bins [MAX_FRAMES * 256];
  logic [47:0] expected_record [MAX_FRAMES * 256];
  logic [15:0] expected_snapshot [MAX_FRAMES * 256];
  logic [63:0] expected_state [MAX_FRAMES * 256];
  logic [63:0] state_init [256];
  logic [63:0] quality_init [512];
  logic [15:0] expected_quality [2048];

  // bookkeeping
  int          cycle = 0;
  int          errors = 0;
  logic        reset_settled = 1'b1;    // async reset has acted on the outputs
  int          frame_count;
  int          driven_frame [int];
  int          driven_position [int];
  int          records_seen [MAX_FRAMES];
  int          snapshots_seen [MAX_FRAMES];
  int          records_checked = 0;
  int          snapshots_checked = 0;
  int          state_words_checked = 0;
  int          host_reads_checked = 0;
  int          host_reads_racing = 0;
  int          sweep_checked = 0;
  int          lane_edges = 0;
  logic [15:0] shadow [2048];

  // host engine
  typedef enum logic [1:0] {HOST_OFF, HOST_RANDOM, HOST_SWEEP} host_mode_t;
  host_mode_t  host_mode = HOST_OFF;
  logic        host_pending = 1'b0;
  int          host_start;
  int          host_idle = 0;
  int          host_release = -1;   // cycles until the request falls after its acknowledge
  int          sweep_address = 0;
  logic [15:0] host_old;
  int          near_position = 0;
  logic [2:0]  near_slot = 3'd0;

  always #3.551 clk = ~clk;

  always @(posedge clk) cycle++;

  always @(posedge u_detector.lane_clk) lane_edges++;

  nyanza_detector u_detector (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .in_valid       (in_valid),
    .in_first       (in_first),
    .in_position    (in_position),
    .in_i           (in_i),
    .in_q           (in_q),
    .frame_odd      (frame_odd),
    .frame_shift    (frame_shift),
    .frame_snapshot (frame_snapshot),
    .clear_start    (clear_start),
    .clear_busy     (clear_busy),
    .busy           (busy),
    .record_valid   (record_valid),
    .record         (record),
    .record_last    (record_last),
    .snapshot_valid (snapshot_valid),
    .snapshot_last  (snapshot_last),
    .snapshot_bin   (snapshot_bin),
    .snapshot_value (snapshot_value)
  );

  nyanza_quality u_quality (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .session_restart (session_restart),
    .snapshot_valid  (snapshot_valid),
    .snapshot_last   (snapshot_last),
    .snapshot_bin    (snapshot_bin),
    .snapshot_value  (snapshot_value),
    .snap_count      (snap_count),
    .host_req        (host_req),
    .host_address    (host_address),
    .host_ack        (host_ack),
    .host_rdata      (host_rdata)
  );

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]};
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  // VECTORS
  task automatic load(input string directory, input string name, output string path);
    int handle;
    path   = {directory, "/", name};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "missing vector file %s", path);
    end
    $fclose(handle);
  endtask

  task automatic load_vectors();
    string directory;
    string path;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "no +vectors=DIRECTORY given");
    end
    load(directory, "count.hex", path);
    $readmemh(path, frame_total);
    load(directory, "control.hex", path);
    $readmemh(path, control);
    load(directory, "bins.hex", path);
    $readmemh(path, input_bins);
    load(directory, "records.hex", path);
    $readmemh(path, expected_record);
    load(directory, "snapshots.hex", path);
    $readmemh(path, expected_snapshot);
    load(directory, "state.hex", path);
    $readmemh(path, expected_state);
    load(directory, "state_init.hex", path);
    $readmemh(path, state_init);
    load(directory, "quality_init.hex", path);
    $readmemh(path, quality_init);
    load(directory, "quality.hex", path);
    $readmemh(path, expected_quality);
    frame_count = int'(frame_total[0]);
    if (frame_count < 1 || frame_count > MAX_FRAMES) begin
      $fatal(1, "bad frame count %0d", frame_count);
    end
  endtask

  // Memory contents are set through the macro models, because the state
  // must hold garbage before its first clear and the quality history
  // must be known before the first snapshot.
  task automatic preload_memories();
    for (int word = 0; word < 256; word++) begin
      u_detector.u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = state_init[word];
      u_quality.u_memory_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = quality_init[word];
      u_quality.u_memory_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] = quality_init[256 + word];
      for (int slot = 0; slot < 8; slot++) begin
        shadow[word * 8 + slot] = quality_init[(slot / 4) * 256 + word][16 * (slot % 4) +: 16];
      end
    end
  endtask

  // STIMULUS
  task automatic scramble_inputs();
    in_valid       = 1'b0;
    in_first       = 1'($urandom);
    in_position    = 8'($urandom);
    in_i           = 16'($urandom);
    in_q           = 16'($urandom);
    frame_odd      = 1'($urandom);
    frame_shift    = 12'($urandom);
    frame_snapshot = 1'($urandom);
  endtask

  task automatic check_reset_outputs();
    if (record_valid !== 1'b0 || record_last !== 1'b0 || snapshot_valid !== 1'b0 || snapshot_last !== 1'b0) begin
      fail($sformatf("strobes %b%b%b%b in reset", record_valid, record_last, snapshot_valid, snapshot_last));
    end
    if (busy !== 1'b0 || clear_busy !== 1'b0 || host_ack !== 1'b0) begin
      fail($sformatf("busy %b clear_busy %b host_ack %b in reset", busy, clear_busy, host_ack));
    end
  endtask

  task automatic wait_idle();
    while (busy || clear_busy) begin
      @(negedge clk);
    end
  endtask

  task automatic clear_state();
    int start;
    wait_idle();
    @(negedge clk);
    clear_start = 1'b1;
    start       = cycle;
    @(negedge clk);
    clear_start = 1'b0;
    while (cycle <= start + CLEAR_CYCLES + 1) begin
      if (clear_busy !== (cycle <= start + CLEAR_CYCLES)) begin
        fail($sformatf("clear_busy is %b %0d cycles after clear_start", clear_busy, cycle - start));
      end
      @(negedge clk);
    end
    repeat (2) @(negedge clk);
    for (int word = 0; word < 256; word++) begin
      if (u_detector.u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word] !== 64'd0) begin
        fail($sformatf("state word %0d not cleared", word));
      end
    end
  endtask

  task automatic check_state(input int frame);
    for (int word = 0; word < 256; word++) begin
      logic [63:0] actual;
      actual = u_detector.u_state.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word];
      state_words_checked++;
      if (actual !== expected_state[frame * 256 + word]) begin
        fail($sformatf("frame %0d state of bin %0d is %h, expected %h",
                       frame, word, actual, expected_state[frame * 256 + word]));
      end
    end
  endtask

  task automatic stop_host();
    host_mode = HOST_OFF;
    while (host_pending) begin
      @(negedge clk);
    end
  endtask

  task automatic reset_in_frame();
    rst_n = 1'b0;
    #0.5;
    check_reset_outputs();
    reset_settled = 1'b1;
    repeat (4) begin
      @(negedge clk);
      check_reset_outputs();
    end
    driven_frame.delete();
    driven_position.delete();
    rst_n         = 1'b1;
    reset_settled = 1'b0;
  endtask

  task automatic run_frame(input int frame, inout int previous_first);
    logic [63:0] settings;
    int          spacing;
    int          abort_position;
    settings       = control[frame];
    spacing        = int'(settings[15:0]);
    abort_position = settings[32] ? int'(settings[47:40]) : 256;

    if (settings[30]) begin
      clear_state();
    end
    if (settings[31]) begin
      @(negedge clk);
      session_restart = 1'b1;
      @(negedge clk);
      session_restart = 1'b0;
    end

    if (spacing == 0) begin
      wait_idle();
      repeat (3 + $urandom_range(0, 5)) @(negedge clk);
    end else begin
      if (cycle > previous_first + spacing) begin
        fail($sformatf("frame %0d cannot start %0d cycles after the previous one", frame, spacing));
      end
      while (cycle < previous_first + spacing) begin
        @(negedge clk);
      end
    end

    if (snap_count !== settings[63:48]) begin
      fail($sformatf("frame %0d snap_count %0d, expected %0d", frame, snap_count, settings[63:48]));
    end
    host_mode      = HOST_RANDOM;
    previous_first = cycle;

    for (int position = 0; position < 256; position++) begin
      if (position == abort_position - 8) begin
        host_mode = HOST_OFF;
      end
      if (position == abort_position) begin
        reset_in_frame();
        return;
      end
      scramble_inputs();
      in_valid    = 1'b1;
      in_first    = position == 0;
      in_position = 8'(position);
      in_i        = input_bins[frame * 256 + position][15:0];
      in_q        = input_bins[frame * 256 + position][31:16];
      if (position == 0) begin
        frame_odd      = settings[28];
        frame_shift    = settings[27:16];
        frame_snapshot = settings[29];
      end
      driven_frame[cycle]    = frame;
      driven_position[cycle] = position;
      @(negedge clk);
      scramble_inputs();
      @(negedge clk);
    end

    wait_idle();
    check_state(frame);
  endtask

  // MONITOR
  always @(negedge clk) begin
    if (!rst_n) begin
      if (reset_settled) begin
        check_reset_outputs();
      end
    end else begin
      // records
      if (record_valid) begin
        int key;
        key = cycle - RECORD_LATENCY;
        if (!driven_frame.exists(key)) begin
          fail("record without a bin at the record latency");
        end else begin
          int frame;
          int position;
          frame    = driven_frame[key];
          position = driven_position[key];
          records_seen[frame]++;
          records_checked++;
          if (record !== expected_record[frame * 256 + position]) begin
            fail($sformatf("frame %0d position %0d record %h, expected %h",
                           frame, position, record, expected_record[frame * 256 + position]));
          end
          if (record_last !== (position == 255)) begin
            fail($sformatf("frame %0d position %0d record_last %b", frame, position, record_last));
          end
        end
      end else if (record_last) begin
        fail("record_last without record_valid");
      end

      // snapshots
      if (snapshot_valid) begin
        int key;
        key = cycle - SNAPSHOT_LATENCY;
        if (!driven_frame.exists(key)) begin
          fail("snapshot without a bin at the snapshot latency");
        end else begin
          int          frame;
          int          position;
          logic [15:0] value;
          frame    = driven_frame[key];
          position = driven_position[key];
          value    = expected_snapshot[frame * 256 + position];
          snapshots_seen[frame]++;
          snapshots_checked++;
          if (!control[frame][29]) begin
            fail($sformatf("snapshot in frame %0d, which is not a snapshot frame", frame));
          end
          if (snapshot_bin !== bit_reverse(8'(position)) || snapshot_value !== value) begin
            fail($sformatf("frame %0d position %0d snapshot %h of bin %0d, expected %h",
                           frame, position, snapshot_value, snapshot_bin, value));
          end
          if (snapshot_last !== (position == 255)) begin
            fail($sformatf("frame %0d position %0d snapshot_last %b", frame, position, snapshot_last));
          end
          shadow[{bit_reverse(8'(position)), control[frame][50:48]}] = value;
          near_position = position;
          near_slot     = control[frame][50:48];
        end
      end else if (snapshot_last) begin
        fail("snapshot_last without snapshot_valid");
      end

      // busy from the cycle after a bin until its state write
      begin
        logic in_flight;
        in_flight = 1'b0;
        for (int age = 1; age <= BUSY_CYCLES; age++) begin
          in_flight |= driven_frame.exists(cycle - age);
        end
        if (busy !== in_flight) begin
          fail($sformatf("busy is %b, expected %b", busy, in_flight));
        end
      end

      // host reads
      if (host_ack) begin
        if (!host_pending) begin
          fail("host_ack without a request");
        end else if (host_mode == HOST_SWEEP) begin
          sweep_checked++;
          if (host_rdata !== expected_quality[host_address] || host_rdata !== shadow[host_address]) begin
            fail($sformatf("quality bin %0d slot %0d reads %h, expected %h",
                           host_address[10:3], host_address[2:0], host_rdata, expected_quality[host_address]));
          end
          sweep_address++;
        end else begin
          host_reads_checked++;
          if (host_old !== shadow[host_address]) begin
            host_reads_racing++;
          end
          if (host_rdata !== host_old && host_rdata !== shadow[host_address]) begin
            fail($sformatf("quality bin %0d slot %0d reads %h, neither %h nor %h",
                           host_address[10:3], host_address[2:0], host_rdata, host_old, shadow[host_address]));
          end
        end
        // The request falls in the cycle after the acknowledge, as from a
        // registered host, or up to two cycles later.
        host_pending = 1'b0;
        host_release = $urandom_range(0, 2);
        host_idle    = (host_mode == HOST_RANDOM) ? $urandom_range(0, 3) : 0;
      end else if (host_release > 0) begin
        host_release--;
      end else if (host_release == 0) begin
        host_req     = 1'b0;
        host_release = -1;
      end else if (host_pending && cycle - host_start > HOST_TIMEOUT) begin
        fail($sformatf("host read of %0d not answered", host_address));
        host_req     = 1'b0;
        host_pending = 1'b0;
      end else if (!host_pending && host_mode != HOST_OFF) begin
        if (host_idle > 0) begin
          host_idle--;
        end else if (host_mode == HOST_RANDOM || sweep_address < 2048) begin
          // Half of the random reads aim at the slots about to be written.
          if (host_mode == HOST_SWEEP) begin
            host_address = 11'(sweep_address);
          end else if ($urandom_range(0, 1) == 1) begin
            host_address = {bit_reverse(8'(near_position + $urandom_range(1, 3))), near_slot};
          end else begin
            host_address = 11'($urandom);
          end
          host_req     = 1'b1;
          host_pending = 1'b1;
          host_start   = cycle;
          host_old     = shadow[host_address];
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    int previous_first;
    logic [15:0] final_count;
    load_vectors();
    preload_memories();
    repeat (4) @(negedge clk);
    rst_n         = 1'b1;
    reset_settled = 1'b0;
    repeat (4) @(negedge clk);

    previous_first = -100000;
    for (int frame = 0; frame < frame_count; frame++) begin
      run_frame(frame, previous_first);
    end
    wait_idle();
    repeat (30) @(negedge clk);
    stop_host();

    // lane clock stopped when idle
    begin
      int edges;
      edges = lane_edges;
      repeat (20) @(negedge clk);
      if (lane_edges != edges) begin
        fail("lane clock runs while the detector is idle");
      end
    end

    final_count = control[frame_count - 1][63:48] + 16'(control[frame_count - 1][29]);
    if (snap_count !== final_count) begin
      fail($sformatf("final snap_count %0d, expected %0d", snap_count, final_count));
    end

    // quality history through the host port
    host_mode = HOST_SWEEP;
    while (sweep_address < 2048) begin
      @(negedge clk);
    end
    stop_host();

    for (int frame = 0; frame < frame_count; frame++) begin
      if (!control[frame][32] && records_seen[frame] != 256) begin
        fail($sformatf("frame %0d gave %0d records", frame, records_seen[frame]));
      end
      if (!control[frame][32] && snapshots_seen[frame] != (control[frame][29] ? 256 : 0)) begin
        fail($sformatf("frame %0d gave %0d snapshots", frame, snapshots_seen[frame]));
      end
    end
    if (records_checked == 0 || snapshots_checked == 0 || host_reads_racing == 0 || sweep_checked != 2048) begin
      fail("a part of the test did not run");
    end

    $display("frames %0d, records %0d, snapshots %0d, state words %0d", frame_count, records_checked,
             snapshots_checked, state_words_checked);
    $display("host reads %0d (%0d racing a snapshot write), quality slots read back %0d", host_reads_checked,
             host_reads_racing, sweep_checked);
    $display("record latency %0d cycles, snapshot latency %0d cycles", RECORD_LATENCY, SNAPSHOT_LATENCY);
    $display("lane clock on in %0d of %0d cycles", lane_edges, cycle);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
