// Reset synchronizer: asynchronous assertion, release after two clock edges.
module nyanza_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan mode hands the reset pin straight to the flops, so that the
  // tester controls it and the chain holds no unresettable stage.
  assign rst_sync_n = scan_mode ? rst_n : second_stage;

endmodule
