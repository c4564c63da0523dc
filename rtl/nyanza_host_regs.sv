// Host register file, event status and interrupt level on clk_core.
module nyanza_host_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        write,
  input  logic [3:0]  index,
  input  logic [15:0] wdata,
  output logic [31:0] rdata,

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
  output logic        irq_level
);

  localparam logic [3:0] CTRL       = 4'd0;
  localparam logic [3:0] SHIFT_FM   = 4'd1;
  localparam logic [3:0] SHIFT_AM   = 4'd2;
  localparam logic [3:0] STATUS     = 4'd3;
  localparam logic [3:0] IRQ_ENABLE = 4'd4;
  localparam logic [3:0] IRQ_STATUS = 4'd5;
  localparam logic [3:0] LATENCY    = 4'd6;
  localparam logic [3:0] FS_OFFSET  = 4'd8;

  localparam logic [15:0] LATENCY_VALUE = 16'(nyanza_pfb_pkg::LATENCY);

  logic        overrun;
  logic [15:0] frame_count;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_status;
  logic        status_clear;
  logic [2:0]  irq_clear;

  // An event in the same cycle as the clearing write keeps its bit set
  assign status_clear = write && index == STATUS && wdata[0];
  assign irq_clear    = write && index == IRQ_STATUS ? wdata[2:0] : 3'b000;

  // SETTINGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      mode        <= 1'b0;
      snap_period <= 4'd0;
      shift_fm    <= 12'd0;
      shift_am    <= 12'd0;
      irq_enable  <= 3'b000;
      fs_offset   <= 16'd0;
    end else if (write) begin
      case (index)
        CTRL: begin
          run         <= wdata[0];
          mode        <= wdata[1];
          snap_period <= wdata[7:4];
        end
        SHIFT_FM:   shift_fm   <= wdata[11:0];
        SHIFT_AM:   shift_am   <= wdata[11:0];
        IRQ_ENABLE: irq_enable <= wdata[2:0];
        FS_OFFSET:  fs_offset  <= wdata;
        default: ;
      endcase
    end
  end

  // STATUS AND EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun     <= 1'b0;
      frame_count <= 16'd0;
      irq_status  <= 3'b000;
      irq_level   <= 1'b0;
    end else begin
      overrun    <= overrun_event | (overrun & ~status_clear);
      irq_status <= {capture_start, frame_event, overrun_event} | (irq_status & ~irq_clear);
      irq_level  <= |(irq_status & irq_enable);
      if (frame_event) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // READ
  always_comb begin
    case (index)
      CTRL:       rdata = {24'd0, snap_period, 2'b00, mode, run};
      SHIFT_FM:   rdata = {20'd0, shift_fm};
      SHIFT_AM:   rdata = {20'd0, shift_am};
      STATUS:     rdata = {frame_count, 14'd0, capturing, overrun};
      IRQ_ENABLE: rdata = {29'd0, irq_enable};
      IRQ_STATUS: rdata = {29'd0, irq_status};
      LATENCY:    rdata = {16'd0, LATENCY_VALUE};
      FS_OFFSET:  rdata = {16'd0, fs_offset};
      default:    rdata = {16'd0, snap_count};
    endcase
  end

endmodule
