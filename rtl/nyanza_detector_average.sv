// Per-bin averages of envelope, envelope deviation and phase-difference energy.
module nyanza_detector_average (
  input  logic        clk,
  input  logic [15:0] envelope,       // magnitude >> 1
  input  logic [15:0] phase,
  input  logic [63:0] state,          // {avg_noise, avg_dev, avg_env, prev_phase}
  input  logic [11:0] shift,          // {s_noise, s_dev, s_env}
  output logic [63:0] state_next,
  output logic [3:0]  dev_level,
  output logic [3:0]  noise_level
);

  // stage 1
  logic [15:0]        phase_forward;
  logic [15:0]        phase_backward;
  logic signed [16:0] env_difference;
  logic [15:0]        env_shortfall;
  logic [15:0]        phase_step;
  logic [15:0]        phase_1;
  logic [15:0]        avg_env_1;
  logic [15:0]        avg_dev_1;
  logic [15:0]        avg_noise_1;

  // stage 2
  logic [15:0]        deviation;
  logic signed [16:0] dev_difference;
  logic [14:0]        square_high;
  logic [15:0]        square_cross;
  logic [15:0]        square_low;
  logic [15:0]        phase_2;
  logic [15:0]        avg_env_2;
  logic [15:0]        avg_dev_2;
  logic [15:0]        avg_noise_2;

  // stage 3
  logic [15:0]        noise_3;
  logic [15:0]        phase_3;
  logic [15:0]        avg_env_3;
  logic [15:0]        avg_dev_3;
  logic [15:0]        avg_noise_3;

  // stage 4
  logic signed [16:0] noise_difference;
  logic [15:0]        phase_4;
  logic [15:0]        avg_env_4;
  logic [15:0]        avg_dev_4;
  logic [15:0]        avg_noise_4;

  // stage 5
  logic [15:0]        noise_average;
  logic [15:0]        avg_noise_5;
  logic [15:0]        avg_dev_5;
  logic [15:0]        avg_env_5;
  logic [15:0]        phase_5;

  // avg + ((x - avg) >> s), always within 0 to 65535
  function automatic logic [15:0] follow(
    input logic [15:0]        average,
    input logic signed [16:0] difference,
    input logic [3:0]         shift_amount
  );
    return average + 16'(difference >>> shift_amount);
  endfunction

  // min(15, average >> 8)
  function automatic logic [3:0] level(input logic [7:0] average_high);
    return (average_high[7:4] != 4'd0) ? 4'd15 : average_high[3:0];
  endfunction

  // STAGE 1: DIFFERENCES
  // Both phase differences are formed in parallel and the positive one is
  // kept, so no stage holds two dependent carry chains.
  assign phase_forward  = phase - state[15:0];
  assign phase_backward = state[15:0] - phase;

  always_ff @(posedge clk) begin
    env_difference <= {1'b0, envelope} - {1'b0, state[31:16]};
    env_shortfall  <= state[31:16] - envelope;
    phase_step     <= phase_forward[15] ? phase_backward : phase_forward;
    phase_1        <= phase;
    avg_env_1      <= state[31:16];
    avg_dev_1      <= state[47:32];
    avg_noise_1    <= state[63:48];
  end

  // STAGE 2: ENVELOPE AVERAGE, DEVIATION, PARTIAL SQUARES
  assign deviation = env_difference[16] ? env_shortfall : env_difference[15:0];

  always_ff @(posedge clk) begin
    avg_env_2      <= follow(avg_env_1, env_difference, shift[3:0]);
    dev_difference <= {1'b0, deviation} - {1'b0, avg_dev_1};
    square_high    <= phase_step[15:8] * phase_step[15:8];
    square_cross   <= phase_step[15:8] * phase_step[7:0];
    square_low     <= phase_step[7:0] * phase_step[7:0];
    phase_2        <= phase_1;
    avg_dev_2      <= avg_dev_1;
    avg_noise_2    <= avg_noise_1;
  end

  // STAGE 3: DEVIATION AVERAGE, NOISE
  always_ff @(posedge clk) begin
    avg_dev_3   <= follow(avg_dev_2, dev_difference, shift[7:4]);
    noise_3     <= 16'(({square_high, 16'd0} + {6'd0, square_cross, 9'd0} + {15'd0, square_low}) >> 15);
    phase_3     <= phase_2;
    avg_env_3   <= avg_env_2;
    avg_noise_3 <= avg_noise_2;
  end

  // STAGE 4: NOISE DIFFERENCE
  always_ff @(posedge clk) begin
    noise_difference <= {1'b0, noise_3} - {1'b0, avg_noise_3};
    phase_4          <= phase_3;
    avg_env_4        <= avg_env_3;
    avg_dev_4        <= avg_dev_3;
    avg_noise_4      <= avg_noise_3;
  end

  // STAGE 5: NOISE AVERAGE
  assign noise_average = follow(avg_noise_4, noise_difference, shift[11:8]);

  always_ff @(posedge clk) begin
    avg_noise_5 <= noise_average;
    avg_dev_5   <= avg_dev_4;
    avg_env_5   <= avg_env_4;
    phase_5     <= phase_4;
    noise_level <= level(noise_average[15:8]);
    dev_level   <= level(avg_dev_4[15:8]);
  end

  assign state_next = {avg_noise_5, avg_dev_5, avg_env_5, phase_5};

endmodule
