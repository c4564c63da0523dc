// Four-state run of the RTL from an unknown start: no control output is unknown after reset.
`timescale 1ns/1ps

module nyanza_pfb_xcheck_tb;

  localparam real CORE_PERIOD_NS = 7.102;
  localparam real HOST_PERIOD_NS = 10.416;
  localparam real RESET_NS       = 100.0;   // minimum length of either reset
  localparam int  CORE_CYCLES    = 400;     // idle clk_core cycles after release
  localparam int  ERROR_LIMIT    = 20;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic        out_valid;
  logic [47:0] out_record;
  logic [7:0]  scan_out;
  logic        hclk = 1'b0;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

  nyanza_pfb dut (.*);

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) clk_core = ~clk_core;
  always #(HOST_PERIOD_NS / 2.0) hclk = ~hclk;

  // CHECKED SIGNALS
  // Core controls count from the first clk_core edge after rst_core_n rises, host ones from
  // the first hclk edge after hresetn rises.
  logic core_checked = 1'b0;
  logic host_checked = 1'b0;
  int   errors       = 0;
  int   core_samples = 0;
  int   host_samples = 0;

  wire [15:0] core_controls = {
    out_valid,
    dut.rst_n,
    dut.run,
    dut.capture_enable,
    dut.capture_restart,
    dut.sample_valid,
    dut.frame_start,
    dut.clear_start,
    dut.clear_busy,
    dut.detector_busy,
    dut.overrun_event,
    dut.fir_read,
    dut.fir_valid,
    dut.fft_valid,
    dut.record_last,
    dut.snapshot_valid
  };

  localparam string CORE_NAMES [16] = '{
    "out_valid", "rst_n", "run", "capture_enable", "capture_restart", "sample_valid",
    "frame_start", "clear_start", "clear_busy", "detector_busy", "overrun_event",
    "fir_read", "fir_valid", "fft_valid", "record_last", "snapshot_valid"
  };

  wire [2:0] host_controls = {ahb_hreadyout, ahb_hresp, irq};

  localparam string HOST_NAMES [3] = '{"ahb_hreadyout", "ahb_hresp", "irq"};

  task automatic report_unknown(string name, logic value);
    errors++;
    if (errors <= ERROR_LIMIT) begin
      $display("%0.1f ns: %s is %b", $realtime, name, value);
    end
  endtask

  task automatic check_core();
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if ($isunknown(core_controls[15 - bit_index])) begin
        report_unknown(CORE_NAMES[bit_index], core_controls[15 - bit_index]);
      end
    end
    for (int chain = 0; chain < 8; chain++) begin
      if ($isunknown(scan_out[chain])) begin
        report_unknown($sformatf("scan_out[%0d]", chain), scan_out[chain]);
      end
    end
    core_samples++;
  endtask

  task automatic check_host();
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      if ($isunknown(host_controls[2 - bit_index])) begin
        report_unknown(HOST_NAMES[bit_index], host_controls[2 - bit_index]);
      end
    end
    host_samples++;
  endtask

  // Sampled just after each edge of the own clock, and at any change in between.
  always @(clk_core) if (core_checked) #0.1 check_core();
  always @(hclk) if (host_checked) #0.1 check_host();
  always @(core_controls or scan_out) if (core_checked) #0 check_core();
  always @(host_controls) if (host_checked) #0 check_host();

  // RUN
  initial begin
    rst_core_n    = 1'b0;
    hresetn       = 1'b0;
    in_valid      = 1'b0;
    in_i          = '0;
    in_q          = '0;
    scan_en       = 1'b0;
    scan_mode     = 1'b0;
    scan_in       = '0;
    ahb_hsel      = 1'b0;
    ahb_haddr     = '0;
    ahb_htrans    = 2'b00;
    ahb_hwrite    = 1'b0;
    ahb_hsize     = 3'd2;
    ahb_hburst    = '0;
    ahb_hprot     = '0;
    ahb_hmastlock = 1'b0;
    ahb_hwdata    = '0;
    ahb_hready    = 1'b1;

    #(RESET_NS);
    rst_core_n = 1'b1;
    // hresetn is released just after an hclk edge, as the AHB system does.
    @(posedge hclk);
    #1.0;
    hresetn = 1'b1;
    repeat (CORE_CYCLES) @(posedge clk_core);
    #1.0;

    $display("samples: %0d core, %0d host, unknown values: %0d", core_samples, host_samples, errors);
    if (core_samples == 0 || host_samples == 0) begin
      $display("CHECK XCHECK: FAIL (no sample taken)");
      $error("nothing checked");
    end else if (errors != 0) begin
      $display("CHECK XCHECK: FAIL (%0d unknown control values)", errors);
      $error("unknown control values after reset");
    end else begin
      $display("CHECK XCHECK: PASS");
    end
    $finish;
  end

  initial begin
    wait (rst_core_n === 1'b1);
    @(posedge clk_core);
    core_checked = 1'b1;
  end

  initial begin
    wait (hresetn === 1'b1);
    @(posedge hclk);
    host_checked = 1'b1;
  end

endmodule
