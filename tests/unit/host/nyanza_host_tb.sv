// Unit testbench of the host interface with both clocks and delayed memory ports.
module nyanza_host_tb;

  localparam int     CLK_HALF_PS      = 3551;
  localparam int     HCLK_HALF_PS     = 5208;
  localparam longint RESET_MINIMUM_PS = 100000;
  localparam int     FIR_PASS_CYCLES  = 512;

  localparam logic [15:0] ADDRESS_CTRL       = 16'h0000;
  localparam logic [15:0] ADDRESS_SHIFT_FM   = 16'h0004;
  localparam logic [15:0] ADDRESS_SHIFT_AM   = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h000C;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0014;
  localparam logic [15:0] ADDRESS_LATENCY    = 16'h0018;
  localparam logic [15:0] ADDRESS_SNAP_COUNT = 16'h001C;
  localparam logic [15:0] BASE_COEF          = 16'h1000;
  localparam logic [15:0] BASE_HISTORY       = 16'h2000;
  localparam logic [15:0] BASE_QUALITY       = 16'h4000;

  int errors = 0;

  // CLOCKS AND RESETS
  logic   clk        = 1'b0;
  logic   hclk       = 1'b0;
  logic   rst_core_n = 1'b1;
  logic   hresetn    = 1'b1;
  logic   rst_n;
  longint clk_edges  = 0;
  longint hclk_edges = 0;
  bit     hreset_event = 1'b0;

  initial begin
    #(2 + $urandom % 7000);
    forever #CLK_HALF_PS clk = ~clk;
  end

  initial begin
    forever #HCLK_HALF_PS hclk = ~hclk;
  end

  always @(posedge clk) clk_edges++;
  always @(posedge hclk) hclk_edges++;

  nyanza_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_n)
  );

  // DEVICE UNDER TEST
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic        run;
  logic        mode;
  logic [3:0]  snap_period;
  logic [11:0] shift_fm;
  logic [11:0] shift_am;
  logic        overrun_event = 1'b0;
  logic        frame_event   = 1'b0;
  logic [15:0] snap_count    = 16'd0;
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

  nyanza_host dut (
    .hclk            (hclk),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hburst      (ahb_hburst),
    .ahb_hprot       (4'b0011),
    .ahb_hmastlock   (1'b0),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .irq             (irq),
    .clk             (clk),
    .rst_n           (rst_n),
    .run             (run),
    .mode            (mode),
    .snap_period     (snap_period),
    .shift_fm        (shift_fm),
    .shift_am        (shift_am),
    .overrun_event   (overrun_event),
    .frame_event     (frame_event),
    .snap_count      (snap_count),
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

  // MEMORY PORTS
  int   history_wait_maximum = 6;
  int   coef_wait_maximum    = 6;
  int   quality_wait_maximum = 6;
  logic coef_blocked         = 1'b0;
  bit   block_next_coef      = 1'b0;
  logic coef_written;
  logic [9:0]  coef_written_address;
  logic [13:0] coef_written_data;

  nyanza_host_tb_memory #(
    .ADDRESS_WIDTH (11),
    .DATA_WIDTH    (24),
    .DEPTH         (1536)
  ) u_history (
    .clk             (clk),
    .rst_n           (rst_n),
    .req             (history_req),
    .write           (1'b0),
    .address         (history_address),
    .wdata           (24'd0),
    .blocked         (1'b0),
    .wait_maximum    (history_wait_maximum),
    .ack             (history_ack),
    .rdata           (history_rdata),
    .written         (),
    .written_address (),
    .written_data    ()
  );

  nyanza_host_tb_memory #(
    .ADDRESS_WIDTH (10),
    .DATA_WIDTH    (14),
    .DEPTH         (768)
  ) u_coef (
    .clk             (clk),
    .rst_n           (rst_n),
    .req             (coef_req),
    .write           (coef_write),
    .address         (coef_address),
    .wdata           (coef_wdata),
    .blocked         (coef_blocked),
    .wait_maximum    (coef_wait_maximum),
    .ack             (coef_ack),
    .rdata           (coef_rdata),
    .written         (coef_written),
    .written_address (coef_written_address),
    .written_data    (coef_written_data)
  );

  nyanza_host_tb_memory #(
    .ADDRESS_WIDTH (11),
    .DATA_WIDTH    (16),
    .DEPTH         (2048)
  ) u_quality (
    .clk             (clk),
    .rst_n           (rst_n),
    .req             (quality_req),
    .write           (1'b0),
    .address         (quality_address),
    .wdata           (16'd0),
    .blocked         (1'b0),
    .wait_maximum    (quality_wait_maximum),
    .ack             (quality_ack),
    .rdata           (quality_rdata),
    .written         (),
    .written_address (),
    .written_data    ()
  );

  // FIR pass model: the next coefficient request waits a whole pass
  always @(posedge clk) begin
    if (block_next_coef && coef_req && !coef_blocked) begin
      block_next_coef = 1'b0;
      coef_blocked <= 1'b1;
      repeat (FIR_PASS_CYCLES) @(posedge clk);
      coef_blocked <= 1'b0;
    end
  end

  // Every coefficient write that lands must be a pair of address and data
  // that the master issued in one transfer.
  bit issued_coef [int];

  always @(posedge clk) begin
    if (rst_n && coef_written && !issued_coef.exists(32'({coef_written_address, coef_written_data}))) begin
      errors++;
      $display("%0t ERROR coefficient write %0d <- %h was never issued", $time, coef_written_address, coef_written_data);
    end
  end

  // EVENTS
  bit overrun_next = 1'b0;
  bit frame_next   = 1'b0;
  int frame_burst  = 0;
  int collision_offset;
  bit collision_armed = 1'b0;
  bit collision_overrun;
  bit collision_frame;
  bit access_last_cycle = 1'b0;

  always @(posedge clk) begin
    #100;
    overrun_event = overrun_next;
    frame_event   = frame_next || frame_burst > 0;
    overrun_next  = 1'b0;
    frame_next    = 1'b0;
    if (frame_burst > 0) begin
      frame_burst--;
    end

    // Collision with a clearing write: the write takes effect at the end of
    // the ACCESS cycle of the core side.
    if (collision_armed) begin
      if ((collision_offset == -1 && dut.u_core.take)
          || (collision_offset == 0 && dut.u_core.state == 2'd1)
          || (collision_offset == 1 && access_last_cycle)) begin
        overrun_event   = collision_overrun;
        frame_event     = collision_frame;
        collision_armed = 1'b0;
      end
    end
    access_last_cycle = dut.u_core.state == 2'd1;
  end

  // CROSSING CHECKS
  logic        last_request = 1'b0;
  logic [27:0] last_word;
  logic        last_acknowledge = 1'b0;

  always @(negedge hclk) begin
    if (dut.u_ahb.request && last_request
        && {dut.request_target, dut.request_index, dut.request_write, dut.request_wdata} != last_word) begin
      errors++;
      $display("%0t ERROR request word changed while the request was up", $time);
    end
    if (dut.u_ahb.request && !last_request && dut.u_core.acknowledge) begin
      errors++;
      $display("%0t ERROR request raised while the acknowledge was high", $time);
    end
    last_request = dut.u_ahb.request;
    last_word    = {dut.request_target, dut.request_index, dut.request_write, dut.request_wdata};
  end

  always @(negedge clk) begin
    if (rst_n && last_acknowledge && !dut.u_core.acknowledge && dut.u_ahb.request) begin
      errors++;
      $display("%0t ERROR acknowledge fell while the request was up", $time);
    end
    last_acknowledge = dut.u_core.acknowledge;
  end

  // CROSSING COVERAGE
  // Each sweep must reach these cases at least once, or the run fails.
  int     covered_dropped_memory    = 0;
  int     covered_unanswered_access = 0;
  int     covered_reset_while_busy  = 0;
  int     covered_error_on_reset    = 0;
  int     covered_wait_for_low      = 0;
  int     covered_not_ready_start   = 0;
  longint acknowledge_rise_time     = 0;

  always @(posedge clk) begin
    if (rst_n && dut.u_core.state == 2'd2 && dut.u_core.memory_ack && !dut.u_core.respond) begin
      covered_dropped_memory++;
    end
    if (rst_n && dut.u_core.state == 2'd1 && dut.u_core.target == 2'd0 && !dut.u_core.request_sync) begin
      covered_unanswered_access++;
    end
  end

  always @(negedge rst_n) begin
    if (dut.u_core.state != 2'd0) begin
      covered_reset_while_busy++;
    end
  end

  always @(posedge dut.u_core.acknowledge) begin
    acknowledge_rise_time = $time;
  end

  always @(posedge hclk) begin
    if (hresetn && dut.u_ahb.state == 2'd2 && !dut.u_ahb.acknowledge_sync && !dut.u_ahb.ready_sync) begin
      covered_error_on_reset++;
    end
    if (hresetn && dut.u_ahb.state == 2'd1 && !dut.u_ahb.reject && dut.u_ahb.acknowledge_sync) begin
      covered_wait_for_low++;
    end
    if (hresetn && dut.u_ahb.state == 2'd1 && !dut.u_ahb.ready_sync) begin
      covered_not_ready_start++;
    end
  end

  task automatic check_covered(input string what, input int count);
    $display("coverage %s: %0d", what, count);
    if (count == 0) begin
      errors++;
      $display("ERROR case never reached: %s", what);
    end
  endtask

  // AHB MASTER AND INTERCONNECT
  typedef struct packed {
    logic        selected;
    logic [1:0]  trans;
    logic [2:0]  burst;
    logic [15:0] address;
    logic        write;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [7:0]  idle_before;
    logic [15:0] tag;
  } transfer_t;

  typedef struct packed {
    logic        aborted;
    logic        response;
    logic [31:0] rdata;
    logic        irq_at_end;
    logic [31:0] hclk_cycles;
    logic [31:0] clk_cycles;
    logic [63:0] end_time;
  } result_t;

  transfer_t pending [$];
  transfer_t address_phase;
  transfer_t data_phase;
  logic      data_active = 1'b0;
  logic      data_ours   = 1'b0;
  longint    data_hclk_start;
  longint    data_clk_start;
  int        error_cycles;
  logic [15:0] next_tag = 16'd0;
  result_t   results  [65536];
  bit        finished [65536];
  bit        accepted [65536];
  longint    accept_time [65536];
  longint    accept_edge [65536];
  longint    release_edge;
  longint    edge_time;

  int   other_wait = 0;
  int   other_wait_maximum = 0;
  logic other_ready;
  bit   idle_selects_us = 1'b0;
  logic bus_hready;
  logic bus_hresp;
  logic [31:0] bus_hrdata;

  assign other_ready = !(data_active && !data_ours && data_phase.trans[1]) || other_wait == 0;
  assign bus_hready  = data_ours ? ahb_hreadyout : other_ready;
  assign bus_hresp   = data_ours ? ahb_hresp : 1'b0;
  assign bus_hrdata  = data_ours ? ahb_hrdata : 32'hDEAD_0000;
  assign ahb_hready  = bus_hready;

  logic        sample_hready;
  logic        sample_hresp;
  logic [31:0] sample_hrdata;
  logic        sample_irq;

  always @(negedge hclk) begin
    sample_hready = bus_hready;
    sample_hresp  = bus_hresp;
    sample_hrdata = bus_hrdata;
    sample_irq    = irq;
  end

  function automatic transfer_t idle_transfer();
    transfer_t t;
    t             = '0;
    t.selected    = idle_selects_us ? 1'($urandom) : 1'b0;
    t.address     = 16'($urandom);
    t.size        = 3'd2;
    return t;
  endfunction

  task automatic drive_bus();
    ahb_hsel   = address_phase.selected;
    ahb_htrans = address_phase.trans;
    ahb_haddr  = address_phase.address;
    ahb_hwrite = address_phase.write;
    ahb_hsize  = address_phase.size;
    ahb_hburst = address_phase.burst;
    ahb_hwdata = data_active && data_phase.write ? data_phase.wdata : 32'($urandom);
  endtask

  task automatic abort_phases();
    if (data_active && data_phase.trans[1]) begin
      results[data_phase.tag]         = '0;
      results[data_phase.tag].aborted = 1'b1;
      finished[data_phase.tag]        = 1'b1;
    end
    if (address_phase.trans[1]) begin
      results[address_phase.tag]         = '0;
      results[address_phase.tag].aborted = 1'b1;
      finished[address_phase.tag]        = 1'b1;
    end
    data_active   = 1'b0;
    data_ours     = 1'b0;
    address_phase = idle_transfer();
  endtask

  task automatic next_address_phase();
    if (pending.size() > 0 && pending[0].idle_before > 0) begin
      pending[0].idle_before = pending[0].idle_before - 8'd1;
      address_phase = idle_transfer();
    end else if (pending.size() > 0) begin
      address_phase = pending[0];
      pending.delete(0);
    end else begin
      address_phase = idle_transfer();
    end
  endtask

  task automatic complete_data_phase();
    result_t r;
    if (!data_active) begin
      return;
    end
    if (data_phase.trans[1]) begin
      r             = '0;
      r.response    = sample_hresp;
      r.rdata       = sample_hrdata;
      r.irq_at_end  = sample_irq;
      r.hclk_cycles = 32'(hclk_edges - data_hclk_start);
      r.clk_cycles  = 32'(clk_edges - data_clk_start);
      r.end_time    = 64'(edge_time);
      if (data_ours && sample_hresp && error_cycles != 1) begin
        errors++;
        $display("%0t ERROR response without its first cycle", $time);
      end
      if (data_ours && !sample_hresp && error_cycles != 0) begin
        errors++;
        $display("%0t ERROR OKAY after a first ERROR cycle", $time);
      end
      results[data_phase.tag]  = r;
      finished[data_phase.tag] = 1'b1;
    end else if (data_ours && sample_hresp) begin
      errors++;
      $display("%0t ERROR IDLE or BUSY transfer got an ERROR response", $time);
    end
  endtask

  initial begin
    address_phase = idle_transfer();
    data_phase    = '0;
    drive_bus();
    forever begin
      @(posedge hclk);
      edge_time = $time;
      #200;
      if (!hresetn || hreset_event) begin
        abort_phases();
        hreset_event = 1'b0;
        other_wait   = 0;
        if (hresetn) begin
          next_address_phase();
        end
      end else if (sample_hready) begin
        complete_data_phase();
        data_phase      = address_phase;
        data_active     = address_phase.selected || address_phase.trans[1];
        data_ours       = address_phase.selected;
        data_hclk_start = hclk_edges;
        data_clk_start  = clk_edges;
        error_cycles    = 0;
        if (address_phase.trans[1]) begin
          accepted[address_phase.tag]    = 1'b1;
          accept_time[address_phase.tag] = edge_time;
          accept_edge[address_phase.tag] = hclk_edges;
          if (!address_phase.selected) begin
            other_wait = $urandom_range(other_wait_maximum, 0);
          end
        end
        next_address_phase();
      end else begin
        if (data_ours && !data_phase.trans[1]) begin
          errors++;
          $display("%0t ERROR IDLE or BUSY transfer got a wait state", $time);
        end
        if (data_ours && sample_hresp) begin
          error_cycles++;
        end else if (data_ours && error_cycles > 0) begin
          errors++;
          $display("%0t ERROR first ERROR cycle not followed by the second", $time);
        end
        if (!data_ours && other_wait > 0) begin
          other_wait--;
        end
      end
      drive_bus();
    end
  end

  // TRANSFER HELPERS
  function automatic transfer_t make_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata);
    transfer_t t;
    t          = '0;
    t.selected = 1'b1;
    t.trans    = 2'b10;
    t.address  = address;
    t.write    = write;
    t.size     = 3'd2;
    t.wdata    = wdata;
    return t;
  endfunction

  task automatic issue(input transfer_t t, output logic [15:0] tag);
    tag                = next_tag;
    next_tag           = next_tag + 16'd1;
    t.tag              = tag;
    finished[tag]      = 1'b0;
    accepted[tag]      = 1'b0;
    if (t.write && t.selected && t.trans[1] && t.address >= BASE_COEF && t.address < 16'h1C00) begin
      issued_coef[32'({t.address[11:2], t.wdata[13:0]})] = 1'b1;
    end
    pending.push_back(t);
  endtask

  task automatic await(input logic [15:0] tag, output result_t r, input int timeout_cycles = 4000);
    int cycles;
    cycles = 0;
    while (!finished[tag] && cycles < timeout_cycles) begin
      @(posedge hclk);
      cycles++;
    end
    if (!finished[tag]) begin
      errors++;
      $display("%0t ERROR transfer %0d did not end within %0d hclk cycles", $time, tag, timeout_cycles);
      r         = '0;
      r.aborted = 1'b1;
      r.response = 1'b1;
    end else begin
      r = results[tag];
    end
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] wdata, output result_t r);
    logic [15:0] tag;
    issue(make_transfer(write, address, wdata), tag);
    await(tag, r);
  endtask

  task automatic access_sized(input bit write, input logic [15:0] address, input logic [2:0] size, output result_t r);
    transfer_t   t;
    logic [15:0] tag;
    t      = make_transfer(write, address, 32'($urandom));
    t.size = size;
    issue(t, tag);
    await(tag, r);
  endtask

  task automatic check_okay(input string what, input result_t r);
    if (r.aborted || r.response) begin
      errors++;
      $display("%0t ERROR %s: expected OKAY, got %s", $time, what, r.aborted ? "no end" : "ERROR");
    end
  endtask

  task automatic check_error(input string what, input result_t r);
    if (r.aborted || !r.response) begin
      errors++;
      $display("%0t ERROR %s: expected ERROR, got %s", $time, what, r.aborted ? "no end" : "OKAY");
    end
  endtask

  task automatic check_value(input string what, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      errors++;
      $display("%0t ERROR %s: read %h, expected %h", $time, what, actual, expected);
    end
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] wdata);
    result_t r;
    access(1'b1, address, wdata, r);
    check_okay($sformatf("write %h", address), r);
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected);
    result_t r;
    access(1'b0, address, 32'd0, r);
    check_okay($sformatf("read %h", address), r);
    check_value($sformatf("read %h", address), r.rdata, expected);
  endtask

  // EXPECTED CONTENT
  function automatic logic [31:0] coef_word(input logic [13:0] value);
    return {{18{value[13]}}, value};
  endfunction

  function automatic logic [31:0] history_word(input logic [23:0] value);
    return {{4{value[23]}}, value[23:12], {4{value[11]}}, value[11:0]};
  endfunction

  function automatic logic [31:0] memory_expected(input logic [15:0] address);
    if (address >= BASE_QUALITY) begin
      return {16'd0, u_quality.contents[address[12:2]]};
    end else if (address >= BASE_HISTORY) begin
      return history_word(u_history.contents[address[12:2]]);
    end
    return coef_word(u_coef.contents[address[11:2]]);
  endfunction

  // Register model, with the events pulsed by this testbench
  logic [31:0] model [8];
  logic [15:0] model_frame_count;
  logic        model_overrun;
  logic [1:0]  model_irq_status;

  function automatic logic [31:0] register_mask(input int index);
    case (index)
      0:       return 32'h0000_00F3;
      1, 2:    return 32'h0000_0FFF;
      4:       return 32'h0000_0003;
      default: return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] register_expected(input int index);
    case (index)
      3:       return {model_frame_count, 15'd0, model_overrun};
      5:       return {30'd0, model_irq_status};
      6:       return 32'(nyanza_pfb_pkg::LATENCY);
      7:       return {16'd0, snap_count};
      default: return model[index];
    endcase
  endfunction

  task automatic model_write(input int index, input logic [31:0] wdata);
    if (index == 3 && wdata[0]) begin
      model_overrun = 1'b0;
    end else if (index == 5) begin
      model_irq_status = model_irq_status & ~wdata[1:0];
    end else if (index < 6) begin
      model[index] = wdata & register_mask(index);
    end
  endtask

  task automatic model_core_reset();
    for (int i = 0; i < 8; i++) begin
      model[i] = 32'd0;
    end
    model_frame_count = 16'd0;
    model_overrun     = 1'b0;
    model_irq_status  = 2'b00;
  endtask

  task automatic check_all_registers(input string what);
    for (int i = 0; i < 8; i++) begin
      read_expect(16'(4 * i), register_expected(i));
    end
    check_value({what, " settings"}, 32'({run, mode, snap_period, shift_fm, shift_am}),
                32'({model[0][0], model[0][1], model[0][7:4], model[1][11:0], model[2][11:0]}));
  endtask

  task automatic pulse_events(input bit overrun, input bit frame);
    overrun_next = overrun;
    frame_next   = frame;
    repeat (3) @(posedge clk);
    if (overrun) begin
      model_overrun       = 1'b1;
      model_irq_status[0] = 1'b1;
    end
    if (frame) begin
      model_frame_count   = model_frame_count + 16'd1;
      model_irq_status[1] = 1'b1;
    end
  endtask

  task automatic wait_quiet();
    int cycles;
    cycles = 0;
    while (cycles < 20000 && (pending.size() > 0 || data_active || dut.u_ahb.request || dut.u_core.acknowledge
                              || dut.u_core.state != 2'd0 || u_coef.busy || coef_blocked)) begin
      @(posedge clk);
      cycles++;
    end
    if (cycles == 20000) begin
      errors++;
      $display("%0t ERROR the interface did not become idle", $time);
    end
    repeat (8) @(posedge hclk);
  endtask

  // RESET DRIVERS
  // hresetn is released just after an hclk edge, rst_core_n at any time.
  task automatic ahb_reset(input longint length_ps);
    hresetn      = 1'b0;
    hreset_event = 1'b1;
    #(length_ps);
    @(posedge hclk);
    #100;
    hresetn      = 1'b1;
    release_edge = hclk_edges;
  endtask

  task automatic core_reset(input longint length_ps);
    rst_core_n = 1'b0;
    #(length_ps);
    rst_core_n = 1'b1;
  endtask

  task automatic both_resets(input longint length_ps);
    hresetn      = 1'b0;
    rst_core_n   = 1'b0;
    hreset_event = 1'b1;
    #(length_ps);
    @(posedge hclk);
    #100;
    hresetn      = 1'b1;
    rst_core_n   = 1'b1;
    release_edge = hclk_edges;
  endtask

  // Accesses after a core reset get ERROR until the core is out of it
  task automatic read_until_okay(input logic [15:0] address, output result_t r, output int attempts);
    attempts = 0;
    do begin
      access(1'b0, address, 32'd0, r);
      attempts++;
    end while ((r.response || r.aborted) && attempts < 50);
    check_okay($sformatf("read %h after core reset", address), r);
  endtask

  // TESTS
  int test_errors_before;

  task automatic begin_test(input string name);
    test_errors_before = errors;
    $display("%0t TEST %s", $time, name);
  endtask

  task automatic end_test(input string name);
    $display("%0t %s %s (%0d errors)", $time, errors == test_errors_before ? "PASS" : "FAIL", name,
             errors - test_errors_before);
  endtask

  task automatic test_reset_values();
    begin_test("reset values");
    model_core_reset();
    check_all_registers("reset");
    check_value("irq after reset", {31'd0, irq}, 32'd0);
    end_test("reset values");
  endtask

  task automatic test_registers();
    logic [31:0] pattern;
    begin_test("register read and write");
    for (int index = 0; index < 6; index++) begin
      for (int round = 0; round < 10; round++) begin
        pattern = round == 0 ? 32'hFFFF_FFFF : round == 1 ? 32'd0 : $urandom;
        if (index == 3 || index == 5) begin
          pattern[1:0] = 2'b00;
        end
        write_okay(16'(4 * index), pattern);
        model_write(index, pattern);
        check_all_registers($sformatf("after write of %h to register %0d", pattern, index));
      end
    end
    for (int round = 0; round < 6; round++) begin
      snap_count = 16'($urandom);
      read_expect(ADDRESS_SNAP_COUNT, {16'd0, snap_count});
    end
    snap_count = 16'd0;
    read_expect(ADDRESS_LATENCY, 32'(nyanza_pfb_pkg::LATENCY));
    end_test("register read and write");
  endtask

  task automatic test_events();
    begin_test("status, frame count and interrupt status");
    write_okay(ADDRESS_IRQ_ENABLE, 32'd0);
    model_write(4, 32'd0);
    pulse_events(1'b1, 1'b0);
    check_all_registers("overrun event");
    write_okay(ADDRESS_STATUS, 32'hFFFF_FFFE);
    check_all_registers("STATUS write of 0 to OVERRUN");
    write_okay(ADDRESS_STATUS, 32'h0000_0001);
    model_write(3, 32'h0000_0001);
    check_all_registers("STATUS clear");
    write_okay(ADDRESS_IRQ_STATUS, 32'h0000_0001);
    model_write(5, 32'h0000_0001);
    check_all_registers("IRQ_STATUS clear of bit 0");
    for (int i = 0; i < 37; i++) begin
      pulse_events(1'b0, 1'b1);
    end
    check_all_registers("37 frame events");
    write_okay(ADDRESS_IRQ_STATUS, 32'h0000_0002);
    model_write(5, 32'h0000_0002);
    pulse_events(1'b1, 1'b1);
    check_all_registers("both events together");
    write_okay(ADDRESS_IRQ_STATUS, 32'h0000_0003);
    model_write(5, 32'h0000_0003);
    write_okay(ADDRESS_STATUS, 32'h0000_0001);
    model_write(3, 32'h0000_0001);
    frame_burst = 65536;
    wait (frame_burst == 0);
    repeat (3) @(posedge clk);
    model_irq_status[1] = 1'b1;
    check_all_registers("65,536 further frame events");
    write_okay(ADDRESS_IRQ_STATUS, 32'h0000_0003);
    model_write(5, 32'h0000_0003);
    end_test("status, frame count and interrupt status");
  endtask

  // A clearing write meets an event one cycle before, in the same cycle and
  // one cycle after the write takes effect.
  task automatic test_collisions();
    logic [15:0] address;
    logic [31:0] clear;
    result_t     r;
    begin_test("event against clearing write");
    for (int target = 0; target < 3; target++) begin
      for (int offset = -1; offset <= 1; offset++) begin
        pulse_events(target != 2, target == 2);
        address           = target == 0 ? ADDRESS_STATUS : ADDRESS_IRQ_STATUS;
        clear             = target == 2 ? 32'h2 : 32'h1;
        collision_overrun = target != 2;
        collision_frame   = target == 2;
        collision_offset  = offset;
        collision_armed   = 1'b1;
        access(1'b1, address, clear, r);
        check_okay("clearing write", r);
        if (collision_armed) begin
          errors++;
          collision_armed = 1'b0;
          $display("%0t ERROR collision event was never driven", $time);
        end
        repeat (3) @(posedge clk);

        // The event sets every bit it drives; the cleared bit only if it
        // came with or after the write.
        model_write(target == 0 ? 3 : 5, clear);
        if (collision_overrun) begin
          if (target != 0 || offset >= 0) begin
            model_overrun = 1'b1;
          end
          if (target != 1 || offset >= 0) begin
            model_irq_status[0] = 1'b1;
          end
        end
        if (collision_frame) begin
          model_frame_count = model_frame_count + 16'd1;
          if (offset >= 0) begin
            model_irq_status[1] = 1'b1;
          end
        end
        check_all_registers($sformatf("collision %0d at offset %0d", target, offset));
        write_okay(ADDRESS_STATUS, 32'h1);
        model_write(3, 32'h1);
        write_okay(ADDRESS_IRQ_STATUS, 32'h3);
        model_write(5, 32'h3);
      end
    end
    end_test("event against clearing write");
  endtask

  int irq_fall_minimum = 1000;
  int irq_fall_maximum = 0;

  task automatic test_interrupt();
    result_t r;
    int      cycles;
    begin_test("interrupt level and clear with read-back");
    for (int enable = 0; enable < 4; enable++) begin
      write_okay(ADDRESS_IRQ_ENABLE, 32'(enable));
      model_write(4, 32'(enable));
      for (int source = 0; source < 2; source++) begin
        pulse_events(source == 0, source == 1);
        repeat (6) @(posedge hclk);
        check_value("irq level", {31'd0, irq}, {31'd0, enable[source]});
        write_okay(ADDRESS_IRQ_STATUS, 32'h3);
        model_write(5, 32'h3);
      end
    end
    write_okay(ADDRESS_STATUS, 32'h1);
    model_write(3, 32'h1);

    write_okay(ADDRESS_IRQ_ENABLE, 32'h3);
    model_write(4, 32'h3);
    for (int round = 0; round < 200; round++) begin
      #(1 + $urandom % 20000);
      pulse_events(round % 2 == 0, round % 2 == 1);
      cycles = 0;
      while (!irq && cycles < 20) begin
        @(posedge hclk);
        cycles++;
      end
      if (!irq) begin
        errors++;
        $display("%0t ERROR irq did not rise", $time);
      end
      access(1'b1, ADDRESS_IRQ_STATUS, 32'h3, r);
      check_okay("interrupt clear", r);
      model_write(5, 32'h3);
      fork
        begin
          int fall;
          fall = 0;
          while (irq && fall < 100) begin
            @(posedge hclk);
            fall++;
          end
          if (fall < irq_fall_minimum) irq_fall_minimum = fall;
          if (fall > irq_fall_maximum) irq_fall_maximum = fall;
        end
      join_none
      access(1'b0, ADDRESS_IRQ_STATUS, 32'd0, r);
      check_okay("interrupt status read-back", r);
      check_value("interrupt status read-back", r.rdata, 32'd0);
      if (r.irq_at_end) begin
        errors++;
        $display("%0t ERROR irq still high when the read-back completed", $time);
      end
      #1;
      if (irq) begin
        errors++;
        $display("%0t ERROR irq high after the read-back", $time);
      end
    end
    if (model_overrun) begin
      write_okay(ADDRESS_STATUS, 32'h1);
      model_write(3, 32'h1);
    end
    check_all_registers("after interrupt rounds");
    $display("irq fell %0d to %0d hclk cycles after the clearing write completed", irq_fall_minimum, irq_fall_maximum);
    end_test("interrupt level and clear with read-back");
  endtask

  task automatic test_errors();
    result_t r;
    int      writes_before;
    logic [15:0] unmapped [14] = '{16'h0020, 16'h0024, 16'h0800, 16'h0FFC, 16'h1C00, 16'h1FFC, 16'h3800,
                                    16'h3FFC, 16'h6000, 16'h7FFC, 16'h8000, 16'hA000, 16'hC000, 16'hFFFC};
    logic [15:0] read_only [6] = '{ADDRESS_LATENCY, ADDRESS_SNAP_COUNT, 16'h2000, 16'h37FC, 16'h4000, 16'h5FFC};
    begin_test("ERROR responses");
    writes_before = u_coef.writes;
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        access_sized(1'b1, ADDRESS_SHIFT_FM, 3'(size), r);
        check_error($sformatf("write of size %0d", size), r);
        access_sized(1'b0, ADDRESS_SHIFT_FM, 3'(size), r);
        check_error($sformatf("read of size %0d", size), r);
        access_sized(1'b1, 16'h1010, 3'(size), r);
        check_error($sformatf("coefficient write of size %0d", size), r);
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      access(1'b1, ADDRESS_SHIFT_AM + 16'(offset), 32'hFFF, r);
      check_error("unaligned register write", r);
      access(1'b0, BASE_COEF + 16'(offset), 32'd0, r);
      check_error("unaligned coefficient read", r);
      access(1'b1, BASE_COEF + 16'h20 + 16'(offset), 32'h1234, r);
      check_error("unaligned coefficient write", r);
      access(1'b0, BASE_HISTORY + 16'(offset), 32'd0, r);
      check_error("unaligned history read", r);
    end
    foreach (unmapped[i]) begin
      access(1'b0, unmapped[i], 32'd0, r);
      check_error($sformatf("read of unmapped %h", unmapped[i]), r);
      access(1'b1, unmapped[i], 32'hFFFF_FFFF, r);
      check_error($sformatf("write of unmapped %h", unmapped[i]), r);
    end
    foreach (read_only[i]) begin
      access(1'b1, read_only[i], 32'hFFFF_FFFF, r);
      check_error($sformatf("write of read-only %h", read_only[i]), r);
    end
    repeat (20) @(posedge clk);
    if (u_coef.writes != writes_before) begin
      errors++;
      $display("%0t ERROR a rejected transfer wrote the coefficient memory", $time);
    end
    check_all_registers("after rejected transfers");

    // Core held in reset
    fork
      core_reset(5 * RESET_MINIMUM_PS);
    join_none
    #20000;
    access(1'b1, ADDRESS_SHIFT_FM, 32'h123, r);
    check_error("write while the core is in reset", r);
    access(1'b0, ADDRESS_LATENCY, 32'd0, r);
    check_error("read while the core is in reset", r);
    access(1'b1, BASE_COEF, 32'h123, r);
    check_error("coefficient write while the core is in reset", r);
    access(1'b0, BASE_HISTORY, 32'h0, r);
    check_error("history read while the core is in reset", r);
    wait (rst_core_n);
    model_core_reset();
    begin
      int attempts;
      read_until_okay(ADDRESS_SHIFT_FM, r, attempts);
      check_value("SHIFT_FM after core reset", r.rdata, 32'd0);
    end

    // A coefficient access waiting for a FIR pass when the core enters reset
    block_next_coef = 1'b1;
    fork
      begin
        #(1000000);
        core_reset(RESET_MINIMUM_PS);
      end
    join_none
    access(1'b0, BASE_COEF + 16'h40, 32'd0, r);
    check_error("coefficient read waiting when the core enters reset", r);
    wait_quiet();
    begin
      int attempts;
      read_until_okay(BASE_COEF + 16'h40, r, attempts);
      check_value("coefficient after core reset", r.rdata, memory_expected(BASE_COEF + 16'h40));
    end
    check_all_registers("after the core resets");
    end_test("ERROR responses");
  endtask

  int register_read_hclk_minimum = 1000;
  int register_read_hclk_maximum = 0;
  int register_read_clk_minimum  = 1000;
  int register_read_clk_maximum  = 0;
  int memory_read_hclk_minimum   = 1000;
  int memory_read_hclk_maximum   = 0;
  int memory_read_clk_minimum    = 1000;
  int memory_read_clk_maximum    = 0;

  task automatic test_memory_windows();
    result_t     r;
    logic [31:0] value;
    logic [15:0] address;
    int          port_wait;
    begin_test("coefficient, history and quality windows");
    coef_wait_maximum = 12;
    for (int i = 0; i < 768; i++) begin
      value   = $urandom;
      address = BASE_COEF + 16'(4 * i);
      write_okay(address, value);
      check_value("coefficient memory after write", coef_word(u_coef.contents[i]), coef_word(value[13:0]));
    end
    for (int i = 0; i < 768; i++) begin
      address = BASE_COEF + 16'(4 * i);
      read_expect(address, memory_expected(address));
    end
    history_wait_maximum = 12;
    for (int i = 0; i < 1536; i++) begin
      address = BASE_HISTORY + 16'(4 * i);
      read_expect(address, memory_expected(address));
    end
    quality_wait_maximum = 12;
    for (int i = 0; i < 2048; i++) begin
      address = BASE_QUALITY + 16'(4 * i);
      read_expect(address, memory_expected(address));
    end

    // A FIR pass holds the coefficient port for 512 cycles, and the access
    // is answered 514 to 520 cycles after the port sees the request.
    coef_wait_maximum = 6;
    for (int round = 0; round < 6; round++) begin
      address         = BASE_COEF + 16'(4 * $urandom_range(767, 0));
      value           = $urandom;
      block_next_coef = 1'b1;
      if (round % 2 == 0) begin
        write_okay(address, value);
        check_value("coefficient write after a FIR pass", memory_expected(address), coef_word(value[13:0]));
      end else begin
        read_expect(address, memory_expected(address));
      end
      port_wait = u_coef.last_wait;
      if (port_wait < FIR_PASS_CYCLES + 2 || port_wait > FIR_PASS_CYCLES + 8) begin
        errors++;
        $display("%0t ERROR coefficient access waited %0d cycles", $time, port_wait);
      end
    end
    $display("longest coefficient port wait %0d cycles", u_coef.longest_wait);

    // Cycle counts of single reads on an idle bus
    history_wait_maximum = 0;
    for (int round = 0; round < 200; round++) begin
      #(1 + $urandom % 20000);
      access(1'b0, ADDRESS_SHIFT_FM, 32'd0, r);
      check_okay("timed register read", r);
      if (r.hclk_cycles < register_read_hclk_minimum) register_read_hclk_minimum = r.hclk_cycles;
      if (r.hclk_cycles > register_read_hclk_maximum) register_read_hclk_maximum = r.hclk_cycles;
      if (r.clk_cycles < register_read_clk_minimum) register_read_clk_minimum = r.clk_cycles;
      if (r.clk_cycles > register_read_clk_maximum) register_read_clk_maximum = r.clk_cycles;
      #(1 + $urandom % 20000);
      address = BASE_HISTORY + 16'(4 * $urandom_range(1535, 0));
      access(1'b0, address, 32'd0, r);
      check_okay("timed history read", r);
      check_value("timed history read", r.rdata, memory_expected(address));
      if (r.hclk_cycles < memory_read_hclk_minimum) memory_read_hclk_minimum = r.hclk_cycles;
      if (r.hclk_cycles > memory_read_hclk_maximum) memory_read_hclk_maximum = r.hclk_cycles;
      if (r.clk_cycles < memory_read_clk_minimum) memory_read_clk_minimum = r.clk_cycles;
      if (r.clk_cycles > memory_read_clk_maximum) memory_read_clk_maximum = r.clk_cycles;
    end
    begin
      logic [15:0] tags [20];
      longint      first_edge;
      for (int i = 0; i < 20; i++) begin
        issue(make_transfer(1'b0, ADDRESS_SHIFT_FM, 32'd0), tags[i]);
      end
      await(tags[0], r);
      first_edge = hclk_edges;
      await(tags[19], r);
      $display("back-to-back register reads: one every %0.2f hclk cycles", real'(hclk_edges - first_edge) / 19.0);
    end
    $display("register read: %0d to %0d hclk cycles, %0d to %0d clk_core cycles (data phase)",
             register_read_hclk_minimum, register_read_hclk_maximum, register_read_clk_minimum, register_read_clk_maximum);
    $display("history read, port answering 2 cycles after the request: %0d to %0d hclk cycles, %0d to %0d clk_core cycles",
             memory_read_hclk_minimum, memory_read_hclk_maximum, memory_read_clk_minimum, memory_read_clk_maximum);
    history_wait_maximum = 6;
    coef_wait_maximum    = 6;
    quality_wait_maximum = 6;
    end_test("coefficient, history and quality windows");
  endtask

  // Random transfers issued back to back, to this slave and to another
  // slave that inserts wait states, checked in completion order.
  task automatic test_back_to_back(input bit with_idle, input int other_waits);
    transfer_t   list [$];
    logic [15:0] tags [$];
    logic [13:0] coef_model [768];
    transfer_t   t;
    result_t     r;
    int          kind;
    int          index;
    logic [15:0] tag;
    logic        expect_error;
    begin_test($sformatf("back to back, idle %0d, other slave waits up to %0d", with_idle, other_waits));
    other_wait_maximum = other_waits;
    idle_selects_us    = 1'b1;
    for (int i = 0; i < 768; i++) begin
      coef_model[i] = u_coef.contents[i];
    end
    for (int n = 0; n < 600; n++) begin
      kind = $urandom_range(9, 0);
      case (kind)
        0, 1: t = make_transfer(1'($urandom), 16'(4 * $urandom_range(7, 0)), $urandom);
        2:    t = make_transfer(1'b1, BASE_COEF + 16'(4 * $urandom_range(767, 0)), $urandom);
        3:    t = make_transfer(1'b0, BASE_COEF + 16'(4 * $urandom_range(767, 0)), 32'd0);
        4:    t = make_transfer(1'b0, BASE_HISTORY + 16'(4 * $urandom_range(1535, 0)), 32'd0);
        5:    t = make_transfer(1'b0, BASE_QUALITY + 16'(4 * $urandom_range(2047, 0)), 32'd0);
        6, 7: begin
          t          = make_transfer(1'($urandom), 16'($urandom), $urandom);
          t.selected = 1'b0;
        end
        8:    t = make_transfer(1'($urandom), 16'($urandom), $urandom);
        default: begin
          t          = make_transfer(1'b0, 16'($urandom), 32'd0);
          t.trans    = 2'b00;
          t.selected = 1'b1;
          if ($urandom % 2 == 1) begin
            t.trans = 2'b01;
            t.burst = 3'b001;
          end
        end
      endcase
      // Status writes only clear, so keep them from clearing anything
      if (t.address == ADDRESS_STATUS || t.address == ADDRESS_IRQ_STATUS) begin
        t.wdata[1:0] = 2'b00;
      end
      t.idle_before = with_idle ? 8'($urandom_range(3, 0)) : 8'd0;
      list.push_back(t);
    end
    foreach (list[i]) begin
      issue(list[i], tag);
      tags.push_back(tag);
    end
    foreach (list[i]) begin
      t = list[i];
      if (!t.trans[1]) begin
        continue;
      end
      await(tags[i], r, 20000);
      if (!t.selected) begin
        check_okay("transfer to the other slave", r);
        continue;
      end
      index        = int'(t.address[11:2]);
      expect_error = t.address[1:0] != 0
                     || !(t.address < 16'h0020
                          || (t.address >= BASE_COEF && t.address < 16'h1C00)
                          || (t.address >= BASE_HISTORY && t.address < 16'h3800)
                          || (t.address >= BASE_QUALITY && t.address < 16'h6000))
                     || (t.write && (t.address == ADDRESS_LATENCY || t.address == ADDRESS_SNAP_COUNT
                                     || t.address >= BASE_HISTORY));
      if (expect_error) begin
        check_error($sformatf("random transfer %h", t.address), r);
      end else if (t.address < 16'h0020) begin
        check_okay($sformatf("random register transfer %h", t.address), r);
        if (t.write) begin
          model_write(int'(t.address[4:2]), t.wdata);
        end else begin
          check_value($sformatf("random register read %h", t.address), r.rdata, register_expected(int'(t.address[4:2])));
        end
      end else if (t.address < BASE_HISTORY) begin
        check_okay($sformatf("random coefficient transfer %h", t.address), r);
        if (t.write) begin
          coef_model[index] = t.wdata[13:0];
        end else begin
          check_value($sformatf("random coefficient read %h", t.address), r.rdata, coef_word(coef_model[index]));
        end
      end else begin
        check_okay($sformatf("random window read %h", t.address), r);
        check_value($sformatf("random window read %h", t.address), r.rdata, memory_expected(t.address));
      end
    end
    for (int i = 0; i < 768; i++) begin
      if (coef_model[i] != u_coef.contents[i]) begin
        errors++;
        $display("%0t ERROR coefficient %0d holds %h, expected %h", $time, i, u_coef.contents[i], coef_model[i]);
      end
    end
    other_wait_maximum = 0;
    idle_selects_us    = 1'b0;
    check_all_registers("after back-to-back transfers");
    end_test($sformatf("back to back, idle %0d, other slave waits up to %0d", with_idle, other_waits));
  endtask

  // Transfers in the first hclk cycle after hresetn ends. The master
  // presents a queued transfer in the cycle that follows the release edge.
  task automatic test_first_cycle();
    logic [15:0] tag_write;
    logic [15:0] tag_read;
    logic [15:0] tag_coef_write;
    logic [15:0] tag_coef_read;
    logic [31:0] value;
    logic [31:0] coef_value;
    result_t     r;
    int          attempts;
    begin_test("first cycle after hresetn");
    for (int round = 0; round < 20; round++) begin
      value      = $urandom;
      coef_value = $urandom;
      wait_quiet();
      fork
        ahb_reset(RESET_MINIMUM_PS + longint'($urandom_range(9999, 0)));
      join_none
      #1000;
      issue(make_transfer(1'b1, ADDRESS_SHIFT_FM, value), tag_write);
      issue(make_transfer(1'b0, ADDRESS_SHIFT_FM, 32'd0), tag_read);
      issue(make_transfer(1'b1, BASE_COEF + 16'h100, coef_value), tag_coef_write);
      issue(make_transfer(1'b0, BASE_COEF + 16'h100, 32'd0), tag_coef_read);
      wait (hresetn);
      await(tag_write, r);
      check_okay("write in the first cycle after hresetn", r);
      if (accept_edge[tag_write] != release_edge + 1) begin
        errors++;
        $display("%0t ERROR write address phase %0d edges after the release", $time,
                 accept_edge[tag_write] - release_edge);
      end
      model_write(1, value);
      await(tag_read, r);
      check_okay("read after the first write", r);
      check_value("read after the first write", r.rdata, value & 32'hFFF);
      await(tag_coef_write, r);
      check_okay("coefficient write after hresetn", r);
      await(tag_coef_read, r);
      check_okay("coefficient read after hresetn", r);
      check_value("coefficient read after hresetn", r.rdata, coef_word(coef_value[13:0]));
    end

    // Both resets together: the core is not out of reset in the first cycle
    for (int round = 0; round < 20; round++) begin
      value = $urandom | 32'h1;
      wait_quiet();
      fork
        both_resets(RESET_MINIMUM_PS + longint'($urandom_range(9999, 0)));
      join_none
      #1000;
      issue(make_transfer(1'b1, ADDRESS_SHIFT_FM, value), tag_write);
      issue(make_transfer(1'b0, ADDRESS_SHIFT_FM, 32'd0), tag_read);
      wait (hresetn);
      await(tag_write, r);
      check_error("write in the first cycle after both resets", r);
      if (accept_edge[tag_write] != release_edge + 1) begin
        errors++;
        $display("%0t ERROR write address phase %0d edges after the release", $time,
                 accept_edge[tag_write] - release_edge);
      end
      model_core_reset();
      await(tag_read, r);
      if (!r.response) begin
        check_value("read right after both resets", r.rdata, 32'd0);
      end
      read_until_okay(ADDRESS_SHIFT_FM, r, attempts);
      check_value("SHIFT_FM after both resets", r.rdata, 32'd0);
      if (round == 0) begin
        $display("first OKAY after both resets on attempt %0d", attempts);
      end
    end

    // Core reset ending before hresetn
    for (int round = 0; round < 10; round++) begin
      value = $urandom;
      wait_quiet();
      fork
        core_reset(RESET_MINIMUM_PS);
        ahb_reset(3 * RESET_MINIMUM_PS);
      join_none
      model_core_reset();
      #1000;
      issue(make_transfer(1'b1, ADDRESS_SHIFT_AM, value), tag_write);
      issue(make_transfer(1'b0, ADDRESS_SHIFT_AM, 32'd0), tag_read);
      wait (hresetn);
      await(tag_write, r);
      check_okay("write after hresetn with the core already out of reset", r);
      model_write(2, value);
      await(tag_read, r);
      check_okay("read after hresetn with the core already out of reset", r);
      check_value("read after hresetn with the core already out of reset", r.rdata, value & 32'hFFF);
    end
    check_all_registers("after first-cycle tests");
    end_test("first cycle after hresetn");
  endtask

  // RESET SWEEP
  // Kinds: 0 register write, 1 register read, 2 coefficient write,
  // 3 coefficient read, 4 history read, 5 quality read, 6 coefficient write
  // held by a FIR pass, 7 coefficient read held by a FIR pass.
  // Resets: 0 hresetn, 1 rst_core_n, 2 both.
  function automatic logic [15:0] sweep_address(input int kind, input bit second);
    case (kind)
      0:       return ADDRESS_SHIFT_FM;
      1:       return second ? ADDRESS_SHIFT_FM : ADDRESS_SHIFT_AM;
      2, 6:    return BASE_COEF + 16'h0200;
      3, 7:    return second ? BASE_COEF + 16'h0204 : BASE_COEF + 16'h0208;
      4:       return second ? BASE_HISTORY + 16'h0400 : BASE_HISTORY + 16'h1404;
      default: return second ? BASE_QUALITY + 16'h0800 : BASE_QUALITY + 16'h1804;
    endcase
  endfunction

  task automatic sweep_iteration(input int kind, input int which, input longint offset_ps, output longint duration_ps);
    logic [15:0] x_address;
    logic [15:0] y_address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] other_value;
    logic [15:0] tag_x;
    logic [15:0] tag_y;
    result_t     rx;
    result_t     ry;
    result_t     rz;
    bit          x_write;
    bit          core_was_reset;
    bit          acknowledged_before_reset;
    longint      reset_time;
    int          attempts;
    string       where;

    wait_quiet();
    x_address = sweep_address(kind, 1'b0);
    y_address = sweep_address(kind, 1'b1);
    x_write   = kind == 0 || kind == 2 || kind == 6;
    where     = $sformatf("kind %0d reset %0d offset %0d ps", kind, which, offset_ps);

    // Known content, different at the two addresses
    if (kind <= 1) begin
      old_value   = 32'($urandom_range(4095, 1));
      other_value = (old_value ^ 32'h5A5) & 32'hFFF;
      write_okay(ADDRESS_SHIFT_AM, old_value);
      model_write(2, old_value);
      write_okay(ADDRESS_SHIFT_FM, other_value);
      model_write(1, other_value);
      if (kind == 0) begin
        old_value = other_value;
      end
    end else if (kind == 2 || kind == 6) begin
      old_value = memory_expected(x_address);
    end
    new_value = $urandom;
    if (kind == 0) begin
      new_value = (old_value ^ 32'hA5A) & 32'hFFF;
    end else if (x_write) begin
      new_value[13:0] = ~old_value[13:0];
    end

    if (kind >= 6) begin
      block_next_coef = 1'b1;
    end
    issue(make_transfer(x_write, x_address, new_value), tag_x);
    wait (accepted[tag_x]);
    if (accept_time[tag_x] + offset_ps > $time) begin
      #(accept_time[tag_x] + offset_ps - $time);
    end

    // A negative offset gives the reference run without a reset
    core_was_reset = offset_ps >= 0 && which != 0;
    reset_time     = $time;
    acknowledged_before_reset = acknowledge_rise_time > accept_time[tag_x] && acknowledge_rise_time <= reset_time;
    if (offset_ps < 0) begin
      issue(make_transfer(1'b0, y_address, 32'd0), tag_y);
    end else case (which)
      0: begin
        fork
          ahb_reset(RESET_MINIMUM_PS);
        join_none
        #1;
        issue(make_transfer(1'b0, y_address, 32'd0), tag_y);
        wait (hresetn);
      end
      1: begin
        core_reset(RESET_MINIMUM_PS);
        issue(make_transfer(1'b0, y_address, 32'd0), tag_y);
      end
      default: begin
        fork
          both_resets(RESET_MINIMUM_PS);
        join_none
        #1;
        issue(make_transfer(1'b0, y_address, 32'd0), tag_y);
        wait (hresetn);
      end
    endcase

    await(tag_x, rx, 4000);
    await(tag_y, ry, 4000);
    duration_ps = rx.aborted ? 0 : longint'(rx.end_time) - accept_time[tag_x];

    // The transfer hit by the reset
    if ((which == 1 || offset_ps < 0) && rx.aborted) begin
      errors++;
      $display("%0t ERROR %s: transfer did not end", $time, where);
    end
    if (which == 1 && offset_ps >= 0 && !rx.aborted && !rx.response && !acknowledged_before_reset) begin
      errors++;
      $display("%0t ERROR %s: OKAY for an access the core had not finished before its reset", $time, where);
    end
    if (!rx.aborted && !rx.response && !x_write) begin
      if (kind == 1) begin
        check_value({where, " first read"}, rx.rdata, old_value);
      end else begin
        check_value({where, " first read"}, rx.rdata, memory_expected(x_address));
      end
    end

    // The access in the first cycle after the reset
    if (core_was_reset) begin
      check_error({where, " access in the first cycle after the core reset"}, ry);
      read_until_okay(y_address, ry, attempts);
      model_core_reset();
    end else begin
      check_okay({where, " access in the first cycle after hresetn"}, ry);
    end

    if (kind == 0) begin
      if (core_was_reset) begin
        check_value({where, " SHIFT_FM after the core reset"}, ry.rdata, 32'd0);
      end else if (ry.rdata != old_value && ry.rdata != new_value) begin
        errors++;
        $display("%0t ERROR %s: SHIFT_FM reads %h, neither %h nor %h", $time, where, ry.rdata, old_value, new_value);
      end else begin
        model_write(1, ry.rdata);
      end
    end else if (kind == 1) begin
      check_value({where, " second read"}, ry.rdata, core_was_reset ? 32'd0 : other_value);
    end else begin
      check_value({where, " second read"}, ry.rdata, memory_expected(y_address));
      if (x_write && ry.rdata != old_value && ry.rdata != coef_word(new_value[13:0])) begin
        errors++;
        $display("%0t ERROR %s: coefficient reads %h, neither %h nor %h", $time, where, ry.rdata, old_value,
                 coef_word(new_value[13:0]));
      end
    end

    // Settings and the other registers are kept or reset as a whole
    if (core_was_reset) begin
      for (int i = 0; i < 8; i++) begin
        access(1'b0, 16'(4 * i), 32'd0, rz);
        check_okay({where, " register check"}, rz);
        check_value({where, " register check"}, rz.rdata, register_expected(i));
      end
    end else begin
      access(1'b0, ADDRESS_SHIFT_AM, 32'd0, rz);
      check_okay({where, " SHIFT_AM kept"}, rz);
      check_value({where, " SHIFT_AM kept"}, rz.rdata, model[2]);
    end
  endtask

  task automatic test_reset_sweep(input int kind, input int which);
    longint duration;
    longint length;
    longint step;
    int     iterations;
    int     errors_before;
    errors_before = errors;
    sweep_iteration(kind, which, -1, duration);
    length = duration + 64'(4 * 2 * HCLK_HALF_PS);
    step   = kind >= 6 ? 64'd6900 : 64'd1300;
    if (duration == 0) begin
      errors++;
      $display("%0t ERROR kind %0d: reference transfer did not end", $time, kind);
    end
    iterations = 0;
    for (longint offset = 0; offset <= length; offset += step) begin
      sweep_iteration(kind, which, offset, duration);
      iterations++;
    end
    $display("%0t %s reset sweep kind %0d reset %0d: %0d offsets over %0d ps (%0d errors)", $time,
             errors == errors_before ? "PASS" : "FAIL", kind, which, iterations, length, errors - errors_before);
  endtask

  // MAIN
  initial begin
    longint timeout_ps;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 16'd0;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    ahb_hburst = 3'd0;
    ahb_hwdata = 32'd0;
    model_core_reset();

    // Power-up from a random state, both resets at their minimum length.
    // The resets fall after time 0 so that every asynchronous reset fires.
    #1;
    rst_core_n   = 1'b0;
    hresetn      = 1'b0;
    hreset_event = 1'b1;
    #(RESET_MINIMUM_PS);
    @(posedge hclk);
    #100;
    rst_core_n = 1'b1;
    hresetn    = 1'b1;
    repeat (10) @(posedge hclk);

    test_reset_values();
    test_registers();
    test_events();
    test_collisions();
    test_interrupt();
    test_errors();
    test_memory_windows();
    test_back_to_back(1'b0, 0);
    test_back_to_back(1'b0, 4);
    test_back_to_back(1'b1, 4);
    test_first_cycle();
    begin_test("reset sweeps");
    for (int kind = 0; kind < 8; kind++) begin
      for (int which = 0; which < 3; which++) begin
        test_reset_sweep(kind, which);
      end
    end
    check_covered("memory access finished after its request fell", covered_dropped_memory);
    check_covered("register access taken after its request fell", covered_unanswered_access);
    check_covered("core reset with an access in the core", covered_reset_while_busy);
    check_covered("waiting transfer ended by the core reset", covered_error_on_reset);
    check_covered("new request held until the acknowledge is seen low", covered_wait_for_low);
    check_covered("transfer refused because the core is not ready", covered_not_ready_start);
    end_test("reset sweeps");

    repeat (20) @(posedge clk);
    errors = errors + u_history.errors + u_coef.errors + u_quality.errors;
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $display("PASS: all host interface tests");
    $finish;
  end

  initial begin
    #(64'd2_000_000_000_000);
    $fatal(1, "FAIL: testbench timeout");
  end

endmodule
