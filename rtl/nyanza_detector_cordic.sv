// Vectoring CORDIC, one iteration per pipeline stage.
module nyanza_detector_cordic (
  input  logic               clk,
  input  logic signed [17:0] x_start,
  input  logic signed [17:0] y_start,
  input  logic               z_start,      // start angle is half a turn
  output logic [16:0]        magnitude,    // 12 cycles after the start vector
  output logic [15:0]        phase
);

  localparam int ITERATIONS = 12;

  // atan(2^-i) in 1/65536 of a turn
  function automatic logic [15:0] angle(input int step);
    case (step)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      default: return 16'd5;
    endcase
  endfunction

  logic signed [17:0] x [1:ITERATIONS];
  logic signed [17:0] y [1:ITERATIONS];
  logic [15:0]        z [1:ITERATIONS];

  // One rotation towards the x axis, returned as {x, y, z}
  function automatic logic [51:0] iterate(
    input logic signed [17:0] x_in,
    input logic signed [17:0] y_in,
    input logic [15:0]        z_in,
    input int                 step
  );
    if (y_in[17]) begin
      return {x_in - (y_in >>> step), y_in + (x_in >>> step), z_in - angle(step)};
    end
    return {x_in + (y_in >>> step), y_in - (x_in >>> step), z_in + angle(step)};
  endfunction

  // ITERATIONS
  always_ff @(posedge clk) begin
    {x[1], y[1], z[1]} <= iterate(x_start, y_start, {z_start, 15'd0}, 0);
    for (int step = 1; step < ITERATIONS; step++) begin
      {x[step + 1], y[step + 1], z[step + 1]} <= iterate(x[step], y[step], z[step], step);
    end
  end

  // RESULT
  // The magnitude stays below 76,317, so the sign bit of x is always zero.
  assign magnitude = x[ITERATIONS][16:0];
  assign phase     = z[ITERATIONS];

endmodule
