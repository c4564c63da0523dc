// Integrated clock gate with a scan enable that forces the clock on.
module nyanza_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic scan_enable,
  output logic gated_clk
);

  logic gate_open;

  // The clock also runs while the reset is asserted. A flop behind the gate
  // whose reset pin is already low at start-up is then still cleared by its
  // clock edges, in simulation from a random state as in silicon.
  assign gate_open = enable | ~rst_n;

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (gate_open),
    .SCE  (scan_enable),
    .GCLK (gated_clk)
  );

endmodule
