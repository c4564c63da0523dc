// Memory port responder with a random answer delay for the host unit testbench.
module nyanza_host_tb_memory #(
  parameter int ADDRESS_WIDTH = 10,
  parameter int DATA_WIDTH    = 14,
  parameter int DEPTH         = 768
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     req,
  input  logic                     write,
  input  logic [ADDRESS_WIDTH-1:0] address,
  input  logic [DATA_WIDTH-1:0]    wdata,
  input  logic                     blocked,       // a FIR pass holds the port
  input  int                       wait_maximum,
  output logic                     ack,
  output logic [DATA_WIDTH-1:0]    rdata,
  output logic                     written,
  output logic [ADDRESS_WIDTH-1:0] written_address,
  output logic [DATA_WIDTH-1:0]    written_data
);

  logic [DATA_WIDTH-1:0]    contents [DEPTH];
  logic [ADDRESS_WIDTH-1:0] held_address;
  logic                     held_write;
  logic [DATA_WIDTH-1:0]    held_wdata;
  logic                     busy;
  logic                     gap;
  int                       countdown;
  int                       waited;
  int                       errors = 0;
  int                       accesses = 0;
  int                       writes = 0;
  int                       last_wait = 0;
  int                       longest_wait = 0;

  initial begin
    for (int i = 0; i < DEPTH; i++) begin
      contents[i] = DATA_WIDTH'($urandom);
    end
  end

  // PORT
  // The request must stay up, with address, direction and data unchanged,
  // from the cycle it is seen until the acknowledge.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy    <= 1'b0;
      gap     <= 1'b0;
      ack     <= 1'b0;
      written <= 1'b0;
    end else begin
      ack     <= 1'b0;
      written <= 1'b0;
      rdata   <= DATA_WIDTH'($urandom);

      if (gap) begin
        gap <= 1'b0;
      end else if (!busy) begin
        if (req) begin
          if (int'(address) >= DEPTH) begin
            errors++;
            $display("%0t %m: request to address %0d outside the memory", $time, address);
          end
          held_address <= address;
          held_write   <= write;
          held_wdata   <= wdata;
          busy         <= 1'b1;
          countdown    <= $urandom_range(wait_maximum, 0);
          waited       <= 1;
        end
      end else begin
        if (!req || address != held_address || write != held_write || (held_write && wdata != held_wdata)) begin
          errors++;
          $display("%0t %m: request changed or fell before its acknowledge", $time);
        end
        waited <= waited + 1;
        if (!blocked) begin
          if (countdown > 0) begin
            countdown <= countdown - 1;
          end else begin
            ack       <= 1'b1;
            busy      <= 1'b0;
            gap       <= 1'b1;
            last_wait <= waited + 1;
            if (waited + 1 > longest_wait) begin
              longest_wait <= waited + 1;
            end
            accesses++;
            if (held_write) begin
              contents[held_address] <= held_wdata;
              written                <= 1'b1;
              written_address        <= held_address;
              written_data           <= held_wdata;
              writes++;
            end else begin
              rdata <= contents[held_address];
            end
          end
        end
      end
    end
  end

endmodule
