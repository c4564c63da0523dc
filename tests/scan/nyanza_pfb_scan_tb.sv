// Shift test of the stitched netlist: a pattern through every scan chain, checked at its length.
`timescale 1ns/1ps

module nyanza_pfb_scan_tb;

  localparam int  CHAINS      = 8;
  localparam int  HOST_CHAIN  = 7;
  localparam int  MAX_LENGTH  = 8192;
  localparam int  FLUSH_EXTRA = 16;     // zeros beyond the chain length, all checked at scan_out
  localparam int  TAIL        = 64;     // pattern bits seen after the marker
  localparam real PERIOD_NS   = 40.0;   // shift clock of 25 MHz on both domains
  // hclk runs at the same rate with its edges a third of a period apart from clk_core's.
  localparam real HOST_OFFSET_NS = 13.0;

  // PORTS
  logic        clk_core      = 1'b0;
  logic        rst_core_n    = 1'b1;
  logic        in_valid      = 1'b0;
  logic [11:0] in_i          = '0;
  logic [11:0] in_q          = '0;
  logic        scan_en       = 1'b1;
  logic        scan_mode     = 1'b1;
  logic [7:0]  scan_in       = '0;
  logic        out_valid;
  logic [47:0] out_record;
  logic [7:0]  scan_out;
  logic        hclk          = 1'b0;
  logic        hresetn       = 1'b1;
  logic        ahb_hsel      = 1'b0;
  logic [15:0] ahb_haddr     = '0;
  logic [1:0]  ahb_htrans    = '0;
  logic        ahb_hwrite    = 1'b0;
  logic [2:0]  ahb_hsize     = 3'd2;
  logic [2:0]  ahb_hburst    = '0;
  logic [3:0]  ahb_hprot     = '0;
  logic        ahb_hmastlock = 1'b0;
  logic [31:0] ahb_hwdata    = '0;
  logic        ahb_hready    = 1'b1;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

  nyanza_pfb dut (.*);

  // CLOCKS
  always #(PERIOD_NS / 2.0) clk_core = ~clk_core;

  initial begin
    #(HOST_OFFSET_NS);
    forever #(PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // CHAIN LENGTHS
  // The stitch report gives the lengths, passed as +chain_length=L0,L1,...,L7.
  int expected_length [CHAINS];
  int measured_length [CHAINS];
  int chain_errors    [CHAINS];

  function automatic void read_lengths();
    string text;
    int    position;
    int    chain;
    int    value;
    if (!$value$plusargs("chain_length=%s", text)) begin
      $fatal(1, "no +chain_length given");
    end
    chain = 0;
    value = -1;
    for (position = 0; position <= text.len(); position++) begin
      if (position == text.len() || text[position] == ",") begin
        if (value < 1 || value > MAX_LENGTH || chain >= CHAINS) begin
          $fatal(1, "unreadable +chain_length=%s", text);
        end
        expected_length[chain] = value;
        chain++;
        value = -1;
      end else if (text[position] >= "0" && text[position] <= "9") begin
        value = (value < 0 ? 0 : value * 10) + (text[position] - "0");
      end else begin
        $fatal(1, "unreadable +chain_length=%s", text);
      end
    end
    if (chain != CHAINS) begin
      $fatal(1, "+chain_length names %0d chains, not %0d", chain, CHAINS);
    end
  endfunction

  // PATTERN
  // Zeros flush the chain, then a single one marks the start of a pseudo-random tail.
  function automatic logic stimulus(int chain, int cycle);
    logic [15:0] state;
    int          flush;
    flush = expected_length[chain] + FLUSH_EXTRA;
    if (cycle < flush) begin
      return 1'b0;
    end
    if (cycle == flush) begin
      return 1'b1;
    end
    state = 16'hACE1 ^ (16'(chain) * 16'h1D2B);
    for (int step = flush; step < cycle; step++) begin
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
    end
    return state[0];
  endfunction

  task automatic wait_shift_edge(int chain);
    if (chain == HOST_CHAIN) begin
      @(negedge hclk);
    end else begin
      @(negedge clk_core);
    end
  endtask

  // SHIFT
  // Inputs change and outputs are sampled at the falling edge. The bit driven before rising
  // edge k reaches scan_out after edge k + L - 1 and is read at the falling edge that follows.
  task automatic shift_chain(int chain);
    int   length;
    int   cycles;
    int   flush;
    logic observed;
    logic expected;
    length = expected_length[chain];
    flush = length + FLUSH_EXTRA;
    cycles = flush + length + TAIL;
    measured_length[chain] = -1;
    chain_errors[chain] = 0;
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      wait_shift_edge(chain);
      observed = scan_out[chain];
      if (cycle > flush && measured_length[chain] < 0 && observed === 1'b1) begin
        measured_length[chain] = cycle - flush;
      end
      if (cycle >= length) begin
        expected = stimulus(chain, cycle - length);
        if (observed !== expected) begin
          if (chain_errors[chain] < 4) begin
            $display("chain %0d: scan_out is %b at shift %0d, expected %b", chain, observed, cycle, expected);
          end
          chain_errors[chain]++;
        end
      end
      scan_in[chain] = stimulus(chain, cycle);
    end
  endtask

  // RUN
  initial begin
    int failed;
    read_lengths();
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        shift_chain(index);
      join_none
    end
    wait fork;

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (measured_length[chain] != expected_length[chain] || chain_errors[chain] != 0) begin
        failed++;
      end
      $display("chain %0d  %s  length %5d  measured %5d  errors %0d", chain,
               chain == HOST_CHAIN ? "hclk    " : "clk_core", expected_length[chain],
               measured_length[chain], chain_errors[chain]);
    end
    if (failed == 0) begin
      $display("CHECK SCAN_SIM: PASS");
    end else begin
      $display("CHECK SCAN_SIM: FAIL (%0d of %0d chains wrong)", failed, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * (3 * MAX_LENGTH + 1000));
    $display("CHECK SCAN_SIM: FAIL (watchdog)");
    $fatal(1, "scan shift did not end");
  end

endmodule
