`timescale 1ns/1ps

package nyanza_pfb_tb_pkg;

  // REGISTER MAP
  localparam logic [15:0] ADDRESS_CTRL       = 16'h0000;
  localparam logic [15:0] ADDRESS_SHIFT_FM   = 16'h0004;
  localparam logic [15:0] ADDRESS_SHIFT_AM   = 16'h0008;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h000C;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h0014;
  localparam logic [15:0] ADDRESS_LATENCY    = 16'h0018;
  localparam logic [15:0] ADDRESS_SNAP_COUNT = 16'h001C;
  localparam logic [15:0] ADDRESS_FS_OFFSET  = 16'h0020;
  localparam logic [15:0] ADDRESS_COEF       = 16'h1000;
  localparam logic [15:0] ADDRESS_HISTORY    = 16'h2000;
  localparam logic [15:0] ADDRESS_QUALITY    = 16'h4000;

  localparam logic [31:0] CTRL_RUN  = 32'h0000_0001;
  localparam logic [31:0] CTRL_MODE = 32'h0000_0002;

  localparam logic [31:0] STATUS_CAPTURING = 32'h0000_0002;
  localparam logic [31:0] IRQ_CAPTURE      = 32'h0000_0004;

  // SCHEDULE
  localparam int BINS            = 256;
  localparam int HOP_SAMPLES     = 128;
  localparam int HISTORY_SAMPLES = 1536;
  localparam int TAPS            = 768;
  localparam int QUALITY_ENTRIES = 2048;
  localparam int HOP_MIN_CYCLES  = 704;
  localparam int SAMPLE_MIN_GAP  = 5;
  localparam int LATENCY_LIMIT   = 1100;

  // HOST BUS
  localparam logic [1:0] TRANS_IDLE   = 2'b00;
  localparam logic [1:0] TRANS_BUSY   = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam logic [2:0] SIZE_BYTE     = 3'd0;
  localparam logic [2:0] SIZE_HALFWORD = 3'd1;
  localparam logic [2:0] SIZE_WORD     = 3'd2;

  localparam logic [2:0] BURST_SINGLE = 3'd0;
  localparam logic [2:0] BURST_INCR   = 3'd1;

  typedef enum int {
    TARGET_DUT,
    TARGET_OTHER
  } host_target_t;

  typedef enum int {
    RESULT_OKAY,
    RESULT_ERROR,
    RESULT_ABORTED
  } host_result_t;

  typedef struct {
    host_target_t target;
    logic [1:0]   trans;
    logic [2:0]   burst;
    logic         write;
    logic [15:0]  address;
    logic [2:0]   size;
    logic [31:0]  write_data;
    int           other_waits;      // wait states of a transfer to another slave
  } host_request_t;

  typedef struct {
    host_result_t result;
    logic [31:0]  read_data;
    longint       taken_cycle;      // clk_core cycle at the end of the address phase
    longint       done_cycle;       // clk_core cycle at the end of the data phase
    real          taken_time;
    real          done_time;
    int           wait_states;
  } host_response_t;

  // FEED PATTERNS
  typedef enum int {
    GAPS_ALTERNATE,
    GAPS_FAST_START,
    GAPS_FAST_END
  } gap_style_t;

  // FRAMES
  typedef struct {
    int     slot;                   // case slot of the records
    int     case_frame;             // frame number in records.hex
    int     session_frame;
    longint hop_cycle;              // port cycle of the hop-completing sample
    bit     check_values;
    bit     snapshot;
    int     fs_offset;              // signed offset of the frame's band
  } frame_expectation_t;

  typedef struct {
    int prev_phase;
    int avg_env;
    int avg_dev;
    int avg_noise;
  } detector_state_t;

  // DETECTOR ARITHMETIC
  localparam int CORDIC_ANGLE [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  localparam int LOG_FRACTION [16] = '{0, 1078, 2095, 3057, 3969, 4837, 5665, 6456,
                                       7213, 7939, 8637, 9308, 9955, 10579, 11182, 11765};

  localparam int LOG_OCTAVE = 12330;

  function automatic logic [7:0] bit_reverse(input logic [7:0] value);
    logic [7:0] result;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      result[bit_index] = value[7 - bit_index];
    end
    return result;
  endfunction

  function automatic logic [31:0] coef_read_value(input logic [15:0] tap);
    return {{18{tap[13]}}, tap[13:0]};
  endfunction

  function automatic logic [31:0] history_read_value(input logic [23:0] sample);
    return {{4{sample[23]}}, sample[23:12], {4{sample[11]}}, sample[11:0]};
  endfunction

  function automatic int signed_16(input logic [15:0] value);
    return int'(signed'(value));
  endfunction

  function automatic void cordic(input int bin_i, input int bin_q, output int magnitude, output int phase);
    int x;
    int y;
    int z;
    int next_x;

    if (bin_i < 0) begin
      x = -bin_i;
      y = -bin_q;
      z = 32768;
    end else begin
      x = bin_i;
      y = bin_q;
      z = 0;
    end

    for (int iteration = 0; iteration < 12; iteration++) begin
      if (y >= 0) begin
        next_x = x + (y >>> iteration);
        y      = y - (x >>> iteration);
        z      = z + CORDIC_ANGLE[iteration];
      end else begin
        next_x = x - (y >>> iteration);
        y      = y + (x >>> iteration);
        z      = z - CORDIC_ANGLE[iteration];
      end
      x = next_x;
    end

    magnitude = x;
    phase     = z & 32'h0000_FFFF;
  endfunction

  function automatic int field_strength(input int magnitude);
    int octave;
    int fraction;
    int value;

    if (magnitude <= 0) begin
      return 0;
    end

    octave = 0;
    while ((magnitude >> (octave + 1)) != 0) begin
      octave++;
    end

    if (octave >= 4) begin
      fraction = (magnitude >> (octave - 4)) & 15;
    end else begin
      fraction = (magnitude << (4 - octave)) & 15;
    end

    value = (octave * LOG_OCTAVE + LOG_FRACTION[fraction]) >> 10;
    if (value > 255) begin
      value = 255;
    end
    return value;
  endfunction

  function automatic int band_offset(input logic [31:0] fs_offset, input logic mode);
    return mode ? int'(signed'(fs_offset[15:8])) : int'(signed'(fs_offset[7:0]));
  endfunction

  function automatic int offset_strength(input int strength, input int offset);
    if (strength + offset < 0) begin
      return 0;
    end
    if (strength + offset > 255) begin
      return 255;
    end
    return strength + offset;
  endfunction

  // Updates the state of one bin for one frame and returns its snapshot word.
  function automatic logic [15:0] detector_step(inout detector_state_t state, input int magnitude, input int phase,
                                                input int strength, input logic [11:0] shifts);
    int env;
    int dev;
    int phase_step;
    int noise;
    int dev_level;
    int noise_level;

    env = magnitude >> 1;
    dev = env - state.avg_env;
    if (dev < 0) begin
      dev = -dev;
    end

    phase_step = (phase - state.prev_phase) & 32'h0000_FFFF;
    if (phase_step >= 32768) begin
      phase_step = phase_step - 65536;
    end
    noise = (phase_step * phase_step) >> 15;

    state.avg_env    = state.avg_env + ((env - state.avg_env) >>> shifts[3:0]);
    state.avg_dev    = state.avg_dev + ((dev - state.avg_dev) >>> shifts[7:4]);
    state.avg_noise  = state.avg_noise + ((noise - state.avg_noise) >>> shifts[11:8]);
    state.prev_phase = phase;

    dev_level   = state.avg_dev >> 8;
    noise_level = state.avg_noise >> 8;
    if (dev_level > 15) begin
      dev_level = 15;
    end
    if (noise_level > 15) begin
      noise_level = 15;
    end

    return {strength[7:0], dev_level[3:0], noise_level[3:0]};
  endfunction

endpackage

module nyanza_pfb_tb;

  import nyanza_pfb_tb_pkg::*;

  localparam int  CASE_SLOTS      = 2;
  localparam int  MAX_SAMPLES     = 32768;
  localparam int  MAX_RECORDS     = 65536;
  localparam real HOST_PERIOD_NS  = 10.416;
  localparam real RESET_NS        = 100.0;
  localparam int  CAPTURE_MARGIN  = 300;    // clk_core cycles from the RUN write or the last record to capture
  localparam int  HOST_WAIT_LIMIT = 2000;   // hclk cycles in one data phase
  localparam int  PASS_END        = 512;    // earliest end of a coefficient access taken in a pass, from the hop

  // PORTS
  logic        clk_core;
  logic        rst_core_n;
  logic        in_valid;
  logic [11:0] in_i;
  logic [11:0] in_q;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic        out_valid;
  logic [47:0] out_record;
  logic [7:0]  scan_out;
  logic        hclk;
  logic        hresetn;
  logic        ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic        ahb_hmastlock;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;

  nyanza_pfb dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .in_valid      (in_valid),
    .in_i          (in_i),
    .in_q          (in_q),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .out_valid     (out_valid),
    .out_record    (out_record),
    .scan_out      (scan_out),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  // CLOCKS
  real    core_period_ns;
  longint core_cycle;
  longint host_cycle;

  // start times of the recent cycles of each clock
  localparam int EDGE_RING = 8192;
  real core_edge_time [EDGE_RING];
  real host_edge_time [EDGE_RING];

  always @(posedge clk_core) begin
    core_edge_time[int'((core_cycle + 1) % EDGE_RING)] = $realtime;
    core_cycle <= core_cycle + 1;
  end

  always @(posedge hclk) begin
    host_edge_time[int'((host_cycle + 1) % EDGE_RING)] = $realtime;
    host_cycle <= host_cycle + 1;
  end

  // VERDICT
  int failures;

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL %s (at %0.3f ns, clk_core cycle %0d)", message, $realtime, core_cycle);
    if (failures >= 10) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  // CASE FILES
  string       case_name     [CASE_SLOTS];
  logic [15:0] case_coef     [CASE_SLOTS][TAPS];
  logic [23:0] case_input    [CASE_SLOTS][MAX_SAMPLES];
  logic [47:0] case_records  [CASE_SLOTS][MAX_RECORDS];
  logic [16:0] case_quality  [CASE_SLOTS][QUALITY_ENTRIES];
  logic [31:0] case_ctrl     [CASE_SLOTS];
  logic [31:0] case_shift_fm [CASE_SLOTS];
  logic [31:0] case_shift_am [CASE_SLOTS];
  int          case_samples  [CASE_SLOTS];
  int          case_frames   [CASE_SLOTS];
  logic [31:0] case_offset   [CASE_SLOTS][MAX_RECORDS / BINS];
  bit          case_offset_listed [CASE_SLOTS];   // records.hex holds fs with the offset added
  int          tone_bin;

  // A set top bit marks a line that the file did not fill.
  logic [16:0] coef_file     [TAPS];
  logic [24:0] input_file    [MAX_SAMPLES];
  logic [48:0] records_file  [MAX_RECORDS];
  logic [20:0] quality_file  [QUALITY_ENTRIES];
  logic [32:0] settings_file [5];
  logic [8:0]  tone_file     [2];
  logic [32:0] offset_file   [MAX_RECORDS / BINS + 1];

  function automatic bit load_case(input int slot, input string name);
    string folder;
    int    hops;

    folder = {"tests/cases/", name, "/"};
    case_name[slot] = name;

    // settings
    foreach (settings_file[line]) begin
      settings_file[line] = {1'b1, 32'd0};
    end
    $readmemh({folder, "settings.hex"}, settings_file);
    foreach (settings_file[line]) begin
      if (settings_file[line][32]) begin
        fail($sformatf("%ssettings.hex is missing or has fewer than five lines", folder));
        return 1'b0;
      end
    end
    case_ctrl[slot]     = settings_file[0][31:0];
    case_shift_fm[slot] = settings_file[1][31:0];
    case_shift_am[slot] = settings_file[2][31:0];
    case_samples[slot]  = int'(settings_file[3][31:0]);
    case_frames[slot]   = int'(settings_file[4][31:0]);

    if (case_samples[slot] < HISTORY_SAMPLES || case_samples[slot] > MAX_SAMPLES) begin
      fail($sformatf("%s has %0d samples, outside 1536 to %0d", name, case_samples[slot], MAX_SAMPLES));
      return 1'b0;
    end
    hops = (case_samples[slot] - HISTORY_SAMPLES) / HOP_SAMPLES + 1;
    if (case_frames[slot] != hops || case_frames[slot] * BINS > MAX_RECORDS) begin
      fail($sformatf("%s: %0d samples make %0d frames, settings.hex says %0d", name, case_samples[slot], hops,
                     case_frames[slot]));
      return 1'b0;
    end

    // coefficients
    foreach (coef_file[line]) begin
      coef_file[line] = {1'b1, 16'd0};
    end
    $readmemh({folder, "coef.hex"}, coef_file);
    foreach (coef_file[line]) begin
      if (coef_file[line][16]) begin
        fail($sformatf("%scoef.hex is missing or short at line %0d", folder, line));
        return 1'b0;
      end
      case_coef[slot][line] = coef_file[line][15:0];
    end

    // input
    foreach (input_file[line]) begin
      input_file[line] = {1'b1, 24'd0};
    end
    $readmemh({folder, "input.hex"}, input_file);
    for (int line = 0; line < MAX_SAMPLES; line++) begin
      if (input_file[line][24] != (line >= case_samples[slot])) begin
        fail($sformatf("%sinput.hex does not hold exactly %0d samples", folder, case_samples[slot]));
        return 1'b0;
      end
      case_input[slot][line] = input_file[line][23:0];
    end

    // records
    foreach (records_file[line]) begin
      records_file[line] = {1'b1, 48'd0};
    end
    $readmemh({folder, "records.hex"}, records_file);
    for (int line = 0; line < MAX_RECORDS; line++) begin
      if (records_file[line][48] != (line >= case_frames[slot] * BINS)) begin
        fail($sformatf("%srecords.hex does not hold exactly %0d records", folder, case_frames[slot] * BINS));
        return 1'b0;
      end
      case_records[slot][line] = records_file[line][47:0];
    end

    // quality
    foreach (quality_file[line]) begin
      quality_file[line] = {1'b1, 20'd0};
    end
    $readmemh({folder, "quality.hex"}, quality_file);
    foreach (quality_file[line]) begin
      if (quality_file[line][20] || quality_file[line][19:17] != 3'd0) begin
        fail($sformatf("%squality.hex is missing or malformed at line %0d", folder, line));
        return 1'b0;
      end
      case_quality[slot][line] = quality_file[line][16:0];
    end

    $display("case %s: %0d samples, %0d frames, CTRL %08h, SHIFT_FM %08h, SHIFT_AM %08h", name, case_samples[slot],
             case_frames[slot], case_ctrl[slot], case_shift_fm[slot], case_shift_am[slot]);
    return 1'b1;
  endfunction

  function automatic bit load_tone_bin(input string name);
    tone_file[0] = 9'h100;
    tone_file[1] = 9'h100;
    $readmemh({"tests/cases/", name, "/expect_bin.hex"}, tone_file);
    if (tone_file[0][8] || !tone_file[1][8]) begin
      fail($sformatf("tests/cases/%s/expect_bin.hex must hold exactly one bin", name));
      return 1'b0;
    end
    tone_bin = int'(tone_file[0][7:0]);
    return 1'b1;
  endfunction

  function automatic bit load_offsets(input int slot, input string name);
    foreach (offset_file[line]) begin
      offset_file[line] = {1'b1, 32'd0};
    end
    $readmemh({"tests/cases/", name, "/offset.hex"}, offset_file);
    foreach (offset_file[line]) begin
      if (offset_file[line][32] != (line >= case_frames[slot])) begin
        fail($sformatf("tests/cases/%s/offset.hex does not hold exactly %0d frames", name, case_frames[slot]));
        return 1'b0;
      end
      if (line < case_frames[slot]) begin
        case_offset[slot][line] = offset_file[line][31:0];
      end
    end
    case_offset_listed[slot] = 1'b1;
    return 1'b1;
  endfunction

  // CAPTURE STATUS
  // STATUS.CAPTURING must read 0 in an access that lands by capture_off_until or from
  // capture_off_from, and 1 from capture_on_from to before capture_on_until (clk_core cycles)
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  longint capture_off_until;
  longint capture_off_from;
  longint capture_on_from;
  longint capture_on_until;
  bit     bus_run;            // RUN as the last completed CTRL write left it

  // STATUS reads of a capture probe
  bit          poll_record;
  longint      poll_taken [$];
  longint      poll_done  [$];
  bit          poll_value [$];

  // REGISTER SHADOWS
  logic [31:0] setting_ctrl;
  logic [31:0] setting_shift_fm;
  logic [31:0] setting_shift_am;
  logic [31:0] setting_fs_offset;
  logic [31:0] setting_irq_enable;
  longint      irq_quiet_from;     // hclk cycle from which irq must be low while IRQ_ENABLE is 0
  bit          overrun_sticky;
  logic [15:0] coef_loaded [TAPS];

  function automatic void register_written(input logic [15:0] address, input logic [31:0] data);
    case (address)
      ADDRESS_CTRL:       setting_ctrl     = data & 32'h0000_00F3;
      ADDRESS_SHIFT_FM:   setting_shift_fm = data & 32'h0000_0FFF;
      ADDRESS_SHIFT_AM:   setting_shift_am = data & 32'h0000_0FFF;
      ADDRESS_FS_OFFSET:  setting_fs_offset = data & 32'h0000_FFFF;
      ADDRESS_IRQ_ENABLE: begin
        setting_irq_enable = data & 32'h0000_0007;
        irq_quiet_from     = host_cycle + 16;
      end
      ADDRESS_STATUS: begin
        if (data[0]) begin
          overrun_sticky = 1'b0;
        end
      end
      default: begin
        if (address >= ADDRESS_COEF && address < ADDRESS_COEF + 4 * TAPS) begin
          coef_loaded[(address - ADDRESS_COEF) / 4] = {{2{data[13]}}, data[13:0]};
        end
      end
    endcase
  endfunction

  // HOST BUS MASTER
  // Inputs change on the falling edge of hclk and outputs are read there, so every
  // value seen is the one the next rising edge samples.
  typedef enum int {
    OWNER_NONE,
    OWNER_DUT,
    OWNER_OTHER
  } bus_owner_t;

  host_request_t  host_queue       [$];
  int             host_queue_id    [$];
  host_response_t host_done        [int];
  int             host_next_id;
  event           host_address_event;
  int             host_address_id;
  real            host_address_time;

  bus_owner_t     bus_owner;
  logic           other_ready;
  bit             address_pending;
  bit             address_taken;
  int             address_id;
  host_request_t  address_request;
  int             data_id;
  host_request_t  data_request;
  longint         data_taken_cycle;
  real            data_taken_time;
  int             data_waits;
  int             other_waits_left;
  bit             error_first;
  bit             publish_pending;
  int             publish_id;
  host_response_t publish_response;
  bit             junk_in_reset;     // drive a write to SHIFT_FM while hresetn is low
  real            core_reset_fall;   // time of the last fall of rst_core_n

  assign ahb_hready = (bus_owner == OWNER_DUT) ? ahb_hreadyout : (bus_owner == OWNER_OTHER) ? other_ready : 1'b1;

  function automatic void host_abort(input int id);
    host_response_t response;
    response.result      = RESULT_ABORTED;
    response.read_data   = 32'd0;
    response.taken_cycle = data_taken_cycle;
    response.done_cycle  = core_cycle;
    response.taken_time  = data_taken_time;
    response.done_time   = $realtime;
    response.wait_states = data_waits;
    host_done[id] = response;
  endfunction

  function automatic void drive_bus_idle();
    ahb_hsel      = 1'b0;
    ahb_htrans    = TRANS_IDLE;
    ahb_haddr     = 16'($urandom);
    ahb_hwrite    = 1'($urandom);
    ahb_hsize     = 3'($urandom);
    ahb_hburst    = BURST_SINGLE;
    ahb_hprot     = 4'($urandom);
    ahb_hmastlock = 1'b0;
  endfunction

  function automatic void drive_bus_address(input host_request_t request);
    // irq may follow a new IRQ_ENABLE before the write completes
    if (request.target == TARGET_DUT && request.write && request.address == ADDRESS_IRQ_ENABLE) begin
      irq_quiet_from = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    ahb_hsel      = (request.target == TARGET_DUT);
    ahb_htrans    = request.trans;
    ahb_haddr     = request.address;
    ahb_hwrite    = request.write;
    ahb_hsize     = request.size;
    ahb_hburst    = request.burst;
    ahb_hprot     = 4'($urandom);
    ahb_hmastlock = 1'b0;
  endfunction

  always @(negedge hclk) begin
    if (publish_pending) begin
      host_done[publish_id] = publish_response;
      publish_pending       = 1'b0;
    end

    if (!hresetn) begin
      if (bus_owner != OWNER_NONE) begin
        host_abort(data_id);
        if (bus_owner == OWNER_DUT && data_request.write && data_request.address == ADDRESS_CTRL) begin
          capture_unknown();
        end
      end
      if (address_pending) begin
        host_abort(address_id);
      end
      bus_owner       = OWNER_NONE;
      address_pending = 1'b0;
      address_taken   = 1'b0;
      other_ready     = 1'b1;
      error_first     = 1'b0;
      drive_bus_idle();
      ahb_hwdata = $urandom;
      if (junk_in_reset) begin
        ahb_hsel   = 1'b1;
        ahb_htrans = TRANS_NONSEQ;
        ahb_haddr  = ADDRESS_SHIFT_FM;
        ahb_hwrite = 1'b1;
        ahb_hsize  = SIZE_WORD;
        ahb_hwdata = 32'h0000_0ABC;
      end
    end else begin
      // data phase starts
      if (address_taken) begin
        address_taken    = 1'b0;
        address_pending  = 1'b0;
        data_id          = address_id;
        data_request     = address_request;
        bus_owner        = (address_request.target == TARGET_DUT) ? OWNER_DUT : OWNER_OTHER;
        data_waits       = 0;
        error_first      = 1'b0;
        data_taken_cycle = core_cycle;
        data_taken_time  = $realtime - HOST_PERIOD_NS / 2.0;
        other_waits_left = address_request.other_waits;
        ahb_hwdata       = $urandom;
        if (data_request.write) begin
          ahb_hwdata = data_request.write_data;
        end
      end else if (!(bus_owner != OWNER_NONE && data_request.write)) begin
        ahb_hwdata = $urandom;
      end

      // data phase ends at the next edge when ready
      case (bus_owner)
        OWNER_DUT: begin
          if (ahb_hreadyout) begin
            if (ahb_hresp != error_first) begin
              fail($sformatf("ERROR response of %04h is not two cycles long", data_request.address));
            end
            // ERROR from three hclk cycles into the core reset
            if (!ahb_hresp && !rst_core_n &&
                $realtime + HOST_PERIOD_NS / 2.0 > core_reset_fall + 3.0 * HOST_PERIOD_NS) begin
              fail($sformatf("%s of %04h ends OKAY %0.1f ns into the core reset", access_name(data_request.write),
                             data_request.address, $realtime + HOST_PERIOD_NS / 2.0 - core_reset_fall));
            end
            if (!ahb_hresp && data_request.trans[1]) begin
              capture_transfer_done(data_request, ahb_hrdata, data_taken_cycle, core_cycle);
            end
            publish_response.result      = ahb_hresp ? RESULT_ERROR : RESULT_OKAY;
            publish_response.read_data   = ahb_hrdata;
            publish_response.taken_cycle = data_taken_cycle;
            publish_response.done_cycle  = core_cycle;
            publish_response.taken_time  = data_taken_time;
            publish_response.done_time   = $realtime + HOST_PERIOD_NS / 2.0;
            publish_response.wait_states = data_waits;
            publish_pending              = 1'b1;
            publish_id                   = data_id;
            bus_owner                    = OWNER_NONE;
          end else begin
            if (ahb_hresp) begin
              if (error_first) begin
                fail($sformatf("ERROR response of %04h holds ahb_hreadyout low twice", data_request.address));
              end
              error_first = 1'b1;
            end else if (error_first) begin
              fail($sformatf("ERROR response of %04h withdrawn", data_request.address));
            end
            data_waits++;
            if (data_waits > HOST_WAIT_LIMIT) begin
              fail($sformatf("data phase of %04h not done after %0d hclk cycles", data_request.address, data_waits));
              $finish;
            end
          end
        end
        OWNER_OTHER: begin
          if (other_waits_left > 0) begin
            other_waits_left--;
            other_ready = 1'b0;
          end else begin
            other_ready                  = 1'b1;
            publish_response.result      = RESULT_OKAY;
            publish_response.read_data   = 32'd0;
            publish_response.taken_cycle = data_taken_cycle;
            publish_response.done_cycle  = core_cycle;
            publish_response.taken_time  = data_taken_time;
            publish_response.done_time   = $realtime + HOST_PERIOD_NS / 2.0;
            publish_response.wait_states = data_waits;
            publish_pending              = 1'b1;
            publish_id                   = data_id;
            bus_owner                    = OWNER_NONE;
          end
        end
        default: begin
        end
      endcase

      // next address phase
      if (bus_owner == OWNER_NONE) begin
        if (!address_pending && host_queue.size() != 0) begin
          address_request   = host_queue.pop_front();
          address_id        = host_queue_id.pop_front();
          address_pending   = 1'b1;
          drive_bus_address(address_request);
          host_address_id   = address_id;
          host_address_time = $realtime;
          ->host_address_event;
        end else if (!address_pending) begin
          drive_bus_idle();
        end
        address_taken = address_pending;
      end else if (!address_pending && host_queue.size() != 0) begin
        // pipelined address, held while ahb_hready is low
        address_request   = host_queue.pop_front();
        address_id        = host_queue_id.pop_front();
        address_pending   = 1'b1;
        drive_bus_address(address_request);
        host_address_id   = address_id;
        host_address_time = $realtime;
        ->host_address_event;
      end
    end
  end

  function automatic string access_name(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic host_request_t host_transfer(input logic write, input logic [15:0] address,
                                                 input logic [31:0] data);
    host_request_t request;
    request.target      = TARGET_DUT;
    request.trans       = TRANS_NONSEQ;
    request.burst       = BURST_SINGLE;
    request.write       = write;
    request.address     = address;
    request.size        = SIZE_WORD;
    request.write_data  = data;
    request.other_waits = 0;
    return request;
  endfunction

  function automatic int host_issue(input host_request_t request);
    int id;
    id = host_next_id;
    host_next_id++;
    host_queue.push_back(request);
    host_queue_id.push_back(id);
    return id;
  endfunction

  task automatic host_wait(input int id, output host_response_t response);
    int cycles;
    cycles = 0;
    while (!host_done.exists(id)) begin
      @(negedge hclk);
      cycles++;
      if (cycles > 20000) begin
        fail("host transfer never completed");
        $finish;
      end
    end
    response = host_done[id];
    host_done.delete(id);
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    host_response_t response;
    host_wait(host_issue(host_transfer(1'b1, address, data)), response);
    if (response.result != RESULT_OKAY) begin
      fail($sformatf("write of %08h to %04h ended %s", data, address, response.result.name()));
      irq_quiet_from = host_cycle + 16;
    end else begin
      register_written(address, data);
    end
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    host_response_t response;
    host_wait(host_issue(host_transfer(1'b0, address, 32'd0)), response);
    data = response.read_data;
    if (response.result != RESULT_OKAY) begin
      fail($sformatf("read of %04h ended %s", address, response.result.name()));
    end
  endtask

  task automatic host_check(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    host_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s at %04h reads %08h, expected %08h", what, address, data, expected));
    end
  endtask

  task automatic host_expect_error(input logic write, input logic [15:0] address, input logic [2:0] size);
    host_request_t  request;
    host_response_t response;
    request      = host_transfer(write, address, 32'hFFFF_FFFF);
    request.size = size;
    host_wait(host_issue(request), response);
    if (response.result != RESULT_ERROR) begin
      fail($sformatf("%s of %04h with size %0d ended %s, expected ERROR", access_name(write), address, size,
                     response.result.name()));
    end
  endtask

  // SAMPLE HISTORY
  logic [23:0] history_now    [HISTORY_SAMPLES];
  logic [23:0] history_before [HISTORY_SAMPLES];
  int          history_state  [HISTORY_SAMPLES];   // 0 unknown, 1 newest known, 2 newest and previous known
  longint      history_cycle  [HISTORY_SAMPLES];
  bit          history_loose  [HISTORY_SAMPLES];   // a core reset may have cut its write

  function automatic void check_history_read(input int slot, input logic [31:0] data, input longint taken);
    bit recent;
    if (history_state[slot] == 0) begin
      return;
    end
    if (data == history_read_value(history_now[slot])) begin
      return;
    end
    recent = history_cycle[slot] + 8 >= taken;
    if (recent || history_loose[slot]) begin
      if (history_state[slot] == 1 || data == history_read_value(history_before[slot])) begin
        return;
      end
    end
    fail($sformatf("HISTORY[%0d] reads %08h, expected %08h", slot, data, history_read_value(history_now[slot])));
  endfunction

  // SESSION MODEL
  int                 session_slot;
  bit                 session_capturing;
  int                 session_frames;
  int                 session_snapshots;
  int                 session_snapshots_done;
  int                 session_snap_countdown;    // 0 when the next frame to start is a snapshot frame
  longint             capture_check_cycle;       // capture has started by this clk_core cycle
  int                 session_hops;
  int                 session_samples;
  longint             session_last_start;
  real                session_first_hop_time;
  longint             session_frame_hop [$];     // hop cycle of every frame started
  longint             session_overrun_hop [$];   // hop cycle of every skipped hop
  bit                 reference_check;           // compare the bench arithmetic with the case files

  detector_state_t    model_state [BINS];
  bit                 model_valid;
  logic [15:0]        quality_now     [QUALITY_ENTRIES];
  logic [15:0]        quality_before  [QUALITY_ENTRIES];
  bit                 quality_known   [QUALITY_ENTRIES];
  bit                 quality_old     [QUALITY_ENTRIES];   // quality_before is known
  bit                 quality_session [QUALITY_ENTRIES];
  longint             snapshot_from   [8];
  longint             snapshot_until  [8];

  frame_expectation_t expected_frames [$];

  function automatic int frame_deadline();
    return ((latency_register > LATENCY_LIMIT) ? latency_register : LATENCY_LIMIT) + 16;
  endfunction

  function automatic void session_begin(input int slot);
    session_slot           = slot;
    session_capturing      = 1'b1;
    session_frames         = 0;
    session_snapshots      = 0;
    session_snapshots_done = 0;
    session_snap_countdown = 0;
    session_hops           = 0;
    session_samples        = 0;
    session_last_start     = 0;
    spacing_valid          = 1'b0;
    session_frame_hop.delete();
    session_overrun_hop.delete();
    model_valid = 1'b1;
    foreach (model_state[bin]) begin
      model_state[bin].prev_phase = 0;
      model_state[bin].avg_env    = 0;
      model_state[bin].avg_dev    = 0;
      model_state[bin].avg_noise  = 0;
    end
    foreach (quality_session[index]) begin
      quality_session[index] = 1'b0;
    end
    foreach (snapshot_from[slot_number]) begin
      snapshot_from[slot_number]  = 0;
      snapshot_until[slot_number] = 0;
    end
  endfunction

  function automatic void model_frame(inout frame_expectation_t frame);
    detector_state_t state;
    logic [11:0]     shifts;
    logic [47:0]     record;
    logic [15:0]     snapshot;
    int              magnitude;
    int              phase;
    int              strength;
    int              bin;
    int              index;
    int              slot_number;
    int              listed;

    shifts         = setting_ctrl[1] ? setting_shift_am[11:0] : setting_shift_fm[11:0];
    // A new SNAP_PERIOD is loaded only at a snapshot frame
    frame.snapshot = session_snap_countdown == 0;
    if (frame.snapshot) begin
      session_snap_countdown = int'(setting_ctrl[7:4]);
    end else begin
      session_snap_countdown--;
    end
    if (!frame.check_values) begin
      model_valid = 1'b0;
      return;
    end

    slot_number = session_snapshots % 8;
    for (int position = 0; position < BINS; position++) begin
      record = case_records[frame.slot][frame.case_frame * BINS + position];
      bin    = int'(record[47:40]);
      cordic(signed_16(record[15:0]), signed_16(record[31:16]), magnitude, phase);
      strength = offset_strength(field_strength(magnitude), frame.fs_offset);
      listed   = int'(record[39:32]);
      if (!case_offset_listed[frame.slot]) begin
        listed = offset_strength(listed, frame.fs_offset);
      end
      if (reference_check && strength != listed) begin
        fail($sformatf("case %s frame %0d bin %0d: field strength %0d in records.hex, %0d by the arithmetic",
                       case_name[frame.slot], frame.case_frame, bin, record[39:32], strength));
      end
      state    = model_state[bin];
      snapshot = detector_step(state, magnitude, phase, strength, shifts);
      model_state[bin] = state;
      if (frame.snapshot) begin
        index                  = bin * 8 + slot_number;
        quality_before[index]  = quality_now[index];
        quality_old[index]     = quality_known[index];
        quality_now[index]     = snapshot;
        quality_known[index]   = 1'b1;
        quality_session[index] = 1'b1;
      end
    end

    if (frame.snapshot) begin
      snapshot_from[slot_number]  = frame.hop_cycle;
      snapshot_until[slot_number] = frame.hop_cycle + frame_deadline() + 16;
      session_snapshots++;
    end
  endfunction

  function automatic void check_quality_read(input int index, input logic [31:0] data, input longint taken,
                                             input longint done);
    int slot_number;
    bit writing;
    slot_number = index % 8;
    if (!quality_known[index] || data == {16'd0, quality_now[index]}) begin
      return;
    end
    writing = done >= snapshot_from[slot_number] && taken <= snapshot_until[slot_number];
    if (writing && (!quality_old[index] || data == {16'd0, quality_before[index]})) begin
      return;
    end
    fail($sformatf("QUALITY[%0d][%0d] reads %08h, expected %04h", index / 8, slot_number, data, quality_now[index]));
  endfunction

  function automatic void hop_fed(input int sample);
    frame_expectation_t frame;

    session_hops++;
    if (sample < HISTORY_SAMPLES - 1) begin
      return;
    end
    if (session_frames > 0 && core_cycle - session_last_start < HOP_MIN_CYCLES) begin
      session_overrun_hop.push_back(core_cycle);
      overrun_sticky = 1'b1;
      return;
    end

    frame.slot          = session_slot;
    frame.case_frame    = (sample - (HISTORY_SAMPLES - 1)) / HOP_SAMPLES;
    frame.session_frame = session_frames;
    frame.hop_cycle     = core_cycle;
    frame.check_values  = frame.case_frame < case_frames[session_slot];
    frame.fs_offset     = band_offset(setting_fs_offset, setting_ctrl[1]);
    model_frame(frame);
    expected_frames.push_back(frame);
    if (session_frames == 0) begin
      session_first_hop_time = $realtime;
    end
    session_frame_hop.push_back(core_cycle);
    session_last_start = core_cycle;
    session_frames++;
  endfunction

  function automatic void sample_fed(input int slot, input int sample);
    int history_slot;
    if (!session_capturing) begin
      return;
    end
    session_samples++;
    history_slot = sample % HISTORY_SAMPLES;
    history_before[history_slot] = history_now[history_slot];
    history_now[history_slot]    = case_input[slot][sample];
    history_state[history_slot]  = (history_state[history_slot] == 0) ? 1 : 2;
    history_cycle[history_slot]  = core_cycle;
    history_loose[history_slot]  = 1'b0;
    if (sample % HOP_SAMPLES == HOP_SAMPLES - 1) begin
      hop_fed(sample);
    end
  endfunction

  // WEST PORT
  int feed_gaps [MAX_SAMPLES];      // cycles from the previous sample
  bit feed_stop;
  bit feed_busy;

  function automatic void drive_no_sample();
    in_valid = 1'b0;
    in_i     = 12'($urandom);
    in_q     = 12'($urandom);
  endfunction

  function automatic void plan_hop(input int hop, input int spacing, input gap_style_t style);
    int first;
    int extra;
    first = hop * HOP_SAMPLES;
    extra = spacing - HOP_SAMPLES * SAMPLE_MIN_GAP;
    for (int index = 0; index < HOP_SAMPLES; index++) begin
      feed_gaps[first + index] = SAMPLE_MIN_GAP;
    end
    case (style)
      GAPS_ALTERNATE: begin
        for (int index = 1; index < HOP_SAMPLES && extra > 0; index += 2) begin
          feed_gaps[first + index]++;
          extra--;
        end
        feed_gaps[first + HOP_SAMPLES - 1] += extra;
      end
      GAPS_FAST_START: feed_gaps[first + HOP_SAMPLES - 1] += extra;
      GAPS_FAST_END:   feed_gaps[first] += extra;
      default: ;
    endcase
  endfunction

  // FM pace with gaps of 5 and 6 cycles in turn
  function automatic void plan_fm_pace(input int samples, input int fast_fill_hops);
    for (int hop = 0; hop * HOP_SAMPLES < samples; hop++) begin
      plan_hop(hop, (hop < fast_fill_hops) ? HOP_SAMPLES * SAMPLE_MIN_GAP : HOP_MIN_CYCLES, GAPS_ALTERNATE);
    end
  endfunction

  task automatic feed(input int slot, input int first, input int last);
    feed_busy = 1'b1;
    for (int sample = first; sample <= last && !feed_stop; sample++) begin
      for (int gap = 1; gap < feed_gaps[sample] && !feed_stop; gap++) begin
        @(negedge clk_core);
        drive_no_sample();
      end
      @(negedge clk_core);
      in_valid = 1'b1;
      in_i     = case_input[slot][sample][11:0];
      in_q     = case_input[slot][sample][23:12];
      sample_fed(slot, sample);
    end
    @(negedge clk_core);
    drive_no_sample();
    feed_busy = 1'b0;
  endtask

  // EAST PORT
  bit          monitor_enable;
  int          latency_register;
  logic [47:0] frame_records [BINS];
  int          record_index;
  longint      record_last_cycle;
  int          latency_min;
  int          latency_max;
  int          spacing_max;
  longint      frame_last_cycle;
  bit          spacing_valid;
  int          frames_since_core_reset;
  int          frames_done;
  bit          tone_check;

  function automatic void check_tone(input frame_expectation_t frame);
    longint power;
    longint best_power;
    int     best_bin;
    int     best_strength;
    int     tone_strength;
    bit     unique_peak;

    best_power  = -1;
    best_bin    = -1;
    unique_peak = 1'b1;
    for (int position = 0; position < BINS; position++) begin
      power = longint'(signed_16(frame_records[position][15:0])) * signed_16(frame_records[position][15:0])
            + longint'(signed_16(frame_records[position][31:16])) * signed_16(frame_records[position][31:16]);
      if (power > best_power) begin
        best_power  = power;
        best_bin    = int'(frame_records[position][47:40]);
        unique_peak = 1'b1;
      end else if (power == best_power) begin
        unique_peak = 1'b0;
      end
    end
    if (!unique_peak) begin
      fail($sformatf("tone frame %0d has two bins of the largest power %0d", frame.case_frame, best_power));
    end
    if (best_bin != tone_bin) begin
      fail($sformatf("tone frame %0d peaks in bin %0d, expected bin %0d", frame.case_frame, best_bin, tone_bin));
    end

    best_strength = 0;
    tone_strength = 0;
    for (int position = 0; position < BINS; position++) begin
      if (int'(frame_records[position][39:32]) > best_strength) begin
        best_strength = int'(frame_records[position][39:32]);
      end
      if (int'(frame_records[position][47:40]) == tone_bin) begin
        tone_strength = int'(frame_records[position][39:32]);
      end
    end
    if (tone_strength != best_strength) begin
      fail($sformatf("tone frame %0d: field strength %0d in bin %0d, %0d elsewhere", frame.case_frame, tone_strength,
                     tone_bin, best_strength));
    end
  endfunction

  function automatic void frame_finished(input frame_expectation_t frame);
    int latency;
    int spacing;

    latency = int'(core_cycle - frame.hop_cycle);
    if (latency != latency_register) begin
      fail($sformatf("frame %0d: last record %0d cycles after its hop sample, LATENCY is %0d", frame.case_frame,
                     latency, latency_register));
    end
    if (frames_done == 0 || latency < latency_min) begin
      latency_min = latency;
    end
    if (frames_done == 0 || latency > latency_max) begin
      latency_max = latency;
    end
    if (spacing_valid) begin
      spacing = int'(core_cycle - frame_last_cycle);
      if (spacing > spacing_max) begin
        spacing_max = spacing;
      end
    end
    spacing_valid    = 1'b1;
    frame_last_cycle = core_cycle;
    if (frame.snapshot) begin
      session_snapshots_done++;
    end
    if (tone_check) begin
      check_tone(frame);
    end
    frames_done++;
    frames_since_core_reset++;
  endfunction

  function automatic void record_arrived(input logic [47:0] record);
    frame_expectation_t frame;
    logic [47:0]        expected;

    if (expected_frames.size() == 0) begin
      fail($sformatf("record %012h with no frame due", record));
      return;
    end
    frame = expected_frames[0];
    if (record_index > 0 && core_cycle != record_last_cycle + 2) begin
      fail($sformatf("frame %0d: record %0d came %0d cycles after the previous one", frame.case_frame, record_index,
                     core_cycle - record_last_cycle));
    end
    if (record[47:40] != bit_reverse(8'(record_index))) begin
      fail($sformatf("frame %0d: record %0d carries bin %0d, expected %0d", frame.case_frame, record_index,
                     record[47:40], bit_reverse(8'(record_index))));
    end
    if (frame.check_values) begin
      expected = case_records[frame.slot][frame.case_frame * BINS + record_index];
      if (!case_offset_listed[frame.slot]) begin
        expected[39:32] = 8'(offset_strength(int'(expected[39:32]), frame.fs_offset));
      end
      if (record != expected) begin
        fail($sformatf("case %s frame %0d bin %0d: record %012h, expected %012h", case_name[frame.slot],
                       frame.case_frame, record[47:40], record, expected));
      end
    end
    frame_records[record_index] = record;
    record_last_cycle = core_cycle;
    record_index++;
    if (record_index == BINS) begin
      void'(expected_frames.pop_front());
      record_index = 0;
      frame_finished(frame);
    end
  endfunction

  always @(negedge clk_core) begin
    if (monitor_enable) begin
      if (!rst_core_n) begin
        if (out_valid) begin
          fail("out_valid high during the core reset");
        end
      end else if (out_valid) begin
        record_arrived(out_record);
      end
      if (expected_frames.size() != 0 && core_cycle > expected_frames[0].hop_cycle + frame_deadline()) begin
        fail($sformatf("frame %0d incomplete: %0d records by %0d cycles after its hop sample",
                       expected_frames[0].case_frame, record_index, frame_deadline()));
        void'(expected_frames.pop_front());
        record_index = 0;
      end
    end
  end

  // INTERRUPT
  always @(negedge hclk) begin
    if (monitor_enable && hresetn && setting_irq_enable[2:0] == 3'b000 && host_cycle > irq_quiet_from && irq) begin
      fail("irq high while IRQ_ENABLE is 0");
    end
  end

  // CAPTURE STATUS TRACKING
  function automatic longint frames_due_cycle();
    longint due;
    due = record_last_cycle;
    foreach (expected_frames[index]) begin
      if (expected_frames[index].hop_cycle + latency_register > due) begin
        due = expected_frames[index].hop_cycle + latency_register;
      end
    end
    return due;
  endfunction

  function automatic void capture_unknown();
    capture_off_until = -1;
    capture_off_from  = NEVER;
    capture_on_from   = NEVER;
  endfunction

  // A session waits for the frames in flight, clears the detector state for 256 cycles and
  // captures every sample that reaches the port 300 cycles after the later of the write and
  // the last record. Clearing RUN stops capture once the write lands.
  function automatic void capture_ctrl_written(input logic run, input longint taken, input longint done);
    longint due;
    due = frames_due_cycle();
    if (run && !bus_run) begin
      capture_off_until = ((taken > due) ? taken : due) + 250;
      capture_on_from   = ((done > due) ? done : due) + 302;
      capture_on_until  = NEVER;
      capture_off_from  = NEVER;
    end else if (!run && bus_run) begin
      if (taken < capture_on_until) begin
        capture_on_until = taken;
      end
      capture_off_from = done + 1;
    end
    bus_run = run;
  endfunction

  // 0 or 1 for an access that lands between taken and done, -1 where either may be read
  function automatic int capturing_expected(input longint taken, input longint done);
    if (done <= capture_off_until || taken >= capture_off_from) begin
      return 0;
    end
    if (taken >= capture_on_from && done < capture_on_until) begin
      return 1;
    end
    return -1;
  endfunction

  function automatic void capture_transfer_done(input host_request_t request, input logic [31:0] data,
                                                input longint taken, input longint done);
    int expected;
    if (request.write && request.address == ADDRESS_CTRL) begin
      capture_ctrl_written(request.write_data[0], taken, done);
    end else if (!request.write && request.address == ADDRESS_STATUS) begin
      expected = capturing_expected(taken, done);
      if (expected >= 0 && data[1] !== expected[0]) begin
        fail($sformatf("STATUS.CAPTURING reads %0d from cycle %0d to %0d, expected %0d", data[1], taken, done,
                       expected));
      end
      if (poll_record) begin
        poll_taken.push_back(taken);
        poll_done.push_back(done);
        poll_value.push_back(data[1]);
      end
    end
  endfunction

  // RESETS
  real reset_from;     // a transfer inside this window may end with ERROR or be aborted
  real reset_until;

  function automatic void core_reset_apply();
    expected_frames.delete();
    record_index            = 0;
    session_capturing       = 1'b0;
    setting_ctrl            = 32'd0;
    setting_shift_fm        = 32'd0;
    setting_shift_am        = 32'd0;
    setting_fs_offset       = 32'd0;
    setting_irq_enable      = 32'd0;
    overrun_sticky          = 1'b0;
    frames_since_core_reset = 0;
    session_snapshots       = 0;
    session_snapshots_done  = 0;
    spacing_valid           = 1'b0;
    irq_quiet_from          = host_cycle + 16;
    bus_run                 = 1'b0;
    if (core_cycle < capture_on_until) begin
      capture_on_until = core_cycle;
    end
    capture_off_from = core_cycle;
    foreach (history_cycle[slot]) begin
      if (history_cycle[slot] + 8 >= core_cycle) begin
        history_loose[slot] = 1'b1;
      end
    end
  endfunction

  function automatic void issue_all(input host_request_t requests[$], ref int ids[$]);
    ids.delete();
    foreach (requests[index]) begin
      ids.push_back(host_issue(requests[index]));
    end
  endfunction

  // Reset kinds: 0 hresetn, 1 rst_core_n, 2 both with rst_core_n released first, 3 both with hresetn released
  // first. The requests go out in the first hclk cycle after the last release.
  task automatic reset_pulse(input int kind, input host_request_t after[$], ref int ids[$], output int early_id);
    bit host;
    bit core;
    host     = (kind != 1);
    core     = (kind != 0);
    early_id = -1;

    reset_from  = $realtime;
    reset_until = 1.0e18;
    if (core) begin
      rst_core_n      = 1'b0;
      core_reset_fall = $realtime;
      core_reset_apply();
    end
    if (host) begin
      hresetn = 1'b0;
    end

    case (kind)
      0: begin
        #(RESET_NS);
        issue_all(after, ids);
        @(posedge hclk);
        #(0.5);
        hresetn = 1'b1;
      end
      1: begin
        #(50.0);
        early_id = host_issue(host_transfer(1'b0, ADDRESS_CTRL, 32'd0));
        #(RESET_NS - 50.0);
        // the address goes onto the bus at the falling edge just before the release
        @(posedge hclk);
        #(1.0);
        issue_all(after, ids);
        @(negedge hclk);
        #(0.1);
        rst_core_n = 1'b1;
      end
      2: begin
        #(RESET_NS);
        rst_core_n = 1'b1;
        #(17.3);
        issue_all(after, ids);
        @(posedge hclk);
        #(0.5);
        hresetn = 1'b1;
      end
      default: begin
        #(RESET_NS);
        early_id = host_issue(host_transfer(1'b0, ADDRESS_CTRL, 32'd0));
        @(posedge hclk);
        #(0.5);
        hresetn = 1'b1;
        #(23.9);
        @(posedge hclk);
        #(1.0);
        issue_all(after, ids);
        @(negedge hclk);
        #(0.1);
        rst_core_n = 1'b1;
      end
    endcase
    reset_until = $realtime + 200.0;
  endtask

  // After a core reset a transfer may end with ERROR until the core is out of reset, and never after an OKAY.
  // With first_write, transfer 0 writes what transfer 1 reads back, else the reset value 0 stands.
  task automatic check_after_core_reset(input int ids[$], input logic [15:0] address[$], input logic [31:0] expected[$],
                                        input bit first_write);
    host_response_t response;
    bit             okay_seen;
    bit             write_done;
    logic [31:0]    wanted;
    okay_seen  = 1'b0;
    write_done = 1'b0;
    foreach (ids[index]) begin
      host_wait(ids[index], response);
      if (response.result == RESULT_OKAY) begin
        okay_seen = 1'b1;
        if (first_write && index == 0) begin
          write_done = 1'b1;
        end else begin
          wanted = (first_write && index == 1 && !write_done) ? 32'd0 : expected[index];
          if (response.read_data !== wanted) begin
            fail($sformatf("read of %04h after the core reset gives %08h, expected %08h", address[index],
                           response.read_data, wanted));
          end
        end
      end else if (response.result != RESULT_ERROR || okay_seen) begin
        fail($sformatf("transfer %0d to %04h after the core reset ended %s", index, address[index],
                       response.result.name()));
      end
    end
  endtask

  task automatic wait_core_ready();
    host_response_t response;
    for (int attempt = 0; attempt < 50; attempt++) begin
      host_wait(host_issue(host_transfer(1'b0, ADDRESS_LATENCY, 32'd0)), response);
      if (response.result == RESULT_OKAY) begin
        if (response.read_data != latency_register) begin
          fail($sformatf("LATENCY reads %08h after a reset, %0d before", response.read_data, latency_register));
        end
        return;
      end
    end
    fail("host gets no OKAY after the core reset");
  endtask

  task automatic check_reset_values();
    host_check(ADDRESS_CTRL, 32'd0, "CTRL after reset");
    host_check(ADDRESS_SHIFT_FM, 32'd0, "SHIFT_FM after reset");
    host_check(ADDRESS_SHIFT_AM, 32'd0, "SHIFT_AM after reset");
    host_check(ADDRESS_STATUS, 32'd0, "STATUS after reset");
    host_check(ADDRESS_IRQ_ENABLE, 32'd0, "IRQ_ENABLE after reset");
    host_check(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS after reset");
    host_check(ADDRESS_LATENCY, latency_register, "LATENCY after reset");
    host_check(ADDRESS_SNAP_COUNT, 32'd0, "SNAP_COUNT after reset");
    host_check(ADDRESS_FS_OFFSET, 32'd0, "FS_OFFSET after reset");
  endtask

  // SEQUENCES
  task automatic bring_up();
    logic [31:0] value;
    #(150.37);
    rst_core_n = 1'b1;
    #(40.0);
    @(posedge hclk);
    #(0.5);
    hresetn        = 1'b1;
    irq_quiet_from = host_cycle + 16;
    repeat (4) @(negedge clk_core);
    monitor_enable = 1'b1;
    host_read(ADDRESS_LATENCY, value);
    latency_register = int'(value[15:0]);
    if (value[31:16] != 16'd0 || value[15:0] == 16'd0) begin
      fail($sformatf("LATENCY reads %08h", value));
    end
    $display("LATENCY register %0d", latency_register);
  endtask

  task automatic load_coefficients(input int slot, input bit junk_upper);
    host_response_t response;
    logic [31:0]    data;
    int             ids[$];
    for (int tap = 0; tap < TAPS; tap++) begin
      data = {{16{case_coef[slot][tap][15]}}, case_coef[slot][tap]};
      if (junk_upper) begin
        data[31:14] = 18'($urandom);
      end
      ids.push_back(host_issue(host_transfer(1'b1, ADDRESS_COEF + 16'(4 * tap), data)));
    end
    foreach (ids[tap]) begin
      host_wait(ids[tap], response);
      if (response.result != RESULT_OKAY) begin
        fail($sformatf("coefficient write %0d ended %s", tap, response.result.name()));
      end
      coef_loaded[tap] = case_coef[slot][tap];
    end
  endtask

  task automatic wait_quiet();
    int cycles;
    cycles = 0;
    while (expected_frames.size() != 0 || feed_busy) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 200000) begin
        fail("frames or samples still pending");
        $finish;
      end
    end
  endtask

  task automatic wait_cycles_after(input longint cycle, input int count);
    while (core_cycle < cycle + count) begin
      @(negedge clk_core);
    end
  endtask

  // RUN from 0 to 1, with SNAP_COUNT read before the detector clear can end
  task automatic set_run(input logic [31:0] ctrl, output longint run_cycle);
    host_response_t response;
    int             write_id;
    int             read_id;
    write_id = host_issue(host_transfer(1'b1, ADDRESS_CTRL, ctrl | CTRL_RUN));
    read_id  = host_issue(host_transfer(1'b0, ADDRESS_SNAP_COUNT, 32'd0));
    host_wait(write_id, response);
    if (response.result != RESULT_OKAY) begin
      fail($sformatf("setting RUN ended %s", response.result.name()));
    end else begin
      register_written(ADDRESS_CTRL, ctrl | CTRL_RUN);
    end
    run_cycle = response.done_cycle + 1;
    host_wait(read_id, response);
    if (response.result != RESULT_OKAY || response.read_data != 32'(session_snapshots_done)) begin
      fail($sformatf("SNAP_COUNT reads %08h (%s) just after RUN was set, expected %0d from the last session",
                     response.read_data, response.result.name(), session_snapshots_done));
    end
    if (response.done_cycle > run_cycle + 200) begin
      fail($sformatf("SNAP_COUNT read back %0d cycles after RUN was set, too late to see the last session",
                     response.done_cycle - run_cycle));
    end
  endtask

  // Feeding may start SAMPLE_MIN_GAP cycles early, because the first sample
  // reaches the port no sooner than that after the feed starts.
  task automatic wait_capture(input longint run_cycle);
    wait_cycles_after(run_cycle, CAPTURE_MARGIN - SAMPLE_MIN_GAP);
    wait_cycles_after(record_last_cycle, CAPTURE_MARGIN - SAMPLE_MIN_GAP);
    capture_check_cycle = core_cycle + SAMPLE_MIN_GAP;
  endtask

  task automatic check_capture_count();
    wait_cycles_after(capture_check_cycle, 0);
    host_check(ADDRESS_SNAP_COUNT, 32'd0, "SNAP_COUNT once capture has started");
  endtask

  // shifts, CTRL and the wait for capture
  task automatic start_session(input int slot, input logic [31:0] ctrl, input bit write_ctrl);
    longint run_cycle;
    wait_quiet();
    host_write(ADDRESS_SHIFT_FM, case_shift_fm[slot]);
    host_write(ADDRESS_SHIFT_AM, case_shift_am[slot]);
    run_cycle = core_cycle;
    if (write_ctrl) begin
      set_run(ctrl, run_cycle);
    end
    wait_capture(run_cycle);
    session_begin(slot);
    fork
      check_capture_count();
    join_none
  endtask

  task automatic wait_frame_start(input int frame);
    int cycles;
    cycles = 0;
    while (session_frame_hop.size() <= frame) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 100000) begin
        fail($sformatf("frame %0d of the session never started", frame));
        $finish;
      end
    end
  endtask

  task automatic wait_frames_done(input int count);
    int cycles;
    cycles = 0;
    while (frames_done < count) begin
      @(negedge clk_core);
      cycles++;
      if (cycles > 100000) begin
        fail($sformatf("only %0d frames done, waiting for %0d", frames_done, count));
        $finish;
      end
    end
  endtask

  task automatic check_counts();
    logic [31:0] value;
    host_read(ADDRESS_STATUS, value);
    if (value[31:16] != 16'(frames_since_core_reset) || value[0] != overrun_sticky || value[15:2] != 14'd0) begin
      fail($sformatf("STATUS reads %08h, expected FRAME_COUNT %0d and OVERRUN %0d", value, frames_since_core_reset,
                     overrun_sticky));
    end
    host_check(ADDRESS_SNAP_COUNT, 32'(session_snapshots_done), "SNAP_COUNT");
  endtask

  // Reads every written entry, or only the newest slot of every bin.
  task automatic check_quality(input int slot, input bit from_model, input bit newest_only, input int bin_step);
    host_response_t response;
    int             ids[$];
    int             entries[$];
    int             newest;
    logic [15:0]    expected;
    bit             written;

    newest = (session_snapshots + 7) % 8;
    for (int index = 0; index < QUALITY_ENTRIES; index++) begin
      written = from_model ? quality_session[index] : case_quality[slot][index][16];
      if (written && (!newest_only || index % 8 == newest) && (index / 8) % bin_step == 0) begin
        entries.push_back(index);
        ids.push_back(host_issue(host_transfer(1'b0, ADDRESS_QUALITY + 16'(4 * index), 32'd0)));
      end
    end
    if (entries.size() == 0) begin
      fail("no quality entry to compare");
    end
    foreach (ids[number]) begin
      host_wait(ids[number], response);
      expected = from_model ? quality_now[entries[number]] : case_quality[slot][entries[number]][15:0];
      if (response.result != RESULT_OKAY || response.read_data != {16'd0, expected}) begin
        fail($sformatf("QUALITY[%0d][%0d] reads %08h (%s), expected %04h", entries[number] / 8, entries[number] % 8,
                       response.read_data, response.result.name(), expected));
      end
    end
    $display("quality: %0d entries compared", entries.size());
  endtask

  function automatic void check_model_against_file(input int slot);
    for (int index = 0; index < QUALITY_ENTRIES; index++) begin
      if (quality_session[index] != case_quality[slot][index][16] ||
          (quality_session[index] && quality_now[index] != case_quality[slot][index][15:0])) begin
        fail($sformatf("case %s bin %0d slot %0d: quality.hex %05h, the arithmetic gives %0d:%04h", case_name[slot],
                       index / 8, index % 8, case_quality[slot][index], quality_session[index], quality_now[index]));
        return;
      end
    end
  endfunction

  task automatic coefficient_access_in_pass(input int frame, input bit write, input int tap);
    host_response_t response;
    longint         hop;
    wait_frame_start(frame);
    hop = session_frame_hop[frame];
    wait_cycles_after(hop, 3);
    host_wait(host_issue(host_transfer(write, ADDRESS_COEF + 16'(4 * tap), {16'hFFFF, coef_loaded[tap]})), response);
    if (response.result != RESULT_OKAY) begin
      fail($sformatf("coefficient %s in a pass ended %s", access_name(write), response.result.name()));
    end
    if (response.done_cycle < hop + PASS_END) begin
      fail($sformatf("coefficient %s taken %0d cycles after the hop sample ended %0d cycles after it, inside the pass",
                     access_name(write), response.taken_cycle - hop, response.done_cycle - hop));
    end
    if (!write && response.read_data != coef_read_value(coef_loaded[tap])) begin
      fail($sformatf("COEF[%0d] reads %08h, expected %08h", tap, response.read_data,
                     coef_read_value(coef_loaded[tap])));
    end
  endtask

  // CAPTURE START
  // Probe samples are numbered over the whole run, so that a history word names the sample
  // that wrote it and no probe takes an older probe's word for its own.
  localparam int PROBE_SAMPLES = 512;

  bit          preroll_stop;
  bit          preroll_busy;
  int          preroll_count;
  int          preroll_serial;
  longint      preroll_cycle [PROBE_SAMPLES];   // port cycle
  logic [23:0] preroll_value [PROBE_SAMPLES];
  real         irq_watch_from;
  real         irq_first_rise;
  int          probe_number;
  int          clear_trials_before;
  int          clear_trials_met;
  int          clear_trials_after;

  always @(posedge irq) begin
    if (irq_watch_from >= 0.0 && irq_first_rise < 0.0 && $realtime > irq_watch_from) begin
      irq_first_rise = $realtime;
    end
  end

  task automatic feed_preroll(input int delay);
    logic [23:0] value;
    preroll_busy  = 1'b1;
    preroll_count = 0;
    repeat (delay) @(negedge clk_core);
    while (!preroll_stop && preroll_count < PROBE_SAMPLES) begin
      for (int gap = 1; gap < SAMPLE_MIN_GAP + preroll_count % 2; gap++) begin
        @(negedge clk_core);
        drive_no_sample();
      end
      @(negedge clk_core);
      value    = {12'(preroll_serial) ^ 12'hA5C, 12'(preroll_serial)};
      in_valid = 1'b1;
      in_i     = value[11:0];
      in_q     = value[23:12];
      preroll_cycle[preroll_count] = core_cycle;
      preroll_value[preroll_count] = value;
      preroll_count++;
      preroll_serial++;
    end
    @(negedge clk_core);
    drive_no_sample();
    preroll_busy = 1'b0;
  endtask

  // irq rises at the third, fourth or fifth hclk edge after the first capturing cycle
  // begins, 2.4 to 4.4 hclk periods after it
  function automatic bit irq_rise_fits(input longint cycle, input real rise);
    real start;
    real edge_time;
    int  edges;
    start = core_edge_time[int'(cycle % EDGE_RING)];
    edges = 0;
    for (longint number = host_cycle; number > 0 && number > host_cycle - EDGE_RING + 1; number--) begin
      edge_time = host_edge_time[int'(number % EDGE_RING)];
      if (edge_time <= start) begin
        break;
      end
      if (edge_time <= rise + 0.001) begin
        edges++;
      end
    end
    return edges >= 3 && edges <= 5 && rise - start >= 2.4 * HOST_PERIOD_NS - 0.001 &&
           rise - start <= 4.4 * HOST_PERIOD_NS + 0.001;
  endfunction

  task automatic write_ctrl(input logic [31:0] data, output longint taken, output longint done);
    host_response_t response;
    host_wait(host_issue(host_transfer(1'b1, ADDRESS_CTRL, data)), response);
    if (response.result != RESULT_OKAY) begin
      fail($sformatf("write of %08h to CTRL ended %s", data, response.result.name()));
    end
    register_written(ADDRESS_CTRL, data);
    taken = response.taken_cycle;
    done  = response.done_cycle;
  endtask

  // One session with samples offered from its RUN write on, stopped a few samples after
  // capture starts. The history tells which sample was captured first. With clear_at below 0
  // STATUS is read back to back until CAPTURING reads 1, else IRQ_STATUS bit 2 is cleared by a
  // write issued clear_at cycles after the RUN write completes.
  task automatic capture_probe(input logic [31:0] ctrl, input int clear_at, output longint start_after);
    host_response_t response;
    logic [31:0]    data;
    longint         run_taken;
    longint         run_done;
    longint         stop_taken;
    longint         stop_done;
    longint         clear_taken;
    longint         clear_done;
    longint         first_low;     // the first capturing cycle lies in first_low to first_high
    longint         first_high;
    int             first;
    int             captured;
    bit             event_bit;
    bit             fits;

    start_after = CAPTURE_MARGIN;
    host_check(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS before a session");
    irq_watch_from = $realtime;
    irq_first_rise = -1.0;
    preroll_stop   = 1'b0;
    // the first sample moves by a cycle from probe to probe
    fork
      feed_preroll(probe_number % (SAMPLE_MIN_GAP + 1));
    join_none
    probe_number++;
    poll_taken.delete();
    poll_done.delete();
    poll_value.delete();
    poll_record = (clear_at < 0);
    write_ctrl(ctrl | CTRL_RUN, run_taken, run_done);

    // capture start, seen by polling or met by a clearing write
    if (clear_at < 0) begin
      do begin
        host_read(ADDRESS_STATUS, data);
        if (core_cycle > run_done + 2 * CAPTURE_MARGIN) begin
          fail("STATUS.CAPTURING never reads 1 after RUN was set");
          break;
        end
      end while (!data[1]);
      poll_record = 1'b0;
    end else begin
      wait_cycles_after(run_done, clear_at);
      host_wait(host_issue(host_transfer(1'b1, ADDRESS_IRQ_STATUS, IRQ_CAPTURE)), response);
      if (response.result != RESULT_OKAY) begin
        fail($sformatf("clear of IRQ_STATUS bit 2 ended %s", response.result.name()));
      end
      clear_taken = response.taken_cycle;
      clear_done  = response.done_cycle;
      wait_cycles_after(run_done, CAPTURE_MARGIN + 20);
      host_read(ADDRESS_IRQ_STATUS, data);
      event_bit = data[2];
      if (irq !== event_bit) begin
        fail($sformatf("IRQ_STATUS reads %08h with bit 2 enabled, and irq is %0d", data, irq));
      end
    end

    // stop, and offer a few samples more
    write_ctrl(ctrl & ~CTRL_RUN, stop_taken, stop_done);
    host_read(ADDRESS_STATUS, data);
    if (data[1] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after RUN was cleared", data));
    end
    wait_cycles_after(stop_done, 8 * SAMPLE_MIN_GAP);
    preroll_stop = 1'b1;
    while (preroll_busy) begin
      @(negedge clk_core);
    end

    // the captured samples from the history
    host_read(ADDRESS_HISTORY, data);
    first = -1;
    for (int index = 0; index < preroll_count; index++) begin
      if (data === history_read_value(preroll_value[index])) begin
        first = index;
      end
    end
    if (first < 0) begin
      fail($sformatf("HISTORY[0] reads %08h, none of the %0d samples offered in the session", data, preroll_count));
      return;
    end
    captured = 1;
    while (first + captured < preroll_count) begin
      host_read(ADDRESS_HISTORY + 16'(4 * captured), data);
      if (data !== history_read_value(preroll_value[first + captured])) begin
        break;
      end
      captured++;
    end
    if (first + captured >= preroll_count) begin
      fail($sformatf("the %0d samples offered after RUN was cleared in cycle %0d were captured",
                     preroll_count - first, stop_done));
      return;
    end
    if (first == 0) begin
      fail($sformatf("the sample in port cycle %0d, the first after the RUN write, was captured", preroll_cycle[0]));
      return;
    end
    first_low   = preroll_cycle[first - 1] + 2;
    first_high  = preroll_cycle[first] + 1;
    start_after = first_low - run_done;
    $display("capture start: RUN set in cycles %0d to %0d, cleared in %0d to %0d", run_taken, run_done, stop_taken,
             stop_done);
    $display("capture start: first captured sample in port cycle %0d (%0d of %0d offered), %0d captured",
             preroll_cycle[first], first, preroll_count, captured);

    // start-up and stop against the sessions' bounds
    if (first_high <= run_taken + 256) begin
      fail($sformatf("sample in port cycle %0d captured within 256 cycles of the RUN write taken in cycle %0d",
                     preroll_cycle[first], run_taken));
    end
    if (preroll_cycle[first - 1] > run_done + CAPTURE_MARGIN) begin
      fail($sformatf("sample in port cycle %0d, %0d cycles after the RUN write, not captured",
                     preroll_cycle[first - 1], preroll_cycle[first - 1] - run_done));
    end
    if (preroll_cycle[first + captured - 1] > stop_done) begin
      fail($sformatf("sample in port cycle %0d captured after RUN was cleared in cycle %0d",
                     preroll_cycle[first + captured - 1], stop_done));
    end
    if (preroll_cycle[first + captured] + 1 < stop_taken) begin
      fail($sformatf("sample in port cycle %0d not captured, before RUN was cleared from cycle %0d",
                     preroll_cycle[first + captured], stop_taken));
    end

    // CAPTURING read back to back
    foreach (poll_taken[index]) begin
      if (poll_value[index] && poll_done[index] < first_low) begin
        fail($sformatf("CAPTURING reads 1 in cycles %0d to %0d, before the first capturing cycle (%0d to %0d)",
                       poll_taken[index], poll_done[index], first_low, first_high));
      end
      if (!poll_value[index] && poll_taken[index] >= first_high && poll_done[index] < stop_taken) begin
        fail($sformatf("CAPTURING reads 0 in cycles %0d to %0d, after the first capturing cycle (%0d to %0d)",
                       poll_taken[index], poll_done[index], first_low, first_high));
      end
    end

    if (clear_at < 0) begin
      host_read(ADDRESS_IRQ_STATUS, data);
      event_bit = data[2];
      if (data !== IRQ_CAPTURE) begin
        fail($sformatf("IRQ_STATUS reads %08h after a session start, expected %08h", data, IRQ_CAPTURE));
      end
      if (irq !== setting_irq_enable[2]) begin
        fail($sformatf("irq is %0d with IRQ_STATUS bit 2 set and IRQ_ENABLE %08h", irq, setting_irq_enable));
      end
    end else begin
      // A clear known to land before the event leaves bit 2 set, one known to land after it
      // leaves it clear. Where the two windows overlap either is right.
      if (clear_done < first_low) begin
        clear_trials_before++;
        if (!event_bit) begin
          fail($sformatf("IRQ_STATUS bit 2 reads 0, its clear done in cycle %0d before the first capturing cycle %0d",
                         clear_done, first_low));
        end
      end else if (clear_taken > first_high) begin
        clear_trials_after++;
        if (event_bit) begin
          fail($sformatf("IRQ_STATUS bit 2 reads 1, its clear taken in cycle %0d after the first capturing cycle %0d",
                         clear_taken, first_high));
        end
      end else begin
        clear_trials_met++;
      end
      $display("capture start: clear of bit 2 in cycles %0d to %0d, first capturing cycle %0d to %0d, bit 2 reads %0d",
               clear_taken, clear_done, first_low, first_high, event_bit);
    end

    // the interrupt of a capture start that stands, and its delay
    if (event_bit && setting_irq_enable[2]) begin
      fits = 1'b0;
      for (longint cycle = first_low; cycle <= first_high; cycle++) begin
        fits |= irq_rise_fits(cycle, irq_first_rise);
      end
      if (irq_first_rise < 0.0) begin
        fail("irq does not rise at the capture start with IRQ_ENABLE bit 2 set");
      end else if (!fits) begin
        fail($sformatf("irq rises %0.1f to %0.1f ns after the first capturing cycle begins (cycles %0d to %0d)",
                       irq_first_rise - core_edge_time[int'(first_high % EDGE_RING)],
                       irq_first_rise - core_edge_time[int'(first_low % EDGE_RING)], first_low, first_high));
      end else begin
        $display("capture start: irq rises %0.1f to %0.1f ns after the first capturing cycle begins",
                 irq_first_rise - core_edge_time[int'(first_high % EDGE_RING)],
                 irq_first_rise - core_edge_time[int'(first_low % EDGE_RING)]);
      end
    end

    // write-1-clear, with irq low once the read-back completes
    if (event_bit) begin
      host_write(ADDRESS_IRQ_STATUS, IRQ_CAPTURE);
      host_read(ADDRESS_IRQ_STATUS, data);
      if (data[2] !== 1'b0 || irq !== 1'b0) begin
        fail($sformatf("after clearing bit 2, IRQ_STATUS reads %08h and irq is %0d", data, irq));
      end
    end
    irq_watch_from = -1.0;
  endtask

  // session stopped in its start-up
  task automatic capture_stopped_early(input logic [31:0] ctrl);
    logic [31:0] data;
    longint      taken;
    longint      done;
    write_ctrl(ctrl | CTRL_RUN, taken, done);
    wait_cycles_after(done, 100);
    write_ctrl(ctrl & ~CTRL_RUN, taken, done);
    wait_cycles_after(done, CAPTURE_MARGIN + 50);
    host_read(ADDRESS_STATUS, data);
    host_check(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS after a session stopped in its start-up");
    if (irq !== 1'b0) begin
      fail("irq high after a session stopped in its start-up");
    end
  endtask

  // Two probes read back to back, then clearing writes stepped across the capture start
  task automatic test_capture_start(input logic [31:0] ctrl, input int first_step);
    longint start_after;
    longint ignored;
    host_write(ADDRESS_IRQ_ENABLE, IRQ_CAPTURE);
    capture_probe(ctrl, -1, start_after);
    capture_probe(ctrl, -1, ignored);
    for (int step = first_step; step <= first_step + 28; step += 2) begin
      capture_probe(ctrl, int'(start_after) + step, ignored);
    end
    $display("capture start against a clear of bit 2: %0d clears done before it, %0d met it, %0d taken after it",
             clear_trials_before, clear_trials_met, clear_trials_after);
    if (clear_trials_met == 0) begin
      fail("no clear of IRQ_STATUS bit 2 met the capture start");
    end
    capture_stopped_early(ctrl);
    host_write(ADDRESS_IRQ_ENABLE, 32'd0);
  endtask

  // first captured sample, masking, write-1-clear and a RUN write in the session
  task automatic check_capture_session();
    logic [31:0] data;
    while (session_samples < 2) begin
      @(negedge clk_core);
    end
    wait_cycles_after(core_cycle, 4);
    host_check(ADDRESS_HISTORY, history_read_value(case_input[session_slot][0]),
               "HISTORY[0], the first captured sample");
    host_read(ADDRESS_STATUS, data);
    if (data[1] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h once the first sample is captured", data));
    end

    host_check(ADDRESS_IRQ_STATUS, IRQ_CAPTURE, "IRQ_STATUS at the capture start");
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_ENABLE 0");
    end
    host_write(ADDRESS_IRQ_ENABLE, IRQ_CAPTURE);
    repeat (12) @(negedge hclk);
    if (irq !== 1'b1) begin
      fail("irq low with IRQ_STATUS bit 2 set and enabled");
    end
    host_write(ADDRESS_IRQ_ENABLE, 32'h0000_0003);
    repeat (16) @(negedge hclk);
    if (irq !== 1'b0) begin
      fail("irq high with IRQ_STATUS 4 and IRQ_ENABLE 3");
    end
    host_write(ADDRESS_IRQ_ENABLE, IRQ_CAPTURE);
    host_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFB);
    host_check(ADDRESS_IRQ_STATUS, IRQ_CAPTURE, "IRQ_STATUS after a write of 1 to every other bit");
    if (irq !== 1'b1) begin
      fail("irq low with IRQ_STATUS bit 2 set and enabled");
    end
    host_write(ADDRESS_IRQ_STATUS, IRQ_CAPTURE);
    host_read(ADDRESS_IRQ_STATUS, data);
    if (data[2] !== 1'b0 || irq !== 1'b0) begin
      fail($sformatf("after clearing bit 2, IRQ_STATUS reads %08h and irq is %0d", data, irq));
    end

    host_write(ADDRESS_CTRL, setting_ctrl | CTRL_RUN);
    wait_cycles_after(core_cycle, CAPTURE_MARGIN + 50);
    host_check(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS after RUN was written again in the session");
    if (irq !== 1'b0) begin
      fail("irq high after RUN was written again in the session");
    end
  endtask

  // one event in the session, and CAPTURING 0 once RUN is cleared
  task automatic stop_capture_session();
    logic [31:0] data;
    host_read(ADDRESS_IRQ_STATUS, data);
    if (data[2] !== 1'b0) begin
      fail($sformatf("IRQ_STATUS reads %08h, a second capture start in the session", data));
    end
    host_write(ADDRESS_CTRL, setting_ctrl & ~CTRL_RUN);
    session_capturing = 1'b0;
    host_read(ADDRESS_STATUS, data);
    if (data[1] !== 1'b0) begin
      fail($sformatf("STATUS reads %08h after RUN was cleared", data));
    end
    host_read(ADDRESS_IRQ_STATUS, data);
    if (data[2] !== 1'b0) begin
      fail($sformatf("IRQ_STATUS reads %08h after RUN was cleared", data));
    end
    host_write(ADDRESS_IRQ_ENABLE, 32'd0);
  endtask

  // capture start event, cleared once seen
  task automatic check_capture_event(input bit expected, input string what);
    logic [31:0] data;
    host_read(ADDRESS_IRQ_STATUS, data);
    if (data[2] !== expected) begin
      fail($sformatf("IRQ_STATUS reads %08h %s, expected bit 2 %0d", data, what, expected));
    end
    if (data[2]) begin
      host_write(ADDRESS_IRQ_STATUS, IRQ_CAPTURE);
    end
  endtask

  // TESTS
  task automatic test_case(input string name, input bit quality_full, input bit with_reference,
                           input bit capture_tests);
    if (!load_case(0, name)) begin
      return;
    end
    if (name == "tone") begin
      if (!load_tone_bin(name)) begin
        return;
      end
      tone_check = 1'b1;
    end
    reference_check = with_reference;
    bring_up();
    // the clearing writes of the AM run fall between those of the FM run
    if (capture_tests) begin
      test_capture_start(case_ctrl[0], case_ctrl[0][1] ? -21 : -22);
    end
    load_coefficients(0, 1'b0);
    start_session(0, case_ctrl[0], 1'b1);
    plan_fm_pace(case_samples[0], 0);
    if (capture_tests) begin
      fork
        feed(0, 0, case_samples[0] - 1);
      join_none
      check_capture_session();
    end else begin
      feed(0, 0, case_samples[0] - 1);
    end
    wait_quiet();
    if (frames_done != case_frames[0]) begin
      fail($sformatf("%0d frames done, expected %0d", frames_done, case_frames[0]));
    end
    if (with_reference) begin
      check_model_against_file(0);
    end
    if (capture_tests) begin
      stop_capture_session();
    end
    check_counts();
    check_quality(0, 1'b0, !quality_full, 1);
  endtask

  task automatic test_workload();
    if (!load_case(0, "workload")) begin
      return;
    end
    bring_up();
    load_coefficients(0, 1'b0);
    start_session(0, case_ctrl[0], 1'b1);
    plan_fm_pace(case_samples[0], 0);
    feed(0, 0, case_samples[0] - 1);
    wait_quiet();
    if (frames_done != case_frames[0] || frames_done < 2) begin
      fail($sformatf("%0d frames done, expected %0d and at least two", frames_done, case_frames[0]));
      return;
    end
    check_counts();
    $display("FIGURE cycles_per_frame %0d", spacing_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("FIGURE sustained_from_ns %0.1f", session_first_hop_time);
    $display("FIGURE sustained_until_ns %0.1f", $realtime);
  endtask

  // Hops are 704 cycles or more apart at either parity, with samples at the 5-cycle minimum where the hop allows.
  task automatic test_hops();
    int         spacings[$] = '{704, 705, 767, 704, 706, 766, 704, 1000, 707, 768, 704, 720, 705, 704};
    gap_style_t styles[$]   = '{GAPS_FAST_START, GAPS_FAST_START, GAPS_FAST_END, GAPS_FAST_END, GAPS_ALTERNATE,
                                GAPS_FAST_START, GAPS_ALTERNATE, GAPS_FAST_END, GAPS_FAST_END, GAPS_FAST_START,
                                GAPS_FAST_START, GAPS_ALTERNATE, GAPS_FAST_END, GAPS_FAST_START};
    int         hops;
    if (!load_case(0, "phases")) begin
      return;
    end
    bring_up();
    load_coefficients(0, 1'b0);
    start_session(0, case_ctrl[0], 1'b1);
    hops = (case_samples[0] + HOP_SAMPLES - 1) / HOP_SAMPLES;
    for (int hop = 0; hop < hops; hop++) begin
      if (hop < HISTORY_SAMPLES / HOP_SAMPLES) begin
        plan_hop(hop, HOP_SAMPLES * SAMPLE_MIN_GAP, GAPS_FAST_START);
      end else begin
        plan_hop(hop, spacings[(hop - HISTORY_SAMPLES / HOP_SAMPLES) % spacings.size()],
                 styles[(hop - HISTORY_SAMPLES / HOP_SAMPLES) % styles.size()]);
      end
    end
    feed(0, 0, case_samples[0] - 1);
    wait_quiet();
    if (frames_done != case_frames[0]) begin
      fail($sformatf("%0d frames done, expected %0d", frames_done, case_frames[0]));
    end
    check_counts();
    check_quality(0, 1'b0, 1'b0, 1);
  endtask

  // Sweep of a reset over every clk_core cycle of a register access that crosses to the core.
  task automatic trial_register(input int kind, input int offset, input bit read_victim);
    host_request_t  after[$];
    logic [15:0]    addresses[$];
    logic [31:0]    expected[$];
    int             ids[$];
    int             victim;
    int             early_id;
    host_response_t response;
    logic [31:0]    before_value;
    logic [31:0]    new_value;
    logic [31:0]    marker;

    before_value = 32'(12'(offset * 37 + kind * 5 + 1));
    new_value    = 32'(12'(~before_value[11:0]));
    marker       = 32'(12'(offset * 91 + kind * 7 + 2));
    host_write(ADDRESS_SHIFT_AM, before_value);

    victim = host_issue(host_transfer(!read_victim, ADDRESS_SHIFT_AM, new_value));
    do begin
      @(host_address_event);
    end while (host_address_id != victim);
    #(0.25 + offset * core_period_ns);

    after.push_back(host_transfer(1'b1, ADDRESS_SHIFT_FM, marker));
    after.push_back(host_transfer(1'b0, ADDRESS_SHIFT_FM, 32'd0));
    after.push_back(host_transfer(1'b0, ADDRESS_SHIFT_AM, 32'd0));
    addresses = '{ADDRESS_SHIFT_FM, ADDRESS_SHIFT_FM, ADDRESS_SHIFT_AM};
    reset_pulse(kind, after, ids, early_id);

    host_wait(victim, response);
    if ((kind == 0 && response.result == RESULT_ERROR) || (kind == 1 && response.result == RESULT_ABORTED)) begin
      fail($sformatf("reset kind %0d at offset %0d: interrupted %s ended %s", kind, offset, access_name(!read_victim),
                     response.result.name()));
    end

    // an OKAY read was done before the reset and returns the old value
    if (read_victim && response.result == RESULT_OKAY && response.read_data != before_value) begin
      fail($sformatf("reset kind %0d at offset %0d: interrupted read of SHIFT_AM gives %08h, expected %08h", kind,
                     offset, response.read_data, before_value));
    end
    if (early_id >= 0) begin
      host_wait(early_id, response);
      if (response.result != RESULT_ERROR && response.taken_time < reset_until - 200.0) begin
        fail($sformatf("reset kind %0d: read taken in the core reset ended %s", kind, response.result.name()));
      end
    end

    if (kind == 0) begin
      host_wait(ids[0], response);
      if (response.result != RESULT_OKAY) begin
        fail($sformatf("write in the first cycle after hresetn ended %s (offset %0d)", response.result.name(), offset));
      end
      host_wait(ids[1], response);
      if (response.result != RESULT_OKAY || response.read_data != marker) begin
        fail($sformatf("read in the first cycles after hresetn gives %08h (%s), expected %08h (offset %0d)",
                       response.read_data, response.result.name(), marker, offset));
      end
      host_wait(ids[2], response);
      if (response.result != RESULT_OKAY ||
          (response.read_data != before_value && response.read_data != new_value)) begin
        fail($sformatf("SHIFT_AM after hresetn at offset %0d reads %08h (%s), expected %08h or %08h", offset,
                       response.read_data, response.result.name(), before_value, new_value));
      end
      register_written(ADDRESS_SHIFT_FM, marker);
      setting_shift_am = response.read_data;
    end else begin
      expected = '{32'd0, marker, 32'd0};
      check_after_core_reset(ids, addresses, expected, 1'b1);
      wait_core_ready();
      host_write(ADDRESS_SHIFT_FM, marker ^ 32'h0000_0555);
      host_check(ADDRESS_SHIFT_FM, marker ^ 32'h0000_0555, "SHIFT_FM after a reset");
      host_check(ADDRESS_SHIFT_AM, 32'd0, "SHIFT_AM after a core reset");
    end
  endtask

  // An hresetn pulse while a coefficient access waits for the FIR pass of a frame.
  task automatic trial_coefficient_wait(input int frame, input int offset, input bit write,
                                        input logic [15:0] scratch_address);
    host_request_t  after[$];
    int             ids[$];
    int             victim;
    int             early_id;
    int             tap;
    host_response_t response;
    longint         hop;
    logic [31:0]    marker;
    bit             coef_first;

    wait_frame_start(frame);
    hop = session_frame_hop[frame];
    wait_cycles_after(hop, 3);
    tap    = (frame * 97 + offset * 13) % TAPS;
    marker = 32'(12'(frame * 29 + offset + 3));
    victim = host_issue(host_transfer(write, ADDRESS_COEF + 16'(4 * tap), {16'h0000, coef_loaded[tap]}));
    do begin
      @(host_address_event);
    end while (host_address_id != victim);
    #(0.25 + offset * core_period_ns);

    // A read cut early in its wait is followed by a coefficient read, which a stale
    // acknowledge of the cut read would answer.
    coef_first = !write && offset < 8;
    if (coef_first) begin
      after.push_back(host_transfer(1'b0, ADDRESS_COEF + 16'(4 * ((tap + 1) % TAPS)), 32'd0));
    end
    after.push_back(host_transfer(1'b1, scratch_address, marker));
    after.push_back(host_transfer(1'b0, scratch_address, 32'd0));
    if (!coef_first) begin
      after.push_back(host_transfer(1'b0, ADDRESS_COEF + 16'(4 * ((tap + 1) % TAPS)), 32'd0));
    end
    reset_pulse(0, after, ids, early_id);
    if (coef_first) begin
      ids.push_back(ids.pop_front());
    end

    host_wait(victim, response);
    if (response.result == RESULT_ERROR || (response.result == RESULT_OKAY && !write &&
                                            response.read_data != coef_read_value(coef_loaded[tap]))) begin
      fail($sformatf("coefficient %s cut by hresetn at offset %0d ended %s with %08h", access_name(write),
                     offset, response.result.name(), response.read_data));
    end
    host_wait(ids[0], response);
    if (response.result != RESULT_OKAY) begin
      fail($sformatf("write in the first cycles after hresetn ended %s", response.result.name()));
    end else begin
      register_written(scratch_address, marker);
    end
    host_wait(ids[1], response);
    if (response.result != RESULT_OKAY || response.read_data != marker) begin
      fail($sformatf("read after hresetn in a coefficient wait gives %08h (%s), expected %08h", response.read_data,
                     response.result.name(), marker));
    end
    host_wait(ids[2], response);
    if (response.result != RESULT_OKAY || response.read_data != coef_read_value(coef_loaded[(tap + 1) % TAPS])) begin
      fail($sformatf("COEF[%0d] after hresetn reads %08h (%s), expected %08h", (tap + 1) % TAPS, response.read_data,
                     response.result.name(), coef_read_value(coef_loaded[(tap + 1) % TAPS])));
    end
    if (response.taken_cycle < hop + PASS_END - 8 && response.done_cycle < hop + PASS_END) begin
      fail($sformatf("coefficient read taken %0d cycles after the hop ended inside the pass",
                     response.taken_cycle - hop));
    end
  endtask

  bit traffic_stop;
  bit traffic_busy;

  task automatic history_traffic(input int count);
    host_response_t response;
    int             slot;
    traffic_busy = 1'b1;
    for (int number = 0; number < count && !traffic_stop; number++) begin
      slot = $urandom % HISTORY_SAMPLES;
      host_wait(host_issue(host_transfer(1'b0, ADDRESS_HISTORY + 16'(4 * slot), 32'd0)), response);
      if (response.result == RESULT_OKAY) begin
        check_history_read(slot, response.read_data, response.taken_cycle);
      end else if (response.done_time < reset_from || response.taken_time > reset_until) begin
        fail($sformatf("HISTORY[%0d] read ended %s outside a reset", slot, response.result.name()));
      end
    end
    traffic_busy = 1'b0;
  endtask

  task automatic choose_case(input int slot, input string candidates[$], input int frames, output bit found);
    found = 1'b0;
    foreach (candidates[index]) begin
      if (!found && load_case(slot, candidates[index])) begin
        found = case_frames[slot] >= frames;
      end
    end
  endtask

  // A reset of one kind while a coefficient read waits for the pass of a session frame.
  task automatic reset_in_coefficient_wait(input int kind, input int frame, input int offset,
                                           input logic [31:0] marker);
    host_request_t  after[$];
    logic [15:0]    addresses[$];
    logic [31:0]    expected[$];
    int             ids[$];
    int             victim;
    int             early_id;
    host_response_t response;

    wait_frame_start(frame);
    wait_cycles_after(session_frame_hop[frame], 3);
    victim = host_issue(host_transfer(1'b0, ADDRESS_COEF + 16'd8, 32'd0));
    do begin
      @(host_address_event);
    end while (host_address_id != victim);
    #(0.25 + offset * core_period_ns);

    after.push_back(host_transfer(1'b1, ADDRESS_SHIFT_FM, marker));
    after.push_back(host_transfer(1'b0, ADDRESS_SHIFT_FM, 32'd0));
    after.push_back(host_transfer(1'b0, ADDRESS_STATUS, 32'd0));
    after.push_back(host_transfer(1'b0, ADDRESS_IRQ_STATUS, 32'd0));
    after.push_back(host_transfer(1'b0, ADDRESS_IRQ_ENABLE, 32'd0));
    addresses = '{ADDRESS_SHIFT_FM, ADDRESS_SHIFT_FM, ADDRESS_STATUS, ADDRESS_IRQ_STATUS, ADDRESS_IRQ_ENABLE};
    expected  = '{32'd0, marker, 32'd0, 32'd0, 32'd0};
    reset_pulse(kind, after, ids, early_id);
    host_wait(victim, response);
    if (kind == 1 && response.result != RESULT_ERROR) begin
      fail($sformatf("coefficient read waiting at the core reset ended %s", response.result.name()));
    end
    if (response.result == RESULT_OKAY && response.read_data != coef_read_value(coef_loaded[2])) begin
      fail($sformatf("coefficient read cut by a reset gives %08h", response.read_data));
    end
    if (early_id >= 0) begin
      host_wait(early_id, response);
      if (response.result != RESULT_ERROR) begin
        fail($sformatf("read taken while the core is in reset ended %s", response.result.name()));
      end
    end
    check_after_core_reset(ids, addresses, expected, 1'b1);
    feed_stop    = 1'b1;
    traffic_stop = 1'b1;
    wait_core_ready();
    host_write(ADDRESS_SHIFT_FM, 32'd0);
    check_reset_values();
    wait_quiet();
    while (traffic_busy) begin
      @(negedge hclk);
    end
    feed_stop    = 1'b0;
    traffic_stop = 1'b0;
  endtask

  // hresetn alone in mid-session keeps the capture bits, read in the first hclk cycle after it
  task automatic capture_across_host_reset();
    host_request_t  after[$];
    int             ids[$];
    int             early_id;
    host_response_t response;
    logic [31:0]    wanted[$];
    logic [31:0]    mask[$];

    after.push_back(host_transfer(1'b0, ADDRESS_STATUS, 32'd0));
    after.push_back(host_transfer(1'b0, ADDRESS_IRQ_STATUS, 32'd0));
    after.push_back(host_transfer(1'b0, ADDRESS_IRQ_ENABLE, 32'd0));
    wanted = '{STATUS_CAPTURING, IRQ_CAPTURE, IRQ_CAPTURE};
    mask   = '{STATUS_CAPTURING, IRQ_CAPTURE, 32'hFFFF_FFFF};
    reset_pulse(0, after, ids, early_id);
    foreach (ids[number]) begin
      host_wait(ids[number], response);
      if (response.result != RESULT_OKAY || (response.read_data & mask[number]) !== wanted[number]) begin
        fail($sformatf("read of %04h in the first cycle after hresetn gives %08h (%s), expected %08h in %08h",
                       after[number].address, response.read_data, response.result.name(), wanted[number],
                       mask[number]));
      end
    end
    repeat (12) @(negedge hclk);
    if (irq !== 1'b1) begin
      fail("irq low after hresetn with IRQ_STATUS bit 2 set and enabled");
    end
  endtask

  task automatic test_resets();
    string          candidates[$] = '{"workload", "phases", "fm"};
    bit             found;
    int             victim;
    int             duration;
    int             offsets[$];
    int             frame;
    int             wait_length;
    int             frames_used;
    logic [15:0]    scratch;
    host_response_t response;
    longint         hop;

    choose_case(0, candidates, 6, found);
    if (!found) begin
      fail("the reset run needs a case of six frames or more");
      return;
    end
    frames_used = (case_frames[0] < 19) ? case_frames[0] : 19;
    scratch     = case_ctrl[0][1] ? ADDRESS_SHIFT_FM : ADDRESS_SHIFT_AM;
    bring_up();

    // register write crossing the clocks
    host_wait(host_issue(host_transfer(1'b1, ADDRESS_SHIFT_AM, 32'h0000_0123)), response);
    duration = int'(response.done_cycle - response.taken_cycle) + 3;
    $display("register write: %0d clk_core cycles in the data phase", duration - 3);
    for (int kind = 0; kind < 4; kind++) begin
      for (int offset = 0; offset <= duration; offset += (kind < 2) ? 1 : 2) begin
        trial_register(kind, offset, 1'b0);
      end
    end
    for (int offset = 0; offset <= duration; offset++) begin
      trial_register(1, offset, 1'b1);
    end

    // a transfer driven during hresetn is not taken
    host_write(ADDRESS_SHIFT_FM, 32'h0000_0321);
    junk_in_reset = 1'b1;
    hresetn       = 1'b0;
    #(RESET_NS);
    @(posedge hclk);
    #(0.5);
    junk_in_reset = 1'b0;
    hresetn       = 1'b1;
    host_check(ADDRESS_SHIFT_FM, 32'h0000_0321, "SHIFT_FM after a write driven during hresetn");

    // hresetn while coefficient accesses wait for the pass, the session running on
    load_coefficients(0, 1'b0);
    host_write(ADDRESS_IRQ_ENABLE, IRQ_CAPTURE);
    start_session(0, case_ctrl[0], 1'b1);
    plan_fm_pace(case_samples[0], HISTORY_SAMPLES / HOP_SAMPLES);
    fork
      feed(0, 0, HISTORY_SAMPLES - 1 + (frames_used - 1) * HOP_SAMPLES);
    join_none

    wait_frame_start(0);
    hop = session_frame_hop[0];
    wait_cycles_after(hop, 3);
    victim = host_issue(host_transfer(1'b0, ADDRESS_COEF, 32'd0));
    host_wait(victim, response);
    wait_length = int'(response.done_cycle - response.taken_cycle);
    $display("coefficient read in a pass: %0d clk_core cycles in the data phase", wait_length);
    capture_across_host_reset();
    for (int step = 0; step < 8; step++) begin
      offsets.push_back(step);
      offsets.push_back(wait_length - 1 - step);
    end
    offsets.push_back(wait_length / 2);
    for (frame = 1; frame < frames_used - 1 && frame - 1 < offsets.size(); frame++) begin
      trial_coefficient_wait(frame, offsets[frame - 1], frame % 3 == 2, scratch);
    end
    $display("hresetn in coefficient waits: %0d of %0d offsets", frame - 1, offsets.size());

    // the core reset alone while records leave and a coefficient read waits
    reset_in_coefficient_wait(1, frame, 200, 32'h0000_0456);

    // both resets at the end of a coefficient wait, the host reading the history
    host_write(ADDRESS_IRQ_ENABLE, IRQ_CAPTURE);
    start_session(0, case_ctrl[0], 1'b1);
    plan_fm_pace(case_samples[0], HISTORY_SAMPLES / HOP_SAMPLES);
    fork
      feed(0, 0, case_samples[0] - 1);
      history_traffic(100000);
    join_none
    reset_in_coefficient_wait(3, 0, wait_length - 2, 32'h0000_0789);

    // a new session after the core resets, coefficients kept
    start_session(0, case_ctrl[0], 1'b1);
    check_capture_event(1'b1, "at the capture after the core resets");
    plan_fm_pace(case_samples[0], HISTORY_SAMPLES / HOP_SAMPLES);
    frames_done = 0;
    feed(0, 0, HISTORY_SAMPLES - 1 + 2 * HOP_SAMPLES);
    wait_quiet();
    if (frames_done != 3) begin
      fail($sformatf("%0d frames after the resets, expected 3", frames_done));
    end
    check_counts();
    check_quality(0, 1'b1, 1'b1, 1);
  endtask

  // Zero taps give zero bins, so every record is its bin index alone.
  function automatic void make_zero_case(input int source, input int slot);
    case_name[slot]     = "zero taps";
    case_ctrl[slot]     = case_ctrl[source];
    case_shift_fm[slot] = case_shift_fm[source];
    case_shift_am[slot] = case_shift_am[source];
    case_samples[slot]  = case_samples[source];
    case_frames[slot]   = case_frames[source];
    foreach (case_coef[slot][tap]) begin
      case_coef[slot][tap] = 16'd0;
    end
    for (int sample = 0; sample < case_samples[source]; sample++) begin
      case_input[slot][sample] = case_input[source][sample];
    end
    for (int record = 0; record < case_frames[source] * BINS; record++) begin
      case_records[slot][record] = {bit_reverse(8'(record % BINS)), 40'd0};
    end
    foreach (case_quality[slot][index]) begin
      case_quality[slot][index] = 17'd0;
    end
  endfunction

  // A stop inside a FIR pass with a reload, then a quick restart right after a hop.
  task automatic test_restart();
    int             ids[$];
    int             clear_id;
    int             set_id;
    int             stop_id;
    longint         hop;
    longint         run_cycle;
    logic [31:0]    data;
    host_response_t response;

    if (!load_case(0, "fm")) begin
      return;
    end
    make_zero_case(0, 1);
    bring_up();

    // stop inside the pass of frame 1, the zero taps written while it runs
    load_coefficients(0, 1'b0);
    start_session(0, case_ctrl[0], 1'b1);
    check_capture_event(1'b1, "at the first session's capture");
    plan_fm_pace(case_samples[0], 0);
    fork
      feed(0, 0, HISTORY_SAMPLES - 1 + 3 * HOP_SAMPLES);
    join_none
    wait_frame_start(1);
    hop = session_frame_hop[1];
    wait_cycles_after(hop, 40);
    clear_id = host_issue(host_transfer(1'b1, ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN));
    for (int tap = 0; tap < TAPS; tap++) begin
      ids.push_back(host_issue(host_transfer(1'b1, ADDRESS_COEF + 16'(4 * tap), 32'd0)));
    end
    host_wait(clear_id, response);
    session_capturing = 1'b0;
    if (response.result != RESULT_OKAY) begin
      fail($sformatf("clearing RUN ended %s", response.result.name()));
    end
    register_written(ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN);
    if (response.done_cycle >= hop + PASS_END) begin
      fail("RUN was not cleared inside the FIR pass");
    end
    foreach (ids[tap]) begin
      host_wait(ids[tap], response);
      if (response.result != RESULT_OKAY) begin
        fail($sformatf("coefficient write %0d after the stop ended %s", tap, response.result.name()));
      end
      if (tap == 0 && response.done_cycle < hop + PASS_END) begin
        fail($sformatf("coefficient write after the stop ended %0d cycles after the hop, inside the pass",
                       response.done_cycle - hop));
      end
      coef_loaded[tap] = 16'd0;
    end
    wait_quiet();
    if (frames_done != 2) begin
      fail($sformatf("%0d frames after the stop, expected 2", frames_done));
    end
    check_counts();
    check_capture_event(1'b0, "after a stop inside a pass");

    // restart on the zero taps, stop after two frames, reload the prototype
    start_session(1, case_ctrl[1], 1'b1);
    check_capture_event(1'b1, "at the capture of a restart");
    plan_fm_pace(case_samples[1], HISTORY_SAMPLES / HOP_SAMPLES);
    feed(1, 0, HISTORY_SAMPLES - 1 + HOP_SAMPLES);
    host_write(ADDRESS_CTRL, case_ctrl[1] & ~CTRL_RUN);
    session_capturing = 1'b0;
    wait_quiet();
    if (frames_done != 4) begin
      fail($sformatf("%0d frames after the restart, expected 4", frames_done));
    end
    check_counts();
    check_quality(1, 1'b1, 1'b0, 1);
    check_capture_event(1'b0, "after the restart's stop");
    load_coefficients(0, 1'b0);

    // set RUN again within 100 cycles of a hop
    start_session(0, case_ctrl[0], 1'b1);
    check_capture_event(1'b1, "at the capture before the quick restart");
    plan_fm_pace(case_samples[0], HISTORY_SAMPLES / HOP_SAMPLES);
    fork
      feed(0, 0, HISTORY_SAMPLES - 1 + HOP_SAMPLES);
    join_none
    wait_frame_start(1);
    hop = session_frame_hop[1];
    wait_cycles_after(hop, 2);
    clear_id = host_issue(host_transfer(1'b1, ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN));
    set_id   = host_issue(host_transfer(1'b1, ADDRESS_CTRL, case_ctrl[0] | CTRL_RUN));
    host_wait(clear_id, response);
    session_capturing = 1'b0;
    if (response.result != RESULT_OKAY) begin
      fail($sformatf("quick stop ended %s", response.result.name()));
    end
    host_wait(set_id, response);
    if (response.result != RESULT_OKAY) begin
      fail($sformatf("quick restart ended %s", response.result.name()));
    end
    register_written(ADDRESS_CTRL, case_ctrl[0] | CTRL_RUN);
    $display("quick restart: RUN cleared and set again %0d cycles after the hop sample", response.done_cycle - hop);
    if (response.done_cycle > hop + 100) begin
      fail($sformatf("quick restart ended %0d cycles after the hop, not within 100", response.done_cycle - hop));
    end
    // CAPTURING stays 0 while frame 1 drains
    repeat (4) begin
      host_read(ADDRESS_STATUS, data);
    end
    wait_cycles_after(hop, latency_register - 8);
    host_read(ADDRESS_STATUS, data);
    check_capture_event(1'b0, "while the quick restart waits for the frame in flight");
    wait_quiet();

    // the restarted session from cleared state
    start_session(0, case_ctrl[0], 1'b0);
    check_capture_event(1'b1, "at the capture of the quick restart");
    frames_done = 0;
    feed(0, 0, HISTORY_SAMPLES - 1 + 3 * HOP_SAMPLES);
    wait_quiet();
    if (frames_done != 4) begin
      fail($sformatf("%0d frames after the quick restart, expected 4", frames_done));
    end
    check_counts();
    check_quality(0, 1'b1, 1'b0, 2);

    // RUN cleared during the detector clear, samples offered meanwhile
    host_write(ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN);
    session_capturing = 1'b0;
    set_run(case_ctrl[0], run_cycle);
    wait_cycles_after(run_cycle, 100);
    fork
      feed(0, 0, HOP_SAMPLES - 1);
    join_none
    host_write(ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN);
    wait_quiet();
    wait_cycles_after(core_cycle, CAPTURE_MARGIN);
    host_check(ADDRESS_SNAP_COUNT, 32'(session_snapshots_done), "SNAP_COUNT after a session stopped before capture");
    host_read(ADDRESS_STATUS, data);
    check_capture_event(1'b0, "after a session stopped before capture");
    for (int slot = 0; slot < HOP_SAMPLES; slot += 9) begin
      host_wait(host_issue(host_transfer(1'b0, ADDRESS_HISTORY + 16'(4 * slot), 32'd0)), response);
      if (response.result != RESULT_OKAY) begin
        fail($sformatf("HISTORY[%0d] read ended %s", slot, response.result.name()));
      end
      check_history_read(slot, response.read_data, response.taken_cycle);
    end

    // RUN cleared, set and cleared again while the last frame drains
    start_session(0, case_ctrl[0], 1'b1);
    check_capture_event(1'b1, "at the capture before the second stop");
    frames_done = 0;
    feed(0, 0, HISTORY_SAMPLES - 1);
    hop      = session_frame_hop[0];
    clear_id = host_issue(host_transfer(1'b1, ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN));
    set_id   = host_issue(host_transfer(1'b1, ADDRESS_CTRL, case_ctrl[0] | CTRL_RUN));
    stop_id  = host_issue(host_transfer(1'b1, ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN));
    host_wait(clear_id, response);
    session_capturing = 1'b0;
    host_wait(set_id, response);
    host_wait(stop_id, response);
    if (response.result != RESULT_OKAY) begin
      fail($sformatf("second stop ended %s", response.result.name()));
    end
    register_written(ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN);
    if (response.done_cycle >= hop + latency_register) begin
      fail("RUN was not cleared again before the frame in flight left");
    end
    wait_quiet();
    if (frames_done != 1) begin
      fail($sformatf("%0d frames after the second stop, expected 1", frames_done));
    end
    check_counts();
    check_capture_event(1'b0, "after RUN was set and cleared while the last frame drained");

    // a normal session after both stops
    start_session(0, case_ctrl[0], 1'b1);
    check_capture_event(1'b1, "at the capture after both stops");
    feed(0, 0, HISTORY_SAMPLES - 1 + HOP_SAMPLES);
    wait_quiet();
    if (frames_done != 3) begin
      fail($sformatf("%0d frames after the stops, expected 3", frames_done));
    end
    check_counts();
  endtask

  task automatic test_host();
    string          candidates[$] = '{"workload", "phases", "fm"};
    bit             found;
    host_request_t  request;
    host_response_t response;
    int             ids[$];
    int             tap;
    int             slot;
    int             frame_limit;
    int             index;
    logic [31:0]    data;
    logic [31:0]    shift_fm_new;
    longint         hop;
    longint         run_cycle;
    logic [15:0]    error_reads[$];
    logic [15:0]    read_only[$];

    choose_case(0, candidates, 12, found);
    if (!found) begin
      fail("the host run needs a case of twelve frames or more");
      return;
    end
    bring_up();

    // reset values and writable bits
    check_reset_values();
    host_write(ADDRESS_SHIFT_FM, 32'hFFFF_FFFF);
    host_check(ADDRESS_SHIFT_FM, 32'h0000_0FFF, "SHIFT_FM");
    host_write(ADDRESS_SHIFT_AM, 32'hA5A5_A5A5);
    host_check(ADDRESS_SHIFT_AM, 32'h0000_05A5, "SHIFT_AM");
    host_write(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    host_check(ADDRESS_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE");
    host_write(ADDRESS_IRQ_ENABLE, 32'd0);
    host_write(ADDRESS_CTRL, 32'hFFFF_FFFE);
    host_check(ADDRESS_CTRL, 32'h0000_00F2, "CTRL");
    host_write(ADDRESS_CTRL, 32'd0);
    host_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    host_write(ADDRESS_IRQ_STATUS, 32'hFFFF_FFFF);
    host_check(ADDRESS_STATUS, 32'd0, "STATUS");
    host_check(ADDRESS_IRQ_STATUS, 32'd0, "IRQ_STATUS");
    host_write(ADDRESS_SHIFT_FM, 32'h0000_0123);

    // ERROR responses
    host_expect_error(1'b0, ADDRESS_CTRL, SIZE_BYTE);
    host_expect_error(1'b0, ADDRESS_CTRL, SIZE_HALFWORD);
    host_expect_error(1'b1, ADDRESS_SHIFT_FM, SIZE_BYTE);
    host_expect_error(1'b1, ADDRESS_SHIFT_FM + 16'd2, SIZE_HALFWORD);
    host_expect_error(1'b0, ADDRESS_COEF + 16'd2, SIZE_WORD);
    host_expect_error(1'b1, ADDRESS_SHIFT_AM + 16'd1, SIZE_WORD);
    error_reads = '{16'h0024, 16'h0FFC, 16'h1C00, 16'h1FFC, 16'h3800, 16'h3FFC, 16'h6000, 16'h8000, 16'hFFFC};
    foreach (error_reads[number]) begin
      host_expect_error(1'b0, error_reads[number], SIZE_WORD);
      host_expect_error(1'b1, error_reads[number], SIZE_WORD);
    end
    read_only = '{ADDRESS_LATENCY, ADDRESS_SNAP_COUNT, ADDRESS_HISTORY, 16'h37FC, ADDRESS_QUALITY, 16'h5FFC};
    foreach (read_only[number]) begin
      host_expect_error(1'b1, read_only[number], SIZE_WORD);
    end
    host_check(ADDRESS_SHIFT_FM, 32'h0000_0123, "SHIFT_FM after refused writes");
    host_check(ADDRESS_SHIFT_AM, 32'h0000_05A5, "SHIFT_AM after refused writes");
    host_check(ADDRESS_LATENCY, latency_register, "LATENCY after a refused write");
    host_check(ADDRESS_SNAP_COUNT, 32'd0, "SNAP_COUNT after a refused write");

    // IDLE and BUSY get a zero-wait OKAY
    request       = host_transfer(1'b1, ADDRESS_SHIFT_FM, 32'h0000_0111);
    request.trans = TRANS_IDLE;
    host_wait(host_issue(request), response);
    if (response.result != RESULT_OKAY || response.wait_states != 0) begin
      fail($sformatf("IDLE got %s after %0d wait states", response.result.name(), response.wait_states));
    end
    request.trans = TRANS_BUSY;
    host_wait(host_issue(request), response);
    if (response.result != RESULT_OKAY || response.wait_states != 0) begin
      fail($sformatf("BUSY got %s after %0d wait states", response.result.name(), response.wait_states));
    end
    host_check(ADDRESS_SHIFT_FM, 32'h0000_0123, "SHIFT_FM after IDLE and BUSY");

    // an incrementing burst, pipelined
    request       = host_transfer(1'b1, ADDRESS_SHIFT_FM, 32'h0000_0246);
    request.burst = BURST_INCR;
    ids.delete();
    ids.push_back(host_issue(request));
    request.trans      = TRANS_SEQ;
    request.address    = ADDRESS_SHIFT_AM;
    request.write_data = 32'h0000_0357;
    ids.push_back(host_issue(request));
    request         = host_transfer(1'b0, ADDRESS_SHIFT_FM, 32'd0);
    request.burst   = BURST_INCR;
    ids.push_back(host_issue(request));
    request.trans   = TRANS_SEQ;
    request.address = ADDRESS_SHIFT_AM;
    ids.push_back(host_issue(request));
    foreach (ids[number]) begin
      host_wait(ids[number], response);
      data = (number % 2 == 0) ? 32'h0000_0246 : 32'h0000_0357;
      if (response.result != RESULT_OKAY || (number >= 2 && response.read_data != data)) begin
        fail($sformatf("burst transfer %0d ended %s with %08h", number, response.result.name(), response.read_data));
      end
    end
    register_written(ADDRESS_SHIFT_FM, 32'h0000_0246);
    register_written(ADDRESS_SHIFT_AM, 32'h0000_0357);

    // an address phase held while another slave inserts wait states, the other
    // slave's address and data matching a register here
    request             = host_transfer(1'b1, ADDRESS_SHIFT_FM, 32'h0000_0BAD);
    request.target      = TARGET_OTHER;
    request.other_waits = 6;
    ids.delete();
    ids.push_back(host_issue(request));
    ids.push_back(host_issue(host_transfer(1'b1, ADDRESS_SHIFT_FM, 32'h0000_0468)));
    ids.push_back(host_issue(request));
    ids.push_back(host_issue(host_transfer(1'b0, ADDRESS_SHIFT_FM, 32'd0)));
    foreach (ids[number]) begin
      host_wait(ids[number], response);
      if (response.result != RESULT_OKAY || (number == 3 && response.read_data != 32'h0000_0468)) begin
        fail($sformatf("transfer %0d behind another slave's wait states ended %s with %08h", number,
                       response.result.name(), response.read_data));
      end
    end
    host_check(ADDRESS_SHIFT_FM, 32'h0000_0468, "SHIFT_FM after transfers to another slave");

    // coefficients with junk in the unused bits
    load_coefficients(0, 1'b1);
    for (int number = 0; number < 12; number++) begin
      tap = (number < 2) ? number * (TAPS - 1) : $urandom % TAPS;
      host_check(ADDRESS_COEF + 16'(4 * tap), coef_read_value(coef_loaded[tap]), $sformatf("COEF[%0d]", tap));
    end

    // session with mid-frame setting changes, an overrun and interrupts
    shift_fm_new = {20'd0, ~case_shift_fm[0][11:0]};
    host_write(ADDRESS_SHIFT_FM, case_shift_fm[0]);
    host_write(ADDRESS_SHIFT_AM, {20'd0, case_shift_fm[0][11:0] ^ 12'h5A3});
    host_write(ADDRESS_IRQ_ENABLE, 32'd0);
    set_run(32'd0, run_cycle);
    wait_capture(run_cycle);
    session_begin(0);

    frame_limit = 11;
    plan_fm_pace(case_samples[0], 0);
    plan_hop(HISTORY_SAMPLES / HOP_SAMPLES + 5, HOP_MIN_CYCLES - 1, GAPS_ALTERNATE);
    plan_hop(HISTORY_SAMPLES / HOP_SAMPLES + 6, HOP_SAMPLES * SAMPLE_MIN_GAP, GAPS_ALTERNATE);
    fork
      feed(0, 0, HISTORY_SAMPLES - 1 + frame_limit * HOP_SAMPLES);
    join_none

    // CAPTURING is read-only
    host_write(ADDRESS_STATUS, STATUS_CAPTURING);
    host_read(ADDRESS_STATUS, data);
    if (data[1] !== 1'b1) begin
      fail($sformatf("STATUS reads %08h after a write of 1 to CAPTURING", data));
    end

    // frame-done status without enable, and capture start cleared alone
    wait_frames_done(1);
    repeat (8) @(negedge hclk);
    host_check(ADDRESS_IRQ_STATUS, 32'h0000_0006, "IRQ_STATUS after a frame");
    if (irq) begin
      fail("irq high with IRQ_ENABLE 0");
    end
    host_write(ADDRESS_IRQ_STATUS, IRQ_CAPTURE);
    host_check(ADDRESS_IRQ_STATUS, 32'h0000_0002, "IRQ_STATUS after clearing bit 2");
    check_counts();

    // shift change in frame 1 and history reads while samples arrive
    wait_frame_start(1);
    wait_cycles_after(session_frame_hop[1], 20);
    host_write(ADDRESS_SHIFT_FM, shift_fm_new);
    for (int number = 0; number < 24; number++) begin
      slot = (number < 12) ? (number * 128 + 127) % HISTORY_SAMPLES : (session_samples + number % 3) % HISTORY_SAMPLES;
      host_wait(host_issue(host_transfer(1'b0, ADDRESS_HISTORY + 16'(4 * slot), 32'd0)), response);
      if (response.result != RESULT_OKAY) begin
        fail($sformatf("HISTORY[%0d] read ended %s", slot, response.result.name()));
      end
      check_history_read(slot, response.read_data, response.taken_cycle);
    end

    // frame-done interrupt, cleared and read back
    wait_frames_done(2);
    host_write(ADDRESS_IRQ_ENABLE, 32'h0000_0002);
    repeat (12) @(negedge hclk);
    if (!irq) begin
      fail("irq low with a frame done and enabled");
    end
    host_write(ADDRESS_IRQ_STATUS, 32'h0000_0002);
    host_read(ADDRESS_IRQ_STATUS, data);
    if (data[1] || irq) begin
      fail($sformatf("after clearing, IRQ_STATUS reads %08h and irq is %0d", data, irq));
    end
    host_write(ADDRESS_IRQ_ENABLE, 32'h0000_0001);

    // AM mode and every other snapshot from frame 3, back from frame 4
    wait_frame_start(2);
    wait_cycles_after(session_frame_hop[2], 20);
    host_write(ADDRESS_CTRL, CTRL_RUN | CTRL_MODE | 32'h0000_0010);
    wait_frame_start(3);
    wait_cycles_after(session_frame_hop[3], 20);
    host_write(ADDRESS_CTRL, CTRL_RUN);
    coefficient_access_in_pass(4, 1'b0, 100);

    // overrun by a hop 703 cycles after frame 4
    while (session_overrun_hop.size() == 0) begin
      @(negedge clk_core);
      if (session_frames > 6) begin
        fail("no overrun hop");
        break;
      end
    end
    repeat (12) @(negedge hclk);
    if (!irq) begin
      fail("irq low after an overrun with its enable set");
    end
    host_read(ADDRESS_STATUS, data);
    if (!data[0]) begin
      fail($sformatf("STATUS reads %08h after an overrun", data));
    end
    host_check(ADDRESS_IRQ_STATUS, 32'h0000_0003, "IRQ_STATUS after an overrun");
    host_write(ADDRESS_STATUS, 32'h0000_0001);
    host_read(ADDRESS_STATUS, data);
    if (data[0]) begin
      fail($sformatf("STATUS.OVERRUN still set after the clear: %08h", data));
    end
    host_write(ADDRESS_IRQ_STATUS, 32'h0000_0003);
    host_read(ADDRESS_IRQ_STATUS, data);
    if (data[0] || irq) begin
      fail($sformatf("after clearing the overrun, IRQ_STATUS reads %08h and irq is %0d", data, irq));
    end
    host_write(ADDRESS_IRQ_ENABLE, 32'h0000_0000);

    // coefficient write in a pass
    coefficient_access_in_pass(6, 1'b1, 200);
    host_check(ADDRESS_COEF + 16'd800, coef_read_value(coef_loaded[200]), "COEF[200] after a write in a pass");

    // quality reads while frame 9 overwrites slot 0
    wait_frame_start(9);
    wait_cycles_after(session_frame_hop[9], latency_register - 2 * BINS - 20);
    for (int number = 0; number < 40; number++) begin
      index = int'(bit_reverse(8'(number * 7))) * 8;
      host_wait(host_issue(host_transfer(1'b0, ADDRESS_QUALITY + 16'(4 * index), 32'd0)), response);
      if (response.result != RESULT_OKAY) begin
        fail($sformatf("QUALITY read ended %s", response.result.name()));
      end
      check_quality_read(index, response.read_data, response.taken_cycle, response.done_cycle);
    end

    wait_quiet();
    if (frames_done != frame_limit) begin
      fail($sformatf("%0d frames done, expected %0d", frames_done, frame_limit));
    end
    if (!model_valid) begin
      fail("frames without reference records");
    end
    check_counts();
    check_quality(0, 1'b1, 1'b0, 4);

    // history after the stop
    host_write(ADDRESS_CTRL, 32'd0);
    session_capturing = 1'b0;
    for (int number = 0; number < 16; number++) begin
      slot = (number * 331) % HISTORY_SAMPLES;
      host_wait(host_issue(host_transfer(1'b0, ADDRESS_HISTORY + 16'(4 * slot), 32'd0)), response);
      if (response.result != RESULT_OKAY) begin
        fail($sformatf("HISTORY[%0d] read ended %s", slot, response.result.name()));
      end
      check_history_read(slot, response.read_data, response.taken_cycle);
    end
  endtask

  // FIELD-STRENGTH OFFSET
  // FS_OFFSET of each later frame is written inside the frame before it, at a point that moves from frame to frame:
  // while the records of two frames back leave, before the detector starts, and while the frame's own records leave.
  task automatic test_offset_case(input string name);
    int             points[$] = '{300, 640, 90, 470, 560, 200};
    host_response_t response;
    longint         hop;
    logic [31:0]    data;

    if (!load_case(0, name) || !load_offsets(0, name)) begin
      return;
    end
    reference_check = 1'b1;
    bring_up();
    load_coefficients(0, 1'b0);
    host_write(ADDRESS_FS_OFFSET, {16'($urandom), case_offset[0][0][15:0]});
    host_check(ADDRESS_FS_OFFSET, {16'd0, case_offset[0][0][15:0]}, "FS_OFFSET before RUN");
    start_session(0, case_ctrl[0], 1'b1);
    plan_fm_pace(case_samples[0], 0);
    fork
      feed(0, 0, case_samples[0] - 1);
    join_none

    for (int frame = 1; frame < case_frames[0]; frame++) begin
      wait_frame_start(frame - 1);
      hop = session_frame_hop[frame - 1];
      wait_cycles_after(hop, points[(frame - 1) % points.size()]);
      data = {16'($urandom), case_offset[0][frame][15:0]};
      host_wait(host_issue(host_transfer(1'b1, ADDRESS_FS_OFFSET, data)), response);
      if (response.result != RESULT_OKAY) begin
        fail($sformatf("FS_OFFSET write for frame %0d ended %s", frame, response.result.name()));
      end
      register_written(ADDRESS_FS_OFFSET, data);
      $display("FS_OFFSET %04h for frame %0d written from cycle %0d to %0d of frame %0d", data[15:0], frame,
               response.taken_cycle - hop, response.done_cycle - hop, frame - 1);
      // the shadow must hold the new value before the next hop sample is fed
      if (response.taken_cycle < hop + 3 || response.done_cycle + 16 > hop + HOP_MIN_CYCLES) begin
        fail($sformatf("FS_OFFSET write for frame %0d not inside frame %0d", frame, frame - 1));
      end
    end

    wait_quiet();
    if (frames_done != case_frames[0]) begin
      fail($sformatf("%0d frames done, expected %0d", frames_done, case_frames[0]));
    end
    check_model_against_file(0);
    check_counts();
    check_quality(0, 1'b0, 1'b0, 1);
    host_check(ADDRESS_FS_OFFSET, setting_fs_offset, "FS_OFFSET after the session");
    $display("FIGURE cycles_per_frame %0d", spacing_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
  endtask

  // A core reset that FS_OFFSET does not survive, the reads after it in the first hclk cycle after the release
  task automatic offset_reset(input int kind, input logic [31:0] before_value);
    host_request_t after[$];
    logic [15:0]   addresses[$];
    logic [31:0]   expected[$];
    int            ids[$];
    int            early_id;

    host_write(ADDRESS_FS_OFFSET, before_value);
    after.push_back(host_transfer(1'b0, ADDRESS_FS_OFFSET, 32'd0));
    after.push_back(host_transfer(1'b0, ADDRESS_FS_OFFSET, 32'd0));
    addresses = '{ADDRESS_FS_OFFSET, ADDRESS_FS_OFFSET};
    expected  = '{32'd0, 32'd0};
    reset_pulse(kind, after, ids, early_id);
    check_after_core_reset(ids, addresses, expected, 1'b0);
    wait_core_ready();
    host_check(ADDRESS_FS_OFFSET, 32'd0, $sformatf("FS_OFFSET after reset kind %0d", kind));
  endtask

  task automatic test_offset_host();
    logic [31:0]    patterns[$] = '{32'hFFFF_FFFF, 32'h5A5A_A5A5, 32'hA5A5_5A5A, 32'h0001_0080, 32'hFFFF_7F00, 32'd0};
    logic [15:0]    unused[$]   = '{16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0040, 16'h0060, 16'h00A0, 16'h0120,
                                    16'h0820, 16'h0FFC, 16'h8020, 16'hF020};
    int             mode_points[$] = '{600, 150, 450};
    host_request_t  after[$];
    logic [15:0]    addresses[$];
    logic [31:0]    expected[$];
    int             ids[$];
    int             early_id;
    host_response_t response;

    if (!load_case(0, "tone")) begin
      return;
    end
    bring_up();

    // reset value and writable bits
    check_reset_values();
    foreach (patterns[number]) begin
      host_write(ADDRESS_FS_OFFSET, patterns[number]);
      host_check(ADDRESS_FS_OFFSET, patterns[number] & 32'h0000_FFFF, "FS_OFFSET");
    end

    // neighbours keep their own values
    host_write(ADDRESS_SHIFT_AM, 32'h0000_0A5C);
    host_write(ADDRESS_FS_OFFSET, 32'h1234_C3E1);
    host_check(ADDRESS_SHIFT_AM, 32'h0000_0A5C, "SHIFT_AM beside FS_OFFSET");
    host_check(ADDRESS_CTRL, 32'd0, "CTRL beside FS_OFFSET");
    host_check(ADDRESS_LATENCY, latency_register, "LATENCY beside FS_OFFSET");
    host_check(ADDRESS_SNAP_COUNT, 32'd0, "SNAP_COUNT beside FS_OFFSET");
    host_write(ADDRESS_SHIFT_AM, 32'h0000_0000);
    host_check(ADDRESS_FS_OFFSET, 32'h0000_C3E1, "FS_OFFSET after a write to SHIFT_AM");

    // ERROR at every other unused address, and for other sizes or alignments at FS_OFFSET
    foreach (unused[number]) begin
      host_expect_error(1'b0, unused[number], SIZE_WORD);
      host_expect_error(1'b1, unused[number], SIZE_WORD);
    end
    host_expect_error(1'b1, ADDRESS_FS_OFFSET, SIZE_BYTE);
    host_expect_error(1'b1, ADDRESS_FS_OFFSET, SIZE_HALFWORD);
    host_expect_error(1'b0, ADDRESS_FS_OFFSET, SIZE_HALFWORD);
    host_expect_error(1'b1, ADDRESS_FS_OFFSET + 16'd2, SIZE_WORD);
    host_expect_error(1'b0, ADDRESS_FS_OFFSET + 16'd1, SIZE_WORD);
    host_check(ADDRESS_FS_OFFSET, 32'h0000_C3E1, "FS_OFFSET after refused writes");
    host_check(ADDRESS_SHIFT_AM, 32'd0, "SHIFT_AM after refused writes");

    // hresetn alone keeps FS_OFFSET, and a read and a write go out in the first hclk cycle after it
    after.push_back(host_transfer(1'b0, ADDRESS_FS_OFFSET, 32'd0));
    after.push_back(host_transfer(1'b1, ADDRESS_FS_OFFSET, 32'h8765_1E2D));
    after.push_back(host_transfer(1'b0, ADDRESS_FS_OFFSET, 32'd0));
    reset_pulse(0, after, ids, early_id);
    expected = '{32'h0000_C3E1, 32'd0, 32'h0000_1E2D};
    foreach (ids[number]) begin
      host_wait(ids[number], response);
      if (response.result != RESULT_OKAY || (number != 1 && response.read_data != expected[number])) begin
        fail($sformatf("FS_OFFSET transfer %0d after hresetn ended %s with %08h, expected %08h", number,
                       response.result.name(), response.read_data, expected[number]));
      end
    end
    register_written(ADDRESS_FS_OFFSET, 32'h0000_1E2D);

    // each core reset returns FS_OFFSET to 0
    offset_reset(1, 32'h0000_7F80);
    offset_reset(2, 32'h0000_0101);
    offset_reset(3, 32'h0000_FFFF);

    // a write in the first hclk cycle after the core reset, read back
    host_write(ADDRESS_FS_OFFSET, 32'h0000_5AA5);
    after.delete();
    after.push_back(host_transfer(1'b1, ADDRESS_FS_OFFSET, 32'hFFFF_3C7E));
    after.push_back(host_transfer(1'b0, ADDRESS_FS_OFFSET, 32'd0));
    after.push_back(host_transfer(1'b0, ADDRESS_SHIFT_FM, 32'd0));
    addresses = '{ADDRESS_FS_OFFSET, ADDRESS_FS_OFFSET, ADDRESS_SHIFT_FM};
    expected  = '{32'd0, 32'h0000_3C7E, 32'd0};
    reset_pulse(1, after, ids, early_id);
    check_after_core_reset(ids, addresses, expected, 1'b1);
    if (early_id >= 0) begin
      host_wait(early_id, response);
      if (response.result != RESULT_ERROR) begin
        fail($sformatf("read taken while the core is in reset ended %s", response.result.name()));
      end
    end
    wait_core_ready();
    host_write(ADDRESS_FS_OFFSET, 32'h0000_3C7E);
    host_check(ADDRESS_FS_OFFSET, 32'h0000_3C7E, "FS_OFFSET written after the core reset");

    // after a core reset the records are those of release 1.1 again
    load_coefficients(0, 1'b0);
    offset_reset(1, 32'h0000_7F7F);
    start_session(0, case_ctrl[0], 1'b1);
    plan_fm_pace(case_samples[0], HISTORY_SAMPLES / HOP_SAMPLES);
    feed(0, 0, case_samples[0] - 1);
    wait_quiet();
    if (frames_done != case_frames[0]) begin
      fail($sformatf("%0d frames after the core reset, expected %0d", frames_done, case_frames[0]));
    end
    check_counts();
    check_quality(0, 1'b0, 1'b0, 1);

    // the band follows MODE at each frame start, with MODE written inside the frame before
    host_write(ADDRESS_CTRL, case_ctrl[0] & ~CTRL_RUN);
    session_capturing = 1'b0;
    host_write(ADDRESS_FS_OFFSET, 32'h0000_CE1E);
    start_session(0, case_ctrl[0], 1'b1);
    plan_fm_pace(case_samples[0], HISTORY_SAMPLES / HOP_SAMPLES);
    fork
      feed(0, 0, case_samples[0] - 1);
    join_none
    for (int frame = 1; frame < case_frames[0]; frame++) begin
      wait_frame_start(frame - 1);
      wait_cycles_after(session_frame_hop[frame - 1], mode_points[frame - 1]);
      host_write(ADDRESS_CTRL, case_ctrl[0] ^ ((frame % 2) ? CTRL_MODE : 32'd0));
    end
    wait_quiet();
    if (frames_done != 2 * case_frames[0]) begin
      fail($sformatf("%0d frames after the MODE changes, expected %0d", frames_done, 2 * case_frames[0]));
    end
    check_counts();
    check_quality(0, 1'b1, 1'b0, 1);
  endtask

  // MAIN
  string test_name;
  real   watchdog_ns;

  initial begin
    failures                = 0;
    core_cycle              = 0;
    host_cycle              = 0;
    host_next_id            = 0;
    host_address_id         = -1;
    host_address_time       = 0.0;
    bus_owner               = OWNER_NONE;
    other_ready             = 1'b1;
    address_pending         = 1'b0;
    address_taken           = 1'b0;
    address_id              = -1;
    data_id                 = -1;
    data_taken_cycle        = 0;
    data_taken_time         = 0.0;
    data_waits              = 0;
    other_waits_left        = 0;
    error_first             = 1'b0;
    publish_pending         = 1'b0;
    publish_id              = -1;
    junk_in_reset           = 1'b0;
    core_reset_fall         = 0.0;
    capture_check_cycle     = 0;
    setting_ctrl            = 32'd0;
    setting_shift_fm        = 32'd0;
    setting_shift_am        = 32'd0;
    setting_fs_offset       = 32'd0;
    setting_irq_enable      = 32'd0;
    irq_quiet_from          = 0;
    capture_off_until       = NEVER;
    capture_off_from        = 0;
    capture_on_from         = NEVER;
    capture_on_until        = NEVER;
    bus_run                 = 1'b0;
    poll_record             = 1'b0;
    preroll_stop            = 1'b0;
    preroll_busy            = 1'b0;
    preroll_count           = 0;
    preroll_serial          = 1;
    irq_watch_from          = -1.0;
    irq_first_rise          = -1.0;
    probe_number            = 0;
    clear_trials_before     = 0;
    clear_trials_met        = 0;
    clear_trials_after      = 0;
    overrun_sticky          = 1'b0;
    session_slot            = 0;
    session_capturing       = 1'b0;
    session_frames          = 0;
    session_snapshots       = 0;
    session_snapshots_done  = 0;
    session_snap_countdown  = 0;
    session_hops            = 0;
    session_samples         = 0;
    session_last_start      = 0;
    session_first_hop_time  = 0.0;
    reference_check         = 1'b0;
    model_valid             = 1'b0;
    feed_stop               = 1'b0;
    feed_busy               = 1'b0;
    monitor_enable          = 1'b0;
    latency_register        = 0;
    record_index            = 0;
    record_last_cycle       = 0;
    latency_min             = 0;
    latency_max             = 0;
    spacing_max             = 0;
    frame_last_cycle        = 0;
    spacing_valid           = 1'b0;
    frames_since_core_reset = 0;
    frames_done             = 0;
    tone_check              = 1'b0;
    tone_bin                = -1;
    foreach (case_offset_listed[slot]) begin
      case_offset_listed[slot] = 1'b0;
    end
    reset_from              = 0.0;
    reset_until             = 0.0;
    traffic_stop            = 1'b0;
    traffic_busy            = 1'b0;
    foreach (coef_loaded[tap]) begin
      coef_loaded[tap] = 16'd0;
    end
    foreach (history_state[slot]) begin
      history_now[slot]    = 24'd0;
      history_before[slot] = 24'd0;
      history_state[slot]  = 0;
      history_cycle[slot]  = 0;
      history_loose[slot]  = 1'b0;
    end
    foreach (quality_known[index]) begin
      quality_now[index]     = 16'd0;
      quality_before[index]  = 16'd0;
      quality_known[index]   = 1'b0;
      quality_old[index]     = 1'b0;
      quality_session[index] = 1'b0;
    end
    foreach (feed_gaps[sample]) begin
      feed_gaps[sample] = SAMPLE_MIN_GAP;
    end

    // ports
    clk_core   = 1'b0;
    hclk       = 1'b0;
    rst_core_n = 1'b0;
    hresetn    = 1'b0;
    scan_en    = 1'b0;
    scan_mode  = 1'b0;
    scan_in    = 8'd0;
    ahb_hwdata = 32'd0;
    drive_no_sample();
    drive_bus_idle();

    core_period_ns = 7.102;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
    end
    $display("test %s, clk_core period %0.3f ns, hclk period %0.3f ns", test_name, core_period_ns, HOST_PERIOD_NS);

    // clocks at unrelated phases
    fork
      begin
        #(0.37);
        forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      end
      begin
        #(2.93);
        forever #(HOST_PERIOD_NS / 2.0) hclk = ~hclk;
      end
    join_none

    // watchdog
    watchdog_ns = (test_name == "resets" || test_name == "restart" || test_name == "host") ? 3.0e6 : 1.5e6;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        $finish;
      end
    join_none

    case (test_name)
      "fm":        test_case("fm", 1'b1, 1'b1, 1'b1);
      "am":        test_case("am", 1'b1, 1'b0, 1'b1);
      "fullscale": test_case("fullscale", 1'b0, 1'b0, 1'b0);
      "tone":      test_case("tone", 1'b0, 1'b0, 1'b0);
      "workload":  test_workload();
      "hops":      test_hops();
      "resets":    test_resets();
      "restart":   test_restart();
      "host":      test_host();
      "offset_fm":   test_offset_case("offset_fm");
      "offset_am":   test_offset_case("offset_am");
      "offset_host": test_offset_host();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    if (failures == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
