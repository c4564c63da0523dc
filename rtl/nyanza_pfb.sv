// Polyphase filter bank scanner: 256 bins, detector and host interface.
module nyanza_pfb #(
  parameter int FIR_LANES = 3
) (
  // WEST
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,

  // EAST
  output logic        out_valid,
  output logic [47:0] out_record,
  output logic [7:0]  scan_out,

  // NORTH
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic        ahb_hmastlock,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        irq
);

  logic rst_n;

  // settings
  logic        run;
  logic        mode;
  logic [3:0]  snap_period;
  logic [11:0] shift_fm;
  logic [11:0] shift_am;
  logic [15:0] fs_offset;

  // capture
  logic        capture_enable;
  logic        capture_restart;
  logic        capture_start;
  logic        sample_valid;
  logic [10:0] sample_slot;
  logic        history_full;

  // frame control
  logic        frame_start;
  logic [10:0] frame_slot;
  logic        frame_odd;
  logic [11:0] frame_shift;
  logic [7:0]  frame_offset;
  logic        frame_snapshot;
  logic        clear_start;
  logic        clear_busy;
  logic        detector_busy;
  logic        overrun_event;

  // history read
  logic         fir_read;
  logic [7:0]   fir_address;
  logic [143:0] history_word;

  // streams
  logic        fir_valid;
  logic        fir_first;
  logic [15:0] fir_i;
  logic [15:0] fir_q;
  logic        fft_valid;
  logic        fft_first;
  logic [7:0]  fft_position;
  logic [15:0] fft_i;
  logic [15:0] fft_q;
  logic        record_last;
  logic        snapshot_valid;
  logic        snapshot_last;
  logic [7:0]  snapshot_bin;
  logic [15:0] snapshot_value;
  logic [15:0] snap_count;

  // host memory ports
  logic        history_req;
  logic [10:0] history_address;
  logic        history_ack;
  logic [23:0] history_rdata;
  logic        coef_req;
  logic        coef_write;
  logic [9:0]  coef_address;
  logic [13:0] coef_wdata;
  logic        coef_ack;
  logic [13:0] coef_rdata;
  logic        quality_req;
  logic [10:0] quality_address;
  logic        quality_ack;
  logic [15:0] quality_rdata;

  // SCAN
  // Chains are stitched after placement and replace this tie.
  assign scan_out = 8'd0;

  nyanza_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_n)
  );

  nyanza_input u_input (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .capture_enable  (capture_enable),
    .capture_restart (capture_restart),
    .sample_valid    (sample_valid),
    .sample_slot     (sample_slot),
    .history_full    (history_full),
    .fir_read        (fir_read),
    .fir_address     (fir_address),
    .history_word    (history_word),
    .host_req        (history_req),
    .host_address    (history_address),
    .host_ack        (history_ack),
    .host_rdata      (history_rdata)
  );

  nyanza_sequencer u_sequencer (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .run             (run),
    .mode            (mode),
    .snap_period     (snap_period),
    .shift_fm        (shift_fm),
    .shift_am        (shift_am),
    .fs_offset       (fs_offset),
    .sample_valid    (sample_valid),
    .sample_slot     (sample_slot),
    .history_full    (history_full),
    .capture_enable  (capture_enable),
    .capture_restart (capture_restart),
    .frame_start     (frame_start),
    .frame_slot      (frame_slot),
    .frame_odd       (frame_odd),
    .frame_shift     (frame_shift),
    .frame_offset    (frame_offset),
    .frame_snapshot  (frame_snapshot),
    .clear_start     (clear_start),
    .clear_busy      (clear_busy),
    .detector_busy   (detector_busy),
    .record_last     (record_last),
    .overrun_event   (overrun_event)
  );

  // CAPTURE START (release 1.4)
  // The cycle in which capture_enable rises. The sequencer raises
  // capture_restart for exactly the first cycle of its CAPTURE state, and
  // capture_enable is that state with RUN set. A rise of capture_enable
  // always falls in that first cycle: in CAPTURE with RUN low the next state
  // is IDLE, and RUN cannot be cleared and set again in consecutive cycles,
  // since each register write is its own host access. A cleared RUN in the
  // first cycle leaves capture_enable low and so gives no event.
  assign capture_start = capture_restart & capture_enable;

  nyanza_fir #(
    .FIR_LANES (FIR_LANES)
  ) u_fir (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .frame_start  (frame_start),
    .frame_slot   (frame_slot),
    .fir_read     (fir_read),
    .fir_address  (fir_address),
    .history_word (history_word),
    .host_req     (coef_req),
    .host_write   (coef_write),
    .host_address (coef_address),
    .host_wdata   (coef_wdata),
    .host_ack     (coef_ack),
    .host_rdata   (coef_rdata),
    .out_valid    (fir_valid),
    .out_first    (fir_first),
    .out_i        (fir_i),
    .out_q        (fir_q)
  );

  nyanza_fft u_fft (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .in_valid     (fir_valid),
    .in_first     (fir_first),
    .in_i         (fir_i),
    .in_q         (fir_q),
    .out_valid    (fft_valid),
    .out_first    (fft_first),
    .out_position (fft_position),
    .out_i        (fft_i),
    .out_q        (fft_q)
  );

  nyanza_detector u_detector (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .in_valid       (fft_valid),
    .in_first       (fft_first),
    .in_position    (fft_position),
    .in_i           (fft_i),
    .in_q           (fft_q),
    .frame_odd      (frame_odd),
    .frame_shift    (frame_shift),
    .frame_offset   (frame_offset),
    .frame_snapshot (frame_snapshot),
    .clear_start    (clear_start),
    .clear_busy     (clear_busy),
    .busy           (detector_busy),
    .record_valid   (out_valid),
    .record         (out_record),
    .record_last    (record_last),
    .snapshot_valid (snapshot_valid),
    .snapshot_last  (snapshot_last),
    .snapshot_bin   (snapshot_bin),
    .snapshot_value (snapshot_value)
  );

  nyanza_quality u_quality (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .session_restart (capture_restart),
    .snapshot_valid  (snapshot_valid),
    .snapshot_last   (snapshot_last),
    .snapshot_bin    (snapshot_bin),
    .snapshot_value  (snapshot_value),
    .snap_count      (snap_count),
    .host_req        (quality_req),
    .host_address    (quality_address),
    .host_ack        (quality_ack),
    .host_rdata      (quality_rdata)
  );

  nyanza_host u_host (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (ahb_hprot),
    .ahb_hmastlock   (ahb_hmastlock),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .clk             (clk_core),
    .rst_n           (rst_n),
    .run             (run),
    .mode            (mode),
    .snap_period     (snap_period),
    .shift_fm        (shift_fm),
    .shift_am        (shift_am),
    .fs_offset       (fs_offset),
    .overrun_event   (overrun_event),
    .frame_event     (record_last),
    .snap_count      (snap_count),
    .capturing       (capture_enable),
    .capture_start   (capture_start),
    .history_req     (history_req),
    .history_address (history_address),
    .history_ack     (history_ack),
    .history_rdata   (history_rdata),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_wdata      (coef_wdata),
    .coef_ack        (coef_ack),
    .coef_rdata      (coef_rdata),
    .quality_req     (quality_req),
    .quality_address (quality_address),
    .quality_ack     (quality_ack),
    .quality_rdata   (quality_rdata)
  );

endmodule
