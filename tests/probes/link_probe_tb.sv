`timescale 1ns/1ps

module link_probe_tb;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [3:0]  lane_clk = 4'h0;
  logic [3:0]  lane_rst_n = 4'h0;
  logic [31:0] lane_data [4];
  logic [3:0]  lane_valid = 4'h0;
  logic [31:0] rb_data;
  logic        rb_valid;
  logic        rb_ready = 1'b1;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic [1:0]  dac_channel;
  logic        dac_valid;
  logic        dac_frame = 1'b0;
  logic [15:0] scan_out;

  duc dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk[0]),
    .lane1_clk   (lane_clk[1]),
    .lane2_clk   (lane_clk[2]),
    .lane3_clk   (lane_clk[3]),
    .lane0_rst_n (lane_rst_n[0]),
    .lane1_rst_n (lane_rst_n[1]),
    .lane2_rst_n (lane_rst_n[2]),
    .lane3_rst_n (lane_rst_n[3]),
    .lane0_data  (lane_data[0]),
    .lane1_data  (lane_data[1]),
    .lane2_data  (lane_data[2]),
    .lane3_data  (lane_data[3]),
    .lane0_valid (lane_valid[0]),
    .lane1_valid (lane_valid[1]),
    .lane2_valid (lane_valid[2]),
    .lane3_valid (lane_valid[3]),
    .rb_data     (rb_data),
    .rb_valid    (rb_valid),
    .rb_ready    (rb_ready),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .dac_channel (dac_channel),
    .dac_valid   (dac_valid),
    .dac_frame   (dac_frame),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  localparam logic [31:0] MARKER = 32'hA5C3_3C5A;
  localparam real CORE_NS = 0.941176;
  localparam real LANE_NS = 5.12;
  localparam int NEVER = 32'h3FFF_FFFF;
  localparam int FLUSH = 0;
  localparam int HUNT = 1;
  localparam int VERIFY = 2;
  localparam int ALIGNED = 3;

  // INTERNAL PROBES
  wire [3:0] p_write_word = {dut.u_lane3.write_word, dut.u_lane2.write_word, dut.u_lane1.write_word, dut.u_lane0.write_word};
  wire [3:0] p_lane_full = {dut.u_lane3.lane_full, dut.u_lane2.lane_full, dut.u_lane1.lane_full, dut.u_lane0.lane_full};
  wire [3:0] p_lane_rst = {dut.u_lane3.lane_rst, dut.u_lane2.lane_rst, dut.u_lane1.lane_rst, dut.u_lane0.lane_rst};
  wire [3:0] p_core_rst_flag = {dut.u_lane3.core_rst_flag, dut.u_lane2.core_rst_flag, dut.u_lane1.core_rst_flag, dut.u_lane0.core_rst_flag};
  wire [19:0] p_wr_ptr_bus = {dut.u_lane3.wr_ptr, dut.u_lane2.wr_ptr, dut.u_lane1.wr_ptr, dut.u_lane0.wr_ptr};
  wire [19:0] p_wr_bin_bus = {dut.u_lane3.wr_bin_q, dut.u_lane2.wr_bin_q, dut.u_lane1.wr_bin_q, dut.u_lane0.wr_bin_q};
  wire [19:0] p_rd_ptr_bus = {dut.u_lane3.rd_ptr, dut.u_lane2.rd_ptr, dut.u_lane1.rd_ptr, dut.u_lane0.rd_ptr};
  wire [3:0] p_load = {dut.u_lane3.load, dut.u_lane2.load, dut.u_lane1.load, dut.u_lane0.load};
  wire [3:0] p_discard = {dut.u_lane3.discard, dut.u_lane2.discard, dut.u_lane1.discard, dut.u_lane0.discard};
  wire [3:0] p_up_next = {dut.u_lane3.up_next, dut.u_lane2.up_next, dut.u_lane1.up_next, dut.u_lane0.up_next};
  wire [3:0] p_hold = {dut.u_lane3.lane_hold, dut.u_lane2.lane_hold, dut.u_lane1.lane_hold, dut.u_lane0.lane_hold};
  wire [3:0] p_flag = {dut.u_lane3.core_flag_q, dut.u_lane2.core_flag_q, dut.u_lane1.core_flag_q, dut.u_lane0.core_flag_q};
  wire [3:0] p_alive = {dut.u_lane3.clock_alive, dut.u_lane2.clock_alive, dut.u_lane1.clock_alive, dut.u_lane0.clock_alive};
  wire [3:0] p_head_valid = dut.head_valid;
  wire [3:0] p_lane_up = dut.lane_up;
  wire [19:0] p_level = dut.lane_level;
  wire [3:0] p_pop = dut.lane_pop;
  wire [1:0] p_state = dut.u_align.state_q;
  wire       p_drop = dut.u_align.drop_q;
  wire       p_hunt_take = dut.u_align.hunt_take;
  wire       p_missing = dut.u_align.missing;
  wire [3:0] p_fresh = dut.u_align.fresh_q;
  wire [2:0] p_dropped = dut.dropped_words;
  wire [31:0] p_dropped_count = dut.u_regs.dropped_count_q;
  wire        p_aligned = dut.aligned;
  wire        p_link_valid = dut.link_valid;
  wire [127:0] p_link_data = dut.link_data;
  wire        p_cmd_valid = dut.cmd_valid;
  wire        p_cmd_write = dut.cmd_write;
  wire [7:0]  p_cmd_tag = dut.cmd_tag;
  wire        p_read_valid = dut.u_regs.read_valid_q;
  wire [7:0]  p_read_tag = dut.u_regs.read_tag_q;
  wire [31:0] p_read_value = dut.u_regs.read_value;
  wire        p_push = dut.u_regs.push_q;
  wire        p_rb_full = dut.u_regs.rb_full;
  wire        p_retire = dut.u_regs.u_rb_fifo.retire;
  wire [3:0]  p_rb_count = dut.u_regs.u_rb_fifo.count_q;
  wire [63:0] p_gain = dut.chan_gain;
  wire [31:0] p_align_count = dut.u_regs.align_count_q;

  // RUN SETTINGS
  string test = "reset";
  int    seed = 1;
  real   phase_ns [4];
  int    lane_delay [4];
  int    marker_from = 0;
  int    arg_a = 0;
  int    arg_b = 0;
  int    arg_c = 0;
  real   arg_t = 0.0;
  bit    running = 1'b0;
  bit    gaps = 1'b0;
  int    gap_position [4];
  int    next_index [4];

  // LINK CONTENT
  logic [127:0] command [int];
  logic [31:0]  lane_override [4][int];
  bit           all_marker_lane [4];
  int           all_marker_from = NEVER;
  int           all_marker_to = NEVER;
  int           samples_from_frame = NEVER;

  function automatic logic [31:0] sample_header(int channel, int length);
    return {4'h1, 2'b00, 2'(channel), 18'd0, 6'(length)};
  endfunction

  function automatic logic [31:0] lane_word(int k, int j);
    int position;
    int frame;
    position = j % 64;
    frame = j / 64;
    if (lane_override[k].exists(j))
      return lane_override[k][j];
    if (all_marker_lane[k] && j >= all_marker_from && j < all_marker_to)
      return MARKER;
    if (position == 0 && j >= marker_from)
      return MARKER;
    if (command.exists(j))
      return command[j][32*k +: 32];
    if (frame >= samples_from_frame && position >= 1) begin
      // channels 0 to 2 take 16 words each, channel 3 takes 15
      int slot;
      int offset;
      slot = (position - 1) / 16;
      offset = (position - 1) % 16;
      if (offset == 0)
        return (k == 0) ? sample_header(slot, (slot == 3) ? 14 : 15) : 32'h0;
      return {16'h0800 + 16'(64 * k + offset), 16'hFC00 - 16'(j % 512)};
    end
    return {4'h0, 4'(k), 8'h00, 16'(j)};
  endfunction

  // CLOCK RECORDS
  int   core_edges = 0;
  real  core_edge_time [$];
  int   lane_edges [4];
  real  lane_edge_time [4][$];
  int   lane_cycle [4];                   // falling edges of the free-running lane tick
  int   presented [4];                    // link index on the lane data, -1 if none
  int   sampled_index [4];                // index taken at the last lane edge
  int   ptr_index [4][32];                // index stored at each write pointer value
  real  ptr_time [4][32];
  int   head_index [4];
  int   reset_from [4];
  int   reset_to [4];
  int   stop_from [4];
  int   stop_to [4];
  bit   clock_on [4];

  // last core edge number at or before time t
  function automatic int core_edge_at(real t);
    int e;
    e = core_edge_time.size();
    while (e > 0 && core_edge_time[e-1] > t + 0.00001)
      e--;
    return e;
  endfunction

  // LANE CLOCKS
  function automatic void lane_falling(int k);
    int n;
    int j;
    n = lane_cycle[k];
    if (n == reset_from[k])
      lane_rst_n[k] = 1'b0;
    if (n == reset_to[k])
      lane_rst_n[k] = 1'b1;
    clock_on[k] = !(n >= stop_from[k] && n < stop_to[k]);
    j = n - lane_delay[k];
    if (gaps) begin
      // one empty lane cycle in 33, at a position of its own per lane
      if (j >= 0 && (n % 33) == gap_position[k])
        j = -1;
      else if (j >= 0)
        j = next_index[k]++;
    end
    if (j >= 0) begin
      lane_data[k] = lane_word(k, j);
      lane_valid[k] = 1'b1;
      presented[k] = j;
    end else begin
      lane_data[k] = $urandom;
      lane_valid[k] = 1'b0;
      presented[k] = -1;
    end
    lane_cycle[k] = n + 1;
  endfunction

  // record before the lane edge, from values settled since the last edge
  function automatic void lane_probe(int k);
    int p;
    lane_edges[k]++;
    lane_edge_time[k].push_back($realtime);
    sampled_index[k] = -1;
    if (p_lane_full[k] && lane_valid[k]) begin
      full_events++;
      if (full_events <= 3) $display("LANEFULL lane=%0d edge=%0d t=%0.3f", k, lane_edges[k], $realtime);
    end
    if (p_write_word[k]) begin
      p = int'(p_wr_ptr_bus[5*k +: 5]);
      ptr_index[k][(p + 1) % 32] = presented[k];
      ptr_time[k][(p + 1) % 32] = $realtime;
      sampled_index[k] = presented[k];
    end
    lane_event(k);
  endfunction

  for (genvar k = 0; k < 4; k++) begin : g_lane_clock
    initial begin
      real next_edge;
      bit  tick;
      tick = 1'b0;
      wait (running);
      next_edge = phase_ns[k];
      forever begin
        #(next_edge - $realtime);
        tick = !tick;
        if (tick) begin
          if (clock_on[k]) begin
            lane_probe(k);
            lane_clk[k] = 1'b1;
          end
        end else begin
          lane_clk[k] = 1'b0;
          lane_falling(k);
        end
        next_edge = next_edge + LANE_NS / 2.0;
      end
    end
  end

  // CORE CLOCK
  initial begin : core_clock
    longint half;
    wait (running);
    half = 0;
    forever begin
      half++;
      #(real'(half) * CORE_NS / 2.0 - $realtime);
      if (!core_clk) begin
        core_edges++;
        core_edge_time.push_back($realtime);
        core_probe();
        core_clk = 1'b1;
      end else begin
        core_clk = 1'b0;
        dac_frame = (core_edges % 64 == 63);
      end
    end
  end

  // GENERIC MEASURES
  int seen_min = NEVER;
  int seen_max = -1;
  real seen_min_ns = 1.0e9;
  real seen_max_ns = -1.0;
  logic [4:0] last_wr_bin [4];
  int flush_start = -1;
  int flush_cause = -1;
  int flush_count = 0;
  int state_prev = FLUSH;
  int level_cause = -1;
  int missing_cause = -1;
  logic [3:0] lane_up_prev = 4'h0;
  int lane_up_rise [4];
  int lane_up_fall [4];
  int drop_fall = -1;
  int drop_rise = -1;
  int hunt_take_edge = -1;
  int hunt_take_index [4];
  int aligned_edge = -1;
  int aligned_index = -1;
  int flush_end = -1;
  longint pops_counted = 0;
  int lane_flush_pops [4] = '{0, 0, 0, 0};
  int fresh_clear_edge [4] = '{-1, -1, -1, -1};
  logic [3:0] fresh_prev = 4'h0;
  int verify_fail_edge = -1;
  bit measure_seen = 1'b1;
  int debug_from = -1;
  int debug_len = 60;
  int cause_edge = -1;
  string cause_kind = "";
  int flush_cause_edge = -1;
  string flush_cause_kind = "";

  // called before core edge number core_edges; values are those after the previous edge
  function automatic void core_probe();
    int e;
    int state;
    e = core_edges;
    state = int'(p_state);

    // word seen in the core
    for (int k = 0; k < 4; k++) begin
      if (p_wr_bin_bus[5*k +: 5] != last_wr_bin[k] && p_up_next[k] && measure_seen) begin
        // wr_bin_q moved at edge e-1, so level and head take the word at edge e
        real t;
        int n;
        t = ptr_time[k][int'(p_wr_bin_bus[5*k +: 5])];
        n = e - core_edge_at(t);
        if (n < seen_min) seen_min = n;
        if (n > seen_max) seen_max = n;
        if (core_edge_time[e-1] - t < seen_min_ns) seen_min_ns = core_edge_time[e-1] - t;
        if (core_edge_time[e-1] - t > seen_max_ns) seen_max_ns = core_edge_time[e-1] - t;
      end
      last_wr_bin[k] = p_wr_bin_bus[5*k +: 5];
    end


    // lane up edges
    for (int k = 0; k < 4; k++) begin
      if (p_lane_up[k] && !lane_up_prev[k]) lane_up_rise[k] = e - 1;
      if (!p_lane_up[k] && lane_up_prev[k]) lane_up_fall[k] = e - 1;
    end
    lane_up_prev = p_lane_up;

    // causes
    for (int k = 0; k < 4; k++)
      if (p_level[5*k +: 5] >= 14 && state != FLUSH && level_cause < 0)
        level_cause = e - 1;
    if (p_missing && state == ALIGNED)
      missing_cause = e;

    // flush causes
    if (state != FLUSH && cause_edge < 0) begin
      for (int k = 0; k < 4; k++)
        if (p_level[5*k +: 5] >= 14 && cause_edge < 0) begin
          cause_edge = e - 1;
          cause_kind = "level";
        end
      if (p_lane_up != 4'hF && cause_edge < 0) begin
        cause_edge = e - 1;
        cause_kind = "lane_up";
      end
      if (p_missing && state == ALIGNED && cause_edge < 0) begin
        cause_edge = e - 1;
        cause_kind = "missing";
      end
    end
    if (state == FLUSH && state_prev != FLUSH) begin
      flush_cause_edge = cause_edge;
      flush_cause_kind = cause_kind;
    end
    if (state != FLUSH && state_prev == FLUSH) begin
      if (flush_cause_edge >= 0)
        $display("FLUSH start=%0d end=%0d len=%0d cause=%s cause_to_end=%0d", flush_start, e - 1, e - 1 - flush_start,
                 flush_cause_kind, e - 1 - flush_cause_edge);
      cause_edge = -1;
    end

    // flushes
    if (state == FLUSH && state_prev != FLUSH) begin
      flush_start = e - 1;
      flush_count++;
    end
    if (state != FLUSH && state_prev == FLUSH)
      flush_end = e - 1;
    if (state == VERIFY && state_prev == HUNT) begin
      hunt_take_edge = e - 1;
    end
    if (state == HUNT && state_prev == VERIFY)
      verify_fail_edge = e - 1;
    if (state == ALIGNED && state_prev == VERIFY && aligned_edge < 0) begin
      aligned_edge = e - 1;
    end
    state_prev = state;

    // counted pops, mirrored from what the align unit pops
    if (state == FLUSH || (state == HUNT && !(p_hunt_take && !p_drop)))
      pops_counted += $countones(p_pop);
    if (state == FLUSH)
      for (int k = 0; k < 4; k++)
        lane_flush_pops[k] += int'(p_pop[k]);
    for (int k = 0; k < 4; k++)
      if (fresh_prev[k] && !p_fresh[k] && state == FLUSH)
        fresh_clear_edge[k] = e - 1;
    fresh_prev = p_fresh;

    if (debug_from >= 0 && e >= debug_from && e < debug_from + debug_len)
      $display("DBG e=%0d st=%0d drop=%0d up=%b hv=%b pop=%b fresh=%b head=%0d,%0d,%0d,%0d lvl=%0d,%0d,%0d,%0d load=%b disc=%b alive=%b hold=%b l3=%0d",
               e - 1, state, p_drop, p_lane_up, p_head_valid, p_pop, p_fresh, head_index[0], head_index[1], head_index[2], head_index[3],
               p_level[4:0], p_level[9:5], p_level[14:10], p_level[19:15], p_load, p_discard, p_alive, p_hold, l3_index);
    core_event(e, state);

    // head tracking, after the checks of the current head
    for (int k = 0; k < 4; k++)
      if (p_load[k])
        head_index[k] = ptr_index[k][(int'(p_rd_ptr_bus[5*k +: 5]) + 1) % 32];
  endfunction

  // TEST EVENTS
  int test_lane = 1;
  int phase_step = 0;
  int mark_edge [8];
  real mark_time [8];
  int mark_index [8];
  int words_at [4];
  bit counting_armed = 1'b0;
  int held_words = -1;
  int other_heads = -1;
  int flush_pops = 0;
  int hunt_pops = 0;
  bit lane_up_all_prev = 1'b1;
  wire p_step_any = dut.u_align.step;
  bit word_taken [4];
  bit word_full [4];
  bit word_valid [4];
  int restart_edges = 0;
  int l3_index = -1;
  bit l3_reached_hunt = 1'b0;
  bit l3_popped_in_flush = 1'b0;
  int first_write_edge = -1;
  int release_edge_base = -1;
  real core_release_time = -1.0;
  int core_release_lane_base [4];
  int first_take_edge [4];
  int dac_values [16];
  int fall_edge = -1;
  logic [31:0] count_before;
  int lane_words_lost = 0;
  int max_level [4];
  int full_events = 0;
  int loss_edge = -1;
  int push_edge [16];
  bit push_dropped [16];
  int retire_edge [16];
  int retire_count = 0;
  int ready_target = -1;
  int sample_edge [16];
  int valid_edge [16];
  logic [31:0] read_value [16];
  int write_edge = -1;
  logic [15:0] gain_prev = 16'd16384;
  int link_sample_edge [int];
  real link_sample_time [int];
  int hunt_seen_index = -1;
  int marker_popped_flush = 0;
  int marker_popped_hunt = 0;
  int hunt_take_lanes_at_marker = 0;
  int hunt_take_count = 0;
  int verify_heads [4];
  int verify_pops [4];
  int verify_count_delta = -1;
  int aligned_loss_pops [4];
  logic [31:0] dropped_at;

  function automatic void lane_event(int k);
    // time the last lane word of every link word
    if (sampled_index[k] >= 0) begin
      int j;
      j = sampled_index[k];
      if (!link_sample_time.exists(j) || link_sample_time[j] < $realtime)
        link_sample_time[j] = $realtime;
    end

    if (test == "reset" || test == "stop" || test == "stopfull" || test == "tworeset" || test == "twostop") begin
      if (k == test_lane && restart_edges > 0 && restart_edges <= 3) begin
        mark_time[restart_edges] = $realtime;
        mark_edge[restart_edges] = lane_edges[k];
        word_taken[restart_edges] = p_write_word[k];
        word_full[restart_edges] = p_lane_full[k];
        word_valid[restart_edges] = lane_valid[k];
        mark_index[restart_edges] = presented[k];
        if ((test == "reset" && restart_edges == 3) || (test != "reset" && restart_edges == 1))
          l3_index = p_write_word[k] ? presented[k] : -2;
        if (p_write_word[k] && first_write_edge < 0)
          first_write_edge = restart_edges;
        restart_edges++;
      end else if (k == test_lane && restart_edges > 3 && p_write_word[k] && first_write_edge < 0) begin
        first_write_edge = restart_edges;
        restart_edges++;
      end else if (k == test_lane && restart_edges > 3) begin
        restart_edges++;
      end
    end

    if (test == "bothreset" || test == "corereset") begin
      if (p_write_word[k] && first_take_edge[k] < 0 && core_release_time > 0.0)
        first_take_edge[k] = lane_edges[k];
    end
  endfunction

  function automatic void core_event(int e, int state);
    for (int k = 0; k < 4; k++)
      if (int'(p_level[5*k +: 5]) > max_level[k] && state[1])
        max_level[k] = int'(p_level[5*k +: 5]);

    if (test == "reset" || test == "stop" || test == "stopfull") begin
      // the L3 word in hunt or flush
      for (int k = 0; k < 4; k++) begin
        if (k == test_lane && l3_index >= 0 && p_head_valid[k] && head_index[k] == l3_index) begin
          if (state == HUNT) l3_reached_hunt = 1'b1;
          if (state == FLUSH && p_pop[k]) l3_popped_in_flush = 1'b1;
        end
      end
    end

    if (test == "falsemarker") begin
      for (int k = 0; k < 4; k++) begin
        if (p_pop[k] && p_head_valid[k] && head_index[k] == arg_b) begin
          if (state == FLUSH) marker_popped_flush |= (1 << k);
          if (state == HUNT) marker_popped_hunt |= (1 << k);
        end
      end
      if (state == HUNT && p_hunt_take && !p_drop) begin
        hunt_take_count++;
        if (hunt_take_count == 1)
          for (int k = 0; k < 4; k++)
            if (head_index[k] == arg_b) hunt_take_lanes_at_marker |= (1 << k);
      end
      if (state == VERIFY && p_head_valid == 4'hF && aligned_index < 0 && dut.u_align.position_zero_q && dut.u_align.marker_all)
        aligned_index = head_index[0];
    end

    if (test == "verifyfail") begin
      // heads when verify fails, and what the hunt does with them next
      if (state == VERIFY && p_missing && verify_fail_edge < 0) begin
        for (int k = 0; k < 4; k++) verify_heads[k] = head_index[k];
        dropped_at = p_dropped_count;
      end
      if (verify_fail_edge >= 0 && e <= verify_fail_edge + 3 && state == HUNT) begin
        for (int k = 0; k < 4; k++)
          if (p_pop[k] && head_index[k] == verify_heads[k]) verify_pops[k] = 1;
      end
      if (verify_fail_edge >= 0 && e == verify_fail_edge + 3)
        verify_count_delta = int'(p_dropped_count - dropped_at);
      if (state == ALIGNED && p_missing && loss_edge < 0) begin
        loss_edge = e;
        for (int k = 0; k < 4; k++) verify_heads[4 - 4 + k] = head_index[k];
        count_before = p_dropped_count;
      end
      if (loss_edge >= 0 && state == FLUSH && e < loss_edge + 4)
        for (int k = 0; k < 4; k++)
          if (p_pop[k] && head_index[k] == verify_heads[k]) aligned_loss_pops[k] = 1;
    end

    if (test == "counting") begin
      if (counting_armed && held_words < 0 && ((arg_a == 0 && p_hold[test_lane]) || (arg_a == 1 && !p_alive[test_lane]))) begin
        held_words = int'(p_wr_bin_bus[5*test_lane +: 5] - p_rd_ptr_bus[5*test_lane +: 5]) + int'(p_head_valid[test_lane]);
        other_heads = $countones(p_head_valid & ~(4'h1 << test_lane));
      end
      if (counting_armed && state == FLUSH) flush_pops += $countones(p_pop & p_head_valid);
      if (counting_armed && state == HUNT && !(p_hunt_take && !p_drop)) hunt_pops += $countones(p_pop & p_head_valid);
      if (counting_armed && state == ALIGNED && p_step_any && !lane_up_all_prev) ;
    end

    if (test == "rbfifo") begin
      if (debug_from >= 0 && e >= debug_from && e < debug_from + debug_len)
        $display("RB e=%0d link_valid=%0d lane0=%h cmd_valid=%0d read_valid=%0d tag=%0d push=%0d count=%0d full=%0d rb_valid=%0d rb_ready=%0d rb_data=%h retire=%0d target=%0d",
                 e, p_link_valid, p_link_data[31:0], p_cmd_valid, p_read_valid, p_read_tag, p_push, p_rb_count, p_rb_full, rb_valid, rb_ready, rb_data, p_retire, ready_target);
      for (int t = 1; t <= 9; t++) begin
        if (p_link_valid && p_link_data[31:28] == 4'h3 && p_link_data[7:0] == 8'(t) && t == 9 && ready_target < 0)
          ready_target = e + 3 + arg_a;    // push of read 9 is checked at edge e + 3
      end
      if (p_push) begin
        int t;
        t = int'(dut.u_regs.push_tag_q);
        push_edge[t] = e;
        push_dropped[t] = p_rb_full;
      end
      // value beat of response 1 seen on rb_data, loaded at edge e - 1
      if (rb_valid && rb_data == 32'h0100_0001) retire_count = 1;
      if (retire_count == 1 && rb_data != 32'h0100_0001 && retire_edge[1] < 0) retire_edge[1] = e - 1;
      if (ready_target >= 0 && e == ready_target)
        rb_ready = 1'b1;
    end

    if (test == "latency") begin
      if (p_gain[31:16] != gain_prev) begin
        if (write_edge < 0 && p_gain[31:16] == 16'h1234) write_edge = e - 1;
        gain_prev = p_gain[31:16];
      end
      if (p_read_valid) begin
        sample_edge[p_read_tag] = e;
        read_value[p_read_tag] = p_read_value;
      end
      if (rb_valid && rb_data[15:0] == 16'h0116 && valid_edge[rb_data[31:24]] < 0)
        valid_edge[rb_data[31:24]] = e - 1;
    end

    if (test == "corereset_dac") begin
      if (fall_edge >= 0 && e - fall_edge >= 1 && e - fall_edge <= 12)
        dac_values[e - fall_edge - 1] = int'(dac_valid) | (dac_i != 0 ? 2 : 0) | (dac_q != 0 ? 4 : 0);
    end
  endfunction

  // WAITS
  task automatic wait_core(int n);
    int target;
    target = core_edges + n;
    while (core_edges < target) @(negedge core_clk);
  endtask

  task automatic wait_aligned();
    while (!p_aligned) @(negedge core_clk);
  endtask

  // SETUP
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("a=%d", arg_a));
    void'($value$plusargs("b=%d", arg_b));
    void'($value$plusargs("c=%d", arg_c));
    void'($value$plusargs("lane=%d", test_lane));
    void'($value$plusargs("debug=%d", debug_from));
    if ($test$plusargs("gaps")) gaps = 1'b1;
    void'($value$plusargs("debuglen=%d", debug_len));
    void'($urandom(seed));
    for (int k = 0; k < 4; k++) begin
      phase_ns[k] = 0.001 * real'($urandom_range(0, 5119));
      lane_delay[k] = 0;
      gap_position[k] = $urandom_range(0, 32);
      next_index[k] = 0;
      lane_edges[k] = 0;
      lane_cycle[k] = 0;
      presented[k] = -1;
      head_index[k] = -1;
      reset_from[k] = NEVER;
      reset_to[k] = 3;
      stop_from[k] = NEVER;
      stop_to[k] = NEVER;
      clock_on[k] = 1'b1;
      lane_data[k] = 32'h0;
      all_marker_lane[k] = 1'b0;
      lane_up_rise[k] = -1;
      lane_up_fall[k] = -1;
      first_take_edge[k] = -1;
      max_level[k] = 0;
      verify_pops[k] = 0;
      aligned_loss_pops[k] = 0;
      last_wr_bin[k] = '0;
      for (int p = 0; p < 32; p++) begin
        ptr_index[k][p] = -1;
        ptr_time[k][p] = 0.0;
      end
    end
    for (int t = 0; t < 16; t++) begin
      push_edge[t] = -1;
      push_dropped[t] = 1'b0;
      retire_edge[t] = -1;
      sample_edge[t] = -1;
      valid_edge[t] = -1;
      dac_values[t] = -1;
    end
    run_test();
  end

  task automatic power_up();
    running = 1'b1;
    #(20.0 + 0.001 * real'($urandom_range(0, 941)));
    core_rst_n = 1'b1;
  endtask

  task automatic run_test();
    case (test)
      "reset": test_reset();
      "stop": test_stop(1'b0);
      "stopfull": test_stop(1'b1);
      "falsemarker": test_false_marker();
      "verifyfail": test_verify_fail();
      "counting": test_counting();
      "skew": test_skew();
      "corereset_dac": test_core_reset_dac();
      "bothreset": test_both_reset();
      "corereset": test_core_reset();
      "rbfifo": test_rb_fifo();
      "latency": test_latency();
      "stagger": test_stagger();
      "tworeset": test_two_down(1'b0);
      "twostop": test_two_down(1'b1);
      "recover": test_recover();
      default: $display("unknown test %s", test);
    endcase
    $display("END at %0.3f ns full_events=%0d", $realtime, full_events);
    $display("SEEN min_edges=%0d max_edges=%0d min_ns=%0.3f max_ns=%0.3f", seen_min, seen_max, seen_min_ns, seen_max_ns);
    $finish;
  endtask

  // LANE RESET
  // a = reset length in lane cycles
  task automatic test_reset();
    int k;
    int n0;
    int up_after;
    int drop_after;
    int hunt_edge;
    real l3;
    k = test_lane;
    power_up();
    wait_aligned();
    wait_core(200 + $urandom_range(0, 40));
    n0 = lane_cycle[k] + 1;
    reset_from[k] = n0;
    reset_to[k] = n0 + arg_a;
    count_before = p_dropped_count;
    pops_counted = 0;
    // rising edges after the release
    while (lane_cycle[k] <= n0 + arg_a) @(negedge core_clk);
    restart_edges = 1;
    while (restart_edges <= 3) @(negedge core_clk);
    l3 = mark_time[3];
    drop_fall = -1;
    while (p_drop) @(negedge core_clk);
    drop_fall = core_edges;
    while (p_state == FLUSH) @(negedge core_clk);
    hunt_edge = core_edges;
    wait_aligned();
    wait_core(10);
    up_after = lane_up_rise[k] - core_edge_at(l3);
    drop_after = drop_fall - core_edge_at(l3);
    $display("RESULT reset len=%0d up_ns=%0.3f drop_ns=%0.3f up_after_L3=%0d drop_clear_after_L3=%0d flush_end_after_L3=%0d first_write_edge=%0d L3_reached_hunt=%0d L3_popped=%0d pops=%0d counted=%0d",
             arg_a, core_edge_time[lane_up_rise[k] - 1] - l3, core_edge_time[drop_fall - 1] - l3, up_after, drop_after, hunt_edge - core_edge_at(l3), first_write_edge, l3_reached_hunt, l3_popped_in_flush,
             pops_counted, p_dropped_count - count_before);
  endtask

  // LANE CLOCK STOP
  // a = stop length in lane cycles, b = lane cycle of the stop (stopfull)
  task automatic test_stop(bit full);
    int k;
    int n0;
    int back [4];
    int lost_full;
    k = test_lane;
    if (full && arg_c != 0) begin
      // lane 3 stays in reset, so the fresh lanes fill during the first flush
      reset_to[3] = arg_c;
      power_up();
      while (lane_cycle[k] < arg_b) @(negedge core_clk);
      n0 = lane_cycle[k] + 1;
    end else if (full) begin
      // the lane shows the marker value on every word, so it fills in hunt
      marker_from = NEVER;
      all_marker_lane[k] = 1'b1;
      all_marker_from = 30;
      all_marker_to = NEVER;
      power_up();
      while (lane_cycle[k] < arg_b) @(negedge core_clk);
      n0 = lane_cycle[k] + 1;
    end else begin
      power_up();
      wait_aligned();
      wait_core(200 + $urandom_range(0, 40));
      n0 = lane_cycle[k] + 1;
    end
    stop_from[k] = n0;
    stop_to[k] = n0 + arg_a;
    while (lane_cycle[k] < n0 + arg_a) @(negedge core_clk);
    restart_edges = 1;
    while (restart_edges <= 3) @(negedge core_clk);
    while (!p_lane_up[k]) @(negedge core_clk);
    wait_core(80);
    if (full && arg_c != 0)
      while (!p_aligned && core_edges < 20000) @(negedge core_clk);
    for (int r = 1; r <= 3; r++)
      back[r] = lane_up_rise[k] - core_edge_at(mark_time[r]);
    $display("RESULT %s len=%0d at=%0d up_after_R1=%0d up_after_R2=%0d up_after_R3=%0d taken=%0d%0d%0d full=%0d%0d%0d valid=%0d%0d%0d first_write=R%0d R1_word_reached_hunt=%0d aligned=%0d",
             test, arg_a, arg_b, back[1], back[2], back[3], word_taken[1], word_taken[2], word_taken[3],
             word_full[1], word_full[2], word_full[3], word_valid[1], word_valid[2], word_valid[3], first_write_edge,
             l3_reached_hunt, p_aligned);
  endtask

  // LANES RELEASED APART
  // lanes 0, 2 and 3 leave reset at lane cycle 3, lane 1 at lane cycle a
  task automatic test_stagger();
    reset_to[1] = arg_a;
    power_up();
    while (!p_aligned && core_edges < 20000) @(negedge core_clk);
    $display("RESULT stagger lane1_release=%0d aligned=%0d edge=%0d state=%0d drop=%0d fresh=%b level=%0d,%0d,%0d,%0d full_events=%0d flushes=%0d",
             arg_a, p_aligned, core_edges, p_state, p_drop, p_fresh, p_level[4:0], p_level[9:5], p_level[14:10], p_level[19:15],
             full_events, flush_count);
  endtask

  // HANG THEN CORE RESET
  task automatic test_recover();
    int hung;
    reset_to[1] = arg_a;
    power_up();
    wait_core(3000);
    hung = !p_aligned && p_state == 0;
    #(0.3);
    core_rst_n = 1'b0;
    wait_core(20);
    #(0.001 * real'($urandom_range(0, 941)));
    core_rst_n = 1'b1;
    while (!p_aligned && core_edges < 40000) @(negedge core_clk);
    $display("RESULT recover lane1_release=%0d hung=%0d aligned=%0d edge=%0d", arg_a, hung, p_aligned, core_edges);
  endtask

  // TWO LANES DOWN WHILE ALIGNED
  // Lanes 1 and 2 go down together, lane 2 by a reset of 4 lane cycles and
  // lane 1 by a reset (tworeset) or a stopped clock (twostop) of a lane
  // cycles. The flush end and the pops are counted from lane 1's first
  // kept word, its third edge after a reset and its first after a stop.
  task automatic test_two_down(bit stop);
    int n0;
    int kept_edge;
    int flush_end_after;
    int first_end_after;
    int flushes_before;
    logic [31:0] count_start;
    power_up();
    wait_aligned();
    wait_core(200 + $urandom_range(0, 40));
    n0 = lane_cycle[1] + 1;
    if (stop) begin
      stop_from[1] = n0;
      stop_to[1] = n0 + arg_a;
    end else begin
      reset_from[1] = n0;
      reset_to[1] = n0 + arg_a;
    end
    reset_from[2] = lane_cycle[2] + 1;
    reset_to[2] = lane_cycle[2] + 5;
    count_start = p_dropped_count;
    pops_counted = 0;
    for (int k = 0; k < 4; k++) begin
      lane_flush_pops[k] = 0;
      fresh_clear_edge[k] = -1;
    end
    while (p_aligned) @(negedge core_clk);
    while (lane_cycle[1] < n0 + arg_a + (stop ? 0 : 1)) @(negedge core_clk);
    restart_edges = 1;
    while (restart_edges <= 3) @(negedge core_clk);
    kept_edge = core_edge_at(mark_time[stop ? 1 : 3]);
    flushes_before = flush_count;
    while (p_state == FLUSH && core_edges < 20000) @(negedge core_clk);
    first_end_after = core_edges - 1 - kept_edge;
    while (!p_aligned && core_edges < 20000) @(negedge core_clk);
    flush_end_after = (flush_end >= 0) ? flush_end - kept_edge : -99999;
    $display("RESULT %s lane1_len=%0d realigned=%0d edge=%0d state=%0d fresh=%b level=%0d,%0d,%0d,%0d lane1_up_after_kept=%0d first_flush_end_after_kept=%0d later_flushes=%0d last_flush_end_after_kept=%0d flush_pops=%0d,%0d,%0d,%0d lane2_mark_cleared_before_kept=%0d dropped=%0d counted=%0d",
             test, arg_a, p_aligned, core_edges, p_state, p_fresh, p_level[4:0], p_level[9:5], p_level[14:10], p_level[19:15],
             lane_up_rise[1] - kept_edge, first_end_after, flush_count - flushes_before, flush_end_after, lane_flush_pops[0], lane_flush_pops[1], lane_flush_pops[2], lane_flush_pops[3],
             (fresh_clear_edge[2] >= 0) ? kept_edge - fresh_clear_edge[2] : -99999, p_dropped_count - count_start, pops_counted);
  endtask

  // FALSE MARKER IN HUNT
  // a = distance from the false marker to the true one, b = index of the true marker
  task automatic test_false_marker();
    int k;
    k = test_lane;
    arg_b = 320;
    marker_from = arg_b;
    lane_override[k][arg_b - arg_a] = MARKER;
    power_up();
    while (p_state != HUNT || core_edges < 400) @(negedge core_clk);
    // hunt in progress well before the false marker
    while (!(p_aligned)) @(negedge core_clk);
    wait_core(5);
    $display("RESULT falsemarker d=%0d lane=%0d flushes=%0d cause_to_end=%0d flush_len=%0d take_at_marker=%0h popped_flush=%0h popped_hunt=%0h aligned_on=%0d lost=%0d",
             arg_a, k, flush_count, (level_cause >= 0 && flush_end > level_cause) ? flush_end - level_cause : -1,
             (flush_end > flush_start) ? flush_end - flush_start : -1,
             hunt_take_lanes_at_marker, marker_popped_flush, marker_popped_hunt, aligned_index,
             aligned_index != arg_b + 64);
  endtask

  // FAILED VERIFY AND LOSS WHILE ALIGNED
  task automatic test_verify_fail();
    int f;
    f = 200;
    marker_from = 256;
    // marker value on all lanes at f, and at f + 64 only on lanes 0 and 2
    for (int k = 0; k < 4; k++) lane_override[k][f] = MARKER;
    lane_override[0][f + 64] = MARKER;
    lane_override[2][f + 64] = MARKER;
    lane_override[1][f + 64] = 32'h1111_0000 + f + 64;
    lane_override[3][f + 64] = 32'h3333_0000 + f + 64;
    // missing marker on lane 2 while aligned
    lane_override[2][640] = 32'h2222_0280;
    power_up();
    while (verify_fail_edge < 0) @(negedge core_clk);
    wait_core(6);
    $display("RESULT verifyfail heads=%0d,%0d,%0d,%0d hunt_pops=%0d%0d%0d%0d counted_delta=%0d",
             verify_heads[0], verify_heads[1], verify_heads[2], verify_heads[3],
             verify_pops[0], verify_pops[1], verify_pops[2], verify_pops[3], verify_count_delta);
    while (loss_edge < 0) @(negedge core_clk);
    wait_core(40);
    $display("RESULT alignedloss heads=%0d,%0d,%0d,%0d flush_pops=%0d%0d%0d%0d",
             verify_heads[0], verify_heads[1], verify_heads[2], verify_heads[3],
             aligned_loss_pops[0], aligned_loss_pops[1], aligned_loss_pops[2], aligned_loss_pops[3]);
  endtask

  // WHAT DROPPED_WORDS COUNTS
  // a = 0 lane reset, 1 clock stop; lane 3 runs b lane cycles late
  task automatic test_counting();
    int k;
    int n0;
    k = test_lane;
    lane_delay[3] = arg_b;
    power_up();
    wait_aligned();
    wait_core(200 + $urandom_range(0, 40));
    n0 = lane_cycle[k] + 1;
    if (arg_a == 0) begin
      reset_from[k] = n0;
      reset_to[k] = n0 + 10;
    end else begin
      stop_from[k] = n0;
      stop_to[k] = n0 + 10;
    end
    count_before = p_dropped_count;
    counting_armed = 1'b1;
    while (p_aligned) @(negedge core_clk);
    wait_aligned();
    wait_core(10);
    $display("RESULT counting seed=%0d mode=%0d skew=%0d held_on_lane=%0d other_heads_at_loss=%0d flush_pops=%0d hunt_pops=%0d counted=%0d uncounted=%0d",
             seed, arg_a, arg_b, held_words, other_heads, flush_pops, hunt_pops, p_dropped_count - count_before,
             flush_pops + hunt_pops - int'(p_dropped_count - count_before));
  endtask

  // SKEW
  // lane 3 runs a lane cycles late; c != 0 gives every lane its own phase
  task automatic test_skew();
    int frames;
    lane_delay[3] = arg_a;
    marker_from = 0;
    power_up();
    frames = 0;
    while (!p_aligned && core_edges < 6000) @(negedge core_clk);
    wait_core(64 * 6 * 6);
    $display("RESULT skew s=%0d aligned=%0d align_loss=%0d flushes=%0d max_level=%0d,%0d,%0d,%0d phase3_minus_0=%0.3f",
             arg_a, p_aligned, p_align_count, flush_count, max_level[0], max_level[1], max_level[2], max_level[3],
             phase_ns[3] - phase_ns[0]);
  endtask

  // CONVERTER BUS IN CORE RESET
  // a = ps after a core edge at which core_rst_n falls
  task automatic test_core_reset_dac();
    samples_from_frame = 3;
    // enable every channel at 122.88 Msps in frame 2
    for (int c = 0; c < 4; c++)
      command[128 + 1 + c] = {32'h0, 32'h5, 32'h0100 + 16 * c, 32'h2000_0000};
    marker_from = 0;
    power_up();
    while (core_edges < 3600) @(negedge core_clk);
    @(posedge core_clk);
    #(0.001 * real'(arg_a));
    begin
      int live;
      live = 0;
      core_rst_n = 1'b0;
      fall_edge = core_edges;
      wait_core(14);
      $display("RESULT corereset_dac offset_ps=%0d before=%0d after_edges=%0d,%0d,%0d,%0d,%0d,%0d",
               arg_a, 0, dac_values[0], dac_values[1], dac_values[2], dac_values[3], dac_values[4], dac_values[5]);
    end
  endtask

  // LANE AND CORE RESETS
  // both: lanes and core in reset from the start, core released, lane 1 released a lane cycles later
  task automatic test_both_reset();
    int k;
    int release_cycle;
    k = test_lane;
    for (int j = 0; j < 4; j++) reset_to[j] = (j == k) ? NEVER : 3;
    running = 1'b1;
    #(30.0 + 0.001 * real'($urandom_range(0, 941)));
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    release_cycle = lane_cycle[k] + arg_a;
    reset_to[k] = release_cycle;
    while (lane_cycle[k] <= release_cycle) @(negedge core_clk);
    // lane edges counted from the rise of lane_rst_n
    release_edge_base = lane_edges[k];
    while (first_take_edge[k] < 0) @(negedge core_clk);
    $display("RESULT bothreset delay=%0d first_take_edge_after_rise=%0d after_L2=%0d core_flag_lane_cycles=%0.2f",
             arg_a, first_take_edge[k] - release_edge_base, first_take_edge[k] - release_edge_base - 2,
             (lane_edge_time[k][first_take_edge[k] - 1] - lane_edge_time[k][release_edge_base + 1]) / LANE_NS);
  endtask

  // core only: lanes running, core_rst_n rises at a random time; a = 1 for a mid-traffic core reset
  task automatic test_core_reset();
    int base [4];
    int worst;
    real worst_ns;
    running = 1'b1;
    if (arg_a == 1) begin
      #(20.0);
      core_rst_n = 1'b1;
      wait_aligned();
      wait_core(100 + $urandom_range(0, 50));
      core_rst_n = 1'b0;
      #(30.0);
    end else begin
      #(30.0);
    end
    #(0.001 * real'($urandom_range(0, 5119)));
    for (int k = 0; k < 4; k++) begin
      base[k] = lane_edges[k];
      first_take_edge[k] = -1;
    end
    core_rst_n = 1'b1;
    core_release_time = $realtime;
    while (first_take_edge[0] < 0 || first_take_edge[1] < 0 || first_take_edge[2] < 0 || first_take_edge[3] < 0)
      @(negedge core_clk);
    worst = 0;
    worst_ns = 0.0;
    for (int k = 0; k < 4; k++) begin
      if (first_take_edge[k] - base[k] > worst) worst = first_take_edge[k] - base[k];
      if (lane_edge_time[k][first_take_edge[k] - 1] - core_release_time > worst_ns)
        worst_ns = lane_edge_time[k][first_take_edge[k] - 1] - core_release_time;
    end
    $display("RESULT corereset mid=%0d first_take_edges=%0d,%0d,%0d,%0d worst_edge=%0d worst_lane_cycles=%0.3f",
             arg_a, first_take_edge[0] - base[0], first_take_edge[1] - base[1], first_take_edge[2] - base[2],
             first_take_edge[3] - base[3], worst, worst_ns / LANE_NS);
  endtask

  // RESPONSE FIFO
  // nine reads with rb_ready low; rb_ready rises a edges after the edge that checks read 9
  task automatic test_rb_fifo();
    for (int t = 1; t <= 9; t++)
      command[128 + 2 * t] = {32'h0, 32'h0, 32'h0000_0000 + t, 32'h3000_0000 + t};
    rb_ready = 1'b0;
    power_up();
    while (push_edge[9] < 0) @(negedge core_clk);
    wait_core(40);
    $display("RESULT rbfifo ready_offset=%0d push9_edge=%0d resp1_value_beat_edge=%0d push9_dropped=%0d",
             arg_a, push_edge[9], retire_edge[1], push_dropped[9]);
  endtask

  // COMMAND LATENCY
  task automatic test_latency();
    int j_write;
    int j_read;
    j_write = 128 + 5;
    j_read = 128 + 6;
    for (int k = 0; k < 4; k++) lane_delay[k] = $urandom_range(0, arg_a);
    command[j_write] = {32'h0, 32'h0000_1234, 32'h0000_0116, 32'h2000_0000};
    command[j_read] = {32'h0, 32'h0, 32'h0000_0116, 32'h3000_0001};
    command[128 + 9] = {32'h0, 32'h0, 32'h0000_0116, 32'h3000_0002};
    command[128 + 10] = {32'h0, 32'h0000_5678, 32'h0000_0116, 32'h2000_0000};
    for (int t = 0; t < 16; t++) valid_edge[t] = -1;
    power_up();
    while (valid_edge[2] < 0) @(negedge core_clk);
    wait_core(10);
    $display("RESULT latency write_after_last=%0d read1_sample_after_last=%0d read1_valid_after_sample=%0d read2_sample_after_last=%0d read2_valid_after_sample=%0d read1=%0h read2=%0h write_ns=%0.3f read_ns=%0.3f",
             write_edge - core_edge_at(link_sample_time[j_write]),
             sample_edge[1] - core_edge_at(link_sample_time[j_read]),
             valid_edge[1] - sample_edge[1],
             sample_edge[2] - core_edge_at(link_sample_time[128 + 9]),
             valid_edge[2] - sample_edge[2],
             read_value[1], read_value[2],
             core_edge_time[write_edge - 1] - link_sample_time[j_write],
             core_edge_time[sample_edge[1] - 1] - link_sample_time[j_read]);
  endtask

endmodule
