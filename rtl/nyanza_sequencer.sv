// Session states, frame start, overrun and per-frame settings.
module nyanza_sequencer
  import nyanza_pfb_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic        mode,
  input  logic [3:0]  snap_period,
  input  logic [11:0] shift_fm,
  input  logic [11:0] shift_am,
  input  logic [15:0] fs_offset,        // {am, fm}
  input  logic        sample_valid,
  input  logic [10:0] sample_slot,
  input  logic        history_full,
  output logic        capture_enable,
  output logic        capture_restart,
  output logic        frame_start,
  output logic [10:0] frame_slot,
  output logic        frame_odd,
  output logic [11:0] frame_shift,
  output logic [7:0]  frame_offset,
  output logic        frame_snapshot,
  output logic        clear_start,
  input  logic        clear_busy,
  input  logic        detector_busy,
  input  logic        record_last,
  output logic        overrun_event
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR_ARM,
    CLEAR_WAIT,
    CAPTURE
  } state_t;

  state_t      state;
  logic [1:0]  frames_in_flight;
  logic [9:0]  since_start;          // saturates at 1023
  logic [3:0]  snap_countdown;
  logic        hop;
  logic        hop_allowed;
  logic [10:0] slot_next;

  // SESSION STATES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      clear_start     <= 1'b0;
      capture_restart <= 1'b0;
    end else begin
      clear_start     <= 1'b0;
      capture_restart <= 1'b0;
      case (state)
        IDLE: begin
          if (run) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (!run) begin
            state <= IDLE;
          end else if (frames_in_flight == 2'd0 && !detector_busy && !clear_busy) begin
            state       <= CLEAR_ARM;
            clear_start <= 1'b1;
          end
        end
        CLEAR_ARM: begin
          state <= CLEAR_WAIT;
        end
        CLEAR_WAIT: begin
          if (!clear_busy) begin
            if (run) begin
              state           <= CAPTURE;
              capture_restart <= 1'b1;
            end else begin
              state <= IDLE;
            end
          end
        end
        CAPTURE: begin
          if (!run) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign capture_enable = (state == CAPTURE) && run;

  // HOP DETECTION
  assign hop         = sample_valid && (sample_slot[6:0] == 7'h7f) && history_full;
  assign hop_allowed = (since_start >= 10'(HOP_MIN_CYCLES - 1));
  assign slot_next   = sample_slot + 11'd1;

  // FRAME START
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start    <= 1'b0;
      overrun_event  <= 1'b0;
      since_start    <= 10'h3ff;
      frame_slot     <= 11'd0;
      frame_odd      <= 1'b0;
      frame_shift    <= 12'd0;
      frame_offset   <= 8'd0;
      frame_snapshot <= 1'b0;
      snap_countdown <= 4'd0;
    end else begin
      frame_start   <= 1'b0;
      overrun_event <= 1'b0;

      if (since_start != 10'h3ff) begin
        since_start <= since_start + 10'd1;
      end

      if (capture_restart) begin
        snap_countdown <= 4'd0;
      end

      if (hop && hop_allowed) begin
        frame_start    <= 1'b1;
        since_start    <= 10'd0;
        frame_slot     <= sample_slot;
        frame_odd      <= slot_next[7];
        frame_shift    <= mode ? shift_am : shift_fm;
        frame_offset   <= mode ? fs_offset[15:8] : fs_offset[7:0];
        frame_snapshot <= (snap_countdown == 4'd0);
        if (snap_countdown == 4'd0) begin
          snap_countdown <= snap_period;
        end else begin
          snap_countdown <= snap_countdown - 4'd1;
        end
      end else if (hop) begin
        overrun_event <= 1'b1;
      end
    end
  end

  // FRAMES IN FLIGHT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frames_in_flight <= 2'd0;
    end else if (frame_start && !record_last) begin
      frames_in_flight <= frames_in_flight + 2'd1;
    end else if (record_last && !frame_start) begin
      frames_in_flight <= frames_in_flight - 2'd1;
    end
  end

endmodule
