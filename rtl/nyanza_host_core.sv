// Core side of the host crossing: takes requests and runs them on the registers and memory ports.
module nyanza_host_core (
  input  logic        clk,
  input  logic        rst_n,

  // crossing from hclk
  input  logic        request,
  input  logic [1:0]  request_target,
  input  logic [10:0] request_index,
  input  logic        request_write,
  input  logic [15:0] request_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        core_ready,

  // register file
  output logic        register_write,
  output logic [3:0]  register_index,
  output logic [15:0] register_wdata,
  input  logic [31:0] register_rdata,

  // memory ports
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

  localparam logic [1:0] TARGET_REGISTER = 2'd0;
  localparam logic [1:0] TARGET_COEF     = 2'd1;
  localparam logic [1:0] TARGET_HISTORY  = 2'd2;
  localparam logic [1:0] TARGET_QUALITY  = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    MEMORY,
    DONE
  } state_t;

  state_t      state;
  logic        request_sync;
  logic        take;
  logic        dropped;
  logic [1:0]  target;
  logic [10:0] index;
  logic        write;
  logic [15:0] wdata;

  // REQUEST SYNCHRONIZER
  // No reset, so that a request still up when rst_n ends is seen as up and
  // is not taken as a new one.
  nyanza_sync u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // READY
  // Set only once the request has been seen low after the reset. A request
  // raised before rst_n was asserted is never run, and the slave, which
  // sees ready low for as long as that request stays up, answers it with
  // ERROR.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else if (!request_sync) begin
      core_ready <= 1'b1;
    end
  end

  assign take = state == IDLE & core_ready & request_sync;

  // ACCESS COPY
  always_ff @(posedge clk) begin
    if (take) begin
      target <= request_target;
      index  <= request_index;
      write  <= request_write;
      wdata  <= request_wdata;
    end
  end

  assign register_write = state == ACCESS & target == TARGET_REGISTER & write;
  assign register_index = index[3:0];
  assign register_wdata = wdata;

  assign history_address = index;
  assign coef_address    = index[9:0];
  assign coef_write      = write;
  assign coef_wdata      = wdata[13:0];
  assign quality_address = index;

  // RESPONSE
  logic        memory_ack;
  logic        respond;
  logic [31:0] access_rdata;

  assign memory_ack = (history_req & history_ack) | (coef_req & coef_ack) | (quality_req & quality_ack);

  always_comb begin
    case (target)
      TARGET_COEF:    access_rdata = {{18{coef_rdata[13]}}, coef_rdata};
      TARGET_HISTORY: access_rdata = {{4{history_rdata[23]}}, history_rdata[23:12], {4{history_rdata[11]}}, history_rdata[11:0]};
      TARGET_QUALITY: access_rdata = {16'd0, quality_rdata};
      default:        access_rdata = register_rdata;
    endcase
  end

  assign respond = request_sync & ((state == ACCESS & target == TARGET_REGISTER) | (state == MEMORY & memory_ack & ~dropped));

  // No reset: loaded only when an access is answered, so the slave can take
  // it with the acknowledge even after rst_n has cleared the acknowledge.
  always_ff @(posedge clk) begin
    if (respond) begin
      response_rdata <= access_rdata;
    end
  end

  // ACCESS CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      dropped     <= 1'b0;
      acknowledge <= 1'b0;
      history_req <= 1'b0;
      coef_req    <= 1'b0;
      quality_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          dropped <= 1'b0;
          if (take) begin
            state <= ACCESS;
          end
        end

        ACCESS: begin
          if (target == TARGET_REGISTER) begin
            acknowledge <= request_sync;
            state       <= request_sync ? DONE : IDLE;
          end else begin
            history_req <= target == TARGET_HISTORY;
            coef_req    <= target == TARGET_COEF;
            quality_req <= target == TARGET_QUALITY;
            dropped     <= ~request_sync;
            state       <= MEMORY;
          end
        end

        // A memory request stays up until its acknowledge, as the ports
        // require. If the slave's request fell meanwhile, the result is
        // dropped and nothing is acknowledged.
        MEMORY: begin
          if (!request_sync) begin
            dropped <= 1'b1;
          end
          if (memory_ack) begin
            history_req <= 1'b0;
            coef_req    <= 1'b0;
            quality_req <= 1'b0;
            acknowledge <= respond;
            state       <= respond ? DONE : IDLE;
          end
        end

        DONE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
