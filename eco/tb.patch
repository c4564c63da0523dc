diff -ru a/tb/nyanza_pfb_tb.sv b/tb/nyanza_pfb_tb.sv
--- a/tb/nyanza_pfb_tb.sv
+++ b/tb/nyanza_pfb_tb.sv
@@ -19,7 +19,9 @@
   localparam logic [31:0] CTRL_RUN  = 32'h0000_0001;
   localparam logic [31:0] CTRL_MODE = 32'h0000_0002;
 
+  localparam logic [31:0] STATUS_OVERRUN   = 32'h0000_0001;
   localparam logic [31:0] STATUS_CAPTURING = 32'h0000_0002;
+  localparam logic [31:0] STATUS_CLIPPED   = 32'h0000_0004;
   localparam logic [31:0] IRQ_CAPTURE      = 32'h0000_0004;
 
   // SCHEDULE
@@ -31,6 +33,8 @@
   localparam int HOP_MIN_CYCLES  = 704;
   localparam int SAMPLE_MIN_GAP  = 5;
   localparam int LATENCY_LIMIT   = 1100;
+  localparam int OVERRUN_CYCLE   = 2;     // overrun event, counted from the hop sample
+  localparam int CLIP_CYCLE      = 12;    // FIR result 0 enters the FFT, and result j 2 j cycles later
 
   // HOST BUS
   localparam logic [1:0] TRANS_IDLE   = 2'b00;
@@ -362,6 +366,8 @@
   int          case_frames   [CASE_SLOTS];
   logic [31:0] case_offset   [CASE_SLOTS][MAX_RECORDS / BINS];
   bit          case_offset_listed [CASE_SLOTS];   // records.hex holds fs with the offset added
+  logic [255:0] case_clip_mask [CASE_SLOTS][MAX_RECORDS / BINS];   // bit j: FIR result j clamped
+  bit           case_clipped   [CASE_SLOTS][MAX_RECORDS / BINS];
   int          tone_bin;
 
   // A set top bit marks a line that the file did not fill.
@@ -372,6 +378,8 @@
   logic [32:0] settings_file [5];
   logic [8:0]  tone_file     [2];
   logic [32:0] offset_file   [MAX_RECORDS / BINS + 1];
+  logic [256:0] clip_mask_file [MAX_RECORDS / BINS + 1];
+  logic [8:0]   clipped_file   [MAX_RECORDS / BINS + 1];
 
   function automatic bit load_case(input int slot, input string name);
     string folder;
@@ -460,6 +468,29 @@
       case_quality[slot][line] = quality_file[line][16:0];
     end
 
+    // clipped FIR results and frames
+    foreach (clip_mask_file[line]) begin
+      clip_mask_file[line] = {1'b1, 256'd0};
+      clipped_file[line]   = {1'b1, 8'd0};
+    end
+    $readmemh({folder, "clip_mask.hex"}, clip_mask_file);
+    $readmemh({folder, "clipped.hex"}, clipped_file);
+    for (int frame = 0; frame <= case_frames[slot]; frame++) begin
+      if (clip_mask_file[frame][256] != (frame == case_frames[slot]) ||
+          clipped_file[frame][8] != (frame == case_frames[slot]) || clipped_file[frame][7:1] != 7'd0) begin
+        fail($sformatf("%sclip_mask.hex or clipped.hex does not hold exactly %0d frames", folder, case_frames[slot]));
+        return 1'b0;
+      end
+      if (frame < case_frames[slot]) begin
+        case_clip_mask[slot][frame] = clip_mask_file[frame][255:0];
+        case_clipped[slot][frame]   = clipped_file[frame][0];
+        if (case_clipped[slot][frame] != (case_clip_mask[slot][frame] != 256'd0)) begin
+          fail($sformatf("%s frame %0d: clipped.hex gives %0d, clip_mask.hex %064h", name, frame,
+                         case_clipped[slot][frame], case_clip_mask[slot][frame]));
+        end
+      end
+    end
+
     $display("case %s: %0d samples, %0d frames, CTRL %08h, SHIFT_FM %08h, SHIFT_AM %08h", name, case_samples[slot],
              case_frames[slot], case_ctrl[slot], case_shift_fm[slot], case_shift_am[slot]);
     return 1'b1;
@@ -512,6 +543,17 @@
   longint      poll_done  [$];
   bit          poll_value [$];
 
+  // STICKY STATUS BITS
+  // OVERRUN (index 0) and CLIPPED (index 1) keep the cycles of their events since the last clear, and
+  // the window in which that clear landed: from the end of a write's address phase to the end of its
+  // data phase, or the cycle in which rst_core_n fell.
+  longint overrun_events [$];
+  longint clip_events    [$];
+  longint sticky_clear_taken [2];
+  longint sticky_clear_done  [2];
+  bit     sticky_lost        [2];    // a clearing write cut by hresetn may or may not have landed
+  int     status_read_expected;      // CLIPPED as the last STATUS read had to return it, -1 if either
+
   // REGISTER SHADOWS
   logic [31:0] setting_ctrl;
   logic [31:0] setting_shift_fm;
@@ -519,7 +561,6 @@
   logic [31:0] setting_fs_offset;
   logic [31:0] setting_irq_enable;
   longint      irq_quiet_from;     // hclk cycle from which irq must be low while IRQ_ENABLE is 0
-  bit          overrun_sticky;
   logic [15:0] coef_loaded [TAPS];
 
   function automatic void register_written(input logic [15:0] address, input logic [31:0] data);
@@ -532,11 +573,6 @@
         setting_irq_enable = data & 32'h0000_0007;
         irq_quiet_from     = host_cycle + 16;
       end
-      ADDRESS_STATUS: begin
-        if (data[0]) begin
-          overrun_sticky = 1'b0;
-        end
-      end
       default: begin
         if (address >= ADDRESS_COEF && address < ADDRESS_COEF + 4 * TAPS) begin
           coef_loaded[(address - ADDRESS_COEF) / 4] = {{2{data[13]}}, data[13:0]};
@@ -633,6 +669,10 @@
         if (bus_owner == OWNER_DUT && data_request.write && data_request.address == ADDRESS_CTRL) begin
           capture_unknown();
         end
+        if (bus_owner == OWNER_DUT && data_request.write && data_request.address == ADDRESS_STATUS) begin
+          sticky_lost[0] |= data_request.write_data[0];
+          sticky_lost[1] |= data_request.write_data[2];
+        end
       end
       if (address_pending) begin
         host_abort(address_id);
@@ -688,6 +728,7 @@
             end
             if (!ahb_hresp && data_request.trans[1]) begin
               capture_transfer_done(data_request, ahb_hrdata, data_taken_cycle, core_cycle);
+              sticky_transfer_done(data_request, ahb_hrdata, data_taken_cycle, core_cycle);
             end
             publish_response.result      = ahb_hresp ? RESULT_ERROR : RESULT_OKAY;
             publish_response.read_data   = ahb_hrdata;
@@ -886,6 +927,7 @@
   longint             session_last_start;
   real                session_first_hop_time;
   longint             session_frame_hop [$];     // hop cycle of every frame started
+  int                 session_frame_case [$];    // its frame in the case files
   longint             session_overrun_hop [$];   // hop cycle of every skipped hop
   bit                 reference_check;           // compare the bench arithmetic with the case files
 
@@ -917,6 +959,7 @@
     session_last_start     = 0;
     spacing_valid          = 1'b0;
     session_frame_hop.delete();
+    session_frame_case.delete();
     session_overrun_hop.delete();
     model_valid = 1'b1;
     foreach (model_state[bin]) begin
@@ -1018,7 +1061,7 @@
     end
     if (session_frames > 0 && core_cycle - session_last_start < HOP_MIN_CYCLES) begin
       session_overrun_hop.push_back(core_cycle);
-      overrun_sticky = 1'b1;
+      overrun_events.push_back(core_cycle + OVERRUN_CYCLE);
       return;
     end
 
@@ -1030,6 +1073,16 @@
     frame.fs_offset     = band_offset(setting_fs_offset, setting_ctrl[1]);
     model_frame(frame);
     expected_frames.push_back(frame);
+    if (frame.check_values) begin
+      for (int result = 0; result < BINS; result++) begin
+        if (case_clip_mask[frame.slot][frame.case_frame][result]) begin
+          clip_events.push_back(core_cycle + CLIP_CYCLE + 2 * result);
+        end
+      end
+    end else begin
+      sticky_lost[1] = 1'b1;
+    end
+    session_frame_case.push_back(frame.case_frame);
     if (session_frames == 0) begin
       session_first_hop_time = $realtime;
     end
@@ -1336,6 +1389,81 @@
     end
   endfunction
 
+  // STICKY STATUS TRACKING
+  function automatic void sticky_cleared(input int which, input longint taken, input longint done);
+    sticky_clear_taken[which] = taken;
+    sticky_clear_done[which]  = done;
+    sticky_lost[which]        = 1'b0;
+    if (which == 0) begin
+      while (overrun_events.size() != 0 && overrun_events[0] < taken) begin
+        void'(overrun_events.pop_front());
+      end
+    end else begin
+      while (clip_events.size() != 0 && clip_events[0] < taken) begin
+        void'(clip_events.pop_front());
+      end
+    end
+  endfunction
+
+  // 1 or 0 for a read that samples the bit between taken and done, -1 where either may be read. An
+  // event is in the bit from the next cycle on, and one in the last cycle the clear may land in wins.
+  function automatic int sticky_expected(input int which, input longint taken, input longint done);
+    longint events[$];
+    bit     surely;
+    bit     maybe;
+    if (sticky_lost[which] || taken < sticky_clear_done[which]) begin
+      return -1;
+    end
+    if (which == 0) begin
+      events = overrun_events;
+    end else begin
+      events = clip_events;
+    end
+    surely = 1'b0;
+    maybe  = 1'b0;
+    foreach (events[index]) begin
+      if (events[index] >= sticky_clear_done[which] && events[index] < taken) begin
+        surely = 1'b1;
+      end
+      if (events[index] >= sticky_clear_taken[which] && events[index] < done) begin
+        maybe = 1'b1;
+      end
+    end
+    if (surely) begin
+      return 1;
+    end
+    if (!maybe) begin
+      return 0;
+    end
+    return -1;
+  endfunction
+
+  function automatic void sticky_transfer_done(input host_request_t request, input logic [31:0] data,
+                                               input longint taken, input longint done);
+    int expected;
+    if (request.address != ADDRESS_STATUS) begin
+      return;
+    end
+    if (request.write) begin
+      if (request.write_data[0]) begin
+        sticky_cleared(0, taken, done);
+      end
+      if (request.write_data[2]) begin
+        sticky_cleared(1, taken, done);
+      end
+      return;
+    end
+    expected = sticky_expected(0, taken, done);
+    if (expected >= 0 && data[0] !== expected[0]) begin
+      fail($sformatf("STATUS.OVERRUN reads %0d from cycle %0d to %0d, expected %0d", data[0], taken, done, expected));
+    end
+    expected = sticky_expected(1, taken, done);
+    if (expected >= 0 && data[2] !== expected[0]) begin
+      fail($sformatf("STATUS.CLIPPED reads %0d from cycle %0d to %0d, expected %0d", data[2], taken, done, expected));
+    end
+    status_read_expected = expected;
+  endfunction
+
   // RESETS
   real reset_from;     // a transfer inside this window may end with ERROR or be aborted
   real reset_until;
@@ -1349,13 +1477,16 @@
     setting_shift_am        = 32'd0;
     setting_fs_offset       = 32'd0;
     setting_irq_enable      = 32'd0;
-    overrun_sticky          = 1'b0;
     frames_since_core_reset = 0;
     session_snapshots       = 0;
     session_snapshots_done  = 0;
     spacing_valid           = 1'b0;
     irq_quiet_from          = host_cycle + 16;
     bus_run                 = 1'b0;
+    overrun_events.delete();
+    clip_events.delete();
+    sticky_cleared(0, core_cycle, core_cycle);
+    sticky_cleared(1, core_cycle, core_cycle);
     if (core_cycle < capture_on_until) begin
       capture_on_until = core_cycle;
     end
@@ -1640,9 +1771,8 @@
   task automatic check_counts();
     logic [31:0] value;
     host_read(ADDRESS_STATUS, value);
-    if (value[31:16] != 16'(frames_since_core_reset) || value[0] != overrun_sticky || value[15:2] != 14'd0) begin
-      fail($sformatf("STATUS reads %08h, expected FRAME_COUNT %0d and OVERRUN %0d", value, frames_since_core_reset,
-                     overrun_sticky));
+    if (value[31:16] != 16'(frames_since_core_reset) || value[15:3] != 13'd0) begin
+      fail($sformatf("STATUS reads %08h, expected FRAME_COUNT %0d", value, frames_since_core_reset));
     end
     host_check(ADDRESS_SNAP_COUNT, 32'(session_snapshots_done), "SNAP_COUNT");
   endtask
@@ -2107,6 +2237,552 @@
     end
   endtask
 
+  // CLIP STATUS
+  bit clip_reads_busy;
+  bit clip_irq_checked;
+
+  function automatic real core_edge(input longint cycle);
+    return core_edge_time[int'(core_cycle % EDGE_RING)] + real'(cycle - core_cycle) * core_period_ns;
+  endfunction
+
+  // A STATUS read whose address phase starts at the first hclk edge after clk_core cycle `cycle` begins
+  task automatic read_status_from(input longint cycle, output logic [31:0] data, output int expected);
+    host_response_t response;
+    real            start;
+    do begin
+      @(posedge hclk);
+    end while ($realtime <= core_edge(cycle) + 0.0005);
+    start = $realtime;
+    host_wait(host_issue(host_transfer(1'b0, ADDRESS_STATUS, 32'd0)), response);
+    if (response.result != RESULT_OKAY) begin
+      fail($sformatf("STATUS read from cycle %0d ended %s", cycle, response.result.name()));
+    end
+    if (response.taken_time > start + HOST_PERIOD_NS + 0.01) begin
+      fail($sformatf("STATUS read meant for cycle %0d waited for the bus", cycle));
+    end
+    data     = response.read_data;
+    expected = status_read_expected;
+  endtask
+
+  // Every frame's STATUS read starts after the end of cycle 522, when all its clips are in CLIPPED. A
+  // frame whose next frame clips nothing before its last record is read again after that record has
+  // left. A bit read as 1 is then cleared, so each frame reads its own clips.
+  task automatic clip_frame_reads(input int slot, input int frames);
+    logic [31:0] data;
+    logic [31:0] irq_status;
+    int          expected;
+    int          case_frame;
+    longint      hop;
+    bit          stale;
+    bit          last_record;
+    int          next_first;
+    clip_reads_busy = 1'b1;
+    for (int frame = 0; frame < frames; frame++) begin
+      wait_frame_start(frame);
+      hop        = session_frame_hop[frame];
+      case_frame = session_frame_case[frame];
+      stale      = sticky_lost[1] || (clip_events.size() != 0 && clip_events[0] < hop + CLIP_CYCLE);
+      read_status_from(hop + CLIP_CYCLE + 2 * BINS - 1, data, expected);
+      if (expected < 0) begin
+        fail($sformatf("frame %0d: CLIPPED is read where either value may stand", case_frame));
+      end
+      $display("clip status: case %s frame %0d, CLIPPED reads %0d after its last FIR result", case_name[slot],
+               case_frame, data[2]);
+      if (!stale && data[2] !== case_clipped[slot][case_frame]) begin
+        fail($sformatf("case %s frame %0d: CLIPPED reads %0d after its last FIR result, clipped.hex gives %0d",
+                       case_name[slot], case_frame, data[2], case_clipped[slot][case_frame]));
+      end
+
+      // a clip raises no IRQ_STATUS bit
+      if (data[2] && !clip_irq_checked) begin
+        clip_irq_checked = 1'b1;
+        host_read(ADDRESS_IRQ_STATUS, irq_status);
+        if ((irq_status & ~(32'h0000_0002 | IRQ_CAPTURE)) != 32'd0) begin
+          fail($sformatf("IRQ_STATUS reads %08h after a clipped frame", irq_status));
+        end
+      end
+
+      next_first = BINS;
+      if (frame + 1 < frames) begin
+        for (int result = BINS - 1; result >= 0; result--) begin
+          if (case_clip_mask[slot][case_frame + 1][result]) begin
+            next_first = result;
+          end
+        end
+      end
+      last_record = data[2] && HOP_MIN_CYCLES + CLIP_CYCLE + 2 * next_first > latency_register;
+      if (last_record) begin
+        read_status_from(hop + latency_register + 1, data, expected);
+        if (data[2] !== 1'b1) begin
+          fail($sformatf("case %s frame %0d: CLIPPED reads 0 after the frame's last record has left",
+                         case_name[slot], case_frame));
+        end
+      end
+      if (data[2]) begin
+        host_write(ADDRESS_STATUS, STATUS_CLIPPED);
+      end
+    end
+    clip_reads_busy = 1'b0;
+  endtask
+
+  task automatic check_sticky(input bit overrun, input bit clipped, input string what);
+    logic [31:0] data;
+    host_read(ADDRESS_STATUS, data);
+    if (data[0] !== overrun || data[2] !== clipped) begin
+      fail($sformatf("STATUS reads %08h %s, expected OVERRUN %0d and CLIPPED %0d", data, what, overrun, clipped));
+    end
+  endtask
+
+  task automatic drive_sample(input int slot, input int sample, input int gap);
+    for (int cycle = 1; cycle < gap; cycle++) begin
+      @(negedge clk_core);
+      drive_no_sample();
+    end
+    @(negedge clk_core);
+    in_valid = 1'b1;
+    in_i     = case_input[slot][sample][11:0];
+    in_q     = case_input[slot][sample][23:12];
+    sample_fed(slot, sample);
+  endtask
+
+  // CLEAR RACE
+  // A clear of CLIPPED is stepped across the last clip event of a frame, and one of OVERRUN across an
+  // overrun. The clear's address phase ends at an hclk edge x ns before its event cycle begins, and
+  // the bit read back afterwards is 1 if the write landed in that cycle or earlier. The write lands a
+  // fixed number of clk_core cycles after that edge, so the bit is 1 exactly for x at or above one
+  // threshold. Each event wins over a clear in its own cycle, so both bits share that threshold, and
+  // a bit whose clear won would keep its set for x one clk_core period larger.
+  localparam int RACE_SESSIONS  = 2;    // at least, and twice that for a threshold not yet resolved
+  localparam int RACE_DELAY_MAX = 15;
+
+  bit     race_has_kept    [2];
+  bit     race_has_cleared [2];
+  real    race_kept_min    [2];    // smallest x that left the bit set
+  real    race_cleared_max [2];    // largest x that cleared it
+  int     race_count       [2];
+  bit     race_stop;
+  bit     race_busy;
+  int     race_before;             // clears known to land by the event, after it, or either
+  int     race_met;
+  int     race_after;
+
+  // the next trial, planned as its hop sample is fed
+  bit     race_planned;
+  int     race_which;
+  longint race_event;              // x is counted back from the start of this cycle
+  real    race_edge;               // hclk edge that ends the clear's address phase
+  longint race_read;               // cycle from which the bit is read back
+  int     race_expect;             // the bit read back, or -1 for a threshold trial
+
+  function automatic bit race_resolved(input int which);
+    return race_has_kept[which] && race_has_cleared[which] &&
+           race_kept_min[which] - race_cleared_max[which] <= core_period_ns / 2.0;
+  endfunction
+
+  // Halving the interval until it is resolved, then a clear well before the event, one well after it,
+  // and one at the threshold in turn
+  function automatic real race_target(input int which);
+    if (race_resolved(which)) begin
+      case (race_count[which] % 3)
+        0:       return race_kept_min[which] + 9.0 * core_period_ns;
+        1:       return race_cleared_max[which] - 5.0 * core_period_ns;
+        default: return (race_kept_min[which] + race_cleared_max[which]) / 2.0;
+      endcase
+    end
+    if (race_has_kept[which] && race_has_cleared[which]) begin
+      return (race_kept_min[which] + race_cleared_max[which]) / 2.0;
+    end
+    if (race_has_kept[which]) begin
+      return race_kept_min[which] - 3.0 * core_period_ns;
+    end
+    if (race_has_cleared[which]) begin
+      return race_cleared_max[which] + 3.0 * core_period_ns;
+    end
+    return 6.0 * core_period_ns;
+  endfunction
+
+  // Extra cycles before a trial's hop sample that bring an hclk edge nearest to the target x; the plan
+  // is left for the host side.
+  function automatic int race_plan(input int which, input longint hop_cycle, input int event_offset,
+                                   input real target, input int read_offset, input int expect_bit);
+    real host_base;
+    real event_time;
+    real edge_time;
+    real error;
+    real best_error;
+    real best_edge;
+    int  best;
+    host_base  = host_edge_time[int'(host_cycle % EDGE_RING)];
+    best       = -1;
+    best_error = 0.0;
+    best_edge  = 0.0;
+    for (int delay = 0; delay <= RACE_DELAY_MAX; delay++) begin
+      event_time = core_edge(hop_cycle + delay + event_offset);
+      edge_time  = host_base + HOST_PERIOD_NS * $floor((event_time - target - host_base) / HOST_PERIOD_NS + 0.5);
+      error      = event_time - edge_time - target;
+      if (error < 0.0) begin
+        error = -error;
+      end
+      if (edge_time - HOST_PERIOD_NS > $realtime + 1.0 && (best < 0 || error < best_error)) begin
+        best       = delay;
+        best_error = error;
+        best_edge  = edge_time;
+      end
+    end
+    if (best < 0) begin
+      return 0;
+    end
+    race_which   = which;
+    race_event   = hop_cycle + best + event_offset;
+    race_edge    = best_edge;
+    race_read    = hop_cycle + best + read_offset;
+    race_expect  = expect_bit;
+    race_planned = 1'b1;
+    return best;
+  endfunction
+
+  task automatic race_host();
+    host_response_t response;
+    logic [31:0]    data;
+    int             which;
+    longint         event_cycle;
+    longint         read_cycle;
+    int             expect_bit;
+    real            edge_time;
+    real            x;
+    real            last_done;
+    bit             kept;
+    string          landing;
+    last_done = 0.0;
+    while (!race_stop) begin
+      while (!race_planned && !race_stop) begin
+        @(negedge clk_core);
+      end
+      if (race_planned) begin
+        race_planned = 1'b0;
+        which        = race_which;
+        event_cycle  = race_event;
+        read_cycle   = race_read;
+        expect_bit   = race_expect;
+        edge_time    = race_edge;
+        x            = core_edge(event_cycle) - edge_time;
+
+        // address phase from the edge before edge_time, on an idle bus
+        while ($realtime < edge_time - HOST_PERIOD_NS - 0.01) begin
+          @(posedge hclk);
+        end
+        if ($realtime > edge_time - HOST_PERIOD_NS + 0.01 || host_queue.size() != 0 || bus_owner != OWNER_NONE ||
+            address_pending || edge_time - last_done < 8.0 * HOST_PERIOD_NS) begin
+          fail($sformatf("clear race: the write for cycle %0d cannot start at %0.3f ns", event_cycle, edge_time));
+        end
+        host_wait(host_issue(host_transfer(1'b1, ADDRESS_STATUS, which ? STATUS_CLIPPED : STATUS_OVERRUN)),
+                  response);
+        if (response.result != RESULT_OKAY || response.taken_time > edge_time + 0.01 ||
+            response.taken_time < edge_time - 0.01) begin
+          fail($sformatf("clear race: write for cycle %0d ended %s with its address phase ending at %0.3f ns",
+                         event_cycle, response.result.name(), response.taken_time));
+        end
+        if (response.done_cycle <= event_cycle) begin
+          landing = "by";
+        end else if (response.taken_cycle > event_cycle) begin
+          landing = "after";
+        end else begin
+          landing = "at or near";
+        end
+
+        wait_cycles_after(read_cycle, 0);
+        host_read(ADDRESS_STATUS, data);
+        last_done = $realtime;
+        kept      = which ? data[2] : data[0];
+        if (expect_bit >= 0) begin
+          // the threshold lies between the largest x that cleared and the smallest that kept
+          if (x < ((race_kept_min[0] < race_kept_min[1]) ? race_kept_min[0] : race_kept_min[1]) ||
+              x >= ((race_cleared_max[0] > race_cleared_max[1]) ? race_cleared_max[0] : race_cleared_max[1]) +
+                   core_period_ns) begin
+            fail($sformatf("clear %0.3f ns before cycle %0d is not known to land in that cycle", x, event_cycle));
+          end
+          if (kept !== expect_bit[0]) begin
+            fail($sformatf("CLIPPED reads %0d after a clear placed to land in cycle %0d, where the frame's last clip is in cycle %0d",
+                           kept, event_cycle, event_cycle - 1 + expect_bit));
+          end
+          $display("clip status: clear %0.3f ns before cycle %0d, CLIPPED reads %0d", x, event_cycle, kept);
+        end else begin
+          if (landing == "by") begin
+            race_before++;
+          end else if (landing == "after") begin
+            race_after++;
+          end else begin
+            race_met++;
+          end
+          if (kept) begin
+            race_kept_min[which] = race_has_kept[which] ? ((x < race_kept_min[which]) ? x : race_kept_min[which]) : x;
+            race_has_kept[which] = 1'b1;
+          end else begin
+            race_cleared_max[which] = race_has_cleared[which] ?
+                                      ((x > race_cleared_max[which]) ? x : race_cleared_max[which]) : x;
+            race_has_cleared[which] = 1'b1;
+          end
+          race_count[which]++;
+          $display("clear race: %s clear %0.3f ns before cycle %0d, landing %s it (cycles %0d to %0d), reads %0d",
+                   which ? "CLIPPED" : "OVERRUN", x, event_cycle, landing, response.taken_cycle, response.done_cycle,
+                   kept);
+        end
+      end
+    end
+    race_busy = 1'b0;
+  endtask
+
+  // The samples of a session at the 5-cycle minimum through the history fill, then one hop for each
+  // entry of kinds: a frame (0) or an overrun hop (1) 650 cycles after the frame before. Trials 1 step
+  // a clear across each overrun and each frame's last clip. Trials 2 place the clear of a clipped
+  // frame by the threshold found, to land in the cycle of its last clip (even frames) or in the cycle
+  // after it (odd ones), and read CLIPPED once every result of the frame has entered the FFT.
+  task automatic feed_race_session(input int slot, input int kinds[$], input int trials);
+    int           first;
+    int           extra;
+    int           delay;
+    int           last;
+    int           shift;
+    real          low;
+    real          high;
+    logic [255:0] mask;
+    low  = (race_cleared_max[0] > race_cleared_max[1]) ? race_cleared_max[0] : race_cleared_max[1];
+    high = (race_kept_min[0] < race_kept_min[1]) ? race_kept_min[0] : race_kept_min[1];
+    feed_busy = 1'b1;
+    for (int sample = 0; sample < HISTORY_SAMPLES - HOP_SAMPLES; sample++) begin
+      drive_sample(slot, sample, SAMPLE_MIN_GAP);
+    end
+    foreach (kinds[hop]) begin
+      first = HISTORY_SAMPLES - HOP_SAMPLES + hop * HOP_SAMPLES;
+      extra = (kinds[hop] == 0 && hop > 0 && kinds[hop - 1] == 0) ? HOP_MIN_CYCLES - HOP_SAMPLES * SAMPLE_MIN_GAP : 10;
+      if (kinds[hop] == 1 && (hop == 0 || kinds[hop - 1] != 0)) begin
+        fail("an overrun hop must follow a frame");
+      end
+      mask = case_clip_mask[slot][hop];
+      last = -1;
+      for (int result = 0; result < BINS; result++) begin
+        if (mask[result]) begin
+          last = result;
+        end
+      end
+      delay = 0;
+      for (int sample = first; sample < first + HOP_SAMPLES; sample++) begin
+        drive_sample(slot, sample, SAMPLE_MIN_GAP + ((sample == first) ? extra : 0) +
+                                   ((sample == first + HOP_SAMPLES - 1) ? delay : 0));
+        // the hop sample follows seven samples later
+        if (sample == first + HOP_SAMPLES - 8) begin
+          if (trials == 1 && kinds[hop] == 1) begin
+            delay = race_plan(0, core_cycle + 7 * SAMPLE_MIN_GAP, OVERRUN_CYCLE, race_target(0), OVERRUN_CYCLE + 4, -1);
+          end else if (trials == 1 && last >= 0) begin
+            delay = race_plan(1, core_cycle + 7 * SAMPLE_MIN_GAP, CLIP_CYCLE + 2 * last, race_target(1),
+                              CLIP_CYCLE + 2 * last + 4, -1);
+          end else if (trials == 2 && last >= 0) begin
+            shift = hop % 2;
+            delay = race_plan(1, core_cycle + 7 * SAMPLE_MIN_GAP, CLIP_CYCLE + 2 * last + shift,
+                              (low + high + core_period_ns) / 2.0, CLIP_CYCLE + 2 * BINS - 1, 1 - shift);
+          end
+        end
+      end
+    end
+    @(negedge clk_core);
+    drive_no_sample();
+    feed_busy = 1'b0;
+  endtask
+
+  task automatic race_session(input int slot, input int kinds[$], input int trials);
+    start_session(slot, case_ctrl[slot], 1'b1);
+    race_stop = 1'b0;
+    race_busy = 1'b1;
+    fork
+      race_host();
+    join_none
+    feed_race_session(slot, kinds, trials);
+    wait_quiet();
+    race_stop = 1'b1;
+    while (race_busy) begin
+      @(negedge clk_core);
+    end
+    host_write(ADDRESS_CTRL, case_ctrl[slot] & ~CTRL_RUN);
+    session_capturing = 1'b0;
+  endtask
+
+  task automatic race_verdict();
+    real   low;
+    real   high;
+    string name;
+    for (int which = 0; which < 2; which++) begin
+      name = which ? "CLIPPED" : "OVERRUN";
+      if (!race_has_kept[which] || !race_has_cleared[which]) begin
+        fail($sformatf("clear race: %s kept %0d and cleared %0d times in %0d trials", name, race_has_kept[which],
+                       race_has_cleared[which], race_count[which]));
+      end else if (race_kept_min[which] <= race_cleared_max[which]) begin
+        fail($sformatf("clear race: %s kept by a clear %0.3f ns before its event and cleared by one %0.3f ns before",
+                       name, race_kept_min[which], race_cleared_max[which]));
+      end else if (!race_resolved(which)) begin
+        fail($sformatf("clear race: %s threshold between %0.3f and %0.3f ns, not resolved to half a cycle", name,
+                       race_cleared_max[which], race_kept_min[which]));
+      end
+    end
+    low  = (race_cleared_max[0] > race_cleared_max[1]) ? race_cleared_max[0] : race_cleared_max[1];
+    high = (race_kept_min[0] < race_kept_min[1]) ? race_kept_min[0] : race_kept_min[1];
+    $display("clear race: OVERRUN kept from %0.3f ns, cleared to %0.3f ns; CLIPPED kept from %0.3f ns, cleared to %0.3f ns",
+             race_kept_min[0], race_cleared_max[0], race_kept_min[1], race_cleared_max[1]);
+    $display("clear race: %0d clears landed by their event, %0d after it, %0d undecided by their transfer", race_before,
+             race_after, race_met);
+    if (low >= high) begin
+      fail($sformatf("clear race: CLIPPED and OVERRUN differ against a clear in their event cycle (%0.3f ns cleared, %0.3f ns kept)",
+                     low, high));
+    end
+  endtask
+
+  // Bits 0 and 2 cleared apart and together, kept over hresetn and a session's stop and start, and
+  // cleared by rst_core_n
+  task automatic clip_clear_session(input int slot);
+    int             kinds[$] = '{0, 1, 0, 1, 0};
+    host_request_t  after[$];
+    logic [15:0]    addresses[$];
+    logic [31:0]    expected[$];
+    int             ids[$];
+    int             early_id;
+    host_response_t response;
+
+    host_write(ADDRESS_STATUS, STATUS_OVERRUN | STATUS_CLIPPED);
+    check_sticky(1'b0, 1'b0, "after a write of 1 to bits 0 and 2");
+    start_session(slot, case_ctrl[slot], 1'b1);
+    fork
+      feed_race_session(slot, kinds, 0);
+    join_none
+
+    // a clipped frame, then an overrun
+    while (session_overrun_hop.size() < 1) begin
+      @(negedge clk_core);
+    end
+    wait_cycles_after(session_overrun_hop[0] + OVERRUN_CYCLE, 4);
+    check_sticky(1'b1, 1'b1, "after a clipped frame and an overrun");
+    host_write(ADDRESS_STATUS, STATUS_CLIPPED);
+    check_sticky(1'b1, 1'b0, "after a write of 1 to bit 2 alone");
+
+    // the next clipped frame
+    wait_frame_start(1);
+    wait_cycles_after(session_frame_hop[1] + CLIP_CYCLE + 2 * BINS, 0);
+    check_sticky(1'b1, 1'b1, "after the next clipped frame");
+    host_write(ADDRESS_IRQ_STATUS, 32'h0000_0007);
+    check_sticky(1'b1, 1'b1, "after a write of 1 to IRQ_STATUS bits 0 to 2");
+    host_write(ADDRESS_STATUS, STATUS_OVERRUN);
+    check_sticky(1'b0, 1'b1, "after a write of 1 to bit 0 alone");
+
+    // a second overrun, cleared with every bit but bit 2, then both
+    while (session_overrun_hop.size() < 2) begin
+      @(negedge clk_core);
+    end
+    wait_cycles_after(session_overrun_hop[1] + OVERRUN_CYCLE, 4);
+    check_sticky(1'b1, 1'b1, "after the second overrun");
+    host_write(ADDRESS_STATUS, ~STATUS_CLIPPED);
+    check_sticky(1'b0, 1'b1, "after a write of 1 to every bit but bit 2");
+    host_write(ADDRESS_STATUS, STATUS_OVERRUN | STATUS_CLIPPED);
+    check_sticky(1'b0, 1'b0, "after a write of 1 to bits 0 and 2");
+
+    // hresetn alone while the third clipped frame's records are still to leave
+    wait_frame_start(2);
+    wait_cycles_after(session_frame_hop[2] + CLIP_CYCLE + 2 * BINS, 0);
+    after.push_back(host_transfer(1'b0, ADDRESS_STATUS, 32'd0));
+    after.push_back(host_transfer(1'b0, ADDRESS_STATUS, 32'd0));
+    reset_pulse(0, after, ids, early_id);
+    foreach (ids[number]) begin
+      host_wait(ids[number], response);
+      if (response.result != RESULT_OKAY || response.read_data[2] !== 1'b1 || response.read_data[0] !== 1'b0) begin
+        fail($sformatf("STATUS read %0d in the first cycles after hresetn gives %08h (%s), expected CLIPPED 1 and OVERRUN 0",
+                       number, response.read_data, response.result.name()));
+      end
+    end
+    wait_quiet();
+    if (session_frames != 3) begin
+      fail($sformatf("%0d frames in the clear session, expected 3", session_frames));
+    end
+
+    // a session's stop and the next session's start keep the bit
+    host_write(ADDRESS_CTRL, case_ctrl[slot] & ~CTRL_RUN);
+    session_capturing = 1'b0;
+    check_sticky(1'b0, 1'b1, "after RUN was cleared");
+    start_session(slot, case_ctrl[slot], 1'b1);
+    check_sticky(1'b0, 1'b1, "once the next session captures");
+    wait_cycles_after(capture_check_cycle, 50);
+
+    // rst_core_n alone, read from the first hclk cycle after it
+    after.delete();
+    after.push_back(host_transfer(1'b0, ADDRESS_STATUS, 32'd0));
+    after.push_back(host_transfer(1'b0, ADDRESS_STATUS, 32'd0));
+    addresses = '{ADDRESS_STATUS, ADDRESS_STATUS};
+    expected  = '{32'd0, 32'd0};
+    reset_pulse(1, after, ids, early_id);
+    check_after_core_reset(ids, addresses, expected, 1'b0);
+    if (early_id >= 0) begin
+      host_wait(early_id, response);
+      if (response.result != RESULT_ERROR) begin
+        fail($sformatf("read taken while the core is in reset ended %s", response.result.name()));
+      end
+    end
+    wait_core_ready();
+    check_sticky(1'b0, 1'b0, "after rst_core_n");
+  endtask
+
+  // After the fullscale session: the clear race, clears placed by it on the clip case, then clearing
+  // and resets. The clip case is used for the placed clears because frame 10 has unclamped results at
+  // -32,768 from two cycles after its last clip, and these must not set the bit.
+  task automatic test_clip();
+    int race_kinds[$]  = '{0, 1, 0, 1, 0, 1, 0, 1};
+    int clip_kinds[$];
+    int sessions;
+    host_write(ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN);
+    session_capturing = 1'b0;
+    sessions = 0;
+    while (sessions < RACE_SESSIONS || (sessions < 2 * RACE_SESSIONS && !(race_resolved(0) && race_resolved(1)))) begin
+      race_session(0, race_kinds, 1);
+      sessions++;
+    end
+    race_verdict();
+
+    if (!load_case(1, "clip")) begin
+      return;
+    end
+    for (int frame = 0; frame < case_frames[1]; frame++) begin
+      clip_kinds.push_back(0);
+    end
+    load_coefficients(1, 1'b0);
+    race_session(1, clip_kinds, 2);
+    load_coefficients(0, 1'b0);
+    clip_clear_session(0);
+  endtask
+
+  // The clip case clips in I alone, in Q alone, and not at all in one frame after a clip
+  task automatic test_clip_case();
+    int frames_before;
+    if (!load_case(1, "clip")) begin
+      return;
+    end
+    tone_check = 1'b0;
+    host_write(ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN);
+    session_capturing = 1'b0;
+    load_coefficients(1, 1'b0);
+    frames_before = frames_done;
+    start_session(1, case_ctrl[1], 1'b1);
+    plan_fm_pace(case_samples[1], 0);
+    clip_reads_busy = 1'b1;
+    fork
+      clip_frame_reads(1, case_frames[1]);
+    join_none
+    feed(1, 0, case_samples[1] - 1);
+    wait_quiet();
+    while (clip_reads_busy) begin
+      @(negedge clk_core);
+    end
+    if (frames_done - frames_before != case_frames[1]) begin
+      fail($sformatf("%0d frames of the clip case done, expected %0d", frames_done - frames_before, case_frames[1]));
+    end
+    check_counts();
+    check_quality(1, 1'b0, 1'b0, 1);
+  endtask
+
   // TESTS
   task automatic test_case(input string name, input bit quality_full, input bit with_reference,
                            input bit capture_tests);
@@ -2128,6 +2804,10 @@
     load_coefficients(0, 1'b0);
     start_session(0, case_ctrl[0], 1'b1);
     plan_fm_pace(case_samples[0], 0);
+    clip_reads_busy = 1'b1;
+    fork
+      clip_frame_reads(0, case_frames[0]);
+    join_none
     if (capture_tests) begin
       fork
         feed(0, 0, case_samples[0] - 1);
@@ -2137,6 +2817,9 @@
       feed(0, 0, case_samples[0] - 1);
     end
     wait_quiet();
+    while (clip_reads_busy) begin
+      @(negedge clk_core);
+    end
     if (frames_done != case_frames[0]) begin
       fail($sformatf("%0d frames done, expected %0d", frames_done, case_frames[0]));
     end
@@ -2578,6 +3261,10 @@
     foreach (case_quality[slot][index]) begin
       case_quality[slot][index] = 17'd0;
     end
+    for (int frame = 0; frame < case_frames[source]; frame++) begin
+      case_clip_mask[slot][frame] = 256'd0;
+      case_clipped[slot][frame]   = 1'b0;
+    end
   endfunction
 
   // A stop inside a FIR pass with a reload, then a quick restart right after a hop.
@@ -3273,7 +3960,33 @@
     clear_trials_before     = 0;
     clear_trials_met        = 0;
     clear_trials_after      = 0;
-    overrun_sticky          = 1'b0;
+    sticky_clear_taken[0]   = 0;
+    sticky_clear_taken[1]   = 0;
+    sticky_clear_done[0]    = 0;
+    sticky_clear_done[1]    = 0;
+    sticky_lost[0]          = 1'b0;
+    sticky_lost[1]          = 1'b0;
+    status_read_expected    = -1;
+    clip_reads_busy         = 1'b0;
+    clip_irq_checked        = 1'b0;
+    race_planned            = 1'b0;
+    race_stop               = 1'b1;
+    race_busy               = 1'b0;
+    race_which              = 0;
+    race_event              = 0;
+    race_edge               = 0.0;
+    race_read               = 0;
+    race_expect             = -1;
+    race_before             = 0;
+    race_met                = 0;
+    race_after              = 0;
+    foreach (race_count[which]) begin
+      race_has_kept[which]    = 1'b0;
+      race_has_cleared[which] = 1'b0;
+      race_kept_min[which]    = 0.0;
+      race_cleared_max[which] = 0.0;
+      race_count[which]       = 0;
+    end
     session_slot            = 0;
     session_capturing       = 1'b0;
     session_frames          = 0;
@@ -3361,7 +4074,8 @@
     join_none
 
     // watchdog
-    watchdog_ns = (test_name == "resets" || test_name == "restart" || test_name == "host") ? 3.0e6 : 1.5e6;
+    watchdog_ns = (test_name == "resets" || test_name == "restart" || test_name == "host" ||
+                   test_name == "fullscale") ? 3.0e6 : 1.5e6;
     fork
       begin
         #(watchdog_ns);
@@ -3373,8 +4087,14 @@
     case (test_name)
       "fm":        test_case("fm", 1'b1, 1'b1, 1'b1);
       "am":        test_case("am", 1'b1, 1'b0, 1'b1);
-      "fullscale": test_case("fullscale", 1'b0, 1'b0, 1'b0);
-      "tone":      test_case("tone", 1'b0, 1'b0, 1'b0);
+      "fullscale": begin
+        test_case("fullscale", 1'b0, 1'b0, 1'b0);
+        test_clip();
+      end
+      "tone": begin
+        test_case("tone", 1'b0, 1'b0, 1'b0);
+        test_clip_case();
+      end
       "workload":  test_workload();
       "hops":      test_hops();
       "resets":    test_resets();
