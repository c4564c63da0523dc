// Unit testbench of the capture and FIR units, replaying a generated event file.
module nyanza_fir_tb;

  parameter int FIR_LANES = 3;

  localparam int HOP_MIN_CYCLES = 704;
  localparam int TIMEOUT_CYCLES = 400000;

  typedef struct packed {
    int index;
    int write;
    int address;
    int data;
  } coefficient_op_t;

  typedef struct packed {
    int index;
    int slot;
  } history_op_t;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [11:0]  in_i = '0;
  logic [11:0]  in_q = '0;
  logic         capture_enable = 1'b0;
  logic         capture_restart = 1'b0;
  logic         sample_valid;
  logic [10:0]  sample_slot;
  logic         history_full;
  logic         frame_start = 1'b0;
  logic [10:0]  frame_slot = '0;
  logic         fir_read;
  logic [7:0]   fir_address;
  logic [143:0] history_word;
  logic         history_req = 1'b0;
  logic [10:0]  history_address = '0;
  logic         history_ack;
  logic [23:0]  history_rdata;
  logic         coef_req = 1'b0;
  logic         coef_write = 1'b0;
  logic [9:0]   coef_address = '0;
  logic [13:0]  coef_wdata = '0;
  logic         coef_ack;
  logic [13:0]  coef_rdata;
  logic         out_valid;
  logic         out_first;
  logic [15:0]  out_i;
  logic [15:0]  out_q;

  always #5 clk = ~clk;

  // UNITS
  nyanza_input u_input (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .in_valid        (in_valid),
    .in_i            (in_i),
    .in_q            (in_q),
    .capture_enable  (capture_enable),
    .capture_restart (capture_restart),
    .sample_valid    (sample_valid),
    .sample_slot     (sample_slot),
    .history_full    (history_full),
    .fir_read        (fir_read),
    .fir_address     (fir_address),
    .history_word    (history_word),
    .host_req        (history_req),
    .host_address    (history_address),
    .host_ack        (history_ack),
    .host_rdata      (history_rdata)
  );

  nyanza_fir #(
    .FIR_LANES (FIR_LANES)
  ) u_fir (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .frame_start  (frame_start),
    .frame_slot   (frame_slot),
    .fir_read     (fir_read),
    .fir_address  (fir_address),
    .history_word (history_word),
    .host_req     (coef_req),
    .host_write   (coef_write),
    .host_address (coef_address),
    .host_wdata   (coef_wdata),
    .host_ack     (coef_ack),
    .host_rdata   (coef_rdata),
    .out_valid    (out_valid),
    .out_first    (out_first),
    .out_i        (out_i),
    .out_q        (out_q)
  );

  // REPLAY STATE
  int              events_file;
  int              log_file;
  string           events_path;
  string           log_path;
  int              cycle = 0;
  int              next_cycle;
  int              next_kind;
  int              next_a;
  int              next_b;
  int              next_c;
  bit              events_left = 1'b1;
  bit              finished = 1'b0;
  int              errors = 0;
  int              last_frame = -100000;
  bit              hop_seen = 1'b0;
  int              hop_slot;
  // The queues hold the packed entries as plain vectors, which the
  // four-state simulator also accepts.
  logic [127:0]    coefficient_queue[$];
  logic [63:0]     history_queue[$];
  coefficient_op_t coefficient_entry;
  coefficient_op_t coefficient_op;
  history_op_t     history_entry;
  history_op_t     history_op;
  bit              coefficient_busy = 1'b0;
  bit              coefficient_rest = 1'b0;
  int              coefficient_issue;
  int              coefficient_count = 0;
  bit              history_busy = 1'b0;
  bit              history_rest = 1'b0;
  int              history_issue;
  int              history_count = 0;

  task automatic read_event();
    int fields;
    fields = $fscanf(events_file, "%d %d %d %d %d\n", next_cycle, next_kind, next_a, next_b, next_c);
    if (fields != 5) begin
      events_left = 1'b0;
    end
  endtask

  initial begin
    if (!$value$plusargs("events=%s", events_path)) begin
      $fatal(1, "no +events= file given");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "no +log= file given");
    end
    events_file = $fopen(events_path, "r");
    if (events_file == 0) begin
      $fatal(1, "cannot open %s", events_path);
    end
    log_file = $fopen(log_path, "w");
    if (log_file == 0) begin
      $fatal(1, "cannot open %s", log_path);
    end
    $fdisplay(log_file, "LANES %0d", FIR_LANES);
    read_event();
    if (!events_left) begin
      $fatal(1, "event file %s is empty", events_path);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DRIVE AND OBSERVE
  // Inputs for cycle n are set at the falling edge inside cycle n, and the
  // outputs of cycle n are read one time step later.
  always @(negedge clk) begin
    if (cycle == 3) begin
      rst_n = 1'b1;
    end

    in_valid        = 1'b0;
    capture_restart = 1'b0;
    frame_start     = 1'b0;

    // sequencer role
    if (hop_seen) begin
      hop_seen = 1'b0;
      if (cycle - last_frame >= HOP_MIN_CYCLES) begin
        frame_start = 1'b1;
        frame_slot  = 11'(hop_slot);
        last_frame  = cycle;
        $fdisplay(log_file, "F %0d %0d", cycle, hop_slot);
      end else begin
        $fdisplay(log_file, "OVERRUN %0d %0d", cycle, hop_slot);
      end
    end

    // events of this cycle
    while (events_left && next_cycle == cycle) begin
      case (next_kind)
        0: begin
          in_valid = 1'b1;
          in_i     = 12'(next_a);
          in_q     = 12'(next_b);
        end
        1: capture_enable = 1'(next_a);
        2: capture_restart = 1'b1;
        3: begin
          coefficient_entry.index   = coefficient_count;
          coefficient_entry.write   = next_a;
          coefficient_entry.address = next_b;
          coefficient_entry.data    = next_c;
          coefficient_queue.push_back(coefficient_entry);
          coefficient_count++;
        end
        4: begin
          history_entry.index = history_count;
          history_entry.slot  = next_a;
          history_queue.push_back(history_entry);
          history_count++;
        end
        9: finished = 1'b1;
        default: $fatal(1, "unknown event kind %0d", next_kind);
      endcase
      read_event();
    end
    if (events_left && next_cycle < cycle) begin
      $fatal(1, "event file out of order at cycle %0d", next_cycle);
    end

    // host agents
    if (!coefficient_busy && !coefficient_rest && coefficient_queue.size() > 0) begin
      coefficient_op    = coefficient_queue.pop_front();
      coefficient_busy  = 1'b1;
      coefficient_issue = cycle;
      coef_req          = 1'b1;
      coef_write        = 1'(coefficient_op.write);
      coef_address      = 10'(coefficient_op.address);
      coef_wdata        = 14'(coefficient_op.data);
    end
    coefficient_rest = 1'b0;

    if (!history_busy && !history_rest && history_queue.size() > 0) begin
      history_op      = history_queue.pop_front();
      history_busy    = 1'b1;
      history_issue   = cycle;
      history_req     = 1'b1;
      history_address = 11'(history_op.slot);
    end
    history_rest = 1'b0;

    #1;

    // capture
    if (sample_valid) begin
      $fdisplay(log_file, "V %0d %0d %0d", cycle, sample_slot, history_full);
      if (sample_slot[6:0] == 7'h7f && history_full) begin
        hop_seen = 1'b1;
        hop_slot = int'(sample_slot);
      end
    end

    // memory use
    if (fir_read) begin
      $fdisplay(log_file, "R %0d %0d", cycle, fir_address);
    end
    for (int m = 0; m < 3; m++) begin
      logic enable;
      logic write;
      case (m)
        0: begin
          enable = u_input.g_history[0].enable;
          write  = u_input.g_history[0].write;
        end
        1: begin
          enable = u_input.g_history[1].enable;
          write  = u_input.g_history[1].write;
        end
        default: begin
          enable = u_input.g_history[2].enable;
          write  = u_input.g_history[2].write;
        end
      endcase
      if (write) begin
        $fdisplay(log_file, "W %0d %0d %0d %0d", cycle, m, u_input.memory_address, u_input.write_mask[47]);
      end else if (enable && !fir_read) begin
        $fdisplay(log_file, "A %0d %0d %0d", cycle, m, u_input.memory_address);
      end
    end
    if (u_fir.coefficient_enable) begin
      $fdisplay(log_file, "K %0d %0d %0d", cycle, u_fir.coefficient_write, u_fir.coefficient_address);
    end

    // FIR stream
    if (out_valid) begin
      $fdisplay(log_file, "O %0d %0d %0d %0d", cycle, out_first, $signed(out_i), $signed(out_q));
    end else if (out_first) begin
      $fdisplay(log_file, "ERROR %0d out_first without out_valid", cycle);
      errors++;
    end

    // host acknowledges
    if (coef_ack) begin
      if (!coefficient_busy) begin
        $fdisplay(log_file, "ERROR %0d coefficient ack without request", cycle);
        errors++;
      end else begin
        $fdisplay(log_file, "C %0d %0d %0d %0d %0d %0d", coefficient_op.index, coefficient_issue, cycle,
                  coefficient_op.write, coefficient_op.address, (coefficient_op.write != 0) ? 0 : int'($signed(coef_rdata)));
      end
      coefficient_busy = 1'b0;
      coefficient_rest = 1'b1;
      coef_req         = 1'b0;
    end
    if (history_ack) begin
      if (!history_busy) begin
        $fdisplay(log_file, "ERROR %0d history ack without request", cycle);
        errors++;
      end else begin
        $fdisplay(log_file, "H %0d %0d %0d %0d %0d", history_op.index, history_issue, cycle,
                  history_op.slot, history_rdata);
      end
      history_busy = 1'b0;
      history_rest = 1'b1;
      history_req  = 1'b0;
    end

    if (finished) begin
      if (coefficient_busy || history_busy || coefficient_queue.size() > 0 || history_queue.size() > 0) begin
        $fdisplay(log_file, "ERROR %0d host accesses still open at the end", cycle);
        errors++;
      end
      $fdisplay(log_file, "END %0d %0d", cycle, errors);
      $fclose(log_file);
      $finish;
    end
    if (cycle > TIMEOUT_CYCLES) begin
      $fdisplay(log_file, "ERROR %0d timeout", cycle);
      $fclose(log_file);
      $fatal(1, "timeout");
    end
  end

endmodule
