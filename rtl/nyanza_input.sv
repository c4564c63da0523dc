// Sample capture into the three history memories, shared with the FIR and host reads.
module nyanza_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [11:0]  in_i,
  input  logic [11:0]  in_q,
  input  logic         capture_enable,
  input  logic         capture_restart,
  output logic         sample_valid,
  output logic [10:0]  sample_slot,
  output logic         history_full,
  input  logic         fir_read,
  input  logic [7:0]   fir_address,
  output logic [143:0] history_word,
  input  logic         host_req,
  input  logic [10:0]  host_address,
  output logic         host_ack,
  output logic [23:0]  host_rdata
);

  logic        port_valid;
  logic [23:0] port_sample;            // {q, i}
  logic [10:0] next_slot;              // slot of the next sample
  logic        next_full;              // the next sample has c >= 1535
  logic        write_now;
  logic        write_pending;
  logic [10:0] pending_slot;
  logic [10:0] write_slot;
  logic [2:0]  write_block;
  logic        write_upper;
  logic [1:0]  write_memory;
  logic [47:0] write_mask;
  logic        host_grant;
  logic        host_busy;
  logic [3:1]  host_pipe;              // bit d: host read granted d cycles ago
  logic [2:0]  host_block;
  logic        host_upper;
  logic [1:0]  host_memory;
  logic        held_upper;
  logic [1:0]  held_memory;
  logic [7:0]  memory_address;
  logic [47:0] host_word;

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid;
    end
  end

  // The sample is held until the next one, because its write can slip to
  // the second cycle behind a FIR read.
  always_ff @(posedge clk) begin
    if (in_valid) begin
      port_sample <= {in_q, in_i};
    end
  end

  // SAMPLE COUNT
  // The restart pulse comes with the first cycle of capture, so a sample
  // registered in that cycle is already number 0.
  assign sample_valid = port_valid & capture_enable;
  assign sample_slot  = capture_restart ? 11'd0 : next_slot;
  assign history_full = next_full & ~capture_restart;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot <= 11'd0;
      next_full <= 1'b0;
    end else if (sample_valid) begin
      next_slot <= (sample_slot == 11'd1535) ? 11'd0 : sample_slot + 11'd1;
      next_full <= history_full | (sample_slot == 11'd1534);
    end else if (capture_restart) begin
      next_slot <= 11'd0;
      next_full <= 1'b0;
    end
  end

  // SAMPLE WRITE
  // FIR reads never come in two consecutive cycles, so a write that meets
  // one always finds the next cycle free.
  assign write_now = write_pending | (sample_valid & ~fir_read);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= sample_valid & fir_read;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot <= sample_slot;
  end

  assign write_slot   = write_pending ? pending_slot : sample_slot;
  assign write_block  = write_slot[10:8];
  assign write_upper  = (write_block >= 3'd3);
  assign write_memory = write_upper ? 2'(write_block - 3'd3) : write_block[1:0];
  assign write_mask   = write_upper ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}};

  // HOST READ
  assign host_grant  = host_req & ~host_busy & ~fir_read & ~write_now;
  assign host_block  = host_address[10:8];
  assign host_upper  = (host_block >= 3'd3);
  assign host_memory = host_upper ? 2'(host_block - 3'd3) : host_block[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_busy <= 1'b0;
      host_pipe <= '0;
      host_ack  <= 1'b0;
    end else begin
      host_pipe <= {host_pipe[2:1], host_grant};
      host_ack  <= host_pipe[3];
      if (host_grant) begin
        host_busy <= 1'b1;
      end else if (host_ack) begin
        host_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (host_grant) begin
      held_upper  <= host_upper;
      held_memory <= host_memory;
    end
  end

  always_comb begin
    case (held_memory)
      2'd0:    host_word = history_word[47:0];
      2'd1:    host_word = history_word[95:48];
      default: host_word = history_word[143:96];
    endcase
  end

  always_ff @(posedge clk) begin
    if (host_pipe[3]) begin
      host_rdata <= held_upper ? host_word[47:24] : host_word[23:0];
    end
  end

  // HISTORY MEMORIES
  assign memory_address = fir_read ? fir_address : (write_now ? write_slot[7:0] : host_address[7:0]);

  for (genvar m = 0; m < 3; m++) begin : g_history
    logic enable;
    logic write;

    assign enable = fir_read | (write_now & (write_memory == 2'(m))) | (host_grant & (host_memory == 2'(m)));
    assign write  = write_now & (write_memory == 2'(m));

    nyanza_sram_256x48 u_memory (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .enable     (enable),
      .write      (write),
      .address    (memory_address),
      .write_data ({port_sample, port_sample}),
      .write_mask (write_mask),
      .read_data  (history_word[48 * m +: 48])
    );
  end

endmodule
