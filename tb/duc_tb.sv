`timescale 1ns/1ps

`ifndef DUC_TOP
`define DUC_TOP duc
`endif
`define LEVEL_NAME(top) `"top`"

module duc_tb;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        lane0_clk = 1'b0;
  logic        lane1_clk = 1'b0;
  logic        lane2_clk = 1'b0;
  logic        lane3_clk = 1'b0;
  logic        lane0_rst_n;
  logic        lane1_rst_n;
  logic        lane2_rst_n;
  logic        lane3_rst_n;
  logic [31:0] lane0_data;
  logic [31:0] lane1_data;
  logic [31:0] lane2_data;
  logic [31:0] lane3_data;
  logic        lane0_valid;
  logic        lane1_valid;
  logic        lane2_valid;
  logic        lane3_valid;
  logic [31:0] rb_data;
  logic        rb_valid;
  logic        rb_ready = 1'b1;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic [1:0]  dac_channel;
  logic        dac_valid;
  logic        dac_frame = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0000;
  logic [15:0] scan_out;

  `DUC_TOP dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane0_clk),
    .lane1_clk   (lane1_clk),
    .lane2_clk   (lane2_clk),
    .lane3_clk   (lane3_clk),
    .lane0_rst_n (lane0_rst_n),
    .lane1_rst_n (lane1_rst_n),
    .lane2_rst_n (lane2_rst_n),
    .lane3_rst_n (lane3_rst_n),
    .lane0_data  (lane0_data),
    .lane1_data  (lane1_data),
    .lane2_data  (lane2_data),
    .lane3_data  (lane3_data),
    .lane0_valid (lane0_valid),
    .lane1_valid (lane1_valid),
    .lane2_valid (lane2_valid),
    .lane3_valid (lane3_valid),
    .rb_data     (rb_data),
    .rb_valid    (rb_valid),
    .rb_ready    (rb_ready),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .dac_channel (dac_channel),
    .dac_valid   (dac_valid),
    .dac_frame   (dac_frame),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CONSTANTS
  localparam logic [31:0] MARKER = duc_coeffs_pkg::MARKER;
  localparam int TAPS = duc_coeffs_pkg::TAPS;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam real LANE_PERIOD_NS = 5.12;
  localparam int RING = 1024;
  localparam int FILTERED_DEPTH = 16384;
  localparam int CORE_FLAG_LANE_CYCLES = 16;     // lane cycles after core_rst_n rises that a lane may still drop

  localparam int REG_ID = 16'h0000;
  localparam int REG_STATUS = 16'h0001;
  localparam int REG_STICKY = 16'h0002;
  localparam int REG_ALIGN_LOSS = 16'h0008;
  localparam int REG_DROPPED = 16'h0009;
  localparam int REG_RB_DROP = 16'h000A;
  localparam int REG_HEADER_ERR = 16'h000B;
  localparam int CH_CTRL = 0;
  localparam int CH_START = 1;
  localparam int CH_STEP = 2;
  localparam int CH_MODULUS = 3;
  localparam int CH_MU_RECIP = 4;
  localparam int CH_MU_SHIFT = 5;
  localparam int CH_GAIN = 6;
  localparam int CH_LEVEL = 7;
  localparam int CH_UNDERRUN = 8;
  localparam int CH_OVERFLOW = 9;

  // ID FIELDS
  // Take the tap count from the level's name rather than the coefficient
  // package. A level built with another level's package then reads a wrong ID.
  localparam logic [8*16-1:0] LEVEL = `LEVEL_NAME(`DUC_TOP);
  localparam logic [15:0] ID_CODE = 16'h4455;
  localparam logic [3:0] ID_TAPS = LEVEL == "duc" ? 4'd4 : LEVEL == "duc_t6" ? 4'd6 : 4'd0;
  localparam logic [3:0] ID_ORDER = 4'd3;                       // cubic Farrow
  localparam logic [7:0] ID_REVISION = 8'h01;
  localparam logic [31:0] ID_VALUE = {ID_CODE, ID_TAPS, ID_ORDER, ID_REVISION};

  localparam logic [31:0] STICKY_ALIGN_LOSS = 32'h1;
  localparam logic [31:0] STICKY_RB_DROP = 32'h2;
  localparam logic [31:0] STICKY_HEADER_ERR = 32'h4;
  localparam logic [31:0] STICKY_FRAME_PHASE = 32'h8;

  localparam int CMD_WRITE = 0;
  localparam int CMD_READ = 1;
  localparam int CMD_RESERVED = 2;
  localparam int CMD_BAD_LENGTH = 3;

  localparam int CHECK_NONE = 0;
  localparam int CHECK_EXACT = 1;
  localparam int CHECK_RANGE = 2;
  localparam int CHECK_STICKY = 3;
  localparam int CHECK_MIRROR = 4;

  localparam int STATE_OFF = 0;
  localparam int STATE_WAIT = 1;
  localparam int STATE_PROD = 2;
  localparam int STATE_DRAIN = 3;

  localparam int START_LATENCY = 1500;           // core cycles from CH_START samples sent to the first live slot

  // RUN SETTINGS
  string test_name = "workload";
  int    seed = 1;
  real   core_period_ns = 0.941176;
  real   watchdog_ns = 40000.0;
  int    lane_delay [4];
  real   lane_phase_ns [4];
  bit    shared_gaps = 1'b0;
  int    packet_max = 4;
  bit    random_packet_length = 1'b0;
  int    strobe_period = 64;
  int    first_strobe_delay = 0;
  int    ready_percent = 100;
  bit    extreme_samples = 1'b0;
  bit    config_ready = 1'b0;
  int    error_count = 0;

  // ERRORS
  function automatic void fail(string message);
    error_count++;
    if (error_count <= 20)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count == 50)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  initial begin : watchdog
    wait (config_ready);
    #(watchdog_ns);
    fail("watchdog expired");
    finish_run();
  end

  // CORE CLOCK
  longint cycle = 0;

  initial begin : core_clock
    longint half_count;
    wait (config_ready);
    half_count = 0;
    forever begin
      half_count++;
      #(half_count * core_period_ns / 2.0 - $realtime);
      core_clk = ~core_clk;
      if (core_clk)
        cycle++;
    end
  end

  // LANE CLOCKS AND DRIVERS
  logic        lane_tick [4];
  logic        lane_clock_on [4];
  logic        lane_reset_out [4];
  logic [31:0] lane_data_out [4];
  logic        lane_valid_out [4];
  real         lane_next_edge [4];
  int          lane_cycle [4];
  int          lane_index [4];                   // last link word index presented
  int          lane_reset_from [4];
  int          lane_reset_to [4];
  int          lane_stop_from [4];
  int          lane_stop_to [4];
  int          lane_block_from [4];
  int          lane_block_to [4];
  int          lane_lost_index [4];
  int          lane_fake_marker [4];           // lane cycle that carries a marker value outside the link
  int          lane_pause_from [4];            // lane cycles in which the PCS holds its words
  int          lane_pause_to [4];

  assign lane0_rst_n = lane_reset_out[0];
  assign lane1_rst_n = lane_reset_out[1];
  assign lane2_rst_n = lane_reset_out[2];
  assign lane3_rst_n = lane_reset_out[3];
  assign lane0_data = lane_data_out[0];
  assign lane1_data = lane_data_out[1];
  assign lane2_data = lane_data_out[2];
  assign lane3_data = lane_data_out[3];
  assign lane0_valid = lane_valid_out[0];
  assign lane1_valid = lane_valid_out[1];
  assign lane2_valid = lane_valid_out[2];
  assign lane3_valid = lane_valid_out[3];

  initial begin
    for (int k = 0; k < 4; k++) begin
      lane_tick[k] = 1'b0;
      lane_clock_on[k] = 1'b1;
      lane_reset_out[k] = 1'b0;
      lane_data_out[k] = 32'h0;
      lane_valid_out[k] = 1'b0;
      lane_cycle[k] = 0;
      lane_index[k] = -1;
      lane_reset_from[k] = NEVER;
      lane_reset_to[k] = 4 + k;
      lane_stop_from[k] = NEVER;
      lane_stop_to[k] = NEVER;
      lane_block_from[k] = NEVER;
      lane_block_to[k] = NEVER;
      lane_lost_index[k] = -1;
      lane_fake_marker[k] = NEVER;
      lane_pause_from[k] = NEVER;
      lane_pause_to[k] = NEVER;
    end
  end

  // The PCS gearbox leaves one empty lane cycle in every 33 (97% valid).
  function automatic int gap_position(int lane, int window);
    int unsigned hash;
    hash = window * 32'h9E37_79B1 + seed * 32'hC2B2_AE3D;
    if (!shared_gaps)
      hash = hash + (lane + 1) * 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return int'(hash % 33);
  endfunction

  // lane cycle in which a lane presents a link word
  function automatic int lane_cycle_of(int lane, int index);
    int window;
    int offset;
    int gap;
    window = index / 32;
    offset = index % 32;
    gap = gap_position(lane, window);
    if (offset >= gap)
      offset++;
    return lane_delay[lane] + 33 * window + offset;
  endfunction

  function automatic void lane_falling(int lane);
    int n;
    int slot;
    int window;
    int gap;
    int index;
    logic valid;
    logic [31:0] data;
    n = lane_cycle[lane];

    // reset and clock gate
    if (n == lane_reset_from[lane])
      lane_reset_out[lane] = 1'b0;
    if (n == lane_reset_to[lane])
      lane_reset_out[lane] = 1'b1;
    lane_clock_on[lane] = !(n >= lane_stop_from[lane] && n < lane_stop_to[lane]);

    // A pause holds the lane's words: every later word comes as many lane
    // cycles later, and the cycles of the pause present none.
    if (n == lane_pause_from[lane])
      lane_delay[lane] = lane_delay[lane] + lane_pause_to[lane] - lane_pause_from[lane];

    // word
    valid = 1'b0;
    data = $urandom;
    if (n >= lane_delay[lane] && !(n >= lane_pause_from[lane] && n < lane_pause_to[lane])) begin
      slot = (n - lane_delay[lane]) % 33;
      window = (n - lane_delay[lane]) / 33;
      gap = gap_position(lane, window);
      if (slot != gap) begin
        index = 32 * window + ((slot < gap) ? slot : slot - 1);
        ensure_generated(index);
        data = link_ring[index % RING][32*lane +: 32];
        valid = !(n >= lane_block_from[lane] && n < lane_block_to[lane]) && index != lane_lost_index[lane];
        lane_index[lane] = index;
      end
    end
    if (n == lane_fake_marker[lane]) begin
      data = MARKER;
      valid = 1'b1;
    end
    lane_data_out[lane] = data;
    lane_valid_out[lane] = valid;
    lane_cycle[lane] = n + 1;
  endfunction

  initial begin : lane_clocks
    real earliest;
    wait (config_ready);
    for (int k = 0; k < 4; k++)
      lane_next_edge[k] = lane_phase_ns[k];
    forever begin
      earliest = lane_next_edge[0];
      for (int k = 1; k < 4; k++)
        if (lane_next_edge[k] < earliest)
          earliest = lane_next_edge[k];
      #(earliest - $realtime);
      for (int k = 0; k < 4; k++) begin
        if (lane_next_edge[k] <= earliest + 0.0001) begin
          lane_tick[k] = ~lane_tick[k];
          lane_next_edge[k] = lane_next_edge[k] + LANE_PERIOD_NS / 2.0;
          if (!lane_tick[k])
            lane_falling(k);
        end
      end
      lane0_clk = lane_tick[0] & lane_clock_on[0];
      lane1_clk = lane_tick[1] & lane_clock_on[1];
      lane2_clk = lane_tick[2] & lane_clock_on[2];
      lane3_clk = lane_tick[3] & lane_clock_on[3];
    end
  end

  // REGISTER MIRROR AND EXPECTATIONS
  logic [31:0] mirror_ctrl [4];
  logic [31:0] mirror_start [4];
  logic [31:0] mirror_step [4];
  logic [31:0] mirror_modulus [4];
  logic [31:0] mirror_recip [4];
  logic [31:0] mirror_shift [4];
  logic [31:0] mirror_gain [4];
  logic [31:0] sticky_must = 32'h0;
  logic [31:0] sticky_may = 32'h0;
  longint      align_loss_count = 0;
  longint      rb_drop_count = 0;
  longint      header_err_count = 0;
  longint      underrun_count [4];
  longint      overflow_low [4];
  longint      overflow_high [4];

  function automatic void mirror_reset();
    for (int c = 0; c < 4; c++) begin
      mirror_ctrl[c] = 0;
      mirror_start[c] = 0;
      mirror_step[c] = 49152;
      mirror_modulus[c] = 53125;
      mirror_recip[c] = 80846;
      mirror_shift[c] = 0;
      mirror_gain[c] = 16384;
      underrun_count[c] = 0;
      overflow_low[c] = 0;
      overflow_high[c] = 0;
    end
    sticky_must = 0;
    sticky_may = 0;
    align_loss_count = 0;
    rb_drop_count = 0;
    header_err_count = 0;
  endfunction

  function automatic int channel_reg(int channel, int offset);
    return 16'h0100 + 16 * channel + offset;
  endfunction

  // channel of a channel register, or -1
  function automatic int reg_channel(int address);
    if (address >= 16'h0100 && address < 16'h0140 && (address & 15) <= CH_OVERFLOW)
      return (address - 16'h0100) >> 4;
    return -1;
  endfunction

  function automatic int channel_passes(int channel);
    case (mirror_ctrl[channel][2:1])
      2'd0: return 3;
      2'd1: return 2;
      default: return 1;
    endcase
  endfunction

  // Register writes take effect in link order, so the mirror is updated when
  // the write is placed on the link.
  function automatic void mirror_write(int address, logic [31:0] data);
    int channel;
    int offset;
    logic [31:0] old_ctrl;
    channel = reg_channel(address);
    offset = address & 15;
    if (address == REG_STICKY) begin
      sticky_must = sticky_must & ~data;
      sticky_may = sticky_may & ~data;
    end
    if (address == REG_ALIGN_LOSS)
      align_loss_count = 0;
    if (address == REG_RB_DROP)
      rb_drop_count = 0;
    if (address == REG_HEADER_ERR)
      header_err_count = 0;
    if (channel < 0)
      return;
    case (offset)
      CH_CTRL: begin
        old_ctrl = mirror_ctrl[channel];
        mirror_ctrl[channel] = data & 32'h7;
        if (old_ctrl[0] != data[0] || (data[0] && old_ctrl[2:1] != data[2:1]))
          expect_restart(channel, cycle + 600);
      end
      CH_START: mirror_start[channel] = data & 32'h3FC;
      CH_STEP: mirror_step[channel] = data;
      CH_MODULUS: mirror_modulus[channel] = data;
      CH_MU_RECIP: mirror_recip[channel] = data & 32'h1_FFFF;
      CH_MU_SHIFT: mirror_shift[channel] = data & 32'h1F;
      CH_GAIN: mirror_gain[channel] = data & 32'hFFFF;
      CH_UNDERRUN: underrun_count[channel] = 0;
      CH_OVERFLOW: begin
        overflow_low[channel] = 0;
        overflow_high[channel] = 0;
      end
      default: ;
    endcase
  endfunction

  // value and mask of a register that the mirror knows
  function automatic bit mirror_value(int address, output logic [31:0] value, output logic [31:0] mask);
    int channel;
    channel = reg_channel(address);
    mask = 32'hFFFF_FFFF;
    value = 32'h0;
    if (address == REG_ID) begin
      value = ID_VALUE;
      return 1'b1;
    end
    if (channel < 0) begin
      return (address != REG_STATUS && address != REG_STICKY && !(address >= REG_ALIGN_LOSS && address <= REG_HEADER_ERR));
    end
    case (address & 15)
      CH_CTRL: value = mirror_ctrl[channel];
      CH_START: value = mirror_start[channel];
      CH_STEP: value = mirror_step[channel];
      CH_MODULUS: value = mirror_modulus[channel];
      CH_MU_RECIP: value = mirror_recip[channel];
      CH_MU_SHIFT: value = mirror_shift[channel];
      CH_GAIN: value = mirror_gain[channel];
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  // COMMAND QUEUE
  int          command_kind [256];
  int          command_address [256];
  logic [31:0] command_data [256];
  int          command_check [256];
  logic [31:0] command_arg_a [256];
  logic [31:0] command_arg_b [256];
  int          command_tag [256];
  bit          command_drop [256];
  int          command_head = 0;
  int          command_tail = 0;
  int          last_command_index = 0;
  int          next_tag = 0;
  bit          read_overcommit = 1'b0;

  // expected read responses, in order
  int          response_tag [256];
  int          response_address [256];
  int          response_check [256];
  logic [31:0] response_arg_a [256];
  logic [31:0] response_arg_b [256];
  bit          response_drop [256];
  int          response_head = 0;
  int          response_tail = 0;
  logic [31:0] read_value [256];
  bit          read_done [256];

  function automatic int commands_pending();
    return (command_tail - command_head) & 255;
  endfunction

  function automatic int reads_outstanding();
    return (response_tail - response_head) & 255;
  endfunction

  // reads that must be dropped are retired by the next response, or at the end
  function automatic bit only_drops_left();
    for (int k = response_head; k != response_tail; k = (k + 1) & 255)
      if (!response_drop[k])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void queue_command(int kind, int address, logic [31:0] data, int check,
                                        logic [31:0] arg_a, logic [31:0] arg_b, int tag, bit drop);
    command_kind[command_tail] = kind;
    command_address[command_tail] = address;
    command_data[command_tail] = data;
    command_check[command_tail] = check;
    command_arg_a[command_tail] = arg_a;
    command_arg_b[command_tail] = arg_b;
    command_tag[command_tail] = tag;
    command_drop[command_tail] = drop;
    command_tail = (command_tail + 1) & 255;
  endfunction

  function automatic void queue_write(int address, logic [31:0] data);
    queue_command(CMD_WRITE, address, data, CHECK_NONE, 0, 0, 0, 1'b0);
  endfunction

  // Tags 0 to 239 are live; junk reads use 240 to 255.
  function automatic int queue_read(int address, int check, logic [31:0] arg_a, logic [31:0] arg_b);
    int tag;
    tag = next_tag;
    next_tag = (next_tag + 1) % 240;
    read_done[tag] = 1'b0;
    queue_command(CMD_READ, address, 0, check, arg_a, arg_b, tag, 1'b0);
    return tag;
  endfunction

  function automatic void queue_read_mirror(int address);
    void'(queue_read(address, CHECK_MIRROR, 0, 0));
  endfunction

  // LINK GENERATOR
  logic [127:0] link_ring [RING];
  int           generated = -1;
  int           quiet_until = NEVER;
  int           marker_from = 0;                // frame markers before this link word go out as idle words
  int           packet_left = 0;
  int           packet_channel = 0;
  bit           packet_junk = 1'b0;
  bit           frame_dead = 1'b0;
  bit           pattern_on [4];                 // I samples from pattern_level instead of random
  int           last_payload_index [4];         // link word of the latest payload word of each channel

  bit           source_on [4];
  longint       accum [4];
  longint       accum_step [4];
  longint       accum_limit [4];
  int           credit [4];
  int           packet_target [4];
  int           burst_left [4];
  int           certain_left [4];
  bit           junk_on [4];
  logic [3:0]   marker_lanes [4];

  function automatic logic [31:0] random_word();
    logic [31:0] word;
    word = $urandom;
    if (word == MARKER)
      word = ~word;
    return word;
  endfunction

  function automatic logic [15:0] random_level();
    int level;
    level = int'($urandom_range(0, 8191)) + int'($urandom_range(0, 8191))
          + int'($urandom_range(0, 8191)) + int'($urandom_range(0, 8191)) - 16382;
    if (extreme_samples && $urandom_range(0, 63) == 0)
      level = ($urandom_range(0, 1) == 1) ? 32767 : -32768;
    return level[15:0];
  endfunction

  // Generator steps write link_word. They are void functions because Verilator
  // may evaluate a value function with side effects in a branch not taken.
  logic [127:0] link_word;

  function automatic void make_idle();
    link_word = {random_word(), random_word(), random_word(), random_word()};
    link_word[31:28] = 4'h0;
  endfunction

  function automatic logic [31:0] sample_header(int channel, int length);
    logic [31:0] header;
    header = random_word();
    header[31:28] = 4'h1;
    header[25:24] = channel[1:0];
    header[5:0] = length[5:0];
    return header;
  endfunction

  function automatic void draw_packet_target(int channel);
    packet_target[channel] = random_packet_length ? int'($urandom_range(1, packet_max)) : packet_max;
  endfunction

  function automatic void start_packet(int channel, int length, bit junk);
    packet_channel = channel;
    packet_left = length;
    packet_junk = junk;
    link_word = {random_word(), random_word(), random_word(), sample_header(channel, length)};
  endfunction

  // a header word for one register command
  function automatic void make_command(int index, int position);
    int slot;
    logic [31:0] lane0;
    logic [31:0] lane1;
    logic [31:0] value;
    logic [31:0] mask;
    int length;
    slot = command_head;
    command_head = (command_head + 1) & 255;
    last_command_index = index;
    lane0 = random_word();
    lane1 = random_word();
    lane1[15:0] = command_address[slot][15:0];
    link_word = {random_word(), random_word(), lane1, lane0};
    case (command_kind[slot])
      CMD_WRITE: begin
        lane0[31:28] = 4'h2;
        mirror_write(command_address[slot], command_data[slot]);
        link_word = {random_word(), command_data[slot], lane1, lane0};
      end
      CMD_READ: begin
        lane0[31:28] = 4'h3;
        lane0[7:0] = command_tag[slot][7:0];
        link_word[31:0] = lane0;
        response_tag[response_tail] = command_tag[slot];
        response_address[response_tail] = command_address[slot];
        response_check[response_tail] = command_check[slot];
        response_arg_a[response_tail] = command_arg_a[slot];
        response_arg_b[response_tail] = command_arg_b[slot];
        response_drop[response_tail] = command_drop[slot];
        if (command_check[slot] == CHECK_MIRROR) begin
          if (!mirror_value(command_address[slot], value, mask))
            fail($sformatf("bench reads register %h without a known value", command_address[slot]));
          response_check[response_tail] = CHECK_EXACT;
          response_arg_a[response_tail] = value;
          response_arg_b[response_tail] = mask;
        end
        response_tail = (response_tail + 1) & 255;
      end
      CMD_RESERVED: begin
        lane0[31:28] = command_data[slot][3:0];
        link_word[31:0] = lane0;
        header_err_count++;
        sticky_must = sticky_must | STICKY_HEADER_ERR;
      end
      default: begin
        length = 0;
        if (command_data[slot] != 0)
          length = 64 - position + int'($urandom_range(0, 2));
        if (length > 63)
          length = 63;
        link_word[31:0] = sample_header(command_address[slot], length);
        header_err_count++;
        sticky_must = sticky_must | STICKY_HEADER_ERR;
        frame_dead = 1'b1;
      end
    endcase
  endfunction

  // Everything after a bad sample header up to the next marker must be ignored,
  // so it is filled with headers that would disturb the run if they were taken.
  function automatic void make_junk();
    logic [31:0] lane0;
    logic [31:0] lane1;
    int channel;
    lane0 = random_word();
    lane1 = random_word();
    channel = int'($urandom_range(0, 3));
    case ($urandom_range(0, 4))
      0: lane0[31:28] = 4'h1;
      1: begin
        lane0[31:28] = 4'h2;
        lane1[15:0] = channel_reg(channel, ($urandom_range(0, 1) == 1) ? CH_CTRL : CH_GAIN);
      end
      2: begin
        lane0[31:28] = 4'h3;
        lane0[7:0] = 8'hF0 | 8'($urandom_range(0, 15));
        lane1[15:0] = 16'($urandom_range(0, 2)) * 16'h0100;
      end
      3: lane0[31:28] = 4'h0;
      default: ;
    endcase
    link_word = {random_word(), random_word(), lane1, lane0};
  endfunction

  // Deterministic I samples, sample n of a channel's sequence since its
  // restart. tests/cases/farrow_carry_search.py computes the same values.
  function automatic logic [15:0] pattern_level(int n);
    int unsigned hash;
    int level;
    hash = n * 32'h9E37_79B1 + 32'h85EB_CA77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    level = int'(hash % 32001) - 16000;
    return level[15:0];
  endfunction

  function automatic void make_payload();
    logic [31:0] sample;
    int channel;
    channel = packet_channel;
    for (int lane = 0; lane < 4; lane++) begin
      sample = {random_level(), random_level()};
      if (pattern_on[channel] && !packet_junk)
        sample[31:16] = pattern_level(sent[channel] + lane);
      if (marker_lanes[channel][lane] && !packet_junk)
        sample = MARKER;
      link_word[32*lane +: 32] = sample;
    end
    packet_left--;
    if (packet_junk)
      return;
    marker_lanes[channel] = 4'h0;

    // record what the channel stores
    if (certain_left[channel] > 0) begin
      certain_left[channel]--;
      for (int lane = 0; lane < 4; lane++)
        model_push(channel, link_word[32*lane +: 32]);
    end else begin
      input_capped[channel] = 1'b1;
    end
    sent[channel] += 4;
    if (sent[channel] >= start_level[channel] && start_reached_cycle[channel] < 0)
      start_reached_cycle[channel] = cycle;
  endfunction

  function automatic void make_header(int index, int position);
    int best;
    int length;
    best = -1;

    // register commands first
    if (commands_pending() > 0) begin
      if (command_kind[command_head] != CMD_READ || reads_outstanding() < 8 || read_overcommit) begin
        make_command(index, position);
        return;
      end
    end

    // paced channels
    for (int c = 0; c < 4; c++)
      if (source_on[c] && credit[c] >= 4 * packet_target[c] && (best < 0 || credit[c] > credit[best]))
        best = c;
    if (best >= 0 && position < 63) begin
      length = credit[best] / 4;
      if (length > packet_target[best])
        length = packet_target[best];
      if (length > 63 - position)
        length = 63 - position;
      credit[best] -= 4 * length;
      draw_packet_target(best);
      start_packet(best, length, 1'b0);
      return;
    end

    // bursts and payload for stopped channels
    for (int c = 0; c < 4; c++) begin
      if (burst_left[c] > 0 && position < 63) begin
        length = (burst_left[c] > 32) ? 32 : burst_left[c];
        if (length > 63 - position)
          length = 63 - position;
        burst_left[c] -= length;
        start_packet(c, length, 1'b0);
        return;
      end
    end
    for (int c = 0; c < 4; c++) begin
      if (junk_on[c] && position < 60 && $urandom_range(0, 15) == 0) begin
        start_packet(c, int'($urandom_range(1, 3)), 1'b1);
        return;
      end
    end
    make_idle();
  endfunction

  function automatic void generate_next();
    int index;
    int position;
    index = generated + 1;
    position = index % 64;

    // credit at the exact channel rate
    for (int c = 0; c < 4; c++) begin
      if (source_on[c]) begin
        accum[c] += accum_step[c];
        while (accum[c] >= accum_limit[c]) begin
          accum[c] -= accum_limit[c];
          credit[c]++;
        end
      end
    end

    if (position == 0) begin
      link_word = {4{MARKER}};
      if (index < marker_from)
        make_idle();
      frame_dead = 1'b0;
      if (packet_left != 0)
        fail("bench packet crosses a marker");
    end else if (packet_left > 0) begin
      make_payload();
      if (!packet_junk)
        last_payload_index[packet_channel] = index;
    end else if (frame_dead) begin
      make_junk();
    end else if (index < quiet_until) begin
      make_idle();
    end else begin
      make_header(index, position);
    end
    link_ring[index % RING] = link_word;
    generated = index;
  endfunction

  function automatic void ensure_generated(int index);
    while (generated < index)
      generate_next();
  endfunction

  // REFERENCE MODEL
  int     hb_coef_table [12];
  int     farrow_coef_table [4][8];
  int     model_passes [4];
  longint model_step [4];
  longint model_modulus [4];
  longint model_recip [4];
  int     model_shift [4];
  longint model_gain [4];
  int     hb_history_i [4][3][24];
  int     hb_history_q [4][3][24];
  int     filtered_i [4][FILTERED_DEPTH];
  int     filtered_q [4][FILTERED_DEPTH];
  int     filtered_head [4];
  int     filtered_tail [4];
  longint model_phase [4];
  int     tap_i [4][8];
  int     tap_q [4][8];
  bit     input_capped [4];
  int     sent [4];
  int     start_level [4];
  longint start_reached_cycle [4];

  initial begin : coefficients
    logic [17:0] raw;
    for (int k = 0; k < 12; k++) begin
      raw = duc_coeffs_pkg::hb_coef(k);
      hb_coef_table[k] = {{14{raw[17]}}, raw};
    end
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < 8; t++) begin
        farrow_coef_table[k][t] = 0;
        if (t < TAPS) begin
          raw = duc_coeffs_pkg::farrow_coef(k, t);
          farrow_coef_table[k][t] = {{14{raw[17]}}, raw};
        end
      end
    end
  end

  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  function automatic int half_band(int history [24]);
    longint acc;
    acc = 0;
    for (int k = 0; k < 12; k++)
      acc += longint'(hb_coef_table[k]) * longint'(history[11 - k] + history[12 + k]);
    return sat16((acc + 65536) >>> 17);
  endfunction

  function automatic void model_reset(int channel);
    model_passes[channel] = channel_passes(channel);
    model_step[channel] = longint'(mirror_step[channel]);
    model_modulus[channel] = longint'(mirror_modulus[channel]);
    model_recip[channel] = longint'(mirror_recip[channel]);
    model_shift[channel] = int'(mirror_shift[channel]);
    model_gain[channel] = longint'(mirror_gain[channel]);
    for (int p = 0; p < 3; p++)
      for (int j = 0; j < 24; j++) begin
        hb_history_i[channel][p][j] = 0;
        hb_history_q[channel][p][j] = 0;
      end
    for (int t = 0; t < 8; t++) begin
      tap_i[channel][t] = 0;
      tap_q[channel][t] = 0;
    end
    filtered_head[channel] = 0;
    filtered_tail[channel] = 0;
    model_phase[channel] = 0;
    input_capped[channel] = 1'b0;
    pending_valid[channel] = 1'b0;
    output_count[channel] = 0;
    last_i[channel] = 0;
    last_q[channel] = 0;
  endfunction

  // one stored sample through guard bit and half-band passes
  function automatic void model_push(int channel, logic [31:0] sample);
    int stage_i [8];
    int stage_q [8];
    int next_i [8];
    int next_q [8];
    int history_i [24];
    int history_q [24];
    int count;
    stage_i[0] = int'($signed(sample[31:16])) >>> 1;
    stage_q[0] = int'($signed(sample[15:0])) >>> 1;
    count = 1;
    for (int p = 0; p < model_passes[channel]; p++) begin
      for (int n = 0; n < count; n++) begin
        for (int j = 0; j < 23; j++) begin
          hb_history_i[channel][p][j] = hb_history_i[channel][p][j + 1];
          hb_history_q[channel][p][j] = hb_history_q[channel][p][j + 1];
        end
        hb_history_i[channel][p][23] = stage_i[n];
        hb_history_q[channel][p][23] = stage_q[n];
        for (int j = 0; j < 24; j++) begin
          history_i[j] = hb_history_i[channel][p][j];
          history_q[j] = hb_history_q[channel][p][j];
        end
        next_i[2*n] = history_i[11];
        next_q[2*n] = history_q[11];
        next_i[2*n + 1] = half_band(history_i);
        next_q[2*n + 1] = half_band(history_q);
      end
      count = 2 * count;
      for (int n = 0; n < count; n++) begin
        stage_i[n] = next_i[n];
        stage_q[n] = next_q[n];
      end
    end
    for (int n = 0; n < count; n++) begin
      if (filtered_tail[channel] - filtered_head[channel] >= FILTERED_DEPTH) begin
        fail($sformatf("bench model queue of channel %0d is full", channel));
        return;
      end
      filtered_i[channel][filtered_tail[channel] % FILTERED_DEPTH] = stage_i[n];
      filtered_q[channel][filtered_tail[channel] % FILTERED_DEPTH] = stage_q[n];
      filtered_tail[channel]++;
    end
  endfunction

  function automatic int farrow_output(int channel, int taps [8], longint mu);
    longint branch [4];
    longint acc;
    for (int k = 0; k < 4; k++) begin
      acc = 0;
      for (int t = 0; t < TAPS; t++)
        acc += longint'(farrow_coef_table[k][t]) * longint'(taps[t]);
      branch[k] = acc >>> 14;
    end
    acc = branch[3];
    for (int k = 2; k >= 0; k--)
      acc = ((acc * mu) >>> 16) + branch[k];
    return sat16((acc + 2) >>> 2);
  endfunction

  // the next output of a channel, left in pending_i and pending_q
  bit     pending_valid [4];
  int     pending_i [4];
  int     pending_q [4];
  int     last_i [4];
  int     last_q [4];
  longint output_count [4];

  function automatic bit model_peek(int channel);
    longint sum;
    longint mu;
    int taps_i [8];
    int taps_q [8];
    int y_i;
    int y_q;
    if (pending_valid[channel])
      return 1'b1;

    // phase step
    sum = model_phase[channel] + model_step[channel];
    if (sum >= model_modulus[channel]) begin
      if (filtered_head[channel] == filtered_tail[channel])
        return 1'b0;
      model_phase[channel] = sum - model_modulus[channel];
      for (int t = 7; t > 0; t--) begin
        tap_i[channel][t] = tap_i[channel][t - 1];
        tap_q[channel][t] = tap_q[channel][t - 1];
      end
      tap_i[channel][0] = filtered_i[channel][filtered_head[channel] % FILTERED_DEPTH];
      tap_q[channel][0] = filtered_q[channel][filtered_head[channel] % FILTERED_DEPTH];
      filtered_head[channel]++;
    end else begin
      model_phase[channel] = sum;
    end

    // fractional interval
    mu = (((model_phase[channel] >> model_shift[channel]) & 64'hFFFF) * model_recip[channel]) >> 16;
    if (mu > 65535)
      mu = 65535;

    // branches, Horner and gain
    for (int t = 0; t < 8; t++) begin
      taps_i[t] = tap_i[channel][t];
      taps_q[t] = tap_q[channel][t];
    end
    y_i = farrow_output(channel, taps_i, mu);
    y_q = farrow_output(channel, taps_q, mu);
    pending_i[channel] = sat16((longint'(y_i) * model_gain[channel] + 4096) >>> 13);
    pending_q[channel] = sat16((longint'(y_q) * model_gain[channel] + 4096) >>> 13);
    pending_valid[channel] = 1'b1;
    return 1'b1;
  endfunction

  longint total_outputs [4] = '{0, 0, 0, 0};
  longint reads_checked = 0;

  function automatic void model_take(int channel);
    total_outputs[channel]++;
    last_i[channel] = pending_i[channel];
    last_q[channel] = pending_q[channel];
    pending_valid[channel] = 1'b0;
    output_count[channel]++;
  endfunction

  // CHANNEL STATE
  int     state [4];
  bit     last_live [4];
  longint drain_deadline [4];
  bit     unchecked [4];
  bit     late_reported [4];
  bit     slip_used [4];
  longint slip_until = -1;
  longint window_start = -1;
  longint window_end = -1;
  longint window_good = 0;

  initial begin
    for (int c = 0; c < 4; c++) begin
      state[c] = STATE_OFF;
      last_live[c] = 1'b0;
      drain_deadline[c] = NEVER;
      unchecked[c] = 1'b0;
      late_reported[c] = 1'b0;
      slip_used[c] = 1'b0;
      source_on[c] = 1'b0;
      accum[c] = 0;
      accum_step[c] = 0;
      accum_limit[c] = 1;
      credit[c] = 0;
      burst_left[c] = 0;
      certain_left[c] = NEVER;
      junk_on[c] = 1'b0;
      marker_lanes[c] = 4'h0;
      pattern_on[c] = 1'b0;
      last_payload_index[c] = -1;
      sent[c] = 0;
      start_level[c] = 0;
      start_reached_cycle[c] = -1;
      input_capped[c] = 1'b0;
      pending_valid[c] = 1'b0;
      output_count[c] = 0;
      filtered_head[c] = 0;
      filtered_tail[c] = 0;
      model_passes[c] = 3;
    end
    for (int t = 0; t < 256; t++) begin
      read_done[t] = 1'b0;
      read_value[t] = 32'h0;
    end
    mirror_reset();
  end

  // Sample pacing: a lane carries 32 words in 33 cycles of 5.12 ns, which is
  // 6250/33 M link words/s, and a channel needs 265.625 M * N / M / 2^passes
  // samples/s. Per link word that is 561 * N / (400 * 2^passes * M) samples.
  function automatic void start_sequence(int channel);
    model_reset(channel);
    sent[channel] = 0;
    start_level[channel] = int'(mirror_start[channel]);
    start_reached_cycle[channel] = -1;
    late_reported[channel] = 1'b0;
    accum[channel] = 0;
    credit[channel] = 0;
    accum_step[channel] = 561 * longint'(mirror_step[channel]);
    accum_limit[channel] = 400 * (longint'(1) << channel_passes(channel)) * longint'(mirror_modulus[channel]);
    certain_left[channel] = NEVER;
    draw_packet_target(channel);
    state[channel] = STATE_WAIT;
    last_live[channel] = 1'b0;
    source_on[channel] = 1'b1;
  endfunction

  // A restart of a channel is expected: its old sequence may continue until
  // the block acts, then its slots must stay empty.
  function automatic void expect_restart(int channel, longint deadline);
    source_on[channel] = 1'b0;
    burst_left[channel] = 0;
    if (state[channel] == STATE_PROD || state[channel] == STATE_WAIT) begin
      state[channel] = STATE_DRAIN;
      drain_deadline[channel] = deadline;
    end
  endfunction

  // CONVERTER BUS CHECK
  bit     phase_set = 1'b0;
  longint phase_zero = 0;
  longint phase_active_from = 0;
  longint phase_blind_until = 0;
  longint judge_from = NEVER;
  bit     core_reset_on = 1'b1;
  longint core_end_cycle = NEVER;
  longint strobe_next = NEVER;
  longint strobe_extra = NEVER;

  function automatic bit same_output(int channel, int value_i, int value_q, int expected_i, int expected_q);
    return value_i == expected_i && value_q == expected_q;
  endfunction

  function automatic void compare_live(int channel, int value_i, int value_q);
    bit slip;
    if (unchecked[channel]) begin
      output_count[channel]++;
      count_window();
      return;
    end
    if (!model_peek(channel)) begin
      if (input_capped[channel]) begin
        unchecked[channel] = 1'b1;
        output_count[channel]++;
        count_window();
        return;
      end
      fail($sformatf("channel %0d output %0d is live before the samples it needs were sent", channel, output_count[channel]));
      return;
    end
    if (same_output(channel, value_i, value_q, pending_i[channel], pending_q[channel])) begin
      model_take(channel);
      count_window();
      return;
    end

    // a phase move may repeat or skip one output
    slip = cycle <= slip_until && !slip_used[channel] && output_count[channel] > 0;
    if (slip && same_output(channel, value_i, value_q, last_i[channel], last_q[channel])) begin
      slip_used[channel] = 1'b1;
      return;
    end
    if (slip) begin
      model_take(channel);
      if (model_peek(channel) && same_output(channel, value_i, value_q, pending_i[channel], pending_q[channel])) begin
        slip_used[channel] = 1'b1;
        model_take(channel);
        return;
      end
    end
    fail($sformatf("channel %0d output %0d is (%0d, %0d), expected (%0d, %0d)", channel, output_count[channel],
                   $signed(value_i[15:0]), $signed(value_q[15:0]), pending_i[channel], pending_q[channel]));
    model_take(channel);
  endfunction

  function automatic void count_window();
    if (cycle >= window_start && cycle < window_end)
      window_good++;
  endfunction

  function automatic void slot_live(int channel, int value_i, int value_q);
    case (state[channel])
      STATE_OFF:
        fail($sformatf("dac_valid in a slot of channel %0d, which is not producing", channel));
      STATE_WAIT: begin
        if (sent[channel] < start_level[channel])
          fail($sformatf("channel %0d produces after %0d samples, before CH_START (%0d)", channel, sent[channel], start_level[channel]));
        state[channel] = STATE_PROD;
        compare_live(channel, value_i, value_q);
      end
      default:
        compare_live(channel, value_i, value_q);
    endcase
    last_live[channel] = 1'b1;
  endfunction

  function automatic void slot_idle(int channel);
    case (state[channel])
      STATE_PROD:
        fail($sformatf("channel %0d has an empty slot while producing (output %0d)", channel, output_count[channel]));
      STATE_DRAIN:
        if (last_live[channel])
          state[channel] = STATE_OFF;
      default: ;
    endcase
    last_live[channel] = 1'b0;
  endfunction

  function automatic void check_bus();
    int expected_channel;
    int value_i;
    int value_q;
    if (cycle < judge_from)
      return;
    if (!phase_set || cycle < phase_active_from) begin
      if (dac_valid !== 1'b0 || dac_i !== 16'h0 || dac_q !== 16'h0)
        fail($sformatf("converter bus not empty before the slot phase is set (valid %b, i %h, q %h)", dac_valid, dac_i, dac_q));
      return;
    end
    expected_channel = int'(((cycle - phase_zero) % 4 + 4) % 4);
    if (cycle >= phase_blind_until && dac_channel !== expected_channel[1:0])
      fail($sformatf("dac_channel is %0d, expected %0d", dac_channel, expected_channel));
    value_i = int'($signed(dac_i));
    value_q = int'($signed(dac_q));
    if (dac_valid === 1'b1) begin
      slot_live(int'(dac_channel), value_i, value_q);
    end else begin
      if (dac_valid !== 1'b0 || dac_i !== 16'h0 || dac_q !== 16'h0)
        fail($sformatf("empty slot of channel %0d carries valid %b, i %h, q %h", dac_channel, dac_valid, dac_i, dac_q));
      slot_idle(int'(dac_channel));
    end
  endfunction

  function automatic void check_channel_times();
    for (int c = 0; c < 4; c++) begin
      if (state[c] == STATE_DRAIN && cycle > drain_deadline[c]) begin
        if (last_live[c])
          fail($sformatf("channel %0d still produces after its restart was due", c));
        state[c] = STATE_OFF;
      end
      if (state[c] == STATE_WAIT && start_reached_cycle[c] >= 0 && cycle > start_reached_cycle[c] + START_LATENCY
          && !late_reported[c]) begin
        fail($sformatf("channel %0d does not produce %0d cycles after CH_START samples were sent", c, START_LATENCY));
        late_reported[c] = 1'b1;
      end
    end
  endfunction

  function automatic void strobe_fired(longint strobe_cycle);
    if (core_reset_on || strobe_cycle < core_end_cycle)
      return;
    if (!phase_set) begin
      phase_set = 1'b1;
      phase_zero = strobe_cycle + 4;
      phase_active_from = strobe_cycle + 4;
      phase_blind_until = strobe_cycle + 4;
    end else if ((strobe_cycle + 4 - phase_zero) % 4 != 0) begin
      phase_zero = strobe_cycle + 4;
      phase_blind_until = strobe_cycle + 4;
      slip_until = strobe_cycle + 24;
      for (int c = 0; c < 4; c++)
        slip_used[c] = 1'b0;
      sticky_must = sticky_must | STICKY_FRAME_PHASE;
    end
  endfunction

  function automatic void drive_frame();
    dac_frame = 1'b0;
    if (cycle == strobe_extra) begin
      dac_frame = 1'b1;
      strobe_fired(cycle);
    end
    if (cycle == strobe_next) begin
      dac_frame = 1'b1;
      strobe_fired(cycle);
      strobe_next += strobe_period;
    end
  endfunction

  // READ-BACK CHECK
  bit          rb_hold = 1'b0;
  bit          rb_waiting = 1'b0;
  logic [31:0] rb_previous = 32'h0;
  bit          beat_second = 1'b0;
  logic [31:0] beat_header = 32'h0;

  function automatic void check_response(logic [31:0] header, logic [31:0] value);
    int tag;
    int head;
    bit good;
    tag = int'(header[31:24]);
    if (header[23:16] != 8'h00)
      fail($sformatf("read response header %h has nonzero bits 23:16", header));
    while (reads_outstanding() > 0 && response_tag[response_head] != tag && response_drop[response_head])
      response_head = (response_head + 1) & 255;
    if (reads_outstanding() == 0) begin
      fail($sformatf("read response with tag %0d was not expected", tag));
      return;
    end
    head = response_head;
    response_head = (response_head + 1) & 255;
    if (response_tag[head] != tag) begin
      fail($sformatf("read response tag %0d, expected %0d", tag, response_tag[head]));
      return;
    end
    if (response_drop[head])
      fail($sformatf("read with tag %0d found the response FIFO full and must be dropped", tag));
    if (int'(header[15:0]) != response_address[head])
      fail($sformatf("read response tag %0d names address %h, expected %h", tag, header[15:0], response_address[head]));
    read_value[tag] = value;
    read_done[tag] = 1'b1;
    reads_checked++;
    case (response_check[head])
      CHECK_EXACT: good = (value & response_arg_b[head]) == (response_arg_a[head] & response_arg_b[head]);
      CHECK_RANGE: good = value >= response_arg_a[head] && value <= response_arg_b[head];
      CHECK_STICKY: good = (value & response_arg_a[head]) == response_arg_a[head]
                           && (value & ~(response_arg_a[head] | response_arg_b[head])) == 0;
      default: good = 1'b1;
    endcase
    if (!good)
      fail($sformatf("register %h reads %h, expected %h/%h (check %0d)", response_address[head], value,
                     response_arg_a[head], response_arg_b[head], response_check[head]));
  endfunction

  function automatic void check_readback();
    bit ready;
    if (core_reset_on) begin
      if (rb_valid !== 1'b0)
        fail("rb_valid is high while the core is in reset");
      rb_ready = !rb_hold;
      rb_waiting = 1'b0;
      beat_second = 1'b0;
      return;
    end
    if (cycle < judge_from)
      return;
    if (rb_waiting && (rb_valid !== 1'b1 || rb_data !== rb_previous))
      fail($sformatf("read-back beat %h changed before it was taken", rb_previous));
    ready = !rb_hold && ($urandom_range(0, 99) < ready_percent);
    rb_ready = ready;
    if (rb_valid === 1'b1 && ready) begin
      if (!beat_second) begin
        beat_header = rb_data;
        beat_second = 1'b1;
      end else begin
        beat_second = 1'b0;
        check_response(beat_header, rb_data);
      end
    end
    rb_waiting = (rb_valid === 1'b1) && !ready;
    rb_previous = rb_data;
  endfunction

  always @(negedge core_clk) begin
    check_bus();
    check_channel_times();
    check_readback();
    drive_frame();
  end

  // SCENARIO STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_index(int index);
    while (generated < index)
      @(negedge core_clk);
  endtask

  task automatic wait_commands_sent();
    while (commands_pending() > 0)
      @(negedge core_clk);
  endtask

  task automatic wait_reads(int limit);
    longint deadline;
    deadline = cycle + limit;
    while ((commands_pending() > 0 || reads_outstanding() > 0) && cycle < deadline) begin
      @(negedge core_clk);
      if (commands_pending() == 0 && only_drops_left())
        response_head = response_tail;
    end
    if (commands_pending() > 0 || reads_outstanding() > 0) begin
      fail($sformatf("%0d read responses missing, the first a read of %h with tag %0d", reads_outstanding(),
                     response_address[response_head], response_tag[response_head]));
      response_head = response_tail;
    end
  endtask

  task automatic wait_producing(logic [3:0] mask, int limit);
    longint deadline;
    bit all;
    deadline = cycle + limit;
    forever begin
      all = 1'b1;
      for (int c = 0; c < 4; c++)
        if (mask[c] && state[c] != STATE_PROD)
          all = 1'b0;
      if (all)
        return;
      if (cycle > deadline) begin
        fail($sformatf("channels %b do not all produce", mask));
        finish_run();
      end
      @(negedge core_clk);
    end
  endtask

  task automatic wait_restarted(logic [3:0] mask);
    bit busy;
    do begin
      @(negedge core_clk);
      busy = 1'b0;
      for (int c = 0; c < 4; c++)
        if (mask[c] && state[c] == STATE_DRAIN)
          busy = 1'b1;
    end while (busy);
  endtask

  // No register access may be on its way when the link is disturbed.
  task automatic wait_link_settled();
    wait_reads(8000);
    wait_index(last_command_index + 40);
  endtask

  function automatic void configure(int channel, int rate, int start, longint step, longint modulus,
                                    int recip, int shift, int gain);
    queue_write(channel_reg(channel, CH_START), start);
    queue_write(channel_reg(channel, CH_STEP), step[31:0]);
    queue_write(channel_reg(channel, CH_MODULUS), modulus[31:0]);
    queue_write(channel_reg(channel, CH_MU_RECIP), recip);
    queue_write(channel_reg(channel, CH_MU_SHIFT), shift);
    queue_write(channel_reg(channel, CH_GAIN), gain);
    queue_write(channel_reg(channel, CH_CTRL), 1 | (rate << 1));
  endfunction

  // The start level bridges the wait for the next packet of the channel and
  // for the packets of the other channels ahead of it.
  function automatic int start_for(int rate);
    int level;
    level = 96;
    if (rate == 0)
      level = 48;
    if (rate == 1)
      level = 64;
    return level + 8 * (packet_max - 4);
  endfunction

  function automatic void configure_nominal(int channel, int rate);
    configure(channel, rate, start_for(rate), 49152, 53125, 80846, 0, 16384);
  endfunction

  // start the reference sequences once the enable has passed the restart hold
  task automatic start_enabled(logic [3:0] mask);
    wait_commands_sent();
    wait_index(last_command_index + 24);
    for (int c = 0; c < 4; c++)
      if (mask[c])
        start_sequence(c);
  endtask

  function automatic logic [31:0] status_expected();
    logic [31:0] value;
    value = 32'h0000_00F1;
    for (int c = 0; c < 4; c++) begin
      if (mirror_ctrl[c][0])
        value[8 + c] = 1'b1;
      if (state[c] == STATE_PROD)
        value[12 + c] = 1'b1;
    end
    return value;
  endfunction

  // LINK DISTURBANCES
  // After a disruption the link carries only idle frames until re-acquisition
  // must have completed. Each disruption ends shortly before marker F reaches
  // the lanes, and marker F-1 has passed every lane by then, so F is the hunt
  // marker and F+1 the verify marker. Link word 1 of frame F+1 is the first
  // packet that the block can take. It carries a register read, and the
  // channel reference sequences restart with the first sample packets after it.
  function automatic void begin_link_loss();
    quiet_until = NEVER;
    for (int c = 0; c < 4; c++)
      expect_restart(c, NEVER);
    sticky_must = sticky_must | STICKY_ALIGN_LOSS;
    align_loss_count++;
  endfunction

  function automatic void set_drain_deadline(longint deadline);
    for (int c = 0; c < 4; c++)
      if (state[c] == STATE_DRAIN)
        drain_deadline[c] = deadline;
  endfunction

  task automatic resume_after_loss(int frame, int first_read, int check, logic [31:0] arg_a, logic [31:0] arg_b);
    longint deadline;
    void'(queue_read(first_read, check, arg_a, arg_b));
    quiet_until = 64 * (frame + 1) + 1;
    wait_index(quiet_until);
    for (int c = 0; c < 4; c++) begin
      if (state[c] == STATE_DRAIN) begin
        if (last_live[c])
          fail($sformatf("channel %0d still produces after the loss of alignment", c));
        state[c] = STATE_OFF;
      end
      if (mirror_ctrl[c][0])
        start_sequence(c);
    end

    // the first packet after the verify marker must be taken
    deadline = cycle + 400;
    while (reads_outstanding() > 0 && cycle < deadline)
      @(negedge core_clk);
    if (reads_outstanding() > 0) begin
      fail($sformatf("no response to the read in link word 1 of frame %0d, so marker %0d did not start alignment",
                     frame + 1, frame));
      response_head = response_tail;
    end
  endtask

  task automatic wait_mid_frame(int lane);
    while (lane_index[lane] % 64 < 12 || lane_index[lane] % 64 > 44)
      @(negedge core_clk);
  endtask

  // first frame whose word 64F - lead the lane presents two cycles after a given cycle or later
  function automatic int frame_after(int lane, int earliest_cycle, int lead);
    int frame;
    frame = lane_index[lane] / 64 + 1;
    while (lane_cycle_of(lane, 64 * frame - lead) - 2 < earliest_cycle)
      frame++;
    return frame;
  endfunction

  // LANE RESET ACCOUNTING
  // Every lane goes idle from the same link word, so the block takes all the
  // words before it as link words and no lane buffer holds a word when the
  // reset asserts. From then on every word that a lane presents ahead of the
  // hunt marker is counted in DROPPED_WORDS, except on the reset lane, where
  // counting starts with the first word it takes.
  int hold_index = 0;
  int open_cycle [4];                            // first lane cycle whose word counts
  int dropped_tag = 0;
  int loss_tag = 0;

  task automatic hold_lanes();
    hold_index = 0;
    for (int k = 0; k < 4; k++)
      if (lane_index[k] + 2 > hold_index)
        hold_index = lane_index[k] + 2;
    for (int k = 0; k < 4; k++) begin
      lane_block_from[k] = lane_cycle_of(k, hold_index);
      lane_block_to[k] = NEVER;
    end
    for (int k = 0; k < 4; k++)
      while (lane_cycle[k] < lane_block_from[k] + 4)
        @(negedge core_clk);
  endtask

  function automatic void open_lanes();
    for (int k = 0; k < 4; k++) begin
      lane_block_to[k] = lane_cycle[k];
      open_cycle[k] = lane_cycle[k];
    end
  endfunction

  function automatic void end_hold();
    for (int k = 0; k < 4; k++) begin
      lane_block_from[k] = NEVER;
      lane_block_to[k] = NEVER;
    end
  endfunction

  function automatic longint words_before_marker(int lane, int frame);
    longint count;
    count = 0;
    for (int j = hold_index; j < 64 * frame; j++)
      if (lane_cycle_of(lane, j) >= open_cycle[lane])
        count++;
    return count;
  endfunction

  function automatic void read_link_counts();
    dropped_tag = queue_read(REG_DROPPED, CHECK_NONE, 0, 0);
    loss_tag = queue_read(REG_ALIGN_LOSS, CHECK_NONE, 0, 0);
  endfunction

  function automatic void check_link_counts(int frame);
    longint dropped;
    dropped = 0;
    for (int k = 0; k < 4; k++)
      dropped += words_before_marker(k, frame);
    if (!read_done[dropped_tag] || !read_done[loss_tag])
      fail("bench has no DROPPED_WORDS or ALIGN_LOSS_COUNT from before the lane event");
    void'(queue_read(REG_DROPPED, CHECK_EXACT, read_value[dropped_tag] + dropped[31:0], 32'hFFFF_FFFF));
    void'(queue_read(REG_ALIGN_LOSS, CHECK_EXACT, read_value[loss_tag] + 1, 32'hFFFF_FFFF));
    end_hold();
  endfunction

  task automatic lane_reset_event(int lane, bit marker_first);
    int asserted;
    int frame;
    int lead;
    int release_cycle;
    read_link_counts();
    wait_link_settled();
    begin_link_loss();
    wait_mid_frame(lane);
    hold_lanes();
    asserted = lane_cycle[lane] + 1;
    lane_reset_from[lane] = asserted;
    while (lane_cycle[lane] <= asserted)
      @(negedge core_clk);
    open_lanes();
    set_drain_deadline(cycle + 300);

    // The reset rises with lane cycle R. The words of R and R + 1 are sampled
    // at the first and second edges and dropped, and R + 2 is the first word
    // taken, the hunt marker when marker_first is set. R + 1 carries a marker
    // value, so a lane that takes it joins the wrong word to the others.
    lead = marker_first ? 0 : 18;
    frame = frame_after(lane, asserted + 24, lead);
    release_cycle = lane_cycle_of(lane, 64 * frame - lead) - 2;
    lane_reset_to[lane] = release_cycle;
    lane_reset_from[lane] = NEVER;
    lane_fake_marker[lane] = release_cycle + 1;
    open_cycle[lane] = release_cycle + 2;
    while (lane_cycle[lane] <= release_cycle + 3)
      @(negedge core_clk);
    lane_fake_marker[lane] = NEVER;
    resume_after_loss(frame, REG_ID, CHECK_EXACT, ID_VALUE, 32'hFFFF_FFFF);
    check_link_counts(frame);
  endtask

  // The lane reset asserts and releases while the lane clock is stopped, so it
  // ends at the second edge after the clock restarts.
  task automatic lane_stop_reset_event(int lane, bit marker_first);
    int stopped;
    int frame;
    int lead;
    int restart;
    read_link_counts();
    wait_link_settled();
    begin_link_loss();
    wait_mid_frame(lane);
    hold_lanes();
    stopped = lane_cycle[lane] + 1;
    lead = marker_first ? 0 : 18;
    frame = frame_after(lane, stopped + 40, lead);
    restart = lane_cycle_of(lane, 64 * frame - lead) - 2;
    lane_stop_from[lane] = stopped;
    lane_stop_to[lane] = restart;
    lane_reset_from[lane] = stopped + 2;
    lane_reset_to[lane] = restart - 4;
    lane_fake_marker[lane] = restart + 1;
    while (lane_cycle[lane] <= stopped + 2)
      @(negedge core_clk);
    open_lanes();
    open_cycle[lane] = restart + 2;
    set_drain_deadline(cycle + 300);
    while (lane_cycle[lane] <= restart + 3)
      @(negedge core_clk);
    lane_fake_marker[lane] = NEVER;
    lane_reset_from[lane] = NEVER;
    resume_after_loss(frame, channel_reg(lane, CH_STEP), CHECK_MIRROR, 0, 0);
    check_link_counts(frame);
  endtask

  task automatic lane_stop_event(int lane);
    int stopped;
    int frame;
    wait_link_settled();
    begin_link_loss();
    wait_mid_frame(lane);
    stopped = lane_cycle[lane] + 1;
    frame = frame_after(lane, stopped + 40, 18);
    lane_stop_to[lane] = lane_cycle_of(lane, 64 * frame - 18) - 1;
    lane_stop_from[lane] = stopped;
    while (lane_cycle[lane] <= stopped)
      @(negedge core_clk);
    set_drain_deadline(cycle + 300);
    while (lane_cycle[lane] <= lane_stop_to[lane] + 2)
      @(negedge core_clk);
    resume_after_loss(frame, channel_reg(0, CH_GAIN), CHECK_MIRROR, 0, 0);
  endtask

  task automatic lane_hold_event(int lane);
    int held;
    int frame;
    wait_link_settled();
    begin_link_loss();
    wait_mid_frame(lane);
    held = lane_cycle[lane] + 1;
    frame = frame_after(lane, held + 32, 18);
    lane_block_to[lane] = lane_cycle_of(lane, 64 * frame - 18);
    lane_block_from[lane] = held;
    while (lane_cycle[lane] <= held)
      @(negedge core_clk);
    set_drain_deadline(cycle + 400);
    while (lane_cycle[lane] <= lane_block_to[lane] + 2)
      @(negedge core_clk);
    resume_after_loss(frame, REG_STATUS, CHECK_EXACT, 32'h0000_00F1, 32'h0000_00FF);
  endtask

  // SHORT LANE STOP
  // The lane's clock stops for PAUSE_CYCLES lane cycles and its PCS holds its
  // words meanwhile, so the lane only falls that many lane cycles behind the
  // others and loses no word. Its clock has then not toggled for about 30 core
  // cycles, so the stop alone must drop alignment, once (16 core cycles, see
  // the interface note, section Alignment). The stop ends early in a frame,
  // so the next marker F is seen after the flush and is the hunt marker.
  localparam int PAUSE_CYCLES = 5;

  task automatic lane_pause_event(int lane);
    int first_tag;
    int stopped;
    int frame;
    first_tag = queue_read(REG_ALIGN_LOSS, CHECK_NONE, 0, 0);
    wait_reads(4000);
    wait_link_settled();
    begin_link_loss();
    while (lane_index[lane] % 64 < 12 || lane_index[lane] % 64 > 30)
      @(negedge core_clk);
    stopped = lane_cycle[lane] + 1;
    frame = lane_index[lane] / 64 + 1;
    lane_pause_from[lane] = stopped;
    lane_pause_to[lane] = stopped + PAUSE_CYCLES;
    lane_stop_from[lane] = stopped;
    lane_stop_to[lane] = stopped + PAUSE_CYCLES;
    while (lane_cycle[lane] <= stopped + PAUSE_CYCLES)
      @(negedge core_clk);
    $display("short stop: lane %0d clock stopped at lane cycle %0d for %0d lane cycles, words held, hunt marker %0d",
             lane, stopped, PAUSE_CYCLES, 64 * frame);
    for (int k = 0; k < 4; k++)
      if (lane_cycle_of(k, 64 * frame) < stopped + PAUSE_CYCLES + 12)
        fail($sformatf("bench plan: marker %0d reaches lane %0d before the flush can end", frame, k));
    set_drain_deadline(cycle + 300);
    resume_after_loss(frame, REG_ALIGN_LOSS, CHECK_EXACT, read_value[first_tag] + 1, 32'hFFFF_FFFF);
    lane_pause_from[lane] = NEVER;
    lane_pause_to[lane] = NEVER;
  endtask

  // The lost word shifts one lane by a word, which the marker check catches at
  // the next frame. Frame F+2 is then the hunt marker.
  task automatic lost_word_event(int lane);
    int lost;
    int frame;
    wait_link_settled();
    begin_link_loss();
    lost = generated + 6;
    while (lost % 64 < 8 || lost % 64 > 40)
      lost++;
    lane_lost_index[lane] = lost;
    frame = lost / 64;
    wait_index(64 * (frame + 1) + 12);
    set_drain_deadline(cycle + 300);
    resume_after_loss(frame + 2, REG_ID, CHECK_EXACT, ID_VALUE, 32'hFFFF_FFFF);
    lane_lost_index[lane] = -1;
  endtask

  // LANES BACK APART
  // Two lanes go down together amid traffic and come back 20 to 60 lane cycles
  // apart, so the lane that comes back first fills up while the other is still
  // down. The link carries no marker from then until 24 lane cycles after the
  // later lane is up, which is its reset end or the first edge of its restarted
  // clock. The plan runs backwards from hunt marker 64F to the assertion.
  localparam int MARKER_LEAD = 24;               // lane cycles from the later lane up to the hunt marker
  localparam int EXECUTE_CYCLES = 13;            // last lane word sampled to packet execution
  localparam int FIRST_BEAT_CYCLES = 3;          // read execution to first beat, FIFO empty

  // Link words 1 to 4 of frame F+1 carry a CH_GAIN write and three reads. The
  // channels are not producing yet, so the new gain applies from their first
  // output and the bench model checks it there.
  task automatic access_after_apart(int frame, int channel);
    logic [31:0] gain;
    int          tags [3];
    int          first_index;
    int          limit;
    real         deadline;
    real         sampled;
    bit          missing;
    gain = 32'($urandom_range(8192, 24575));
    queue_write(channel_reg(channel, CH_GAIN), gain);
    tags[0] = queue_read(channel_reg(channel, CH_GAIN), CHECK_MIRROR, 0, 0);
    tags[1] = queue_read(REG_STATUS, CHECK_EXACT, 32'h0000_00F1, 32'h0000_00FF);
    tags[2] = queue_read(REG_ALIGN_LOSS, CHECK_EXACT, align_loss_count[31:0], 32'hFFFF_FFFF);
    first_index = 64 * (frame + 1) + 1;
    quiet_until = first_index;
    wait_index(quiet_until);
    for (int c = 0; c < 4; c++) begin
      if (state[c] == STATE_DRAIN) begin
        if (last_live[c])
          fail($sformatf("channel %0d still produces after the loss of alignment", c));
        state[c] = STATE_OFF;
      end
      if (mirror_ctrl[c][0])
        start_sequence(c);
    end
    wait_commands_sent();
    if (last_command_index != first_index + 3)
      fail($sformatf("bench sent the write and reads in link words %0d to %0d, not %0d to %0d", last_command_index - 3,
                     last_command_index, first_index, first_index + 3));

    // Each read may wait behind the responses ahead of it, two beats each.
    // The limit doubles the interface figures.
    limit = 2 * (EXECUTE_CYCLES + FIRST_BEAT_CYCLES + 2 * 3);
    deadline = 0.0;
    for (int k = 0; k < 4; k++) begin
      sampled = sample_time(k, lane_cycle_of(k, last_command_index));
      if (sampled > deadline)
        deadline = sampled;
    end
    deadline += real'(limit) * core_period_ns;
    do begin
      @(negedge core_clk);
      missing = 1'b0;
      for (int t = 0; t < 3; t++)
        if (!read_done[tags[t]])
          missing = 1'b1;
    end while (missing && $realtime < deadline);

    if (missing) begin
      for (int t = 0; t < 3; t++)
        if (!read_done[tags[t]])
          fail($sformatf("no response to read tag %0d in link word %0d within %0d core cycles of its last lane word, so the block did not take frame %0d after hunt marker %0d",
                         tags[t], first_index + 1 + t, limit, frame + 1, 64 * frame));
      finish_run();
    end
  endtask

  task automatic lanes_apart_event(int first, int later, bit stop_later, int apart, int channel);
    int  hold;
    int  skip;
    int  frame;
    int  up_word;
    int  candidate;
    int  first_release;
    real assert_time;
    real gap;
    real lead;
    string how;
    hold = int'($urandom_range(20, 200));
    wait_link_settled();

    // plan from the hunt marker back
    skip = (lane_phase_ns[later] < lane_phase_ns[first]) ? 1 : 0;
    frame = generated / 64;
    do begin
      frame++;
      up_word = NEVER;
      for (int k = 0; k < 4; k++) begin
        candidate = lane_cycle_of(k, 64 * frame) - MARKER_LEAD
                  + int'($floor((lane_phase_ns[k] - lane_phase_ns[later]) / LANE_PERIOD_NS));
        if (candidate < up_word)
          up_word = candidate;
      end
      first_release = up_word - 1 - apart - skip;
      assert_time = sample_time(first, first_release) - LANE_PERIOD_NS / 2.0 - real'(hold) * core_period_ns;
    end while (assert_time < $realtime + LANE_PERIOD_NS);

    // both lanes down at once
    #(assert_time - $realtime);
    begin_link_loss();
    marker_from = 64 * frame;
    lane_reset_out[first] = 1'b0;
    lane_reset_to[first] = first_release;
    if (stop_later) begin
      lane_stop_from[later] = lane_cycle[later];
      lane_stop_to[later] = up_word;
    end else begin
      lane_reset_out[later] = 1'b0;
      lane_reset_to[later] = up_word - 1;
    end
    @(negedge core_clk);
    set_drain_deadline(cycle + 300);

    gap = (sample_time(later, up_word) - sample_time(first, first_release + 1)) / LANE_PERIOD_NS;
    lead = real'(NEVER);
    for (int k = 0; k < 4; k++)
      if (sample_time(k, lane_cycle_of(k, 64 * frame)) - sample_time(later, up_word) < lead * LANE_PERIOD_NS)
        lead = (sample_time(k, lane_cycle_of(k, 64 * frame)) - sample_time(later, up_word)) / LANE_PERIOD_NS;
    how = stop_later ? "clock stopped" : "reset";
    $display("lanes apart: lane %0d reset for %0d core cycles, lane %0d %s, up %0.2f lane cycles later, hunt marker %0d %0.2f lane cycles after that",
             first, hold, later, how, gap, 64 * frame, lead);

    while (lane_cycle[later] <= up_word + 1)
      @(negedge core_clk);
    access_after_apart(frame, channel);
  endtask

  function automatic void on_core_reset();
    phase_set = 1'b0;
    quiet_until = NEVER;
    for (int c = 0; c < 4; c++) begin
      state[c] = STATE_OFF;
      source_on[c] = 1'b0;
      burst_left[c] = 0;
      junk_on[c] = 1'b0;
      last_live[c] = 1'b0;
    end
    command_head = command_tail;
    response_head = response_tail;
    read_overcommit = 1'b0;
    mirror_reset();
  endfunction

  task automatic core_reset_assert();
    @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b0;
    core_reset_on = 1'b1;
    judge_from = cycle + 32;
    core_end_cycle = NEVER;
    on_core_reset();
    #0.05;
    if (rb_valid !== 1'b0)
      fail($sformatf("rb_valid is %b 50 ps after core_rst_n fell", rb_valid));
  endtask

  // time of the rising edge that samples the word of a lane cycle
  function automatic real sample_time(int lane, int lane_cycle_number);
    return lane_phase_ns[lane] + real'(lane_cycle_number + 1) * LANE_PERIOD_NS;
  endfunction

  longint dropped_expected = 0;

  // A lane may drop words for 16 lane cycles after core_rst_n rises, and those
  // are not counted. The lanes are held idle across that window, so every word
  // after it must be taken, and each one ahead of the hunt marker is counted in
  // DROPPED_WORDS. The release is timed so that the first word the leading lane
  // takes is link word 64F - lead. Returns the hunt frame F.
  task automatic core_reset_release(input int strobe_delay, input bit strobe_in_reset, input int lead, output int frame);
    int  first;
    int  leader;
    int  taken;
    int  window_cycle;
    real first_time;
    real release_time;
    real window_end;
    frame = (generated + 40) / 64 + 1;
    first = 64 * frame - lead;

    // lane that samples the first word soonest
    leader = 0;
    for (int k = 1; k < 4; k++)
      if (sample_time(k, lane_cycle_of(k, first)) < sample_time(leader, lane_cycle_of(leader, first)))
        leader = k;
    first_time = sample_time(leader, lane_cycle_of(leader, first));
    release_time = first_time - (real'(CORE_FLAG_LANE_CYCLES) + 0.5) * LANE_PERIOD_NS;

    // lanes idle from a few lane cycles before the release
    while ($realtime < release_time - 3.0 * LANE_PERIOD_NS)
      @(negedge core_clk);
    for (int k = 0; k < 4; k++) begin
      lane_block_from[k] = lane_cycle[k];
      lane_block_to[k] = NEVER;
    end
    while ($realtime < release_time)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_on = 1'b0;
    core_end_cycle = cycle + 4;
    strobe_next = cycle + 4 + strobe_delay;
    strobe_extra = strobe_in_reset ? cycle + 3 : NEVER;

    // end of the window on every lane, and the words counted in hunt
    window_end = $realtime + real'(CORE_FLAG_LANE_CYCLES) * LANE_PERIOD_NS;
    dropped_expected = 0;
    for (int k = 0; k < 4; k++) begin
      window_cycle = lane_cycle[k];
      while (sample_time(k, window_cycle) <= window_end)
        window_cycle++;
      lane_block_to[k] = window_cycle;
      taken = (lane_index[k] > 0) ? lane_index[k] : 0;
      while (lane_cycle_of(k, taken) < window_cycle)
        taken++;
      if (k == leader && taken != first)
        fail($sformatf("bench releases the core reset with word %0d first on lane %0d, not %0d", taken, k, first));
      if (taken <= 64 * (frame - 1) || taken > 64 * frame)
        fail($sformatf("bench releases the core reset with word %0d first on lane %0d, outside frame %0d", taken, k, frame));
      dropped_expected += 64 * frame - taken;
    end
  endtask

  // The lanes keep sending through the release, from the first lane cycle after
  // the reset ends. A word sampled within 63 core cycles of the end (taken as
  // 66 cycles after core_rst_n rises, the earliest end) must be dropped, as the
  // core still holds its reset flag to the lane, and a word sampled more than
  // 16 lane cycles after the rise must be taken. Between the two the interface
  // leaves the first word taken open, so DROPPED_WORDS is given as a range:
  // the words ahead of hunt marker 64F sampled after the window, and those
  // sampled after the earliest end of the flag. Marker 64(F-1) arrives during
  // the reset and must be dropped; it would otherwise align a frame early and
  // fall below the range. Each lane's first word after the reset ends (the
  // first sampled after the fourth core edge) carries the marker value too,
  // in place of its link word or in a gap: a lane that took it would hunt on
  // it and miss the range or marker F.
  task automatic core_reset_release_open(input int strobe_delay, output int frame, output longint low,
                                         output longint high);
    int  leader;
    real release_time;
    real window_end;
    real flag_end;
    real sampled;
    int  first_cycle [4];
    frame = (generated + 40) / 64 + 1;
    leader = 0;
    for (int k = 1; k < 4; k++)
      if (sample_time(k, lane_cycle_of(k, 64 * frame)) < sample_time(leader, lane_cycle_of(leader, 64 * frame)))
        leader = k;
    release_time = sample_time(leader, lane_cycle_of(leader, 64 * frame)) - 24.5 * LANE_PERIOD_NS;
    for (int k = 0; k < 4; k++) begin
      lane_block_from[k] = NEVER;
      lane_block_to[k] = NEVER;
      if (sample_time(k, lane_cycle_of(k, 64 * (frame - 1))) >= release_time)
        fail($sformatf("bench releases the core reset before marker %0d reaches lane %0d", frame - 1, k));
    end
    while ($realtime < release_time)
      @(negedge core_clk);
    core_rst_n = 1'b1;
    core_reset_on = 1'b0;
    core_end_cycle = cycle + 4;
    strobe_next = cycle + 4 + strobe_delay;
    strobe_extra = NEVER;
    window_end = $realtime + real'(CORE_FLAG_LANE_CYCLES) * LANE_PERIOD_NS;
    flag_end = $realtime + 66.0 * core_period_ns;
    for (int k = 0; k < 4; k++) begin
      first_cycle[k] = lane_cycle[k];
      while (sample_time(k, first_cycle[k]) <= $realtime + 3.5 * core_period_ns)
        first_cycle[k]++;
      lane_fake_marker[k] = first_cycle[k];
    end
    low = 0;
    high = 0;
    for (int k = 0; k < 4; k++) begin
      for (int j = 64 * (frame - 1) + 1; j < 64 * frame; j++) begin
        sampled = sample_time(k, lane_cycle_of(k, j));
        if (sampled > window_end)
          low++;
        if (sampled > flag_end)
          high++;
      end
      if (sample_time(k, lane_cycle_of(k, 64 * frame)) <= window_end)
        fail($sformatf("bench: marker %0d reaches lane %0d inside the window", frame, k));
    end
    for (int k = 0; k < 4; k++) begin
      while (lane_cycle[k] <= first_cycle[k])
        @(negedge core_clk);
      lane_fake_marker[k] = NEVER;
    end
  endtask

  task automatic bring_up();
    int frame;
    core_reset_assert();
    wait_cycles(150);
    core_reset_release(first_strobe_delay, 1'b0, 8, frame);
    resume_after_loss(frame, REG_ID, CHECK_EXACT, ID_VALUE, 32'hFFFF_FFFF);
    void'(queue_read(REG_DROPPED, CHECK_EXACT, dropped_expected, 32'hFFFF_FFFF));
    void'(queue_read(REG_ALIGN_LOSS, CHECK_EXACT, 0, 32'hFFFF_FFFF));
    void'(queue_read(REG_STICKY, CHECK_EXACT, 0, 32'hFFFF_FFFF));
  endtask

  task automatic final_checks();
    logic [31:0] high_level;
    wait_reads(8000);
    void'(queue_read(REG_STICKY, CHECK_STICKY, sticky_must, sticky_may));
    void'(queue_read(REG_ALIGN_LOSS, CHECK_EXACT, align_loss_count, 32'hFFFF_FFFF));
    void'(queue_read(REG_RB_DROP, CHECK_EXACT, rb_drop_count, 32'hFFFF_FFFF));
    void'(queue_read(REG_HEADER_ERR, CHECK_EXACT, header_err_count, 32'hFFFF_FFFF));
    void'(queue_read(REG_STATUS, CHECK_EXACT, status_expected(), 32'hFFFF_FFFF));
    queue_read_mirror(REG_ID);
    for (int c = 0; c < 4; c++) begin
      for (int offset = CH_CTRL; offset <= CH_GAIN; offset++)
        queue_read_mirror(channel_reg(c, offset));
      high_level = mirror_ctrl[c][0] ? 1024 : 0;
      void'(queue_read(channel_reg(c, CH_LEVEL), CHECK_RANGE, 0, high_level));
      void'(queue_read(channel_reg(c, CH_UNDERRUN), CHECK_EXACT, underrun_count[c], 32'hFFFF_FFFF));
      void'(queue_read(channel_reg(c, CH_OVERFLOW), CHECK_RANGE, overflow_low[c], overflow_high[c]));
    end
    wait_reads(8000);
    $display("checked outputs %0d %0d %0d %0d, reads %0d", total_outputs[0], total_outputs[1],
             total_outputs[2], total_outputs[3], reads_checked);
    for (int c = 0; c < 4; c++) begin
      if (mirror_ctrl[c][0] && state[c] != STATE_PROD)
        fail($sformatf("channel %0d is enabled but not producing at the end", c));
      if (mirror_ctrl[c][0] && output_count[c] < 64)
        fail($sformatf("channel %0d gave only %0d outputs", c, output_count[c]));
    end
    finish_run();
  endtask

  // TESTS
  task automatic test_workload();
    for (int c = 0; c < 4; c++)
      configure_nominal(c, 0);
    start_enabled(4'hF);
    wait_producing(4'hF, 8000);
    wait_cycles(256);
    window_start = cycle + 1;
    window_end = window_start + 8000;
    $display("FIGURE steady_start_ns %0d", longint'($realtime));
    wait_cycles(8002);
    $display("FIGURE steady_end_ns %0d", longint'($realtime));
    $display("FIGURE samples_per_kcycle %0d", window_good * 1000 / (window_end - window_start));
    $display("FIGURE cycles %0d", window_end - window_start);
    if (window_good != window_end - window_start)
      fail($sformatf("%0d good outputs in %0d cycles", window_good, window_end - window_start));
  endtask

  task automatic test_rates();
    configure(0, 0, start_for(0), 49152, 53125, 80846, 0, 20000);
    configure(1, 1, start_for(1), 49152 * 32, 53125 * 32, 80846, 5, 16384);
    configure(2, 2, start_for(2), 49151, 53125, 80846, 0, 12000);
    configure(3, 3, start_for(3), 49152, 53125, 80846, 0, 65535);
    start_enabled(4'hF);
    wait_producing(4'hF, 8000);
    wait_cycles(1500);

    // rate changes restart the channel, an unchanged CH_CTRL does not
    queue_write(channel_reg(0, CH_CTRL), 1 | (2 << 1));
    queue_write(channel_reg(2, CH_CTRL), 1 | (0 << 1));
    queue_write(channel_reg(3, CH_CTRL), 1 | (3 << 1));
    wait_commands_sent();
    wait_restarted(4'b0101);
    start_enabled(4'b0101);
    wait_producing(4'hF, 8000);
    wait_cycles(1000);

    // rates 2 and 3 process alike but are different values
    queue_write(channel_reg(0, CH_CTRL), 1 | (3 << 1));
    queue_write(channel_reg(3, CH_CTRL), 1 | (2 << 1));
    wait_commands_sent();
    wait_restarted(4'b1001);
    start_enabled(4'b1001);
    wait_producing(4'hF, 8000);
    wait_cycles(1000);

    // enable off and on
    queue_write(channel_reg(1, CH_CTRL), 0);
    wait_commands_sent();
    wait_restarted(4'b0010);
    queue_write(channel_reg(1, CH_GAIN), 30000);
    queue_write(channel_reg(1, CH_CTRL), 1 | (1 << 1));
    start_enabled(4'b0010);
    wait_producing(4'hF, 8000);
    wait_cycles(1000);
  endtask

  task automatic test_mixed();
    configure_nominal(0, 2);
    for (int c = 1; c < 4; c++)
      configure_nominal(c, 0);
    start_enabled(4'hF);
    wait_producing(4'hF, 8000);
    wait_cycles(1000);

    // strobe one cycle late
    while (cycle != strobe_next - strobe_period + 2)
      @(negedge core_clk);
    strobe_next += 1;
    wait_cycles(300);
    void'(queue_read(REG_STICKY, CHECK_STICKY, STICKY_FRAME_PHASE, 0));
    queue_write(REG_STICKY, STICKY_FRAME_PHASE);
    void'(queue_read(REG_STICKY, CHECK_EXACT, 0, 32'hFFFF_FFFF));
    wait_reads(4000);
    wait_cycles(500);

    // strobe one cycle early
    while (cycle != strobe_next - strobe_period + 2)
      @(negedge core_clk);
    strobe_next -= 1;
    wait_cycles(300);
    void'(queue_read(REG_STICKY, CHECK_STICKY, STICKY_FRAME_PHASE, 0));
    wait_reads(4000);
    wait_cycles(1000);
  endtask

  task automatic test_core_reset();
    int frame;
    configure_nominal(0, 1);
    configure_nominal(1, 0);
    configure_nominal(2, 2);
    configure_nominal(3, 0);
    start_enabled(4'hF);
    wait_producing(4'hF, 8000);
    wait_cycles(500);

    // responses left waiting in the FIFO must not survive the reset
    wait_link_settled();
    rb_hold = 1'b1;
    for (int k = 0; k < 3; k++)
      void'(queue_read(channel_reg(k, CH_STEP), CHECK_NONE, 0, 0));
    wait_commands_sent();
    wait_index(last_command_index + 40);
    wait_cycles(50);
    begin_link_loss();
    core_reset_assert();
    wait_cycles(60);
    rb_hold = 1'b0;

    // The hunt marker is the first word the leading lane may take. A strobe in
    // the last cycle of reset must be ignored, so the one in the next cycle sets
    // the phase and FRAME_PHASE stays clear.
    core_reset_release(0, 1'b1, 0, frame);
    resume_after_loss(frame, REG_STICKY, CHECK_EXACT, 0, 32'hFFFF_FFFF);
    void'(queue_read(REG_DROPPED, CHECK_EXACT, dropped_expected, 32'hFFFF_FFFF));
    void'(queue_read(REG_ALIGN_LOSS, CHECK_EXACT, 0, 32'hFFFF_FFFF));
    for (int c = 0; c < 4; c++)
      for (int offset = CH_CTRL; offset <= CH_GAIN; offset++)
        queue_read_mirror(channel_reg(c, offset));
    wait_reads(8000);

    configure_nominal(0, 2);
    configure_nominal(1, 1);
    configure_nominal(2, 0);
    configure_nominal(3, 2);
    start_enabled(4'hF);
    wait_producing(4'hF, 8000);
    wait_cycles(1000);
    core_reset_rounds();
  endtask

  // Core resets in mid-traffic: each asserts a few cycles after a payload word
  // of channel 2 reached the lanes, so that the word meets the reset on its
  // way to the channel buffer, and the lanes send from the first lane cycle
  // after the reset ends. The reset must leave every buffer empty, the
  // registers at their reset values, and the channels must start afresh.
  task automatic core_reset_rounds();
    int     frame;
    int     seen;
    int     word;
    bit     waiting;
    longint low;
    longint high;
    int     dropped_round_tag;
    for (int round = 0; round < 4; round++) begin
      wait_reads(8000);
      seen = last_payload_index[2];
      while (last_payload_index[2] == seen)
        @(negedge core_clk);
      word = last_payload_index[2];
      do begin
        waiting = 1'b0;
        for (int k = 0; k < 4; k++)
          if (lane_index[k] < word)
            waiting = 1'b1;
        if (waiting)
          @(negedge core_clk);
      end while (waiting);
      wait_cycles(1 + 2 * round);
      core_reset_assert();
      wait_cycles(4 + 9 * round);
      core_reset_release_open(round, frame, low, high);
      resume_after_loss(frame, REG_STICKY, CHECK_EXACT, 0, 32'hFFFF_FFFF);
      dropped_round_tag = queue_read(REG_DROPPED, CHECK_RANGE, low[31:0], high[31:0]);
      void'(queue_read(REG_ALIGN_LOSS, CHECK_EXACT, 0, 32'hFFFF_FFFF));
      void'(queue_read(REG_STATUS, CHECK_EXACT, status_expected(), 32'hFFFF_FFFF));
      for (int c = 0; c < 4; c++) begin
        void'(queue_read(channel_reg(c, CH_LEVEL), CHECK_EXACT, 0, 32'hFFFF_FFFF));
        void'(queue_read(channel_reg(c, CH_OVERFLOW), CHECK_EXACT, 0, 32'hFFFF_FFFF));
        queue_read_mirror(channel_reg(c, CH_CTRL));
        queue_read_mirror(channel_reg(c, CH_START));
      end
      wait_reads(8000);
      if (read_done[dropped_round_tag])
        $display("core reset round %0d: DROPPED_WORDS %0d, allowed %0d to %0d", round,
                 read_value[dropped_round_tag], low, high);
      for (int c = 0; c < 4; c++)
        configure_nominal(c, (c + round) % 3);
      start_enabled(4'hF);
      wait_producing(4'hF, 8000);
      wait_cycles(600);
    end
  endtask

  // CORE RESET BUS
  // The bus monitor ignores the first 32 cycles after core_rst_n falls, while
  // the reset reaches the port registers. An empty slot must carry zero data
  // in those cycles too, so this check covers every cycle from the fall until
  // all four channels produce again.
  bit     reset_watch = 1'b0;
  longint reset_slots = 0;
  longint reset_low_slots = 0;                 // slots checked with core_rst_n low

  always @(negedge core_clk) begin
    string when;
    int    rotation;
    if (reset_watch && dac_valid !== 1'b1) begin
      reset_slots++;
      when = "after";
      if (core_rst_n === 1'b0) begin
        reset_low_slots++;
        when = "in";
      end
      rotation = int'(((cycle - phase_zero) % 4 + 4) % 4);
      if (dac_valid !== 1'b0 || dac_i !== 16'h0 || dac_q !== 16'h0)
        fail($sformatf("dac_valid %b with data (%0d, %0d) on dac_channel %0d %s core reset, slot %0d of the last rotation",
                       dac_valid, $signed(dac_i), $signed(dac_q), dac_channel, when, rotation));
    end
  end

  // Round k asserts the reset 0.2 ns into a slot of channel k.
  task automatic test_core_reset_bus();
    int     frame;
    int     slot;
    longint low_before;
    for (int c = 0; c < 4; c++)
      configure_nominal(c, c % 3);
    start_enabled(4'hF);
    wait_producing(4'hF, 8000);
    wait_cycles(300);

    for (int round = 0; round < 4; round++) begin
      wait_reads(8000);
      do begin
        @(negedge core_clk);
        slot = int'(((cycle + 1 - phase_zero) % 4 + 4) % 4);
      end while (slot != round);
      low_before = reset_low_slots;
      core_reset_assert();
      reset_watch = 1'b1;
      wait_cycles(60);
      core_reset_release(round, 1'b0, 8, frame);
      if (reset_low_slots == low_before)
        fail($sformatf("core reset round %0d checked no slot with core_rst_n low", round));

      resume_after_loss(frame, REG_STICKY, CHECK_EXACT, 0, 32'hFFFF_FFFF);
      void'(queue_read(REG_DROPPED, CHECK_EXACT, dropped_expected, 32'hFFFF_FFFF));
      void'(queue_read(REG_ALIGN_LOSS, CHECK_EXACT, 0, 32'hFFFF_FFFF));
      wait_reads(8000);
      for (int c = 0; c < 4; c++)
        configure_nominal(c, (c + round + 1) % 3);
      start_enabled(4'hF);
      wait_producing(4'hF, 8000);
      reset_watch = 1'b0;
      wait_cycles(400);
    end

    $display("core_reset_bus: 4 resets, %0d empty slots checked, %0d with core_rst_n low", reset_slots,
             reset_low_slots);
    if (reset_slots == 0)
      fail("no empty slot was checked around the core resets");
  endtask

  task automatic test_lane_reset();
    configure_nominal(0, 2);
    configure_nominal(1, 2);
    configure_nominal(2, 1);
    configure_nominal(3, 0);
    start_enabled(4'hF);
    wait_producing(4'hF, 8000);
    for (int lane = 1; lane < 4; lane++) begin
      wait_cycles(300);
      lane_reset_event(lane, 1'b0);
      wait_producing(4'hF, 8000);
    end
    wait_cycles(300);
    lane_reset_event(0, 1'b1);
    wait_producing(4'hF, 8000);
    wait_cycles(300);
    lanes_back_apart();
  endtask

  // Lane 3 leads in this run, so its first word after each reset can be the
  // hunt marker.
  task automatic test_lane_stop_reset();
    configure_nominal(0, 1);
    configure_nominal(1, 0);
    configure_nominal(2, 2);
    configure_nominal(3, 0);
    start_enabled(4'hF);
    wait_producing(4'hF, 8000);
    wait_cycles(300);
    lane_reset_event(3, 1'b1);
    wait_producing(4'hF, 8000);
    wait_cycles(300);
    lane_stop_reset_event(3, 1'b1);
    wait_producing(4'hF, 8000);

    // Each round restarts the lane clocks at other pointer values and clock phases.
    for (int round = 0; round < 3; round++) begin
      for (int lane = 0; lane < 3; lane++) begin
        wait_cycles(300 + 100 * round);
        lane_stop_reset_event(lane, 1'b0);
        wait_producing(4'hF, 8000);
      end
    end
    wait_cycles(300);
    lane_back_stopped();
  endtask

  // The first lane and the later one change from event to event, and the
  // events cover both ends of the spread.
  task automatic lanes_back_apart();
    lanes_apart_event(0, 1, 1'b0, 20, 0);
    wait_producing(4'hF, 8000);
    wait_cycles(200);
    lanes_apart_event(3, 2, 1'b0, 59, 1);
    wait_producing(4'hF, 8000);
    wait_cycles(200);
    lanes_apart_event(1, 3, 1'b0, int'($urandom_range(20, 59)), 2);
    wait_producing(4'hF, 8000);
    wait_cycles(200);
    lanes_apart_event(2, 0, 1'b0, int'($urandom_range(20, 59)), 3);
    wait_producing(4'hF, 8000);
    wait_cycles(300);
  endtask

  task automatic lane_back_stopped();
    lanes_apart_event(0, 1, 1'b1, 59, 3);
    wait_producing(4'hF, 8000);
    wait_cycles(200);
    lanes_apart_event(2, 3, 1'b1, 20, 2);
    wait_producing(4'hF, 8000);
    wait_cycles(200);
    lanes_apart_event(3, 0, 1'b1, int'($urandom_range(20, 59)), 1);
    wait_producing(4'hF, 8000);
    wait_cycles(200);
    lanes_apart_event(1, 2, 1'b1, int'($urandom_range(20, 59)), 0);
    wait_producing(4'hF, 8000);
    wait_cycles(300);
  endtask

  task automatic test_lane_faults();
    int first_tag;
    int lane;
    configure_nominal(0, 0);
    configure_nominal(1, 1);
    configure_nominal(2, 2);
    configure_nominal(3, 2);
    start_enabled(4'hF);
    wait_producing(4'hF, 8000);

    // marker values inside packets
    marker_lanes[2] = 4'b1111;
    marker_lanes[0] = 4'b0001;
    marker_lanes[1] = 4'b0100;
    marker_lanes[3] = 4'b1010;
    wait_cycles(1500);
    if (marker_lanes[0] != 0 || marker_lanes[1] != 0 || marker_lanes[2] != 0 || marker_lanes[3] != 0)
      fail("bench did not send the marker values");

    lane_stop_event(3);
    wait_producing(4'hF, 8000);
    wait_cycles(300);
    lane_hold_event(1);
    wait_producing(4'hF, 8000);
    wait_cycles(300);

    // a lost word costs exactly one loss of alignment
    first_tag = queue_read(REG_ALIGN_LOSS, CHECK_NONE, 0, 0);
    wait_reads(4000);
    lost_word_event(2);
    void'(queue_read(REG_ALIGN_LOSS, CHECK_EXACT, read_value[first_tag] + 1, 32'hFFFF_FFFF));
    wait_producing(4'hF, 8000);
    wait_cycles(500);

    // a short stop of the lane clock that loses no word; the stopped lane
    // ends later than the others by the stop, so it is the earliest lane
    lane = 0;
    for (int k = 1; k < 4; k++)
      if (lane_delay[k] < lane_delay[lane])
        lane = k;
    lane_pause_event(lane);
    wait_producing(4'hF, 8000);
    wait_cycles(500);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int tag;

    // reset values and unused addresses
    for (int c = 0; c < 4; c++)
      for (int offset = 0; offset < 16; offset++)
        if (offset <= CH_GAIN || offset > CH_OVERFLOW)
          queue_read_mirror(channel_reg(c, offset));
    queue_read_mirror(16'h0003);
    queue_read_mirror(16'h000C);
    queue_read_mirror(16'h00FF);
    queue_read_mirror(16'h0140);
    queue_read_mirror(16'hFFFF);
    wait_reads(8000);

    // every RW register, and a read in the link word after its write
    for (int c = 0; c < 4; c++) begin
      for (int offset = CH_CTRL; offset <= CH_GAIN; offset++) begin
        value = $urandom;
        if (offset == CH_CTRL)
          value[0] = 1'b0;
        queue_write(channel_reg(c, offset), value);
        queue_read_mirror(channel_reg(c, offset));
      end
    end
    wait_reads(8000);
    for (int c = 0; c < 4; c++)
      for (int offset = CH_CTRL; offset <= CH_GAIN; offset++)
        queue_read_mirror(channel_reg(c, offset));
    wait_reads(8000);

    // read-only and unused addresses ignore writes
    queue_write(REG_ID, 32'h1234_5678);
    queue_write(REG_STATUS, 32'hFFFF_FFFF);
    queue_write(channel_reg(2, CH_LEVEL), 32'h0000_0155);
    queue_write(16'h0005, 32'hFFFF_FFFF);
    queue_write(channel_reg(1, 12), 32'hFFFF_FFFF);
    queue_read_mirror(REG_ID);
    void'(queue_read(channel_reg(2, CH_LEVEL), CHECK_EXACT, 0, 32'hFFFF_FFFF));
    queue_read_mirror(16'h0005);
    queue_read_mirror(channel_reg(1, 12));
    wait_reads(8000);

    // two channels run, payload for the others is dropped
    configure_nominal(0, 0);
    configure_nominal(1, 2);
    for (int c = 2; c < 4; c++) begin
      queue_write(channel_reg(c, CH_CTRL), 0);
      junk_on[c] = 1'b1;
    end
    start_enabled(4'b0011);
    wait_producing(4'b0011, 8000);

    // nine reads with rb_ready low: the ninth is dropped, writes still pass
    wait_reads(8000);
    rb_hold = 1'b1;
    read_overcommit = 1'b1;
    for (int k = 0; k < 9; k++) begin
      tag = next_tag;
      next_tag = (next_tag + 1) % 240;
      queue_command(CMD_READ, channel_reg(k % 4, CH_STEP + k / 4), 0, CHECK_MIRROR, 0, 0, tag, k == 8);
    end
    queue_write(channel_reg(3, CH_GAIN), 32'h0000_1357);
    wait_commands_sent();
    wait_index(last_command_index + 40);
    rb_drop_count = 1;
    sticky_must = sticky_must | STICKY_RB_DROP;
    wait_cycles(300);
    rb_hold = 1'b0;
    read_overcommit = 1'b0;
    void'(queue_read(REG_RB_DROP, CHECK_EXACT, 1, 32'hFFFF_FFFF));
    queue_read_mirror(channel_reg(3, CH_GAIN));
    wait_reads(8000);

    // header errors: two reserved types, a zero length and a length across the marker
    queue_command(CMD_RESERVED, 0, 4, CHECK_NONE, 0, 0, 0, 1'b0);
    queue_command(CMD_RESERVED, 0, 15, CHECK_NONE, 0, 0, 0, 1'b0);
    queue_command(CMD_BAD_LENGTH, 0, 0, CHECK_NONE, 0, 0, 0, 1'b0);
    wait_commands_sent();
    wait_index(64 * (generated / 64 + 1) + 40);
    queue_command(CMD_BAD_LENGTH, 1, 1, CHECK_NONE, 0, 0, 0, 1'b0);
    wait_commands_sent();
    wait_index(64 * (generated / 64 + 1) + 2);
    void'(queue_read(REG_HEADER_ERR, CHECK_EXACT, 4, 32'hFFFF_FFFF));
    void'(queue_read(REG_STICKY, CHECK_STICKY, STICKY_RB_DROP | STICKY_HEADER_ERR, 0));
    wait_reads(8000);

    // STICKY clears by writing ones, counters by any write
    queue_write(REG_STICKY, STICKY_RB_DROP);
    void'(queue_read(REG_STICKY, CHECK_EXACT, STICKY_HEADER_ERR, 32'hFFFF_FFFF));
    queue_write(REG_STICKY, 32'hFFFF_FFFF);
    void'(queue_read(REG_STICKY, CHECK_EXACT, 0, 32'hFFFF_FFFF));
    queue_write(REG_RB_DROP, 32'h0000_0001);
    queue_write(REG_HEADER_ERR, 32'h8000_0000);
    queue_write(REG_DROPPED, 32'h0000_0000);
    queue_write(REG_ALIGN_LOSS, $urandom);
    void'(queue_read(REG_RB_DROP, CHECK_EXACT, 0, 32'hFFFF_FFFF));
    void'(queue_read(REG_HEADER_ERR, CHECK_EXACT, 0, 32'hFFFF_FFFF));
    void'(queue_read(REG_DROPPED, CHECK_EXACT, 0, 32'hFFFF_FFFF));
    void'(queue_read(REG_ALIGN_LOSS, CHECK_EXACT, 0, 32'hFFFF_FFFF));
    void'(queue_read(REG_STATUS, CHECK_EXACT, status_expected(), 32'hFFFF_FFFF));
    wait_reads(8000);
    wait_cycles(500);
  endtask

  task automatic test_buffer();
    configure(0, 0, 1020, 49152, 53125, 80846, 0, 16384);
    configure_nominal(1, 0);
    configure_nominal(2, 1);
    configure_nominal(3, 2);
    start_enabled(4'hF);

    // channel 0 gets 48 words more than its buffer holds, as fast as the link allows
    source_on[0] = 1'b0;
    burst_left[0] = 256 + 48;
    certain_left[0] = 256;
    start_reached_cycle[0] = -1;
    while (burst_left[0] > 0 || packet_left > 0)
      @(negedge core_clk);
    overflow_low[0] = 48 - 26;
    overflow_high[0] = 48;
    sticky_must = sticky_must | 32'h10;
    wait_index(generated + 30);
    void'(queue_read(channel_reg(0, CH_LEVEL), CHECK_RANGE, 980, 1024));
    void'(queue_read(channel_reg(0, CH_OVERFLOW), CHECK_RANGE, overflow_low[0], overflow_high[0]));
    void'(queue_read(REG_STICKY, CHECK_STICKY, 32'h10, 0));
    wait_reads(8000);
    wait_producing(4'hF, 8000);
    wait_cycles(1500);

    // back to a normal start level
    queue_write(channel_reg(0, CH_CTRL), 0);
    wait_commands_sent();
    wait_restarted(4'b0001);
    queue_write(channel_reg(0, CH_START), start_for(0));
    queue_write(channel_reg(0, CH_CTRL), 1);
    start_enabled(4'b0001);
    wait_producing(4'hF, 8000);

    // input of channel 3 stops: underrun, restart, then a fresh start
    source_on[3] = 1'b0;
    state[3] = STATE_DRAIN;
    drain_deadline[3] = cycle + 4000;
    wait_restarted(4'b1000);
    underrun_count[3] = 1;
    sticky_must = sticky_must | 32'h800;
    wait_cycles(300);
    void'(queue_read(channel_reg(3, CH_UNDERRUN), CHECK_EXACT, 1, 32'hFFFF_FFFF));
    void'(queue_read(channel_reg(3, CH_LEVEL), CHECK_EXACT, 0, 32'hFFFF_FFFF));
    void'(queue_read(REG_STICKY, CHECK_STICKY, 32'h810, 0));
    void'(queue_read(REG_STATUS, CHECK_EXACT, status_expected(), 32'hFFFF_FFFF));
    wait_reads(8000);
    start_sequence(3);
    wait_producing(4'hF, 8000);
    wait_cycles(1000);
  endtask

  // FARROW CARRY
  // The Horner steps keep a * mu + c_k * 2^16 in carry-save form. These steps
  // and I samples put the low 16 bits of a * mu in the middle step within 4 of
  // a carry into bit 16 at one output of each channel (the output number in
  // carry_output), where that carry also moves y by one and dac_i by 2.
  // tests/cases/farrow_carry_search.py finds them with the channel model. The
  // outputs are checked against the bench model like any others.
  // The branches decide where the carries fall, so every TAPS value needs
  // its own steps from the search, and a TAPS value without them fails.
  int carry_rate [2][4] = '{'{0, 1, 2, 2}, '{1, 0, 2, 2}};
  int carry_step [2][4];
  int carry_output [2][4];
  bit carry_known = 1'b1;

  initial begin : carry_steps
    case (TAPS)
      4: begin
        carry_step = '{'{44566, 52907, 35417, 44218}, '{36125, 52073, 45857, 29219}};
        carry_output = '{'{89, 42, 3, 31}, '{54, 100, 43, 9}};
      end
      6: begin
        carry_step = '{'{39021, 34179, 23021, 38431}, '{32759, 47324, 36837, 31417}};
        carry_output = '{'{112, 61, 14, 29}, '{88, 115, 30, 25}};
      end
      default:
        carry_known = 1'b0;
    endcase
  end

  task automatic test_farrow_carry();
    longint deadline;
    bit     short;
    if (!carry_known) begin
      fail($sformatf("farrow_carry has no steps for TAPS = %0d", TAPS));
      return;
    end
    for (int c = 0; c < 4; c++)
      pattern_on[c] = 1'b1;
    for (int set = 0; set < 2; set++) begin
      if (set > 0) begin
        for (int c = 0; c < 4; c++)
          queue_write(channel_reg(c, CH_CTRL), 0);
        wait_commands_sent();
        wait_restarted(4'hF);
      end
      for (int c = 0; c < 4; c++)
        configure(c, carry_rate[set][c], start_for(carry_rate[set][c]), carry_step[set][c], 53125, 80846, 0, 16384);
      start_enabled(4'hF);
      wait_producing(4'hF, 8000);
      deadline = cycle + 8000;
      do begin
        @(negedge core_clk);
        short = 1'b0;
        for (int c = 0; c < 4; c++)
          if (output_count[c] < carry_output[set][c] + 64)
            short = 1'b1;
      end while (short && cycle < deadline);
      if (short)
        fail($sformatf("farrow_carry set %0d: outputs %0d %0d %0d %0d, fewer than needed", set, output_count[0],
                       output_count[1], output_count[2], output_count[3]));
    end
    wait_cycles(300);
  endtask

  task automatic test_skew();
    for (int c = 0; c < 4; c++)
      configure_nominal(c, 2);
    start_enabled(4'hF);
    wait_producing(4'hF, 8000);
    wait_cycles(3000);
    for (int c = 0; c < 4; c++)
      void'(queue_read(channel_reg(c, CH_LEVEL), CHECK_RANGE, 0, start_for(2) + 4 * packet_max + 64));
    wait_reads(4000);
    wait_cycles(1000);
  endtask

  // MAIN
  initial begin : main
    real period;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("period_ns=%f", period))
      core_period_ns = period;
    void'($urandom(seed));

    // lane skew and clock phases
    for (int k = 0; k < 4; k++) begin
      lane_delay[k] = int'($urandom_range(0, 3));
      lane_phase_ns[k] = real'($urandom_range(0, 5000)) / 1000.0;
    end
    first_strobe_delay = int'($urandom_range(0, 40));
    if (test_name == "mixed") begin
      strobe_period = 32;
      ready_percent = 70;
      extreme_samples = 1'b1;
    end
    if (test_name == "rates" || test_name == "buffer")
      extreme_samples = 1'b1;
    if (test_name == "lane_reset") begin
      lane_delay[0] = 0;
      lane_delay[1] = 3;
      lane_delay[2] = 6;
      lane_delay[3] = 4;
    end
    if (test_name == "lane_stop_reset") begin
      watchdog_ns = 80000.0;
      lane_delay[0] = 4;
      lane_delay[1] = 3;
      lane_delay[2] = 6;
      lane_delay[3] = 0;
    end
    if (test_name == "skew") begin
      lane_delay[0] = 0;
      lane_delay[1] = 8;
      lane_delay[2] = 2;
      lane_delay[3] = 5;
      lane_phase_ns[0] = 4.5;
      lane_phase_ns[1] = 0.3;
      shared_gaps = 1'b1;
      packet_max = 16;
      random_packet_length = 1'b1;
      ready_percent = 60;
      strobe_period = 256;
    end
    if (test_name == "registers")
      ready_percent = 80;
    config_ready = 1'b1;

    bring_up();
    if (test_name == "workload")
      test_workload();
    else if (test_name == "rates")
      test_rates();
    else if (test_name == "mixed")
      test_mixed();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "core_reset_bus")
      test_core_reset_bus();
    else if (test_name == "lane_reset")
      test_lane_reset();
    else if (test_name == "lane_stop_reset")
      test_lane_stop_reset();
    else if (test_name == "lane_faults")
      test_lane_faults();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "buffer")
      test_buffer();
    else if (test_name == "skew")
      test_skew();
    else if (test_name == "farrow_carry")
      test_farrow_carry();
    else
      fail($sformatf("unknown test %s", test_name));
    final_checks();
  end

endmodule
