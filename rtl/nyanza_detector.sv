// Detector lane: odd-frame correction, CORDIC, field strength, state averages and records.
module nyanza_detector (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic [7:0]  in_position,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        frame_odd,
  input  logic [11:0] frame_shift,      // {s_noise, s_dev, s_env}
  input  logic [7:0]  frame_offset,     // field-strength offset, two's complement
  input  logic        frame_snapshot,
  input  logic        clear_start,
  output logic        clear_busy,
  output logic        busy,
  output logic        record_valid,
  output logic [47:0] record,
  output logic        record_last,
  output logic        snapshot_valid,
  output logic        snapshot_last,
  output logic [7:0]  snapshot_bin,
  output logic [15:0] snapshot_value
);

  // Bin line stages: a bin that enters in cycle 0 is in stage k in cycles
  // 2k + 2 and 2k + 3. The record leaves in cycle 15.
  localparam int READ_STAGE     = 3;
  localparam int AVERAGE_STAGE  = 6;
  localparam int SNAPSHOT_STAGE = 10;

  // clocking
  logic        active;
  logic        lane_clk;
  logic        slot_clk;
  logic        record_clk;
  logic        record_load;
  logic        slot_end;                // second cycle of a bin slot
  logic        memory_tail;

  // frame settings
  logic        odd_frame;
  logic [11:0] shift;
  logic [7:0]  offset;
  logic        snapshot_frame;

  // correction and CORDIC start
  logic               negate;
  logic               i_floor;
  logic               q_floor;
  logic signed [17:0] i_wide;
  logic signed [17:0] q_wide;
  logic signed [17:0] i_negated;
  logic signed [17:0] q_negated;
  logic               i_negative;
  logic signed [17:0] q_kept;
  logic signed [17:0] q_turned;
  logic               start_valid;
  logic [7:0]         start_position;
  logic [15:0]        start_i;
  logic [15:0]        start_q;
  logic signed [17:0] start_x;
  logic signed [17:0] start_y;
  logic               start_turned;

  // bin line
  logic [SNAPSHOT_STAGE:0] line_valid;
  logic [7:0]              line_position [SNAPSHOT_STAGE + 1];
  logic [15:0]             line_i [AVERAGE_STAGE + 1];
  logic [15:0]             line_q [AVERAGE_STAGE + 1];
  logic [7:0]              line_strength [AVERAGE_STAGE + 1:SNAPSHOT_STAGE];

  // results
  logic [16:0] magnitude;
  logic [15:0] phase;
  logic [7:0]  field_strength;
  logic signed [9:0] strength_sum;
  logic [7:0]  strength_offset;
  logic [7:0]  record_position;
  logic [7:0]  record_strength;
  logic [15:0] record_i;
  logic [15:0] record_q;
  logic [63:0] state_next;
  logic [3:0]  dev_level;
  logic [3:0]  noise_level;

  // state memory
  logic        state_read;
  logic        state_write;
  logic        state_enable;
  logic [7:0]  state_position;
  logic [7:0]  state_address;
  logic [63:0] state_data;
  logic [63:0] state;
  logic [7:0]  clear_address;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    return {value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]};
  endfunction

  // CLOCK GATES
  // The lane clock runs while a bin, a clear or a memory access is under
  // way. The slot clock ticks once per bin slot for the registers that hold
  // a bin for two cycles, and the record clock once per record.
  assign active = in_valid | clear_start | busy | clear_busy | memory_tail;

  nyanza_clock_gate u_lane_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (active),
    .scan_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  nyanza_clock_gate u_slot_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (active & slot_end),
    .scan_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  nyanza_clock_gate u_record_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (record_load),
    .scan_enable (scan_en),
    .gated_clk   (record_clk)
  );

  // SLOT PHASE
  // Every input bin starts a slot, so the phase follows the stream at
  // either cycle parity.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_end <= 1'b0;
    end else begin
      slot_end <= in_valid | ~slot_end;
    end
  end

  // FRAME SETTINGS
  always_ff @(posedge lane_clk) begin
    if (in_valid & in_first) begin
      odd_frame      <= frame_odd;
      shift          <= frame_shift;
      offset         <= frame_offset;
      snapshot_frame <= frame_snapshot;
    end
  end

  // ODD-FRAME CORRECTION
  // Position 0 carries bin 0, which is even, so the flag latched with the
  // first bin is in place before the first bin that needs it.
  assign negate    = in_position[7] & odd_frame;
  assign i_floor   = in_i == 16'h8000;
  assign q_floor   = in_q == 16'h8000;
  assign i_wide    = {{2{in_i[15]}}, in_i};
  assign q_wide    = {{2{in_q[15]}}, in_q};
  assign i_negated = -i_wide;
  assign q_negated = -q_wide;

  // CORDIC START
  // The start vector is selected from the raw input and its negation rather
  // than from the corrected value, so that one carry chain lies between the
  // FFT output register and this stage.
  assign i_negative = negate ? (~in_i[15] & (in_i != 16'd0)) : in_i[15];
  assign q_kept     = negate ? (q_floor ? 18'sd32767 : q_negated) : q_wide;
  assign q_turned   = negate ? (q_floor ? -18'sd32767 : q_wide) : q_negated;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= in_valid;
    end
  end

  always_ff @(posedge lane_clk) begin
    start_position <= in_position;
    start_i        <= negate ? (i_floor ? 16'h7fff : i_negated[15:0]) : in_i;
    start_q        <= q_kept[15:0];
    start_x        <= (negate & i_floor) ? 18'sd32767 : (in_i[15] ? i_negated : i_wide);
    start_y        <= i_negative ? q_turned : q_kept;
    start_turned   <= i_negative;
  end

  nyanza_detector_cordic u_cordic (
    .clk       (lane_clk),
    .x_start   (start_x),
    .y_start   (start_y),
    .z_start   (start_turned),
    .magnitude (magnitude),
    .phase     (phase)
  );

  // BIN LINE
  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_valid <= '0;
    end else begin
      line_valid <= {line_valid[SNAPSHOT_STAGE - 1:0], start_valid};
    end
  end

  always_ff @(posedge slot_clk) begin
    line_position[0] <= start_position;
    line_i[0]        <= start_i;
    line_q[0]        <= start_q;
    for (int stage = 1; stage <= SNAPSHOT_STAGE; stage++) begin
      line_position[stage] <= line_position[stage - 1];
    end
    for (int stage = 1; stage <= AVERAGE_STAGE; stage++) begin
      line_i[stage] <= line_i[stage - 1];
      line_q[stage] <= line_q[stage - 1];
    end
    line_strength[AVERAGE_STAGE + 1] <= record_strength;
    for (int stage = AVERAGE_STAGE + 2; stage <= SNAPSHOT_STAGE; stage++) begin
      line_strength[stage] <= line_strength[stage - 1];
    end
  end

  assign busy = start_valid | (|line_valid);

  // FIELD STRENGTH AND AVERAGES
  nyanza_detector_log u_log (
    .clk            (slot_clk),
    .magnitude      (magnitude),
    .field_strength (field_strength)
  );

  nyanza_detector_average u_average (
    .clk         (slot_clk),
    .envelope    (magnitude[16:1]),
    .phase       (phase),
    .state       (state),
    .shift       (shift),
    .state_next  (state_next),
    .dev_level   (dev_level),
    .noise_level (noise_level)
  );

  // STATE MEMORY
  // Reads fall on the second cycle of a slot and writes on the first. The
  // read for a bin is issued from its position, early enough that the word
  // arrives together with the CORDIC result.
  assign state_read   = slot_end & line_valid[READ_STAGE];
  assign state_write  = ~slot_end & line_valid[SNAPSHOT_STAGE];
  assign state_enable = state_read | state_write | clear_busy;

  assign state_position = slot_end ? line_position[READ_STAGE] : line_position[SNAPSHOT_STAGE];
  assign state_address  = clear_busy ? clear_address : bit_reverse(state_position);
  assign state_data     = clear_busy ? 64'd0 : state_next;

  nyanza_sram_256x64 #(.MASKED(1'b0)) u_state (
    .clk        (lane_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .enable     (state_enable),
    .write      (state_write | clear_busy),
    .address    (state_address),
    .write_data (state_data),
    .write_mask ({64{1'b1}}),
    .read_data  (state)
  );

  // The macro takes an access one cycle after the request, so the lane clock
  // stays on for one more cycle after the last one.
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_tail <= 1'b0;
    end else begin
      memory_tail <= state_enable;
    end
  end

  // STATE CLEAR
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_busy    <= 1'b0;
      clear_address <= 8'd0;
    end else if (clear_start) begin
      clear_busy    <= 1'b1;
      clear_address <= 8'd0;
    end else if (clear_busy) begin
      clear_busy    <= clear_address != 8'd255;
      clear_address <= clear_address + 8'd1;
    end
  end

  // FIELD-STRENGTH OFFSET
  assign strength_sum = $signed({2'b00, field_strength}) + $signed({{2{offset[7]}}, offset});

  always_comb begin
    if (strength_sum < 0) begin
      strength_offset = 8'd0;
    end else if (strength_sum > 10'sd255) begin
      strength_offset = 8'd255;
    end else begin
      strength_offset = strength_sum[7:0];
    end
  end

  // RECORD
  // The record register loads in the first cycle of a slot, one cycle ahead
  // of the slot clock, which saves a cycle of latency.
  assign record_load = ~slot_end & line_valid[AVERAGE_STAGE];

  always_ff @(posedge record_clk) begin
    record_position <= line_position[AVERAGE_STAGE];
    record_strength <= strength_offset;
    record_i        <= line_i[AVERAGE_STAGE];
    record_q        <= line_q[AVERAGE_STAGE];
  end

  assign record = {bit_reverse(record_position), record_strength, record_q, record_i};

  // SNAPSHOT
  assign snapshot_bin   = bit_reverse(line_position[SNAPSHOT_STAGE]);
  assign snapshot_value = {line_strength[SNAPSHOT_STAGE], dev_level, noise_level};

  // OUTPUT STROBES
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid   <= 1'b0;
      record_last    <= 1'b0;
      snapshot_valid <= 1'b0;
      snapshot_last  <= 1'b0;
    end else begin
      record_valid   <= record_load;
      record_last    <= record_load & (line_position[AVERAGE_STAGE] == 8'd255);
      snapshot_valid <= slot_end & line_valid[SNAPSHOT_STAGE - 1] & snapshot_frame;
      snapshot_last  <= slot_end & line_valid[SNAPSHOT_STAGE - 1] & snapshot_frame & (line_position[SNAPSHOT_STAGE - 1] == 8'd255);
    end
  end

endmodule
