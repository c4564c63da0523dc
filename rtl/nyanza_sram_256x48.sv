// Single-port 256x48 SRAM with registered pins and a read-data capture register.
module nyanza_sram_256x48 (
  input  logic        clk,
  input  logic        enable,        // access in this cycle
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [47:0] write_data,
  input  logic [47:0] write_mask,
  output logic [47:0] read_data      // valid three cycles after the read request
);

  logic        pin_enable;
  logic        pin_write;
  logic [7:0]  pin_address;
  logic [47:0] pin_data;
  logic [47:0] pin_mask;
  logic [47:0] macro_dout;

  // PIN REGISTERS
  // No reset on purpose: the pins change only at clock edges, also when
  // rst_core_n is asserted, so a running access always completes intact.
  always_ff @(posedge clk) begin
    pin_enable  <= enable;
    pin_write   <= enable & write;
    pin_address <= address;
    pin_data    <= write_data;
    pin_mask    <= write_mask;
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
    .A_BM        (pin_mask),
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
  always_ff @(posedge clk) begin
    read_data <= macro_dout;
  end

endmodule
