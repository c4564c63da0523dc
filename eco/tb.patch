--- a/tb/nyanza_pfb_tb.sv
+++ b/tb/nyanza_pfb_tb.sv
@@ -11,6 +11,7 @@
   localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0014;
   localparam logic [15:0] ADDRESS_LATENCY    = 16'h0018;
   localparam logic [15:0] ADDRESS_SNAP_COUNT = 16'h001C;
+  localparam logic [15:0] ADDRESS_FS_OFFSET  = 16'h0020;
   localparam logic [15:0] ADDRESS_COEF       = 16'h1000;
   localparam logic [15:0] ADDRESS_HISTORY    = 16'h2000;
   localparam logic [15:0] ADDRESS_QUALITY    = 16'h4000;
@@ -88,6 +89,7 @@
     longint hop_cycle;              // port cycle of the hop-completing sample
     bit     check_values;
     bit     snapshot;
+    int     fs_offset;              // signed offset of the frame's band
   } frame_expectation_t;
 
   typedef struct {
@@ -185,6 +187,20 @@
     return value;
   endfunction
 
+  function automatic int band_offset(input logic [31:0] fs_offset, input logic mode);
+    return mode ? int'(signed'(fs_offset[15:8])) : int'(signed'(fs_offset[7:0]));
+  endfunction
+
+  function automatic int offset_strength(input int strength, input int offset);
+    if (strength + offset < 0) begin
+      return 0;
+    end
+    if (strength + offset > 255) begin
+      return 255;
+    end
+    return strength + offset;
+  endfunction
+
   // Updates the state of one bin for one frame and returns its snapshot word.
   function automatic logic [15:0] detector_step(inout detector_state_t state, input int magnitude, input int phase,
                                                 input int strength, input logic [11:0] shifts);
@@ -334,6 +350,8 @@
   logic [31:0] case_shift_am [CASE_SLOTS];
   int          case_samples  [CASE_SLOTS];
   int          case_frames   [CASE_SLOTS];
+  logic [31:0] case_offset   [CASE_SLOTS][MAX_RECORDS / BINS];
+  bit          case_offset_listed [CASE_SLOTS];   // records.hex holds fs with the offset added
   int          tone_bin;
 
   // A set top bit marks a line that the file did not fill.
@@ -343,6 +361,7 @@
   logic [20:0] quality_file  [QUALITY_ENTRIES];
   logic [32:0] settings_file [5];
   logic [8:0]  tone_file     [2];
+  logic [32:0] offset_file   [MAX_RECORDS / BINS + 1];
 
   function automatic bit load_case(input int slot, input string name);
     string folder;
@@ -448,10 +467,29 @@
     return 1'b1;
   endfunction
 
+  function automatic bit load_offsets(input int slot, input string name);
+    foreach (offset_file[line]) begin
+      offset_file[line] = {1'b1, 32'd0};
+    end
+    $readmemh({"tests/cases/", name, "/offset.hex"}, offset_file);
+    foreach (offset_file[line]) begin
+      if (offset_file[line][32] != (line >= case_frames[slot])) begin
+        fail($sformatf("tests/cases/%s/offset.hex does not hold exactly %0d frames", name, case_frames[slot]));
+        return 1'b0;
+      end
+      if (line < case_frames[slot]) begin
+        case_offset[slot][line] = offset_file[line][31:0];
+      end
+    end
+    case_offset_listed[slot] = 1'b1;
+    return 1'b1;
+  endfunction
+
   // REGISTER SHADOWS
   logic [31:0] setting_ctrl;
   logic [31:0] setting_shift_fm;
   logic [31:0] setting_shift_am;
+  logic [31:0] setting_fs_offset;
   logic [31:0] setting_irq_enable;
   longint      irq_quiet_from;     // hclk cycle from which irq must be low while IRQ_ENABLE is 0
   bit          overrun_sticky;
@@ -462,6 +500,7 @@
       ADDRESS_CTRL:       setting_ctrl     = data & 32'h0000_00F3;
       ADDRESS_SHIFT_FM:   setting_shift_fm = data & 32'h0000_0FFF;
       ADDRESS_SHIFT_AM:   setting_shift_am = data & 32'h0000_0FFF;
+      ADDRESS_FS_OFFSET:  setting_fs_offset = data & 32'h0000_FFFF;
       ADDRESS_IRQ_ENABLE: begin
         setting_irq_enable = data & 32'h0000_0003;
         irq_quiet_from     = host_cycle + 16;
@@ -873,6 +912,7 @@
     int              bin;
     int              index;
     int              slot_number;
+    int              listed;
 
     shifts         = setting_ctrl[1] ? setting_shift_am[11:0] : setting_shift_fm[11:0];
     // A new SNAP_PERIOD is loaded only at a snapshot frame
@@ -892,8 +932,12 @@
       record = case_records[frame.slot][frame.case_frame * BINS + position];
       bin    = int'(record[47:40]);
       cordic(signed_16(record[15:0]), signed_16(record[31:16]), magnitude, phase);
-      strength = field_strength(magnitude);
-      if (reference_check && strength != int'(record[39:32])) begin
+      strength = offset_strength(field_strength(magnitude), frame.fs_offset);
+      listed   = int'(record[39:32]);
+      if (!case_offset_listed[frame.slot]) begin
+        listed = offset_strength(listed, frame.fs_offset);
+      end
+      if (reference_check && strength != listed) begin
         fail($sformatf("case %s frame %0d bin %0d: field strength %0d in records.hex, %0d by the arithmetic",
                        case_name[frame.slot], frame.case_frame, bin, record[39:32], strength));
       end
@@ -950,6 +994,7 @@
     frame.session_frame = session_frames;
     frame.hop_cycle     = core_cycle;
     frame.check_values  = frame.case_frame < case_frames[session_slot];
+    frame.fs_offset     = band_offset(setting_fs_offset, setting_ctrl[1]);
     model_frame(frame);
     expected_frames.push_back(frame);
     if (session_frames == 0) begin
@@ -1147,6 +1192,9 @@
     end
     if (frame.check_values) begin
       expected = case_records[frame.slot][frame.case_frame * BINS + record_index];
+      if (!case_offset_listed[frame.slot]) begin
+        expected[39:32] = 8'(offset_strength(int'(expected[39:32]), frame.fs_offset));
+      end
       if (record != expected) begin
         fail($sformatf("case %s frame %0d bin %0d: record %012h, expected %012h", case_name[frame.slot],
                        frame.case_frame, record[47:40], record, expected));
@@ -1198,6 +1246,7 @@
     setting_ctrl            = 32'd0;
     setting_shift_fm        = 32'd0;
     setting_shift_am        = 32'd0;
+    setting_fs_offset       = 32'd0;
     setting_irq_enable      = 32'd0;
     overrun_sticky          = 1'b0;
     frames_since_core_reset = 0;
@@ -1339,6 +1388,7 @@
     host_check(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
     host_check(ADDRESS_LATENCY, latency_register, "LATENCY after reset");
     host_check(ADDRESS_SNAP_COUNT, 32'd0, "SNAP_COUNT after reset");
+    host_check(ADDRESS_FS_OFFSET, 32'd0, "FS_OFFSET after reset");
   endtask
 
   // SEQUENCES
@@ -2175,7 +2225,7 @@
     host_expect_error(1'b1, ADDRESS_SHIFT_FM + 16'd2, SIZE_HALFWORD);
     host_expect_error(1'b0, ADDRESS_COEF + 16'd2, SIZE_WORD);
     host_expect_error(1'b1, ADDRESS_SHIFT_AM + 16'd1, SIZE_WORD);
-    error_reads = '{16'h0020, 16'h0FFC, 16'h1C00, 16'h1FFC, 16'h3800, 16'h3FFC, 16'h6000, 16'h8000, 16'hFFFC};
+    error_reads = '{16'h0024, 16'h0FFC, 16'h1C00, 16'h1FFC, 16'h3800, 16'h3FFC, 16'h6000, 16'h8000, 16'hFFFC};
     foreach (error_reads[number]) begin
       host_expect_error(1'b0, error_reads[number], SIZE_WORD);
       host_expect_error(1'b1, error_reads[number], SIZE_WORD);
@@ -2384,6 +2434,201 @@
     end
   endtask
 
+  // FIELD-STRENGTH OFFSET
+  // FS_OFFSET of each later frame is written inside the frame before it, at a point that moves from frame to frame:
+  // while the records of two frames back leave, before the detector starts, and while the frame's own records leave.
+  task automatic test_offset_case(input string name);
+    int             points[$] = '{300, 640, 90, 470, 560, 200};
+    host_response_t response;
+    longint         hop;
+    logic [31:0]    data;
+
+    if (!load_case(0, name) || !load_offsets(0, name)) begin
+      return;
+    end
+    reference_check = 1'b1;
+    bring_up();
+    load_coefficients(0, 1'b0);
+    host_write(ADDRESS_FS_OFFSET, {16'($urandom), case_offset[0][0][15:0]});
+    host_check(ADDRESS_FS_OFFSET, {16'd0, case_offset[0][0][15:0]}, "FS_OFFSET before RUN");
+    start_session(0, case_ctrl[0], 1'b1);
+    plan_fm_pace(case_samples[0], 0);
+    fork
+      feed(0, 0, case_samples[0] - 1);
+    join_none
+
+    for (int frame = 1; frame < case_frames[0]; frame++) begin
+      wait_frame_start(frame - 1);
+      hop = session_frame_hop[frame - 1];
+      wait_cycles_after(hop, points[(frame - 1) % points.size()]);
+      data = {16'($urandom), case_offset[0][frame][15:0]};
+      host_wait(host_issue(host_transfer(1'b1, ADDRESS_FS_OFFSET, data)), response);
+      if (response.result != RESULT_OKAY) begin
+        fail($sformatf("FS_OFFSET write for frame %0d ended %s", frame, response.result.name()));
+      end
+      register_written(ADDRESS_FS_OFFSET, data);
+      $display("FS_OFFSET %04h for frame %0d written from cycle %0d to %0d of frame %0d", data[15:0], frame,
+               response.taken_cycle - hop, response.done_cycle - hop, frame - 1);
+      // the shadow must hold the new value before the next hop sample is fed
+      if (response.taken_cycle < hop + 3 || response.done_cycle + 16 > hop + HOP_MIN_CYCLES) begin
+        fail($sformatf("FS_OFFSET write for frame %0d not inside frame %0d", frame, frame - 1));
+      end
+    end
+
+    wait_quiet();
+    if (frames_done != case_frames[0]) begin
+      fail($sformatf("%0d frames done, expected %0d", frames_done, case_frames[0]));
+    end
+    check_model_against_file(0);
+    check_counts();
+    check_quality(0, 1'b0, 1'b0, 1);
+    host_check(ADDRESS_FS_OFFSET, setting_fs_offset, "FS_OFFSET after the session");
+    $display("FIGURE cycles_per_frame %0d", spacing_max);
+    $display("FIGURE latency_cycles %0d", latency_max);
+    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
+  endtask
+
+  // A core reset that FS_OFFSET does not survive, the reads after it in the first hclk cycle after the release
+  task automatic offset_reset(input int kind, input logic [31:0] before_value);
+    host_request_t after[$];
+    logic [15:0]   addresses[$];
+    logic [31:0]   expected[$];
+    int            ids[$];
+    int            early_id;
+
+    host_write(ADDRESS_FS_OFFSET, before_value);
+    after.push_back(host_transfer(1'b0, ADDRESS_FS_OFFSET, 32'd0));
+    after.push_back(host_transfer(1'b0, ADDRESS_FS_OFFSET, 32'd0));
+    addresses = '{ADDRESS_FS_OFFSET, ADDRESS_FS_OFFSET};
+    expected  = '{32'd0, 32'd0};
+    reset_pulse(kind, after, ids, early_id);
+    check_after_core_reset(ids, addresses, expected, 1'b0);
+    wait_core_ready();
+    host_check(ADDRESS_FS_OFFSET, 32'd0, $sformatf("FS_OFFSET after reset kind %0d", kind));
+  endtask
+
+  task automatic test_offset_host();
+    logic [31:0]    patterns[$] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'hA5A5_5A5A, 32'h0001_0080, 32'hFFFF_7F00, 32'd0};
+    logic [15:0]    unused[$]   = '{16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0040, 16'h0060, 16'h00A0, 16'h0120,
+                                    16'h0820, 16'h0FFC, 16'h8020, 16'hF020};
+    int             mode_points[$] = '{600, 150, 450};
+    host_request_t  after[$];
+    logic [15:0]    addresses[$];
+    logic [31:0]    expected[$];
+    int             ids[$];
+    int             early_id;
+    host_response_t response;
+
+    if (!load_case(0, "tone")) begin
+      return;
+    end
+    bring_up();
+
+    // reset value and writable bits
+    check_reset_values();
+    foreach (patterns[number]) begin
+      host_write(ADDRESS_FS_OFFSET, patterns[number]);
+      host_check(ADDRESS_FS_OFFSET, patterns[number] & 32'h0000_FFFF, "FS_OFFSET");
+    end
+
+    // neighbours keep their own values
+    host_write(ADDRESS_SHIFT_AM, 32'h0000_0A5C);
+    host_write(ADDRESS_FS_OFFSET, 32'h1234_C3E1);
+    host_check(ADDRESS_SHIFT_AM, 32'h0000_0A5C, "SHIFT_AM beside FS_OFFSET");
+    host_check(ADDRESS_CTRL, 32'd0, "CTRL beside FS_OFFSET");
+    host_check(ADDRESS_LATENCY, latency_register, "LATENCY beside FS_OFFSET");
+    host_check(ADDRESS_SNAP_COUNT, 32'd0, "SNAP_COUNT beside FS_OFFSET");
+    host_write(ADDRESS_SHIFT_AM, 32'h0000_0000);
+    host_check(ADDRESS_FS_OFFSET, 32'h0000_C3E1, "FS_OFFSET after a write to SHIFT_AM");
+
+    // ERROR at every other unused address, and for other sizes or alignments at FS_OFFSET
+    foreach (unused[number]) begin
+      host_expect_error(1'b0, unused[number], SIZE_WORD);
+      host_expect_error(1'b1, unused[number], SIZE_WORD);
+    end
+    host_expect_error(1'b1, ADDRESS_FS_OFFSET, SIZE_BYTE);
+    host_expect_error(1'b1, ADDRESS_FS_OFFSET, SIZE_HALFWORD);
+    host_expect_error(1'b0, ADDRESS_FS_OFFSET, SIZE_HALFWORD);
+    host_expect_error(1'b1, ADDRESS_FS_OFFSET + 16'd2, SIZE_WORD);
+    host_expect_error(1'b0, ADDRESS_FS_OFFSET + 16'd1, SIZE_WORD);
+    host_check(ADDRESS_FS_OFFSET, 32'h0000_C3E1, "FS_OFFSET after refused writes");
+    host_check(ADDRESS_SHIFT_AM, 32'd0, "SHIFT_AM after refused writes");
+
+    // hresetn alone keeps FS_OFFSET, and a read and a write go out in the first hclk cycle after it
+    after.push_back(host_transfer(1'b0, ADDRESS_FS_OFFSET, 32'd0));
+    after.push_back(host_transfer(1'b1, ADDRESS_FS_OFFSET, 32'h8765_1E2D));
+    after.push_back(host_transfer(1'b0, ADDRESS_FS_OFFSET, 32'd0));
+    reset_pulse(0, after, ids, early_id);
+    expected = '{32'h0000_C3E1, 32'd0, 32'h0000_1E2D};
+    foreach (ids[number]) begin
+      host_wait(ids[number], response);
+      if (response.result != RESULT_OKAY || (number != 1 && response.read_data != expected[number])) begin
+        fail($sformatf("FS_OFFSET transfer %0d after hresetn ended %s with %08h, expected %08h", number,
+                       response.result.name(), response.read_data, expected[number]));
+      end
+    end
+    register_written(ADDRESS_FS_OFFSET, 32'h0000_1E2D);
+
+    // each core reset returns FS_OFFSET to 0
+    offset_reset(1, 32'h0000_7F80);
+    offset_reset(2, 32'h0000_0101);
+    offset_reset(3, 32'h0000_FFFF);
+
+    // a write in the first hclk cycle after the core reset, read back
+    host_write(ADDRESS_FS_OFFSET, 32'h0000_5AA5);
+    after.delete();
+    after.push_back(host_transfer(1'b1, ADDRESS_FS_OFFSET, 32'hFFFF_3C7E));
+    after.push_back(host_transfer(1'b0, ADDRESS_FS_OFFSET, 32'd0));
+    after.push_back(host_transfer(1'b0, ADDRESS_SHIFT_FM, 32'd0));
+    addresses = '{ADDRESS_FS_OFFSET, ADDRESS_FS_OFFSET, ADDRESS_SHIFT_FM};
+    expected  = '{32'd0, 32'h0000_3C7E, 32'd0};
+    reset_pulse(1, after, ids, early_id);
+    check_after_core_reset(ids, addresses, expected, 1'b1);
+    if (early_id >= 0) begin
+      host_wait(early_id, response);
+      if (response.result != RESULT_ERROR) begin
+        fail($sformatf("read taken while the core is in reset ended %s", response.result.name()));
+      end
+    end
+    wait_core_ready();
+    host_write(ADDRESS_FS_OFFSET, 32'h0000_3C7E);
+    host_check(ADDRESS_FS_OFFSET, 32'h0000_3C7E, "FS_OFFSET written after the core reset");
+
+    // after a core reset the records are those of release 1.1 again
+    load_coefficients(0, 1'b0);
+    offset_reset(1, 32'h0000_7F7F);
+    start_session(0, case_ctrl[0], 1'b1);
+    plan_fm_pace(case_samples[0], HISTORY_SAMPLES / HOP_SAMPLES);
+    feed(0, 0, case_samples[0] - 1);
+    wait_quiet();
+    if (frames_done != case_frames[0]) begin
+      fail($sformatf("%0d frames after the core reset, expected %0d", frames_done, case_frames[0]));
+    end
+    check_counts();
+    check_quality(0, 1'b0, 1'b0, 1);
+
+    // the band follows MODE at each frame start, with MODE written inside the frame before
+    host_write(ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN);
+    session_capturing = 1'b0;
+    host_write(ADDRESS_FS_OFFSET, 32'h0000_CE1E);
+    start_session(0, case_ctrl[0], 1'b1);
+    plan_fm_pace(case_samples[0], HISTORY_SAMPLES / HOP_SAMPLES);
+    fork
+      feed(0, 0, case_samples[0] - 1);
+    join_none
+    for (int frame = 1; frame < case_frames[0]; frame++) begin
+      wait_frame_start(frame - 1);
+      wait_cycles_after(session_frame_hop[frame - 1], mode_points[frame - 1]);
+      host_write(ADDRESS_CTRL, case_ctrl[0] ^ ((frame % 2) ? CTRL_MODE : 32'd0));
+    end
+    wait_quiet();
+    if (frames_done != 2 * case_frames[0]) begin
+      fail($sformatf("%0d frames after the MODE changes, expected %0d", frames_done, 2 * case_frames[0]));
+    end
+    check_counts();
+    check_quality(0, 1'b1, 1'b0, 1);
+  endtask
+
   // MAIN
   string test_name;
   real   watchdog_ns;
@@ -2414,6 +2659,7 @@
     setting_ctrl            = 32'd0;
     setting_shift_fm        = 32'd0;
     setting_shift_am        = 32'd0;
+    setting_fs_offset       = 32'd0;
     setting_irq_enable      = 32'd0;
     irq_quiet_from          = 0;
     overrun_sticky          = 1'b0;
@@ -2444,6 +2690,9 @@
     frames_done             = 0;
     tone_check              = 1'b0;
     tone_bin                = -1;
+    foreach (case_offset_listed[slot]) begin
+      case_offset_listed[slot] = 1'b0;
+    end
     reset_from              = 0.0;
     reset_until             = 0.0;
     traffic_stop            = 1'b0;
@@ -2520,6 +2769,9 @@
       "resets":    test_resets();
       "restart":   test_restart();
       "host":      test_host();
+      "offset_fm":   test_offset_case("offset_fm");
+      "offset_am":   test_offset_case("offset_am");
+      "offset_host": test_offset_host();
       default:     fail($sformatf("unknown test %s", test_name));
     endcase
 
