`timescale 1ps/1ps

`ifndef DUC_TOP
`define DUC_TOP duc
`endif
`define LEVEL_NAME(top) `"top`"

module ingress_tb;

  localparam logic [31:0] MARKER = 32'hA5C3_3C5A;
  localparam logic [8*16-1:0] LEVEL = `LEVEL_NAME(`DUC_TOP);
  localparam logic [3:0] ID_TAPS = LEVEL == "duc" ? 4'd4 : LEVEL == "duc_t6" ? 4'd6 : 4'd0;
  localparam logic [31:0] ID_VALUE = {16'h4455, ID_TAPS, 4'd3, 8'h01};
  localparam int LANE_PERIOD = 5120;
  localparam int START_WORDS = 40;        // lane words before the stream starts
  localparam int FRAMES = 54;
  localparam int WORDS = FRAMES * 64;
  localparam int LATENCY_LIMIT = 10;

  // Link word kinds
  localparam int KIND_MARKER      = 0;
  localparam int KIND_IDLE        = 1;
  localparam int KIND_SAMPLES     = 2;
  localparam int KIND_PAYLOAD     = 3;
  localparam int KIND_WRITE       = 4;
  localparam int KIND_READ        = 5;
  localparam int KIND_BAD_TYPE    = 6;
  localparam int KIND_BAD_LENGTH  = 7;
  localparam int KIND_SKIPPED     = 8;

  // Scripted frames
  localparam int FRAME_SETUP         = 2;
  localparam int FRAME_MARKER_DATA   = 3;
  localparam int FRAME_ERRORS        = 4;
  localparam int FRAME_CROSSING      = 5;
  localparam int FRAME_FULL_PACKET   = 11;
  localparam int FRAME_LANE2_RESET   = 7;
  localparam int FRAME_AFTER_LANE2   = 10;
  localparam int FRAME_LANE1_STOP    = 12;
  localparam int FRAME_AFTER_STOP    = 17;
  localparam int FRAME_RATE_CHANGE   = 18;
  localparam int FRAME_LONG_FIRST    = 19;
  localparam int FRAME_OVERFLOW      = 20;
  localparam int FRAME_AFTER_OVERFLOW = 22;
  localparam int FRAME_NINE_READS    = 25;
  localparam int FRAME_AFTER_NINE    = 26;
  localparam int FRAME_SLIP          = 29;
  localparam int FRAME_AFTER_SLIP    = 32;
  localparam int FRAME_STOPPED_RESET = 35;
  localparam int FRAME_AFTER_STOPPED = 39;
  localparam int FRAME_CORE_RESET    = 42;
  localparam int FRAME_AFTER_CORE    = 44;
  localparam int FRAME_LANE0_RESET   = 46;
  localparam int FRAME_AFTER_LANE0   = 49;
  localparam int FRAME_FINAL         = 51;

  localparam logic [7:0] TAG_NINE_FIRST = 8'hE0;
  localparam logic [7:0] TAG_NINE_LAST  = 8'hE8;

  function automatic int lane_phase(input int lane);
    case (lane)
      0: return 211;
      1: return 1333;
      2: return 2977;
      default: return 4111;
    endcase
  endfunction

  function automatic int lane_skew(input int lane);
    case (lane)
      0: return 0;
      1: return 3;
      2: return 8;
      default: return 5;
    endcase
  endfunction

  function automatic logic [15:0] channel_addr(input int channel, input int offset);
    return 16'h0100 + 16'(16 * channel + offset);
  endfunction

  // CLOCKS AND RESETS

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         core_rst;
  logic [3:0]   lane_clock_run = 4'hF;
  wire  [3:0]   lane_clk;
  logic [3:0]   lane_rst_n = 4'h0;
  wire  [3:0]   lane_rst;

  always begin
    #470;
    core_clk = 1'b1;
    #471;
    core_clk = 1'b0;
  end

  for (genvar k = 0; k < 4; k++) begin : g_clock
    localparam int PHASE = lane_phase(k);
    logic clk = 1'b0;

    // A stopped clock rests low and restarts on the same 2560 ps grid.
    initial begin
      #(PHASE);
      forever begin
        #2560;
        clk = lane_clock_run[k] ? !clk : 1'b0;
      end
    end

    assign lane_clk[k] = clk;
  end

  reset_sync #(.STAGES(3)) u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  // LINK STREAM

  logic [127:0] stream [WORDS];
  int           word_kind [WORDS];
  logic [31:0]  rng_state = 32'h1357_9BDF;
  int           build_frame;
  int           build_pos;

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(input int limit);
    logic [31:0] value;
    value = random_word();
    return int'(value[15:0]) % limit;
  endfunction

  function automatic logic [31:0] identity_word();
    logic [31:0] frame_bits;
    logic [31:0] pos_bits;
    frame_bits = build_frame;
    pos_bits = build_pos;
    return {8'hC3, frame_bits[7:0], pos_bits[7:0], 8'h5A};
  endfunction

  function automatic logic [31:0] sample_word(input int lane);
    logic [31:0] frame_bits;
    logic [31:0] pos_bits;
    logic [31:0] lane_bits;
    logic [31:0] noise;
    logic [31:0] word;
    frame_bits = build_frame;
    pos_bits = build_pos;
    lane_bits = lane;
    noise = random_word();
    word = {frame_bits[7:0], pos_bits[5:0], lane_bits[1:0], noise[15:0]};
    if (word == MARKER) begin
      word[0] = !word[0];
    end
    return word;
  endfunction

  task automatic put(input logic [127:0] word, input int kind);
    stream[build_frame * 64 + build_pos] = word;
    word_kind[build_frame * 64 + build_pos] = kind;
    build_pos = build_pos + 1;
  endtask

  task automatic put_samples(input int channel, input int length);
    logic [31:0] header;
    logic [31:0] channel_bits;
    logic [31:0] length_bits;
    logic [127:0] payload;
    channel_bits = channel;
    length_bits = length;
    header = random_word();
    header[31:28] = 4'd1;
    header[25:24] = channel_bits[1:0];
    header[5:0] = length_bits[5:0];
    put({identity_word(), random_word(), random_word(), header}, KIND_SAMPLES);
    for (int n = 0; n < length; n++) begin
      payload = {sample_word(3), sample_word(2), sample_word(1), sample_word(0)};
      put(payload, KIND_PAYLOAD);
    end
  endtask

  // Three payload words, the second all markers and the third a marker on lane 2
  task automatic put_marker_samples(input int channel);
    logic [31:0] header;
    logic [31:0] channel_bits;
    channel_bits = channel;
    header = random_word();
    header[31:28] = 4'd1;
    header[25:24] = channel_bits[1:0];
    header[5:0] = 6'd3;
    put({identity_word(), random_word(), random_word(), header}, KIND_SAMPLES);
    put({sample_word(3), sample_word(2), sample_word(1), sample_word(0)}, KIND_PAYLOAD);
    put({MARKER, MARKER, MARKER, MARKER}, KIND_PAYLOAD);
    put({sample_word(3), MARKER, sample_word(1), sample_word(0)}, KIND_PAYLOAD);
  endtask

  task automatic put_write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] header;
    logic [31:0] lane1;
    header = random_word();
    header[31:28] = 4'd2;
    lane1 = random_word();
    lane1[15:0] = addr;
    put({identity_word(), data, lane1, header}, KIND_WRITE);
  endtask

  task automatic put_read(input logic [7:0] tag, input logic [15:0] addr);
    logic [31:0] header;
    logic [31:0] lane1;
    header = random_word();
    header[31:28] = 4'd3;
    header[7:0] = tag;
    lane1 = random_word();
    lane1[15:0] = addr;
    put({identity_word(), random_word(), lane1, header}, KIND_READ);
  endtask

  task automatic put_idle();
    logic [31:0] header;
    header = random_word();
    header[31:28] = 4'd0;
    put({identity_word(), random_word(), random_word(), header}, KIND_IDLE);
  endtask

  task automatic put_reserved(input logic [3:0] header_type);
    logic [31:0] header;
    header = random_word();
    header[31:28] = header_type;
    put({identity_word(), random_word(), random_word(), header}, KIND_BAD_TYPE);
  endtask

  // A bad length turns the rest of the frame idle. The words after it look
  // like live packets, including a write that must not take effect.
  task automatic put_bad_length(input int channel, input int length);
    logic [31:0] header;
    logic [31:0] channel_bits;
    logic [31:0] length_bits;
    logic [31:0] lane1;
    channel_bits = channel;
    length_bits = length;
    header = random_word();
    header[31:28] = 4'd1;
    header[25:24] = channel_bits[1:0];
    header[5:0] = length_bits[5:0];
    put({identity_word(), random_word(), random_word(), header}, KIND_BAD_LENGTH);
    while (build_pos < 64) begin
      header = random_word();
      header[31:28] = 4'(1 + random_below(3));
      header[5:0] = 6'd1;
      lane1 = random_word();
      lane1[15:0] = channel_addr(0, 6);
      put({identity_word(), 32'h0000_DEAD, lane1, header}, KIND_SKIPPED);
    end
  endtask

  task automatic fill_until(input int last_pos);
    int room;
    while (build_pos < last_pos) begin
      room = last_pos - 1 - build_pos;
      if ((room >= 1) && (random_below(8) < 5)) begin
        put_samples(random_below(4), 1 + random_below((room < 14) ? room : 14));
      end else begin
        put_idle();
      end
    end
  endtask

  task automatic script_frame(input int frame);
    case (frame)
      FRAME_SETUP: begin
        put_write(channel_addr(0, 0), 32'h0000_0001);
        put_write(channel_addr(1, 0), 32'h0000_0003);
        put_write(channel_addr(2, 0), 32'hFFFF_FFF5);
        put_write(channel_addr(3, 0), 32'h0000_0007);
        put_write(channel_addr(0, 1), 32'd103);
        put_write(channel_addr(3, 1), 32'hFFFF_FFFF);
        put_write(channel_addr(2, 6), 32'hABCD_1234);
        put_read(8'h10, channel_addr(2, 6));
        put_write(channel_addr(1, 2), 32'd40000);
        put_write(channel_addr(1, 3), 32'd50000);
        put_write(channel_addr(1, 4), 32'hFFFF_FFFF);
        put_write(channel_addr(1, 5), 32'hFFFF_FFF3);
        put_idle();
        put_read(8'h11, 16'h0000);
        put_read(8'h12, channel_addr(3, 0));
        put_idle();
        put_read(8'h13, channel_addr(0, 1));
        put_read(8'h14, 16'h0003);
        put_idle();
        put_read(8'h15, 16'h0140);
        put_read(8'h16, channel_addr(0, 4));
        put_write(16'h0000, 32'h1234_5678);
        put_read(8'h17, 16'h0000);
      end
      FRAME_MARKER_DATA: begin
        put_samples(0, 2);
        put_marker_samples(1);
        put_read(8'h20, 16'h0001);
        fill_until(50);
        put_samples(2, 13);
      end
      FRAME_ERRORS: begin
        put_samples(0, 4);
        put_reserved(4'h7);
        put_read(8'h21, 16'h000B);
        put_samples(2, 2);
        fill_until(30);
        put_bad_length(3, 0);
      end
      FRAME_CROSSING: begin
        put_read(8'h22, 16'h000B);
        put_read(8'h23, 16'h0002);
        put_write(16'h0002, 32'h0000_0004);
        put_read(8'h24, 16'h0002);
        fill_until(56);
        put_bad_length(0, 8);
      end
      FRAME_AFTER_LANE2: begin
        put_read(8'h30, 16'h0002);
        put_read(8'h31, 16'h0008);
        put_read(8'h32, 16'h0009);
        put_read(8'h33, 16'h0001);
        put_write(16'h0002, 32'h0000_0009);
        put_read(8'h34, 16'h0002);
      end
      FRAME_FULL_PACKET: begin
        put_samples(1, 62);
      end
      FRAME_LONG_FIRST: begin
        put_bad_length(2, 63);
      end
      FRAME_AFTER_STOP: begin
        put_read(8'h35, 16'h0008);
        put_read(8'h36, 16'h0001);
      end
      FRAME_RATE_CHANGE: begin
        put_write(channel_addr(1, 0), 32'h0000_0005);
        put_write(channel_addr(0, 0), 32'h0000_0000);
        put_samples(0, 3);
        put_write(channel_addr(0, 0), 32'h0000_0001);
        put_write(channel_addr(3, 0), 32'h0000_0005);
        put_read(8'h37, channel_addr(1, 0));
      end
      FRAME_AFTER_OVERFLOW: begin
        put_read(8'h38, 16'h0008);
        put_read(8'h39, 16'h0001);
        put_read(8'h3A, 16'h0009);
      end
      FRAME_NINE_READS: begin
        put_read(8'hE0, 16'h0000);
        put_read(8'hE1, 16'h0001);
        put_read(8'hE2, 16'h0002);
        put_read(8'hE3, channel_addr(1, 0));
        put_read(8'hE4, channel_addr(1, 2));
        put_read(8'hE5, channel_addr(1, 3));
        put_read(8'hE6, channel_addr(2, 6));
        put_read(8'hE7, channel_addr(3, 1));
        put_read(8'hE8, channel_addr(2, 7));
      end
      FRAME_AFTER_NINE: begin
        put_read(8'h40, 16'h000A);
        put_read(8'h41, 16'h0002);
      end
      FRAME_AFTER_SLIP: begin
        put_read(8'h42, 16'h0008);
        put_read(8'h43, 16'h0009);
        put_write(16'h0009, 32'hFFFF_FFFF);
        put_read(8'h44, 16'h0009);
        put_write(16'h0008, 32'h0000_0000);
        put_read(8'h45, 16'h0008);
        put_write(channel_addr(0, 8), 32'h0000_0000);
        put_read(8'h46, channel_addr(0, 8));
      end
      FRAME_AFTER_STOPPED: begin
        put_read(8'h47, 16'h0001);
        put_read(8'h48, 16'h0008);
      end
      FRAME_AFTER_CORE: begin
        put_read(8'h50, channel_addr(0, 0));
        put_read(8'h51, channel_addr(1, 2));
        put_read(8'h52, channel_addr(2, 6));
        put_read(8'h53, 16'h0002);
        put_idle();
        put_read(8'h54, 16'h0008);
        put_read(8'h55, channel_addr(3, 3));
        put_read(8'h56, channel_addr(1, 4));
        put_read(8'h57, channel_addr(3, 1));
        put_write(channel_addr(2, 0), 32'h0000_0003);
      end
      FRAME_AFTER_LANE0: begin
        put_read(8'h58, 16'h0008);
        put_read(8'h59, 16'h0001);
        put_read(8'h5A, 16'h0009);
      end
      FRAME_FINAL: begin
        put_read(8'h60, 16'h0002);
        put_read(8'h61, 16'h0008);
        put_read(8'h62, 16'h0009);
        put_read(8'h63, 16'h000A);
        put_idle();
        put_read(8'h64, 16'h000B);
        put_read(8'h65, channel_addr(0, 8));
        put_read(8'h66, channel_addr(1, 9));
      end
      default: begin
      end
    endcase
  endtask

  task automatic build_stream();
    for (int f = 0; f < FRAMES; f++) begin
      build_frame = f;
      build_pos = 0;
      put({MARKER, MARKER, MARKER, MARKER}, KIND_MARKER);
      script_frame(f);
      fill_until(64);
    end
  endtask

  // LANE DRIVERS

  logic [3:0]   lane_pause = 4'h0;        // valid low, stream stalls
  int           slip_request [4];         // words to lose
  wire  [127:0] lane_data;
  wire  [3:0]   lane_valid;

  for (genvar k = 0; k < 4; k++) begin : g_drive
    logic [31:0] data_q = '0;
    logic        valid_q = 1'b0;
    int          lag = lane_skew(k);
    int          slips_done = 0;
    int          index = -1;

    // The word index follows time. A stopped clock loses its words, and the
    // lane resumes at the current stream position.
    always @(posedge lane_clk[k]) begin
      if (lane_pause[k]) begin
        lag = lag + 1;
      end
      if (slip_request[k] !== slips_done) begin
        lag = lag - 1;
        slips_done = slips_done + 1;
      end
      index = int'((longint'($time) - longint'(lane_phase(k))) / longint'(LANE_PERIOD)) - lag - START_WORDS;
      if (lane_pause[k] || (index < 0) || (index >= WORDS)) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= 1'b1;
        data_q <= stream[index][32*k +: 32];
      end
    end

    assign lane_data[32*k +: 32] = data_q;
    assign lane_valid[k] = valid_q;
  end

  // DESIGN

  wire  [3:0]   head_valid;
  wire  [127:0] head_data;
  wire  [3:0]   head_marker;
  wire  [19:0]  level;
  wire  [3:0]   lane_up;
  wire  [3:0]   pop;
  wire          link_valid;
  wire  [127:0] link_data;
  wire          link_first;
  wire          aligned;
  wire          align_lost;
  wire  [2:0]   dropped_words;
  wire  [3:0]   buf_wr_valid;
  wire  [127:0] buf_wr_data;
  wire          cmd_valid;
  wire          cmd_write;
  wire  [15:0]  cmd_addr;
  wire  [31:0]  cmd_wdata;
  wire  [7:0]   cmd_tag;
  wire          header_err;
  wire  [31:0]  rb_data;
  wire          rb_valid;
  logic         rb_ready = 1'b1;
  logic         frame_phase_err = 1'b0;
  logic [3:0]   buf_overflow = 4'h0;
  logic [43:0]  buf_level = '0;
  logic [3:0]   underrun = 4'h0;
  logic [3:0]   producing = 4'h0;
  wire  [3:0]   chan_run;
  wire  [7:0]   chan_rate;
  wire  [39:0]  chan_start;
  wire  [127:0] chan_step;
  wire  [127:0] chan_modulus;
  wire  [67:0]  chan_mu_recip;
  wire  [19:0]  chan_mu_shift;
  wire  [63:0]  chan_gain;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    reset_sync #(.STAGES(2)) u_reset (
      .clk   (lane_clk[k]),
      .rst_n (lane_rst_n[k]),
      .rst   (lane_rst[k])
    );

    lane_rx u_lane (
      .lane_clk    (lane_clk[k]),
      .lane_rst    (lane_rst[k]),
      .lane_data   (lane_data[32*k +: 32]),
      .lane_valid  (lane_valid[k]),
      .core_clk    (core_clk),
      .core_rst    (core_rst),
      .scan_en     (1'b0),
      .pop         (pop[k]),
      .head_valid  (head_valid[k]),
      .head_data   (head_data[32*k +: 32]),
      .head_marker (head_marker[k]),
      .level       (level[5*k +: 5]),
      .lane_up     (lane_up[k])
    );
  end

  lane_align u_align (
    .clk           (core_clk),
    .rst           (core_rst),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_marker   (head_marker),
    .level         (level),
    .lane_up       (lane_up),
    .pop           (pop),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_first    (link_first),
    .aligned       (aligned),
    .align_lost    (align_lost),
    .dropped_words (dropped_words)
  );

  frame_parser u_parser (
    .clk          (core_clk),
    .rst          (core_rst),
    .link_valid   (link_valid),
    .link_data    (link_data),
    .link_first   (link_first),
    .aligned      (aligned),
    .buf_wr_valid (buf_wr_valid),
    .buf_wr_data  (buf_wr_data),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .cmd_tag      (cmd_tag),
    .header_err   (header_err)
  );

  config_regs u_regs (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (1'b0),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_tag         (cmd_tag),
    .rb_data         (rb_data),
    .rb_valid        (rb_valid),
    .rb_ready        (rb_ready),
    .aligned         (aligned),
    .align_lost      (align_lost),
    .dropped_words   (dropped_words),
    .lane_up         (lane_up),
    .header_err      (header_err),
    .frame_phase_err (frame_phase_err),
    .buf_overflow    (buf_overflow),
    .buf_level       (buf_level),
    .underrun        (underrun),
    .producing       (producing),
    .chan_run        (chan_run),
    .chan_rate       (chan_rate),
    .chan_start      (chan_start),
    .chan_step       (chan_step),
    .chan_modulus    (chan_modulus),
    .chan_mu_recip   (chan_mu_recip),
    .chan_mu_shift   (chan_mu_shift),
    .chan_gain       (chan_gain)
  );

  // ERRORS AND COUNTS

  int errors = 0;
  longint cycle = 0;
  int link_words = 0;
  int payload_words = 0;
  int commands = 0;
  int responses = 0;
  int align_losses = 0;
  int rb_drops = 0;
  int header_errors = 0;
  int marker_data_words = 0;
  int latency_max = 0;
  int frame_delivered [FRAMES];
  int first_frame_after_event = -1;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR at %0t ps (core cycle %0d): %s", $time, cycle, message);
  endtask

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // Other units' status inputs
  logic [31:0] status_rng = 32'h2468_ACE1;

  function automatic logic [31:0] status_random();
    status_rng = status_rng ^ (status_rng << 13);
    status_rng = status_rng ^ (status_rng >> 17);
    status_rng = status_rng ^ (status_rng << 5);
    return status_rng;
  endfunction

  always @(posedge core_clk) begin : status_drive
    logic [31:0] draw;
    logic [31:0] level_draw;
    draw = status_random();
    level_draw = status_random();
    // A status event lands in the cycle of every STICKY write
    frame_phase_err <= (draw[9:0] == 10'd3) || (link_valid && (link_data[31:28] == 4'd2) && (link_data[47:32] == 16'h0002));
    buf_overflow <= (draw[19:10] < 10'd4) ? 4'(1 << draw[21:20]) : 4'h0;
    underrun <= (draw[31:22] == 10'd5) ? 4'(1 << draw[1:0]) : 4'h0;
    if (draw[15:4] == 12'd7) begin
      producing <= draw[31:28];
    end
    if (draw[11:0] < 12'd16) begin
      buf_level <= {draw[26:16], level_draw[10:0], level_draw[31:21], draw[10:0]};
    end
  end

  // LINK WORD CHECK
  // Every link word must be the stream word that follows the one before,
  // from a link_first at position 1 until alignment is lost.

  logic         tracking = 1'b0;
  int           slip_events = 0;          // slips requested by the sequence
  int           slips_cleared = 0;        // slips followed by an alignment loss
  logic [127:0] compare_mask;
  int           expect_index = 0;
  int           link_index;
  longint       pop_cycle [$];
  logic [127:0] pop_data [$];
  int           exp_buf_channel [$];
  logic [127:0] exp_buf_data [$];
  logic         exp_cmd_write [$];
  logic [15:0]  exp_cmd_addr [$];
  logic [31:0]  exp_cmd_wdata [$];
  logic [7:0]   exp_cmd_tag [$];
  int           exp_header_err = 0;
  logic         hold_ready = 1'b0;
  longint       release_ready_cycle = -1;

  always @(posedge core_clk) begin : link_check
    int found;
    logic [3:0] expect_valid;
    int waited;

    if (core_rst !== 1'b0) begin
      tracking = 1'b0;
      pop_cycle.delete();
      pop_data.delete();
      exp_buf_channel.delete();
      exp_buf_data.delete();
      exp_cmd_write.delete();
      exp_cmd_addr.delete();
      exp_cmd_wdata.delete();
      exp_cmd_tag.delete();
      exp_header_err = 0;
    end else begin
      // Parser outputs against the words already checked
      expect_valid = 4'h0;
      if (exp_buf_channel.size() !== 0) begin
        expect_valid = 4'(1 << exp_buf_channel[0]);
      end
      if (buf_wr_valid !== 4'h0) begin
        payload_words = payload_words + 1;
        if ((exp_buf_channel.size() == 0) || (buf_wr_valid !== expect_valid) || (buf_wr_data !== exp_buf_data[0])) begin
          fail($sformatf("payload word %h to channels %b not expected", buf_wr_data, buf_wr_valid));
        end else begin
          void'(exp_buf_channel.pop_front());
          void'(exp_buf_data.pop_front());
        end
        while ((pop_data.size() !== 0) && (pop_data[0] !== buf_wr_data)) begin
          void'(pop_data.pop_front());
          void'(pop_cycle.pop_front());
        end
        if (pop_data.size() == 0) begin
          fail("payload word without a lockstep pop");
        end else begin
          waited = int'(cycle - pop_cycle[0]) + 1;
          if (waited > latency_max) begin
            latency_max = waited;
          end
          if (waited > LATENCY_LIMIT) begin
            fail($sformatf("lane-to-buffer latency %0d cycles", waited));
          end
        end
      end else if (exp_buf_channel.size() !== 0) begin
        fail("expected payload word missing");
        void'(exp_buf_channel.pop_front());
        void'(exp_buf_data.pop_front());
      end

      if (cmd_valid) begin
        commands = commands + 1;
        if (exp_cmd_write.size() == 0) begin
          fail($sformatf("unexpected command to %h", cmd_addr));
        end else begin
          if ((cmd_write !== exp_cmd_write[0]) || (cmd_addr !== exp_cmd_addr[0])) begin
            fail($sformatf("command write=%b addr=%h, expected write=%b addr=%h", cmd_write, cmd_addr, exp_cmd_write[0], exp_cmd_addr[0]));
          end else if (cmd_write && (cmd_wdata !== exp_cmd_wdata[0])) begin
            fail("write data differs");
          end else if (!cmd_write && (cmd_tag !== exp_cmd_tag[0])) begin
            fail("read tag differs");
          end
          void'(exp_cmd_write.pop_front());
          void'(exp_cmd_addr.pop_front());
          void'(exp_cmd_wdata.pop_front());
          void'(exp_cmd_tag.pop_front());
        end
        if (!cmd_write && (cmd_tag == TAG_NINE_FIRST)) begin
          hold_ready = 1'b1;
        end
        if (!cmd_write && (cmd_tag == TAG_NINE_LAST)) begin
          release_ready_cycle = cycle + 40;
        end
      end else if (exp_cmd_write.size() !== 0) begin
        fail("expected command missing");
        void'(exp_cmd_write.pop_front());
        void'(exp_cmd_addr.pop_front());
        void'(exp_cmd_wdata.pop_front());
        void'(exp_cmd_tag.pop_front());
      end

      if (header_err) begin
        header_errors = header_errors + 1;
        if (exp_header_err == 0) begin
          fail("unexpected header error");
        end else begin
          exp_header_err = exp_header_err - 1;
        end
      end else if (exp_header_err !== 0) begin
        fail("expected header error missing");
        exp_header_err = 0;
      end

      // Lockstep pops of link words, for the latency figure
      if ((u_align.state_q == 2'd3) && (pop == 4'hF) && !u_align.position_zero_q) begin
        pop_cycle.push_back(cycle);
        pop_data.push_back(head_data);
      end

      // Link word against the stream
      if (link_valid) begin
        link_words = link_words + 1;
        link_index = -1;
        if (link_first) begin
          found = -1;
          for (int f = 0; f < FRAMES; f++) begin
            if (stream[64 * f + 1] == link_data) begin
              found = f;
            end
          end
          if (found < 0) begin
            fail($sformatf("link_first word %h is not word 1 of any frame", link_data));
          end else begin
            link_index = 64 * found + 1;
            if (tracking && (link_index !== expect_index)) begin
              fail($sformatf("frame %0d follows without an alignment loss", found));
            end
            frame_delivered[found] = 1;
            if (first_frame_after_event < 0) begin
              first_frame_after_event = found;
            end
          end
        end else if (!tracking) begin
          fail("link word before link_first");
        end else begin
          link_index = expect_index;
          // Until the next marker check, the slipped lane carries the word
          // after the one expected.
          compare_mask = '1;
          if (slip_events !== slips_cleared) begin
            compare_mask[95:64] = 32'h0000_0000;
          end
          if (((stream[link_index] ^ link_data) & compare_mask) !== 128'd0) begin
            fail($sformatf("link word %h, expected frame %0d word %0d %h", link_data, link_index / 64, link_index % 64, stream[link_index]));
            link_index = -1;
          end else if (link_index % 64 == 1) begin
            fail("word 1 of a frame without link_first");
          end
        end

        if (link_index < 0) begin
          tracking = 1'b0;
        end else begin
          tracking = 1'b1;
          expect_index = link_index + 1;
          if (expect_index % 64 == 0) begin
            expect_index = expect_index + 1;
          end
          if (link_data == {MARKER, MARKER, MARKER, MARKER}) begin
            marker_data_words = marker_data_words + 1;
          end
          case (word_kind[link_index])
            KIND_PAYLOAD: begin
              exp_buf_channel.push_back(payload_channel(link_index));
              exp_buf_data.push_back(link_data);
            end
            KIND_WRITE: begin
              exp_cmd_write.push_back(1'b1);
              exp_cmd_addr.push_back(link_data[47:32]);
              exp_cmd_wdata.push_back(link_data[95:64]);
              exp_cmd_tag.push_back(8'h00);
            end
            KIND_READ: begin
              exp_cmd_write.push_back(1'b0);
              exp_cmd_addr.push_back(link_data[47:32]);
              exp_cmd_wdata.push_back(32'h0000_0000);
              exp_cmd_tag.push_back(link_data[7:0]);
            end
            KIND_BAD_TYPE: begin
              exp_header_err = exp_header_err + 1;
            end
            KIND_BAD_LENGTH: begin
              exp_header_err = exp_header_err + 1;
            end
            default: begin
            end
          endcase
        end
      end

      if (!aligned) begin
        tracking = 1'b0;
      end
      if (align_lost) begin
        slips_cleared = slip_events;
      end

      if ((release_ready_cycle >= 0) && (cycle >= release_ready_cycle)) begin
        hold_ready = 1'b0;
        release_ready_cycle = -1;
      end
    end
  end

  // Channel of the sample packet that holds a payload word
  function automatic int payload_channel(input int index);
    int scan;
    scan = index;
    while (word_kind[scan] !== KIND_SAMPLES) begin
      scan = scan - 1;
    end
    return int'(stream[scan][25:24]);
  endfunction

  always @(posedge core_clk) begin
    if (align_lost) begin
      align_losses = align_losses + 1;
    end
    if (u_regs.rb_drop) begin
      rb_drops = rb_drops + 1;
    end
  end

  // REGISTER MODEL

  logic        model_enable [4];
  logic [1:0]  model_rate [4];
  logic [7:0]  model_start [4];
  logic [31:0] model_step [4];
  logic [31:0] model_modulus [4];
  logic [16:0] model_recip [4];
  logic [4:0]  model_shift [4];
  logic [15:0] model_gain [4];
  logic [31:0] model_underruns [4];
  logic [31:0] model_overflows [4];
  logic [4:0]  model_hold [4];
  logic [3:0]  model_run;
  logic [11:0] model_sticky;
  logic [31:0] model_align_count;
  logic [31:0] model_dropped;
  logic [31:0] model_rb_drop;
  logic [31:0] model_header_count;
  logic        model_read_pending = 1'b0;
  logic [7:0]  model_read_tag;
  logic [15:0] model_read_addr;
  logic [7:0]  exp_tag [$];
  logic [15:0] exp_addr [$];
  logic [31:0] exp_value [$];
  int          run_low [4];

  function automatic logic [31:0] saturate_add(input logic [31:0] value, input logic clear, input int amount);
    logic [32:0] sum;
    if (clear) begin
      return amount;
    end
    sum = {1'b0, value} + 33'(amount);
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  function automatic logic [31:0] model_read(input logic [15:0] addr);
    int channel;
    if (addr[15:4] == 12'h000) begin
      case (addr[3:0])
        4'h0: return ID_VALUE;
        4'h1: return {16'd0, producing, model_run, lane_up, 3'd0, aligned};
        4'h2: return {20'd0, model_sticky};
        4'h8: return model_align_count;
        4'h9: return model_dropped;
        4'hA: return model_rb_drop;
        4'hB: return model_header_count;
        default: return 32'd0;
      endcase
    end
    if (addr[15:6] !== 10'b0000_0001_00) begin
      return 32'd0;
    end
    channel = int'(addr[5:4]);
    case (addr[3:0])
      4'h0: return {29'd0, model_rate[channel], model_enable[channel]};
      4'h1: return {22'd0, model_start[channel], 2'b00};
      4'h2: return model_step[channel];
      4'h3: return model_modulus[channel];
      4'h4: return {15'd0, model_recip[channel]};
      4'h5: return {27'd0, model_shift[channel]};
      4'h6: return {16'd0, model_gain[channel]};
      4'h7: return {21'd0, buf_level[11*channel +: 11]};
      4'h8: return model_underruns[channel];
      4'h9: return model_overflows[channel];
      default: return 32'd0;
    endcase
  endfunction

  task automatic model_reset();
    for (int c = 0; c < 4; c++) begin
      model_enable[c] = 1'b0;
      model_rate[c] = 2'd0;
      model_start[c] = 8'd0;
      model_step[c] = 32'd49152;
      model_modulus[c] = 32'd53125;
      model_recip[c] = 17'd80846;
      model_shift[c] = 5'd0;
      model_gain[c] = 16'd16384;
      model_underruns[c] = 32'd0;
      model_overflows[c] = 32'd0;
      model_hold[c] = 5'd0;
    end
    model_run = 4'h0;
    model_sticky = 12'h000;
    model_align_count = 32'd0;
    model_dropped = 32'd0;
    model_rb_drop = 32'd0;
    model_header_count = 32'd0;
    model_read_pending = 1'b0;
  endtask

  task automatic model_compare();
    logic [1:0] mapped;
    for (int c = 0; c < 4; c++) begin
      mapped = (model_rate[c] == 2'd3) ? 2'd2 : model_rate[c];
      if (chan_run[c] !== model_run[c]) begin
        fail($sformatf("chan_run[%0d] is %b, expected %b", c, chan_run[c], model_run[c]));
      end
      if ((chan_rate[2*c +: 2] !== mapped) || (chan_start[10*c +: 10] !== {model_start[c], 2'b00}) || (chan_step[32*c +: 32] !== model_step[c]) || (chan_modulus[32*c +: 32] !== model_modulus[c]) || (chan_mu_recip[17*c +: 17] !== model_recip[c]) || (chan_mu_shift[5*c +: 5] !== model_shift[c]) || (chan_gain[16*c +: 16] !== model_gain[c])) begin
        fail($sformatf("channel %0d configuration outputs differ from the register model", c));
      end
    end
  endtask

  task automatic model_update();
    logic write;
    logic global_page;
    logic channel_page;
    logic [3:0] offset;
    int addressed;
    logic restart;
    logic enable_next;
    logic [4:0] hold_next;
    logic [11:0] clear;
    logic [11:0] set;

    write = cmd_valid && cmd_write;
    global_page = (cmd_addr[15:4] == 12'h000);
    channel_page = (cmd_addr[15:6] == 10'b0000_0001_00);
    offset = cmd_addr[3:0];
    addressed = int'(cmd_addr[5:4]);

    for (int c = 0; c < 4; c++) begin
      restart = align_lost || underrun[c];
      enable_next = model_enable[c];
      if (write && channel_page && (addressed == c)) begin
        case (offset)
          4'h0: begin
            if (cmd_wdata[0] !== model_enable[c]) begin
              restart = 1'b1;
            end
            if (model_enable[c] && (cmd_wdata[2:1] !== model_rate[c])) begin
              restart = 1'b1;
            end
            enable_next = cmd_wdata[0];
            model_rate[c] = cmd_wdata[2:1];
          end
          4'h1: model_start[c] = cmd_wdata[9:2];
          4'h2: model_step[c] = cmd_wdata;
          4'h3: model_modulus[c] = cmd_wdata;
          4'h4: model_recip[c] = cmd_wdata[16:0];
          4'h5: model_shift[c] = cmd_wdata[4:0];
          4'h6: model_gain[c] = cmd_wdata[15:0];
          default: begin
          end
        endcase
      end
      model_enable[c] = enable_next;
      if (restart) begin
        hold_next = 5'd16;
      end else if (model_hold[c] !== 5'd0) begin
        hold_next = model_hold[c] - 5'd1;
      end else begin
        hold_next = 5'd0;
      end
      model_hold[c] = hold_next;
      model_run[c] = enable_next && aligned && (hold_next == 5'd0);
      model_underruns[c] = saturate_add(model_underruns[c], write && channel_page && (addressed == c) && (offset == 4'h8), int'(underrun[c]));
      model_overflows[c] = saturate_add(model_overflows[c], write && channel_page && (addressed == c) && (offset == 4'h9), int'(buf_overflow[c]));
    end

    set = {underrun, buf_overflow, frame_phase_err, header_err, u_regs.rb_drop, align_lost};
    clear = (write && global_page && (offset == 4'h2)) ? cmd_wdata[11:0] : 12'h000;
    model_sticky = (model_sticky & ~clear) | set;
    model_align_count = saturate_add(model_align_count, write && global_page && (offset == 4'h8), int'(align_lost));
    model_dropped = saturate_add(model_dropped, write && global_page && (offset == 4'h9), int'(dropped_words));
    model_rb_drop = saturate_add(model_rb_drop, write && global_page && (offset == 4'hA), int'(u_regs.rb_drop));
    model_header_count = saturate_add(model_header_count, write && global_page && (offset == 4'hB), int'(header_err));
  endtask

  always @(posedge core_clk) begin
    if (core_rst !== 1'b0) begin
      model_reset();
      exp_tag.delete();
      exp_addr.delete();
      exp_value.delete();
    end else begin
      model_compare();
      if (model_read_pending) begin
        exp_tag.push_back(model_read_tag);
        exp_addr.push_back(model_read_addr);
        exp_value.push_back(model_read(model_read_addr));
      end
      model_update();
      model_read_pending = cmd_valid && !cmd_write;
      model_read_tag = cmd_tag;
      model_read_addr = cmd_addr;
    end
  end

  // A restart keeps the channel out of running for at least 16 cycles
  always @(posedge core_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (chan_run[c]) begin
        if ((run_low[c] > 0) && (run_low[c] < 16)) begin
          fail($sformatf("chan_run[%0d] rose after %0d cycles low", c, run_low[c]));
        end
        run_low[c] = 0;
      end else begin
        run_low[c] = run_low[c] + 1;
      end
    end
  end

  // Values that follow from the interface note alone, whatever the model says
  task automatic check_known_value(input logic [7:0] tag, input logic [31:0] value);
    logic [31:0] expected;
    logic [31:0] care;
    expected = 32'd0;
    care = 32'hFFFF_FFFF;
    case (tag)
      8'h10: expected = 32'h0000_1234;
      8'h11, 8'h17, 8'hE0: expected = ID_VALUE;
      8'h12: expected = 32'd7;
      8'h13: expected = 32'd100;
      8'h14, 8'h15, 8'h44, 8'h45, 8'h50, 8'h54, 8'h57, 8'h63, 8'h64: expected = 32'd0;
      8'h16, 8'h56: expected = 32'd80846;
      8'h21, 8'h31, 8'h40, 8'h48, 8'h58, 8'h61: expected = 32'd1;
      8'h22: expected = 32'd2;
      8'h35: expected = 32'd2;
      8'h37: expected = 32'd5;
      8'h38: expected = 32'd3;
      8'h42: expected = 32'd4;
      8'h51: expected = 32'd49152;
      8'h52: expected = 32'd16384;
      8'h55: expected = 32'd53125;
      8'h23: begin
        expected = 32'h0000_0004;
        care = 32'h0000_0004;
      end
      8'h24: begin
        expected = 32'h0000_0000;
        care = 32'h0000_0004;
      end
      8'h30: begin
        expected = 32'h0000_0001;
        care = 32'h0000_0001;
      end
      8'h34: begin
        expected = 32'h0000_0000;
        care = 32'h0000_0001;
      end
      8'h41: begin
        expected = 32'h0000_0002;
        care = 32'h0000_0002;
      end
      default: care = 32'h0000_0000;
    endcase
    if (((value ^ expected) & care) !== 32'd0) begin
      fail($sformatf("read tag %h returned %h, the interface gives %h", tag, value, expected));
    end
  endtask

  // READ-BACK PORT

  logic        beat_second = 1'b0;
  logic        beat_stalled = 1'b0;
  logic [31:0] stalled_data;
  logic [7:0]  stalled_tag;
  logic        rst_seen = 1'b0;
  int          nine_dropped = 0;
  logic [31:0] ready_draw = 32'h0BAD_5EED;

  always @(posedge core_clk) begin
    ready_draw = ready_draw ^ (ready_draw << 13);
    ready_draw = ready_draw ^ (ready_draw >> 17);
    ready_draw = ready_draw ^ (ready_draw << 5);
    rb_ready <= !hold_ready && (ready_draw[1:0] !== 2'b00);
  end

  always @(posedge core_clk) begin
    if (rst_seen && rb_valid) begin
      fail("rb_valid high during core reset");
    end
    rst_seen = core_rst;

    if (core_rst !== 1'b0) begin
      beat_second = 1'b0;
      beat_stalled = 1'b0;
    end else begin
      if (beat_stalled && (!rb_valid || (rb_data !== stalled_data))) begin
        fail("read-back beat changed before it moved");
      end
      beat_stalled = rb_valid && !rb_ready;
      stalled_data = rb_data;

      if (rb_valid && rb_ready) begin
        if (!beat_second) begin
          while ((exp_tag.size() !== 0) && (exp_tag[0] == TAG_NINE_LAST) && (rb_data[31:24] !== TAG_NINE_LAST)) begin
            nine_dropped = nine_dropped + 1;
            void'(exp_tag.pop_front());
            void'(exp_addr.pop_front());
            void'(exp_value.pop_front());
          end
          if (exp_tag.size() == 0) begin
            fail($sformatf("unexpected response %h", rb_data));
          end else if (rb_data !== {exp_tag[0], 8'h00, exp_addr[0]}) begin
            fail($sformatf("response header %h, expected %h", rb_data, {exp_tag[0], 8'h00, exp_addr[0]}));
          end
          if (rb_data[31:24] == TAG_NINE_LAST) begin
            fail("the ninth read was answered");
          end
          stalled_tag = rb_data[31:24];
          beat_second = 1'b1;
        end else begin
          if (exp_tag.size() !== 0) begin
            if (rb_data !== exp_value[0]) begin
              fail($sformatf("read of %h tag %h returned %h, expected %h", exp_addr[0], exp_tag[0], rb_data, exp_value[0]));
            end
            void'(exp_tag.pop_front());
            void'(exp_addr.pop_front());
            void'(exp_value.pop_front());
          end
          check_known_value(stalled_tag, rb_data);
          responses = responses + 1;
          beat_second = 1'b0;
          while ((exp_tag.size() !== 0) && (exp_tag[0] == TAG_NINE_LAST)) begin
            nine_dropped = nine_dropped + 1;
            void'(exp_tag.pop_front());
            void'(exp_addr.pop_front());
            void'(exp_value.pop_front());
          end
        end
      end
    end
  end

  // LANE INVARIANTS
  // Away from resets a lane never writes over a word that the core has not
  // read, and while the core reset is seen in the lane its pointer stays 0.

  for (genvar k = 0; k < 4; k++) begin : g_check
    logic flag_seen = 1'b0;

    always @(posedge lane_clk[k]) begin : invariants
      logic [4:0] held;
      if (flag_seen && (g_lane[k].u_lane.wr_ptr !== 5'd0)) begin
        fail($sformatf("lane %0d write pointer moved during the core reset", k));
      end
      flag_seen = g_lane[k].u_lane.core_rst_flag;
      held = g_lane[k].u_lane.wr_ptr - g_lane[k].u_lane.rd_ptr;
      if (g_lane[k].u_lane.write_word && g_lane[k].u_lane.lane_up_q && (held >= 5'd16)) begin
        fail($sformatf("lane %0d wrote into a full buffer", k));
      end
    end
  end

  // SEQUENCE

  // Meaningful on a four-state simulator only. The reduction is X when any
  // bit is unknown. Icarus misreports $isunknown of a wide concatenation.
  task automatic check_known_controls();
    if ((^{head_valid, level, lane_up, pop, link_valid, aligned, align_lost, dropped_words}) === 1'bx) begin
      fail("unknown ingress control output after reset");
    end
    if ((^{buf_wr_valid, cmd_valid, header_err, rb_valid}) === 1'bx) begin
      fail("unknown parser or read-back control output after reset");
    end
    if ((^{chan_run, chan_rate, chan_start, chan_step, chan_modulus, chan_mu_recip, chan_mu_shift, chan_gain}) === 1'bx) begin
      fail("unknown channel configuration after reset");
    end
  endtask

  task automatic wait_word(input int lane, input int frame, input int position);
    int target;
    target = 64 * frame + position;
    while (lane_index(lane) < target) begin
      @(posedge core_clk);
    end
  endtask

  function automatic int lane_index(input int lane);
    case (lane)
      0: return g_drive[0].index;
      1: return g_drive[1].index;
      2: return g_drive[2].index;
      default: return g_drive[3].index;
    endcase
  endfunction

  function automatic logic [4:0] lane_wr_ptr(input int lane);
    case (lane)
      0: return g_lane[0].u_lane.wr_ptr;
      1: return g_lane[1].u_lane.wr_ptr;
      2: return g_lane[2].u_lane.wr_ptr;
      default: return g_lane[3].u_lane.wr_ptr;
    endcase
  endfunction

  task automatic wait_aligned(input string name);
    longint limit;
    limit = cycle + 4000;
    while (!aligned && (cycle < limit)) begin
      @(posedge core_clk);
    end
    if (!aligned) begin
      fail($sformatf("no alignment after %s", name));
    end
  endtask

  // Alignment must come back with exactly the expected number of losses, and
  // the first frame delivered must be the frame after the second marker.
  task automatic expect_recovery(input string name, input int losses_before, input int losses, input int first_frame);
    wait_aligned(name);
    while (first_frame_after_event < 0) begin
      @(posedge core_clk);
    end
    if (align_losses - losses_before !== losses) begin
      fail($sformatf("%s gave %0d alignment losses, expected %0d", name, align_losses - losses_before, losses));
    end
    if (first_frame_after_event !== first_frame) begin
      fail($sformatf("first frame after %s is %0d, expected %0d", name, first_frame_after_event, first_frame));
    end
    $display("%s: realigned, first frame %0d, %0d loss", name, first_frame_after_event, align_losses - losses_before);
  endtask

  // The first lane word after the second edge of the released reset is taken
  task automatic release_lane_reset(input int lane);
    lane_rst_n[lane] = 1'b1;
    @(posedge lane_clk[lane]);
    #1;
    if (lane_rst[lane] !== 1'b1) begin
      fail("lane reset ended before the second edge");
    end
    @(posedge lane_clk[lane]);
    #1;
    if ((lane_rst[lane] !== 1'b0) || (lane_wr_ptr(lane) !== 5'd0)) begin
      fail("lane reset not ended on the second edge with the pointer at 0");
    end
    @(posedge lane_clk[lane]);
    #1;
    if (lane_wr_ptr(lane) !== 5'd1) begin
      fail($sformatf("first word after the lane %0d reset was not taken", lane));
    end
  endtask

  task automatic lane_reset_event(input int lane, input int frame, input int after_frame, input int hold_cycles);
    int losses_at_start;
    wait_word(lane, frame, 20);
    while (lane_wr_ptr(lane) == 5'd0) begin
      @(posedge lane_clk[lane]);
    end
    $display("lane %0d reset at write pointer %0d", lane, lane_wr_ptr(lane));
    losses_at_start = align_losses;
    first_frame_after_event = -1;
    lane_rst_n[lane] = 1'b0;
    repeat (hold_cycles) @(posedge core_clk);
    #300;
    release_lane_reset(lane);
    expect_recovery($sformatf("lane %0d reset", lane), losses_at_start, 1, after_frame);
  endtask

  initial begin
    int losses_at_start;
    for (int f = 0; f < FRAMES; f++) begin
      frame_delivered[f] = 0;
    end
    for (int k = 0; k < 4; k++) begin
      slip_request[k] = 0;
      run_low[k] = 0;
    end
    build_stream();

    // Start
    #100000;
    lane_rst_n = 4'hF;
    #3000;
    core_rst_n = 1'b1;
    first_frame_after_event = -1;
    while (core_rst) begin
      @(posedge core_clk);
    end
    repeat (2) @(posedge core_clk);
    check_known_controls();
    expect_recovery("start", 0, 0, 1);

    // Lane 2 is the late lane
    lane_reset_event(2, FRAME_LANE2_RESET, FRAME_AFTER_LANE2, 320);

    // Stopped lane clock
    wait_word(1, FRAME_LANE1_STOP, 30);
    losses_at_start = align_losses;
    first_frame_after_event = -1;
    lane_clock_run[1] = 1'b0;
    #1000000;
    if ((g_lane[1].u_lane.wr_bin_q !== g_lane[1].u_lane.rd_ptr) || g_lane[1].u_lane.head_valid_q) begin
      fail("lane 1 still holds words while its clock is stopped");
    end
    lane_clock_run[1] = 1'b1;
    expect_recovery("stopped lane 1 clock", losses_at_start, 1, FRAME_AFTER_STOP);

    // Elastic buffer overflow, then the other lanes catch up the skew
    wait_word(3, FRAME_OVERFLOW, 10);
    losses_at_start = align_losses;
    first_frame_after_event = -1;
    lane_pause[3] = 1'b1;
    repeat (24) @(posedge lane_clk[3]);
    lane_pause[3] = 1'b0;
    repeat (16) @(posedge lane_clk[0]);
    lane_pause[2:0] = 3'b111;
    repeat (24) @(posedge lane_clk[0]);
    lane_pause[2:0] = 3'b000;
    expect_recovery("elastic buffer overflow", losses_at_start, 1, FRAME_AFTER_OVERFLOW);

    // Lost word on the late lane
    wait_word(2, FRAME_SLIP, 10);
    losses_at_start = align_losses;
    first_frame_after_event = -1;
    slip_events = slip_events + 1;
    slip_request[2] = 1;
    expect_recovery("lane 2 slip", losses_at_start, 1, FRAME_AFTER_SLIP);

    // Lane 3 reset while its clock is stopped
    wait_word(3, FRAME_STOPPED_RESET, 10);
    losses_at_start = align_losses;
    first_frame_after_event = -1;
    lane_clock_run[3] = 1'b0;
    #200000;
    lane_rst_n[3] = 1'b0;
    #300000;
    lane_rst_n[3] = 1'b1;
    #200000;
    lane_clock_run[3] = 1'b1;
    expect_recovery("lane 3 reset with its clock stopped", losses_at_start, 1, FRAME_AFTER_STOPPED);

    // Core reset with words in flight
    wait_word(0, FRAME_CORE_RESET, 10);
    first_frame_after_event = -1;
    core_rst_n = 1'b0;
    #100000;
    core_rst_n = 1'b1;
    @(posedge core_clk);
    #1;
    if (core_rst !== 1'b1) begin
      fail("core reset ended before the third edge");
    end
    repeat (2) @(posedge core_clk);
    #1;
    if ((core_rst !== 1'b0) || (rb_valid !== 1'b0)) begin
      fail("core reset not ended on the third edge with rb_valid low");
    end
    losses_at_start = align_losses;
    expect_recovery("core reset", losses_at_start, 0, FRAME_AFTER_CORE);

    // Lane 0, the early lane
    lane_reset_event(0, FRAME_LANE0_RESET, FRAME_AFTER_LANE0, 265);

    // Finish
    wait_word(0, FRAME_FINAL + 2, 0);
    lane_pause = 4'hF;
    repeat (200) @(posedge core_clk);

    for (int f = 0; f < FRAMES; f++) begin
      case (f)
        FRAME_SETUP, FRAME_MARKER_DATA, FRAME_ERRORS, FRAME_CROSSING, FRAME_AFTER_LANE2, FRAME_FULL_PACKET, FRAME_LONG_FIRST, FRAME_AFTER_STOP, FRAME_RATE_CHANGE, FRAME_AFTER_OVERFLOW, FRAME_NINE_READS, FRAME_AFTER_NINE, FRAME_AFTER_SLIP, FRAME_AFTER_STOPPED, FRAME_AFTER_CORE, FRAME_AFTER_LANE0, FRAME_FINAL: begin
          if (frame_delivered[f] == 0) begin
            fail($sformatf("scripted frame %0d was not delivered", f));
          end
        end
        default: begin
        end
      endcase
    end
    if (marker_data_words == 0) begin
      fail("no marker-valued payload word was delivered");
    end
    if ((rb_drops !== 1) || (nine_dropped !== 1)) begin
      fail($sformatf("%0d reads dropped and %0d expected drops seen, expected one of each", rb_drops, nine_dropped));
    end
    if ((exp_tag.size() !== 0) || (exp_buf_channel.size() !== 0) || (exp_cmd_write.size() !== 0)) begin
      fail($sformatf("outstanding at the end: %0d responses, %0d payload words, %0d commands", exp_tag.size(), exp_buf_channel.size(), exp_cmd_write.size()));
    end
    if (latency_max == 0) begin
      fail("no lane-to-buffer latency measured");
    end

    $display("link words %0d, payload words %0d, commands %0d, responses %0d", link_words, payload_words, commands, responses);
    $display("alignment losses %0d, header errors %0d, dropped reads %0d", align_losses, header_errors, rb_drops);
    $display("lane-to-buffer latency %0d cycles (head_q to wr_data_q)", latency_max);
    if (errors == 0) begin
      $display("PASS ingress_tb");
    end else begin
      $display("FAIL ingress_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #30000000;
    $display("FAIL ingress_tb: timeout");
    $finish;
  end

endmodule
