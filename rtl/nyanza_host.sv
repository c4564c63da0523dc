// Host interface: AHB-Lite slave, crossing to clk_core, register file and interrupt.
module nyanza_host (
  // AHB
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
  output logic        irq,

  // CORE
  input  logic        clk,
  input  logic        rst_n,
  output logic        run,
  output logic        mode,
  output logic [3:0]  snap_period,
  output logic [11:0] shift_fm,
  output logic [11:0] shift_am,
  output logic [15:0] fs_offset,
  input  logic        overrun_event,
  input  logic        frame_event,
  input  logic [15:0] snap_count,
  input  logic        capturing,
  input  logic        capture_start,

  // MEMORY PORTS
  output logic        history_req,
  output logic [10:0] history_address,
  input  logic        history_ack,
  input  logic [23:0] history_rdata,
  output logic        coef_req,
  output logic        coef_write,
  output logic [9:0]  coef_address,
  output logic [13:0] coef_wdata,
  input  logic        coef_ack,
  input  logic [13:0] coef_rdata,
  output logic        quality_req,
  output logic [10:0] quality_address,
  input  logic        quality_ack,
  input  logic [15:0] quality_rdata
);

  // crossing
  logic        request;
  logic [1:0]  request_target;
  logic [10:0] request_index;
  logic        request_write;
  logic [15:0] request_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        core_ready;
  logic        irq_level;

  // register file
  logic        register_write;
  logic [3:0]  register_index;
  logic [15:0] register_wdata;
  logic [31:0] register_rdata;

  nyanza_host_ahb u_ahb (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .request        (request),
    .request_target (request_target),
    .request_index  (request_index),
    .request_write  (request_write),
    .request_wdata  (request_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .core_ready     (core_ready),
    .core_irq       (irq_level)
  );

  nyanza_host_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .request         (request),
    .request_target  (request_target),
    .request_index   (request_index),
    .request_write   (request_write),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .core_ready      (core_ready),
    .register_write  (register_write),
    .register_index  (register_index),
    .register_wdata  (register_wdata),
    .register_rdata  (register_rdata),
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

  nyanza_host_regs u_regs (
    .clk           (clk),
    .rst_n         (rst_n),
    .write         (register_write),
    .index         (register_index),
    .wdata         (register_wdata),
    .rdata         (register_rdata),
    .run           (run),
    .mode          (mode),
    .snap_period   (snap_period),
    .shift_fm      (shift_fm),
    .shift_am      (shift_am),
    .fs_offset     (fs_offset),
    .overrun_event (overrun_event),
    .frame_event   (frame_event),
    .snap_count    (snap_count),
    .capturing     (capturing),
    .capture_start (capture_start),
    .irq_level     (irq_level)
  );

endmodule
