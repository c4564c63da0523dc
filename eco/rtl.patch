diff -ru a/rtl/nyanza_fir.sv b/rtl/nyanza_fir.sv
--- a/rtl/nyanza_fir.sv
+++ b/rtl/nyanza_fir.sv
@@ -19,7 +19,8 @@
   output logic         out_valid,
   output logic         out_first,
   output logic [15:0]  out_i,
-  output logic [15:0]  out_q
+  output logic [15:0]  out_q,
+  output logic         out_clipped
 );
 
   // Lanes 0 to DOUBLE_LANES-1 take one tap in each cycle of a bin. The other
@@ -314,6 +315,18 @@
     end
   end
 
+  // CLIP FLAG
+  // Loaded in every cycle, so that it holds the clip of the result beside it
+  // while out_valid is high, without the output gate's enable on the sum's
+  // deepest path.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_clipped <= 1'b0;
+    end else begin
+      out_clipped <= !(total_i[27:24] == 4'h0 || total_i[27:24] == 4'hf) || !(total_q[27:24] == 4'h0 || total_q[27:24] == 4'hf);
+    end
+  end
+
   // OUTPUT CONTROL
   assign out_valid = read_pipe[9];
   assign out_first = first_pipe[9];
diff -ru a/rtl/nyanza_host.sv b/rtl/nyanza_host.sv
--- a/rtl/nyanza_host.sv
+++ b/rtl/nyanza_host.sv
@@ -32,6 +32,7 @@
   input  logic [15:0] snap_count,
   input  logic        capturing,
   input  logic        capture_start,
+  input  logic        clip_event,
 
   // MEMORY PORTS
   output logic        history_req,
@@ -144,6 +145,7 @@
     .snap_count    (snap_count),
     .capturing     (capturing),
     .capture_start (capture_start),
+    .clip_event    (clip_event),
     .irq_level     (irq_level)
   );
 
diff -ru a/rtl/nyanza_host_regs.sv b/rtl/nyanza_host_regs.sv
--- a/rtl/nyanza_host_regs.sv
+++ b/rtl/nyanza_host_regs.sv
@@ -18,6 +18,7 @@
   input  logic [15:0] snap_count,
   input  logic        capturing,
   input  logic        capture_start,
+  input  logic        clip_event,
   output logic        irq_level
 );
 
@@ -36,11 +37,14 @@
   logic [15:0] frame_count;
   logic [2:0]  irq_enable;
   logic [2:0]  irq_status;
+  logic        clipped;
   logic        status_clear;
+  logic        clipped_clear;
   logic [2:0]  irq_clear;
 
   // An event in the same cycle as the clearing write keeps its bit set
   assign status_clear = write && index == STATUS && wdata[0];
+  assign clipped_clear = write && index == STATUS && wdata[2];
   assign irq_clear    = write && index == IRQ_STATUS ? wdata[2:0] : 3'b000;
 
   // SETTINGS
@@ -73,11 +77,13 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       overrun     <= 1'b0;
+      clipped     <= 1'b0;
       frame_count <= 16'd0;
       irq_status  <= 3'b000;
       irq_level   <= 1'b0;
     end else begin
       overrun    <= overrun_event | (overrun & ~status_clear);
+      clipped    <= clip_event | (clipped & ~clipped_clear);
       irq_status <= {capture_start, frame_event, overrun_event} | (irq_status & ~irq_clear);
       irq_level  <= |(irq_status & irq_enable);
       if (frame_event) begin
@@ -92,7 +98,7 @@
       CTRL:       rdata = {24'd0, snap_period, 2'b00, mode, run};
       SHIFT_FM:   rdata = {20'd0, shift_fm};
       SHIFT_AM:   rdata = {20'd0, shift_am};
-      STATUS:     rdata = {frame_count, 14'd0, capturing, overrun};
+      STATUS:     rdata = {frame_count, 13'd0, clipped, capturing, overrun};
       IRQ_ENABLE: rdata = {29'd0, irq_enable};
       IRQ_STATUS: rdata = {29'd0, irq_status};
       LATENCY:    rdata = {16'd0, LATENCY_VALUE};
diff -ru a/rtl/nyanza_pfb.sv b/rtl/nyanza_pfb.sv
--- a/rtl/nyanza_pfb.sv
+++ b/rtl/nyanza_pfb.sv
@@ -76,6 +76,8 @@
   logic        fir_first;
   logic [15:0] fir_i;
   logic [15:0] fir_q;
+  logic        fir_clipped;
+  logic        clip_event;
   logic        fft_valid;
   logic        fft_first;
   logic [7:0]  fft_position;
@@ -193,9 +195,12 @@
     .out_valid    (fir_valid),
     .out_first    (fir_first),
     .out_i        (fir_i),
-    .out_q        (fir_q)
+    .out_q        (fir_q),
+    .out_clipped  (fir_clipped)
   );
 
+  assign clip_event = fir_valid & fir_clipped;
+
   nyanza_fft u_fft (
     .clk          (clk_core),
     .rst_n        (rst_n),
@@ -282,6 +287,7 @@
     .snap_count      (snap_count),
     .capturing       (capture_enable),
     .capture_start   (capture_start),
+    .clip_event      (clip_event),
     .history_req     (history_req),
     .history_address (history_address),
     .history_ack     (history_ack),
