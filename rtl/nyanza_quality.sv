// Quality history: an eight-deep ring of snapshots per bin, read by the host.
module nyanza_quality (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        session_restart,
  input  logic        snapshot_valid,
  input  logic        snapshot_last,
  input  logic [7:0]  snapshot_bin,
  input  logic [15:0] snapshot_value,
  output logic [15:0] snap_count,
  input  logic        host_req,
  input  logic [10:0] host_address,     // {bin, slot}
  output logic        host_ack,
  output logic [15:0] host_rdata
);

  logic [2:0]  slot;
  logic [63:0] slot_mask;
  logic        host_read;
  logic [2:0]  read_wait;
  logic        read_busy;
  logic        answered;              // acknowledged, request not yet withdrawn
  logic        low_enable;
  logic        high_enable;
  logic [7:0]  address;
  logic [63:0] low_data;
  logic [63:0] high_data;
  logic [63:0] read_word;

  // SNAPSHOT COUNT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_count <= 16'd0;
    end else if (session_restart) begin
      snap_count <= 16'd0;
    end else if (snapshot_valid & snapshot_last) begin
      snap_count <= snap_count + 16'd1;
    end
  end

  assign slot      = snap_count[2:0];
  assign slot_mask = {48'd0, 16'hffff} << {slot[1:0], 4'd0};

  // HOST READ
  // A read starts only in a cycle without a snapshot write and is answered
  // four cycles later from a register. A request that is still up after its
  // acknowledge is not taken again until it has fallen.
  assign read_busy = (|read_wait) | host_ack | answered;
  assign host_read = host_req & ~read_busy & ~snapshot_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= 3'd0;
      host_ack  <= 1'b0;
      answered  <= 1'b0;
    end else begin
      read_wait <= {read_wait[1:0], host_read};
      host_ack  <= read_wait[2];
      answered  <= host_req & (answered | host_ack);
    end
  end

  assign read_word = host_address[2] ? high_data : low_data;

  always_ff @(posedge clk) begin
    if (read_wait[2]) begin
      host_rdata <= read_word[{host_address[1:0], 4'd0} +: 16];
    end
  end

  // MEMORIES
  assign address     = snapshot_valid ? snapshot_bin : host_address[10:3];
  assign low_enable  = snapshot_valid ? ~slot[2] : host_read & ~host_address[2];
  assign high_enable = snapshot_valid ? slot[2] : host_read & host_address[2];

  nyanza_sram_256x64 u_memory_0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (low_enable),
    .write      (snapshot_valid),
    .address    (address),
    .write_data ({4{snapshot_value}}),
    .write_mask (slot_mask),
    .read_data  (low_data)
  );

  nyanza_sram_256x64 u_memory_1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (high_enable),
    .write      (snapshot_valid),
    .address    (address),
    .write_data ({4{snapshot_value}}),
    .write_mask (slot_mask),
    .read_data  (high_data)
  );

endmodule
