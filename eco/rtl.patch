--- a/rtl/nyanza_detector.sv
+++ b/rtl/nyanza_detector.sv
@@ -10,6 +10,7 @@
   input  logic [15:0] in_q,
   input  logic        frame_odd,
   input  logic [11:0] frame_shift,      // {s_noise, s_dev, s_env}
+  input  logic [7:0]  frame_offset,     // field-strength offset, two's complement
   input  logic        frame_snapshot,
   input  logic        clear_start,
   output logic        clear_busy,
@@ -41,6 +42,7 @@
   // frame settings
   logic        odd_frame;
   logic [11:0] shift;
+  logic [7:0]  offset;
   logic        snapshot_frame;
 
   // correction and CORDIC start
@@ -73,6 +75,8 @@
   logic [16:0] magnitude;
   logic [15:0] phase;
   logic [7:0]  field_strength;
+  logic signed [9:0] strength_sum;
+  logic [7:0]  strength_offset;
   logic [7:0]  record_position;
   logic [7:0]  record_strength;
   logic [15:0] record_i;
@@ -141,6 +145,7 @@
     if (in_valid & in_first) begin
       odd_frame      <= frame_odd;
       shift          <= frame_shift;
+      offset         <= frame_offset;
       snapshot_frame <= frame_snapshot;
     end
   end
@@ -284,6 +289,19 @@
     end
   end
 
+  // FIELD-STRENGTH OFFSET
+  assign strength_sum = $signed({2'b00, field_strength}) + $signed({{2{offset[7]}}, offset});
+
+  always_comb begin
+    if (strength_sum < 0) begin
+      strength_offset = 8'd0;
+    end else if (strength_sum > 10'sd255) begin
+      strength_offset = 8'd255;
+    end else begin
+      strength_offset = strength_sum[7:0];
+    end
+  end
+
   // RECORD
   // The record register loads in the first cycle of a slot, one cycle ahead
   // of the slot clock, which saves a cycle of latency.
@@ -291,7 +309,7 @@
 
   always_ff @(posedge record_clk) begin
     record_position <= line_position[AVERAGE_STAGE];
-    record_strength <= field_strength;
+    record_strength <= strength_offset;
     record_i        <= line_i[AVERAGE_STAGE];
     record_q        <= line_q[AVERAGE_STAGE];
   end
--- a/rtl/nyanza_host.sv
+++ b/rtl/nyanza_host.sv
@@ -26,6 +26,7 @@
   output logic [3:0]  snap_period,
   output logic [11:0] shift_fm,
   output logic [11:0] shift_am,
+  output logic [15:0] fs_offset,
   input  logic        overrun_event,
   input  logic        frame_event,
   input  logic [15:0] snap_count,
@@ -52,7 +53,7 @@
   logic [1:0]  request_target;
   logic [10:0] request_index;
   logic        request_write;
-  logic [13:0] request_wdata;
+  logic [15:0] request_wdata;
   logic        acknowledge;
   logic [31:0] response_rdata;
   logic        core_ready;
@@ -60,8 +61,8 @@
 
   // register file
   logic        register_write;
-  logic [2:0]  register_index;
-  logic [11:0] register_wdata;
+  logic [3:0]  register_index;
+  logic [15:0] register_wdata;
   logic [31:0] register_rdata;
 
   nyanza_host_ahb u_ahb (
@@ -135,6 +136,7 @@
     .snap_period   (snap_period),
     .shift_fm      (shift_fm),
     .shift_am      (shift_am),
+    .fs_offset     (fs_offset),
     .overrun_event (overrun_event),
     .frame_event   (frame_event),
     .snap_count    (snap_count),
--- a/rtl/nyanza_host_ahb.sv
+++ b/rtl/nyanza_host_ahb.sv
@@ -22,7 +22,7 @@
   output logic [1:0]  request_target,
   output logic [10:0] request_index,
   output logic        request_write,
-  output logic [13:0] request_wdata,
+  output logic [15:0] request_wdata,
   input  logic        acknowledge,
   input  logic [31:0] response_rdata,
   input  logic        core_ready,
@@ -51,7 +51,7 @@
   logic        unused_inputs;
 
   // Not used by this slave
-  assign unused_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata[31:14]};
+  assign unused_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata[31:16]};
 
   // SYNCHRONIZERS
   // The acknowledge and ready synchronizers have no reset, so they keep
@@ -100,7 +100,8 @@
   logic [1:0]  target;
   logic [10:0] index;
 
-  assign in_registers = address[15:5] == 11'd0;
+  // FS_OFFSET at 0x0020 follows the eight registers below it
+  assign in_registers = address[15:6] == 10'd0 && (!address[5] || address[4:2] == 3'd0);
   assign in_coef      = address[15:12] == 4'h1 && address[11:10] != 2'b11;
   assign in_history   = address[15:13] == 3'b001 && address[12:11] != 2'b11;
   assign in_quality   = address[15:13] == 3'b010;
@@ -137,7 +138,7 @@
       request_target <= target;
       request_index  <= index;
       request_write  <= write;
-      request_wdata  <= ahb_hwdata[13:0];
+      request_wdata  <= ahb_hwdata[15:0];
     end
   end
 
--- a/rtl/nyanza_host_core.sv
+++ b/rtl/nyanza_host_core.sv
@@ -8,15 +8,15 @@
   input  logic [1:0]  request_target,
   input  logic [10:0] request_index,
   input  logic        request_write,
-  input  logic [13:0] request_wdata,
+  input  logic [15:0] request_wdata,
   output logic        acknowledge,
   output logic [31:0] response_rdata,
   output logic        core_ready,
 
   // register file
   output logic        register_write,
-  output logic [2:0]  register_index,
-  output logic [11:0] register_wdata,
+  output logic [3:0]  register_index,
+  output logic [15:0] register_wdata,
   input  logic [31:0] register_rdata,
 
   // memory ports
@@ -55,7 +55,7 @@
   logic [1:0]  target;
   logic [10:0] index;
   logic        write;
-  logic [13:0] wdata;
+  logic [15:0] wdata;
 
   // REQUEST SYNCHRONIZER
   // No reset, so that a request still up when rst_n ends is seen as up and
@@ -93,13 +93,13 @@
   end
 
   assign register_write = state == ACCESS & target == TARGET_REGISTER & write;
-  assign register_index = index[2:0];
-  assign register_wdata = wdata[11:0];
+  assign register_index = index[3:0];
+  assign register_wdata = wdata;
 
   assign history_address = index;
   assign coef_address    = index[9:0];
   assign coef_write      = write;
-  assign coef_wdata      = wdata;
+  assign coef_wdata      = wdata[13:0];
   assign quality_address = index;
 
   // RESPONSE
--- a/rtl/nyanza_host_regs.sv
+++ b/rtl/nyanza_host_regs.sv
@@ -3,8 +3,8 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        write,
-  input  logic [2:0]  index,
-  input  logic [11:0] wdata,
+  input  logic [3:0]  index,
+  input  logic [15:0] wdata,
   output logic [31:0] rdata,
 
   output logic        run,
@@ -12,19 +12,21 @@
   output logic [3:0]  snap_period,
   output logic [11:0] shift_fm,
   output logic [11:0] shift_am,
+  output logic [15:0] fs_offset,
   input  logic        overrun_event,
   input  logic        frame_event,
   input  logic [15:0] snap_count,
   output logic        irq_level
 );
 
-  localparam logic [2:0] CTRL       = 3'd0;
-  localparam logic [2:0] SHIFT_FM   = 3'd1;
-  localparam logic [2:0] SHIFT_AM   = 3'd2;
-  localparam logic [2:0] STATUS     = 3'd3;
-  localparam logic [2:0] IRQ_ENABLE = 3'd4;
-  localparam logic [2:0] IRQ_STATUS = 3'd5;
-  localparam logic [2:0] LATENCY    = 3'd6;
+  localparam logic [3:0] CTRL       = 4'd0;
+  localparam logic [3:0] SHIFT_FM   = 4'd1;
+  localparam logic [3:0] SHIFT_AM   = 4'd2;
+  localparam logic [3:0] STATUS     = 4'd3;
+  localparam logic [3:0] IRQ_ENABLE = 4'd4;
+  localparam logic [3:0] IRQ_STATUS = 4'd5;
+  localparam logic [3:0] LATENCY    = 4'd6;
+  localparam logic [3:0] FS_OFFSET  = 4'd8;
 
   localparam logic [15:0] LATENCY_VALUE = 16'(nyanza_pfb_pkg::LATENCY);
 
@@ -48,6 +50,7 @@
       shift_fm    <= 12'd0;
       shift_am    <= 12'd0;
       irq_enable  <= 2'b00;
+      fs_offset   <= 16'd0;
     end else if (write) begin
       case (index)
         CTRL: begin
@@ -58,6 +61,7 @@
         SHIFT_FM:   shift_fm   <= wdata[11:0];
         SHIFT_AM:   shift_am   <= wdata[11:0];
         IRQ_ENABLE: irq_enable <= wdata[1:0];
+        FS_OFFSET:  fs_offset  <= wdata;
         default: ;
       endcase
     end
@@ -90,6 +94,7 @@
       IRQ_ENABLE: rdata = {30'd0, irq_enable};
       IRQ_STATUS: rdata = {30'd0, irq_status};
       LATENCY:    rdata = {16'd0, LATENCY_VALUE};
+      FS_OFFSET:  rdata = {16'd0, fs_offset};
       default:    rdata = {16'd0, snap_count};
     endcase
   end
--- a/rtl/nyanza_pfb.sv
+++ b/rtl/nyanza_pfb.sv
@@ -44,6 +44,7 @@
   logic [3:0]  snap_period;
   logic [11:0] shift_fm;
   logic [11:0] shift_am;
+  logic [15:0] fs_offset;
 
   // capture
   logic        capture_enable;
@@ -57,6 +58,7 @@
   logic [10:0] frame_slot;
   logic        frame_odd;
   logic [11:0] frame_shift;
+  logic [7:0]  frame_offset;
   logic        frame_snapshot;
   logic        clear_start;
   logic        clear_busy;
@@ -141,6 +143,7 @@
     .snap_period     (snap_period),
     .shift_fm        (shift_fm),
     .shift_am        (shift_am),
+    .fs_offset       (fs_offset),
     .sample_valid    (sample_valid),
     .sample_slot     (sample_slot),
     .history_full    (history_full),
@@ -150,6 +153,7 @@
     .frame_slot      (frame_slot),
     .frame_odd       (frame_odd),
     .frame_shift     (frame_shift),
+    .frame_offset    (frame_offset),
     .frame_snapshot  (frame_snapshot),
     .clear_start     (clear_start),
     .clear_busy      (clear_busy),
@@ -207,6 +211,7 @@
     .in_q           (fft_q),
     .frame_odd      (frame_odd),
     .frame_shift    (frame_shift),
+    .frame_offset   (frame_offset),
     .frame_snapshot (frame_snapshot),
     .clear_start    (clear_start),
     .clear_busy     (clear_busy),
@@ -260,6 +265,7 @@
     .snap_period     (snap_period),
     .shift_fm        (shift_fm),
     .shift_am        (shift_am),
+    .fs_offset       (fs_offset),
     .overrun_event   (overrun_event),
     .frame_event     (record_last),
     .snap_count      (snap_count),
--- a/rtl/nyanza_sequencer.sv
+++ b/rtl/nyanza_sequencer.sv
@@ -9,6 +9,7 @@
   input  logic [3:0]  snap_period,
   input  logic [11:0] shift_fm,
   input  logic [11:0] shift_am,
+  input  logic [15:0] fs_offset,        // {am, fm}
   input  logic        sample_valid,
   input  logic [10:0] sample_slot,
   input  logic        history_full,
@@ -18,6 +19,7 @@
   output logic [10:0] frame_slot,
   output logic        frame_odd,
   output logic [11:0] frame_shift,
+  output logic [7:0]  frame_offset,
   output logic        frame_snapshot,
   output logic        clear_start,
   input  logic        clear_busy,
@@ -106,6 +108,7 @@
       frame_slot     <= 11'd0;
       frame_odd      <= 1'b0;
       frame_shift    <= 12'd0;
+      frame_offset   <= 8'd0;
       frame_snapshot <= 1'b0;
       snap_countdown <= 4'd0;
     end else begin
@@ -126,6 +129,7 @@
         frame_slot     <= sample_slot;
         frame_odd      <= slot_next[7];
         frame_shift    <= mode ? shift_am : shift_fm;
+        frame_offset   <= mode ? fs_offset[15:8] : fs_offset[7:0];
         frame_snapshot <= (snap_countdown == 4'd0);
         if (snap_countdown == 4'd0) begin
           snap_countdown <= snap_period;
