`timescale 1ns / 1ps

module hb_engine_tb;

  localparam int MAX_IN = 4096;
  localparam int MAX_OUT = 8 * MAX_IN;
  localparam int STEP = 49152;
  localparam int MODULUS = 53125;

  // SETTINGS
  string test_name;
  int cycles;
  int fifo_depth;
  int corrupt_word;
  int row_interval;       // 0: every row is there at once
  int stagger;            // cycles between channel starts
  int errors;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "full_load";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    if (!$value$plusargs("fifo_depth=%d", fifo_depth)) fifo_depth = 32;
    if (!$value$plusargs("corrupt=%d", corrupt_word)) corrupt_word = -1;
    if (!$value$plusargs("stagger=%d", stagger)) stagger = 0;
    row_interval = 0;
    errors = 0;
  end

  // DUT
  logic clk;
  logic rst;
  logic [3:0] chan_run;
  logic [7:0] chan_rate;
  logic [3:0] started;
  logic [11:0] rd_avail;
  logic [511:0] rd_data;
  logic [3:0] rd_pop;
  logic fifo_wr_valid;
  logic [1:0] fifo_wr_chan;
  logic [63:0] fifo_wr_data;
  logic [23:0] fifo_free;

  hb_engine dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .chan_run      (chan_run),
    .chan_rate     (chan_rate),
    .started       (started),
    .rd_avail      (rd_avail),
    .rd_data       (rd_data),
    .rd_pop        (rd_pop),
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_chan  (fifo_wr_chan),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_free     (fifo_free)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int cycle;

  always @(posedge clk) cycle <= rst ? 0 : cycle + 1;

  // SOURCE SAMPLES
  // Each restart of a channel starts a new epoch with its own sample sequence.
  int epoch [4];

  function automatic logic [31:0] mix(input int value);
    logic [31:0] h;
    h = value;
    h = h ^ (h >> 16);
    h = h * 32'h45d9f3b;
    h = h ^ (h >> 16);
    h = h * 32'h45d9f3b;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Segments of random, step, worst-case and small samples. The worst-case
  // segment lines the signs up with the taps, which drives the first pass into saturation.
  function automatic logic [31:0] source_sample(input int c, input int e, input int i);
    logic [31:0] h;
    int j;
    int k;
    logic [15:0] value;
    h = mix(i * 4099 + c * 1000003 + e * 7919 + 17);
    case ((i / 48) % 4)
      0: return h;
      1: return ((i / 12) % 2 == 1) ? 32'h7fff_8000 : 32'h8000_7fff;
      2: begin
        j = i % 24;
        k = (j < 12) ? 11 - j : j - 12;
        value = (duc_coeffs_pkg::hb_coef(k) < 0) ? 16'h8000 : 16'h7fff;
        if (((i / 24) % 2) == 1) value = ~value;
        return {value, ~value};
      end
      default: return {{8{h[31]}}, h[31:24], {8{h[7]}}, h[7:0]};
    endcase
  endfunction

  // REFERENCE MODEL
  // The passes of the interface note, run over a whole epoch when it starts.
  logic [31:0] model_out [4][MAX_OUT];
  logic [31:0] model_line [4][2][MAX_OUT/2];   // inputs of passes 1 and 2
  logic [31:0] model_first [4][MAX_IN];        // input of pass 0, guard bit applied
  int model_length [4];
  int saturations;
  logic [31:0] stage_a [MAX_OUT];
  logic [31:0] stage_b [MAX_OUT];

  // Sample i of the pass input in stage_a or stage_b, zero before the first one
  function automatic longint pass_input(input int i, input int shift, input bit from_a);
    if (i < 0) return 0;
    return from_a ? $signed(stage_a[i][shift +: 16]) : $signed(stage_b[i][shift +: 16]);
  endfunction

  // Second output of input n for one component (I at shift 16, Q at shift 0)
  function automatic logic [15:0] filter_component(input int n, input int shift, input bit from_a);
    longint acc;
    longint rounded;
    acc = 0;
    for (int k = 0; k < 12; k++) begin
      acc += longint'(duc_coeffs_pkg::hb_coef(k)) * (pass_input(n - 12 - k, shift, from_a) + pass_input(n - 11 + k, shift, from_a));
    end
    rounded = (acc + 65536) >>> 17;
    if (rounded > 32767 || rounded < -32768) saturations++;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return rounded[15:0];
  endfunction

  task automatic build_model(input int c, input int rate);
    int length;
    int passes;
    logic [31:0] x;
    length = MAX_IN;
    passes = (rate == 0) ? 3 : (rate == 1) ? 2 : 1;
    for (int i = 0; i < length; i++) begin
      x = source_sample(c, epoch[c], i);
      stage_a[i] = {x[31], x[31:17], x[15], x[15:1]};
      model_first[c][i] = stage_a[i];
    end
    for (int p = 0; p < passes; p++) begin
      for (int n = 0; n < length; n++) begin
        if (p % 2 == 0) begin
          stage_b[2*n] = (n >= 12) ? stage_a[n-12] : 32'd0;
          stage_b[2*n+1] = {filter_component(n, 16, 1'b1), filter_component(n, 0, 1'b1)};
        end else begin
          stage_a[2*n] = (n >= 12) ? stage_b[n-12] : 32'd0;
          stage_a[2*n+1] = {filter_component(n, 16, 1'b0), filter_component(n, 0, 1'b0)};
        end
      end
      length = 2 * length;
      if (p < 2) begin
        for (int i = 0; i < length; i++) model_line[c][p][i] = (p % 2 == 0) ? stage_b[i] : stage_a[i];
      end
    end
    for (int i = 0; i < length; i++) model_out[c][i] = (passes % 2 == 1) ? stage_b[i] : stage_a[i];
    model_length[c] = length;
  endtask

  // CHANNEL BUFFER PREFETCH
  int row_head [4];
  int row_count [4];      // rows held in the prefetch
  int row_limit [4];      // rows stored so far
  int run_cycles [4];
  logic [3:0] run_q;

  for (genvar c = 0; c < 4; c++) begin : g_prefetch
    assign rd_avail[3*c +: 3] = 3'(row_count[c]);
    assign rd_data[128*c +: 128] = (row_count[c] == 0) ? 'x :
      {source_sample(c, epoch[c], 4*row_head[c]+3), source_sample(c, epoch[c], 4*row_head[c]+2),
       source_sample(c, epoch[c], 4*row_head[c]+1), source_sample(c, epoch[c], 4*row_head[c])};
  end

  always @(posedge clk) begin
    run_q <= chan_run;
    for (int c = 0; c < 4; c++) begin
      if (rst || !chan_run[c]) begin
        row_head[c] <= 0;
        row_count[c] <= 0;
        row_limit[c] <= 0;
        run_cycles[c] <= 0;
        started[c] <= 1'b0;
      end else begin
        run_cycles[c] <= run_cycles[c] + 1;
        if (row_interval == 0) row_limit[c] <= MAX_IN / 4;
        else if (run_cycles[c] % row_interval == 0 && row_limit[c] < MAX_IN / 4) row_limit[c] <= row_limit[c] + 1;
        if (row_limit[c] >= 4) started[c] <= 1'b1;
        if (rd_pop[c] && row_count[c] == 0) begin
          errors++;
          $display("ERROR cycle %0d: channel %0d popped an empty prefetch", cycle, c);
        end
        row_head[c] <= row_head[c] + (rd_pop[c] ? 1 : 0);
        row_count[c] <= row_count[c] - (rd_pop[c] ? 1 : 0)
          + ((started[c] && row_count[c] < 4 && row_head[c] + row_count[c] < row_limit[c]) ? 1 : 0);
      end
    end
  end

  // FARROW FIFO
  // Holds fifo_depth samples, starts draining once it holds 16, and takes one sample
  // at each phase wrap of its slot in every four cycles. Underruns are counted only
  // while the source still has samples.
  int level [4];
  int phase [4];
  bit producing [4];
  int min_level [4];
  int steady_min_level [4];   // after the first 2000 cycles of producing
  int producing_cycles [4];
  int underruns [4];
  int out_pointer [4];
  int checked_words;
  logic [31:0] sample_early;
  logic [31:0] sample_late;

  for (genvar c = 0; c < 4; c++) begin : g_free
    assign fifo_free[6*c +: 6] = 6'(fifo_depth - level[c]);
  end

  int next_level;
  int sum;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || !chan_run[c]) begin
        level[c] <= 0;
        phase[c] <= 0;
        producing[c] <= 1'b0;
        producing_cycles[c] <= 0;
        out_pointer[c] <= 0;
      end else begin
        next_level = level[c];
        if (fifo_wr_valid && fifo_wr_chan == 2'(c)) begin
          next_level += 2;
          if (next_level > fifo_depth) begin
            errors++;
            $display("ERROR cycle %0d: channel %0d FIFO overflow", cycle, c);
          end
          sample_early = fifo_wr_data[31:0];
          sample_late = fifo_wr_data[63:32];
          if (checked_words == corrupt_word) sample_early[0] = ~sample_early[0];
          checked_words++;
          if (out_pointer[c] + 2 > model_length[c]) begin
            errors++;
            $display("ERROR cycle %0d: channel %0d wrote past the model", cycle, c);
          end else if (sample_early !== model_out[c][out_pointer[c]] || sample_late !== model_out[c][out_pointer[c]+1]) begin
            errors++;
            if (errors < 20) $display("ERROR cycle %0d: channel %0d samples %0d-%0d got %h %h expected %h %h", cycle, c,
              out_pointer[c], out_pointer[c] + 1, sample_early, sample_late, model_out[c][out_pointer[c]], model_out[c][out_pointer[c]+1]);
          end
          out_pointer[c] <= out_pointer[c] + 2;
        end
        if (producing[c] && cycle % 4 == c) begin
          sum = phase[c] + STEP;
          if (sum >= MODULUS) begin
            phase[c] <= sum - MODULUS;
            if (level[c] != 0) next_level -= 1;
            else if (row_head[c] < MAX_IN / 4 - 8) underruns[c]++;
          end else begin
            phase[c] <= sum;
          end
        end
        if (producing[c] && next_level < min_level[c]) min_level[c] <= next_level;
        if (producing[c] && producing_cycles[c] >= 2000 && next_level < steady_min_level[c]) steady_min_level[c] <= next_level;
        if (producing[c]) producing_cycles[c] <= producing_cycles[c] + 1;
        if (next_level >= 16) producing[c] <= 1'b1;
        level[c] <= next_level;
      end
    end
  end

  // PORT CHECKS
  // A channel's block may still write in the first cycle after chan_run falls, because
  // the FIFO port is registered; from the second cycle on nothing of it may appear.
  // Likewise the ports are quiet from the second cycle of a reset.
  logic rst_q;

  always @(posedge clk) begin
    rst_q <= rst;
    if (rst && rst_q && (rd_pop !== '0 || fifo_wr_valid !== 1'b0)) begin
      errors++;
      $display("ERROR cycle %0d: port active in reset", cycle);
    end
    if (!rst) begin
      if ($isunknown(rd_pop) || $isunknown(fifo_wr_valid)) begin
        errors++;
        $display("ERROR cycle %0d: unknown control output", cycle);
      end
      if (fifo_wr_valid && ($isunknown(fifo_wr_chan) || $isunknown(fifo_wr_data))) begin
        errors++;
        $display("ERROR cycle %0d: unknown FIFO write", cycle);
      end
      if (fifo_wr_valid && !run_q[fifo_wr_chan]) begin
        errors++;
        $display("ERROR cycle %0d: channel %0d wrote after its run ended", cycle, fifo_wr_chan);
      end
      for (int c = 0; c < 4; c++) begin
        if (rd_pop[c] && !run_q[c]) begin
          errors++;
          $display("ERROR cycle %0d: channel %0d popped after its run ended", cycle, c);
        end
      end
      for (int j = 0; j < 4; j++) begin
        if (dut.hist_write[j] && dut.out_write && dut.out_macro == 2'(j)) begin
          errors++;
          $display("ERROR cycle %0d: history and output words meet on macro %0d", cycle, j);
        end
      end
    end
  end

  // DELAY LINE AND HISTORY WRITES
  // Words into each delay line and each pass 0 history come in sample order.
  int line_pointer [4][2];
  int hist_pointer [4];
  logic [63:0] written;
  int hist_chan;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || !chan_run[c]) begin
        line_pointer[c][0] = 0;
        line_pointer[c][1] = 0;
        hist_pointer[c] = 0;
      end
    end
    if (!rst && dut.out_write) begin
      written = dut.out_word;
      if (written !== {model_line[dut.tag_chan_q[4]][dut.tag_line2_q[4]][line_pointer[dut.tag_chan_q[4]][dut.tag_line2_q[4]]+1],
                       model_line[dut.tag_chan_q[4]][dut.tag_line2_q[4]][line_pointer[dut.tag_chan_q[4]][dut.tag_line2_q[4]]]}) begin
        errors++;
        if (errors < 20) $display("ERROR cycle %0d: channel %0d line %0d word %0d got %h", cycle, dut.tag_chan_q[4],
          dut.tag_line2_q[4] + 1, line_pointer[dut.tag_chan_q[4]][dut.tag_line2_q[4]] / 2, written);
      end
      line_pointer[dut.tag_chan_q[4]][dut.tag_line2_q[4]] += 2;
    end
    for (int j = 0; j < 4; j++) begin
      if (!rst && dut.hist_write[j]) begin
        written = (j == 3) ? dut.hold_word_q : dut.hist_word;
        hist_chan = (j == 3) ? dut.hold_addr_q[5:4] : dut.hist_addr[5:4];
        if (written !== {model_first[hist_chan][hist_pointer[hist_chan]+1], model_first[hist_chan][hist_pointer[hist_chan]]}) begin
          errors++;
          if (errors < 20) $display("ERROR cycle %0d: history word %0d of channel %0d got %h", cycle, hist_pointer[hist_chan] / 2, hist_chan, written);
        end
        hist_pointer[hist_chan] += 2;
      end
    end
  end

  // RESTART PROBE
  // Reports which parts of the engine held a block of a channel when its run ended.
  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst && run_q[c] && !chan_run[c]) begin
        $display("cycle %0d: channel %0d stopped with a block in load %0d, run %0d, filter %b, hold %0d", cycle, c,
          (dut.block_start || dut.load_busy_q) && dut.block_chan == 2'(c),
          dut.run_busy_q && dut.run_live_q && dut.run_chan_q == 2'(c),
          {dut.tag_live_q[4] && dut.tag_chan_q[4] == 2'(c), dut.tag_live_q[3] && dut.tag_chan_q[3] == 2'(c),
           dut.tag_live_q[2] && dut.tag_chan_q[2] == 2'(c), dut.tag_live_q[1] && dut.tag_chan_q[1] == 2'(c)},
          dut.hold_live_q && dut.hold_chan_q == 2'(c));
      end
    end
  end

  // LATENCY
  // From the choice of a final-pass block to the cycle of its last FIFO write.
  int choice_cycle [4][8];
  int choice_head [4];
  int choice_tail [4];
  int block_words [4];
  int latency_min;
  int latency_max;
  int gated_cycles;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst || !chan_run[c]) begin
        choice_head[c] = 0;
        choice_tail[c] = 0;
        block_words[c] = 0;
      end
    end
    if (!rst && dut.u_sched.choose && dut.u_sched.choose_final && chan_run[dut.u_sched.choose_chan]) begin
      choice_cycle[dut.u_sched.choose_chan][choice_tail[dut.u_sched.choose_chan] % 8] = cycle;
      choice_tail[dut.u_sched.choose_chan]++;
    end
    if (!rst && fifo_wr_valid && run_q[fifo_wr_chan] && chan_run[fifo_wr_chan]) begin
      block_words[fifo_wr_chan]++;
      if (block_words[fifo_wr_chan] == 8) begin
        if (choice_head[fifo_wr_chan] == choice_tail[fifo_wr_chan]) begin
          errors++;
          $display("ERROR cycle %0d: channel %0d FIFO block without a choice", cycle, fifo_wr_chan);
        end else begin
          latency_min = (cycle - choice_cycle[fifo_wr_chan][choice_head[fifo_wr_chan] % 8] < latency_min) ?
            cycle - choice_cycle[fifo_wr_chan][choice_head[fifo_wr_chan] % 8] : latency_min;
          latency_max = (cycle - choice_cycle[fifo_wr_chan][choice_head[fifo_wr_chan] % 8] > latency_max) ?
            cycle - choice_cycle[fifo_wr_chan][choice_head[fifo_wr_chan] % 8] : latency_max;
          choice_head[fifo_wr_chan]++;
        end
        block_words[fifo_wr_chan] = 0;
      end
    end
    if (!rst && !dut.gate_enable) gated_cycles++;
  end

  // SEQUENCE
  task automatic start_channel(input int c, input int rate);
    epoch[c] = epoch[c] + 1;
    chan_rate[2*c +: 2] = 2'(rate);
    build_model(c, rate);
    min_level[c] = fifo_depth;
    steady_min_level[c] = fifo_depth;
    underruns[c] = 0;
    @(negedge clk);
    chan_run[c] = 1'b1;
  endtask

  // Hold a channel out of running for the 16 cycles of a restart.
  task automatic restart_channel(input int c, input int rate);
    @(negedge clk);
    chan_run[c] = 1'b0;
    repeat (16) @(negedge clk);
    start_channel(c, rate);
  endtask

  task automatic wait_for_block(input int c, input int pass, input int skip);
    int seen;
    seen = 0;
    while (seen <= skip) begin
      @(posedge clk);
      if (dut.u_sched.choose && dut.u_sched.choose_chan == 2'(c) && dut.u_sched.choose_pass == 2'(pass)) seen++;
    end
  endtask

  bit expect_underrun;

  initial begin
    rst = 1'b1;
    chan_run = '0;
    chan_rate = '0;
    checked_words = 0;
    latency_min = 1000;
    latency_max = 0;
    gated_cycles = 0;
    saturations = 0;
    expect_underrun = 0;
    for (int c = 0; c < 4; c++) begin
      epoch[c] = 0;
      min_level[c] = fifo_depth;
      steady_min_level[c] = fifo_depth;
      underruns[c] = 0;
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    if (test_name == "full_load") begin
      for (int c = 0; c < 4; c++) begin
        start_channel(c, 0);
        repeat (stagger) @(negedge clk);
      end
      repeat (cycles) @(negedge clk);
    end else if (test_name == "mixed_rates") begin
      start_channel(0, 2);
      for (int c = 1; c < 4; c++) start_channel(c, 0);
      repeat (cycles) @(negedge clk);
    end else if (test_name == "every_rate") begin
      start_channel(0, 1);
      start_channel(1, 3);
      start_channel(2, 0);
      start_channel(3, 2);
      repeat (cycles) @(negedge clk);
    end else if (test_name == "restart") begin
      // The four restarts meet a block in its load, its run, its history hold and
      // its FIFO writes.
      for (int c = 0; c < 4; c++) start_channel(c, 0);
      repeat (3000) @(negedge clk);
      wait_for_block(1, 2, 0);
      repeat (3) @(negedge clk);
      restart_channel(1, 0);
      repeat (1500) @(negedge clk);
      wait_for_block(2, 1, 0);
      repeat (9) @(negedge clk);
      restart_channel(2, 1);
      repeat (1500) @(negedge clk);
      wait_for_block(0, 0, 0);
      repeat (15) @(negedge clk);
      restart_channel(0, 2);
      repeat (1500) @(negedge clk);
      wait_for_block(3, 2, 0);
      repeat (16) @(negedge clk);
      restart_channel(3, 0);
      repeat (cycles) @(negedge clk);
    end else if (test_name == "reset") begin
      // The engine is reset in mid-traffic with every channel stopped, as a core
      // reset does, and the channels start again in the first cycle after it.
      start_channel(0, 2);
      start_channel(1, 0);
      start_channel(2, 1);
      start_channel(3, 0);
      repeat (cycles) @(negedge clk);
      rst = 1'b1;
      chan_run = '0;
      for (int c = 0; c < 4; c++) begin
        epoch[c] = epoch[c] + 1;
        build_model(c, (c == 1) ? 2 : 0);
        chan_rate[2*c +: 2] = (c == 1) ? 2'd2 : 2'd0;
      end
      repeat (5) @(negedge clk);
      rst = 1'b0;
      chan_run = '1;
      repeat (cycles) @(negedge clk);
    end else if (test_name == "slow_input") begin
      // Rows arrive slower than the FIFO drains, so the engine waits on rd_avail and
      // the FIFOs run dry. Only the sample values are checked here.
      row_interval = 40;
      expect_underrun = 1;
      for (int c = 0; c < 4; c++) start_channel(c, 3 - c);
      repeat (cycles) @(negedge clk);
    end else begin
      errors++;
      $display("ERROR unknown test %s", test_name);
    end

    // REPORT
    for (int c = 0; c < 4; c++) begin
      $display("channel %0d rate %0d: %0d samples checked, FIFO minimum %0d of %0d (%0d after start-up), underruns %0d",
        c, chan_rate[2*c +: 2], out_pointer[c], min_level[c], fifo_depth, steady_min_level[c], underruns[c]);
      if (out_pointer[c] < 64) begin
        errors++;
        $display("ERROR channel %0d produced too few samples", c);
      end
      if (!expect_underrun && underruns[c] != 0) errors++;
    end
    $display("final-pass latency, choice to last FIFO write: %0d to %0d cycles", latency_min, latency_max);
    $display("model evaluations that saturate: %0d", saturations);
    $display("engine clock gated in %0d of %0d cycles", gated_cycles, cycle);
    $display("%s: %0d errors", test_name, errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
