// AHB-Lite slave and the hclk side of the host crossing.
module nyanza_host_ahb (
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

  // crossing to clk_core
  output logic        request,
  output logic [1:0]  request_target,
  output logic [10:0] request_index,
  output logic        request_write,
  output logic [15:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        core_ready,
  input  logic        core_irq
);

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_COEF     = 2'd1;
  localparam logic [1:0] TARGET_HISTORY  = 2'd2;
  localparam logic [1:0] TARGET_QUALITY  = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT_CORE,
    ERROR
  } state_t;

  state_t      state;
  logic        start;
  logic [15:0] address;
  logic        write;
  logic [2:0]  size;
  logic        acknowledge_sync;
  logic        ready_sync;
  logic        unused_inputs;

  // Not used by this slave
  assign unused_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot, ahb_hmastlock, ahb_hwdata[31:16]};

  // SYNCHRONIZERS
  // The acknowledge and ready synchronizers have no reset, so they keep
  // following the core through hresetn. A transfer in the first cycle after
  // hresetn then sees the true state of the core.
  nyanza_sync u_acknowledge_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  nyanza_sync u_ready_sync (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_ready),
    .q     (ready_sync)
  );

  nyanza_sync u_irq_sync (
    .clk   (hclk),
    .rst_n (hresetn),
    .d     (core_irq),
    .q     (irq)
  );

  // ADDRESS PHASE
  assign start = ahb_hreadyout & ahb_hsel & ahb_hready & ahb_htrans[1];

  always_ff @(posedge hclk) begin
    if (start) begin
      address <= ahb_haddr;
      write   <= ahb_hwrite;
      size    <= ahb_hsize;
    end
  end

  // DECODE
  logic        in_registers;
  logic        in_coef;
  logic        in_history;
  logic        in_quality;
  logic        read_only;
  logic        reject;
  logic        launch;
  logic [1:0]  target;
  logic [10:0] index;

  // FS_OFFSET at 0x0020 follows the eight registers below it
  assign in_registers = address[15:6] == 10'd0 && (!address[5] || address[4:2] == 3'd0);
  assign in_coef      = address[15:12] == 4'h1 && address[11:10] != 2'b11;
  assign in_history   = address[15:13] == 3'b001 && address[12:11] != 2'b11;
  assign in_quality   = address[15:13] == 3'b010;

  // LATENCY and SNAP_COUNT are the two registers above IRQ_STATUS
  assign read_only = in_history | in_quality | (in_registers & address[4] & address[3]);

  assign reject = size != 3'b010
                | address[1:0] != 2'b00
                | ~(in_registers | in_coef | in_history | in_quality)
                | (write & read_only)
                | ~ready_sync;

  always_comb begin
    if (in_coef) begin
      target = TARGET_COEF;
    end else if (in_history) begin
      target = TARGET_HISTORY;
    end else if (in_quality) begin
      target = TARGET_QUALITY;
    end else begin
      target = TARGET_REGISTER;
    end
  end

  assign index  = address[12:2];
  assign launch = state == DECODE & ~reject & ~acknowledge_sync;

  // REQUEST WORD
  // No reset: the word changes only when a request is launched, so a reset
  // of either side never shows the core a cleared or half-loaded word.
  always_ff @(posedge hclk) begin
    if (launch) begin
      request_target <= target;
      request_index  <= index;
      request_write  <= write;
      request_wdata  <= ahb_hwdata[15:0];
    end
  end

  // TRANSFER CONTROL
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state         <= IDLE;
      request       <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (start) begin
            state         <= DECODE;
            ahb_hreadyout <= 1'b0;
          end
        end

        DECODE: begin
          if (reject) begin
            state     <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (launch) begin
            state   <= WAIT_CORE;
            request <= 1'b1;
          end
        end

        // An acknowledge wins over a falling ready, because the read data was
        // loaded before the acknowledge rose and has no reset.
        WAIT_CORE: begin
          if (acknowledge_sync) begin
            state         <= IDLE;
            request       <= 1'b0;
            ahb_hreadyout <= 1'b1;
          end else if (!ready_sync) begin
            state     <= ERROR;
            request   <= 1'b0;
            ahb_hresp <= 1'b1;
          end
        end

        ERROR: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
        end
      endcase
    end
  end

  // READ DATA
  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (state == WAIT_CORE && acknowledge_sync) begin
      ahb_hrdata <= response_rdata;
    end
  end

endmodule
