// Single-port 256x48 SRAM with registered pins and a read-data capture register.
module nyanza_sram_256x48 #(
  parameter bit MASKED = 1'b1          // 0: whole-word writes, bit mask tied high
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,        // access in this cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic [47:0] write_mask,
  output logic [47:0] read_data      // valid three cycles after the read request
);

  logic        pin_enable;
  logic        pin_write;
  logic        read_pending;           // read data leaves the macro in this cycle
  logic [7:0]  pin_address;
  logic [47:0] pin_data;
  logic [47:0] pin_bit_mask;
  logic [47:0] macro_dout;
  logic        address_clk;
  logic        data_clk;
  logic        capture_clk;

  // PIN CONTROL
  // No reset on purpose: the pins change only at clock edges, also when
  // rst_core_n is asserted, so a running access always completes intact.
  always_ff @(posedge clk) begin
    pin_enable   <= enable;
    pin_write    <= enable & write;
    read_pending <= pin_enable & ~pin_write;
  end

  // PIN REGISTERS
  // Address, data and mask load only for an access. The macro ignores them
  // while A_MEN is low, so their old values are harmless.
  nyanza_clock_gate u_address_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable),
    .scan_enable (scan_en),
    .gated_clk   (address_clk)
  );

  nyanza_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (enable & write),
    .scan_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge address_clk) begin
    pin_address <= address;
  end

  always_ff @(posedge data_clk) begin
    pin_data <= write_data;
  end

  if (MASKED) begin : g_mask
    logic [47:0] pin_mask;

    always_ff @(posedge data_clk) begin
      pin_mask <= write_mask;
    end

    assign pin_bit_mask = pin_mask;
  end else begin : g_whole_word
    assign pin_bit_mask = '1;
  end

  RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (pin_enable),
    .A_WEN       (pin_write),
    .A_REN       (~pin_write),
    .A_ADDR      (pin_address),
    .A_DIN       (pin_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (pin_bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (48'd0),
    .A_BIST_BM   (48'd0)
  );

  // READ CAPTURE
  // Loaded only in the cycle after a read, so read_data holds the last word
  // read until the next one arrives.
  nyanza_clock_gate u_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (read_pending),
    .scan_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_data <= macro_dout;
  end

endmodule
