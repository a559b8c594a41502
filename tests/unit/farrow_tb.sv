`timescale 1ns/1ps

module farrow_tb;

  import duc_coeffs_pkg::*;

  parameter int DEPTH = 32;

  localparam int MAX_CYCLES = 200000;
  localparam int MAX_SAMPLES = 64;         // sample store per channel, indexed modulo

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [3:0]   chan_run = 4'd0;
  logic [127:0] chan_step = '0;
  logic [127:0] chan_modulus = '0;
  logic [67:0]  chan_mu_recip = '0;
  logic [19:0]  chan_mu_shift = '0;
  logic         fifo_wr_valid = 1'b0;
  logic [1:0]   fifo_wr_chan = 2'd0;
  logic [63:0]  fifo_wr_data = '0;
  logic [23:0]  fifo_free;
  logic [3:0]   underrun;
  logic         y_valid;
  logic [1:0]   y_chan;
  logic [31:0]  y_data;

  farrow #(
    .FIFO_DEPTH (DEPTH)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .chan_run      (chan_run),
    .chan_step     (chan_step),
    .chan_modulus  (chan_modulus),
    .chan_mu_recip (chan_mu_recip),
    .chan_mu_shift (chan_mu_shift),
    .fifo_wr_valid (fifo_wr_valid),
    .fifo_wr_chan  (fifo_wr_chan),
    .fifo_wr_data  (fifo_wr_data),
    .fifo_free     (fifo_free),
    .underrun      (underrun),
    .y_valid       (y_valid),
    .y_chan        (y_chan),
    .y_data        (y_data)
  );

  always #0.47 clk = ~clk;

  // SETTINGS
  longint step [4];
  longint modulus [4];
  longint recip [4];
  int     shift [4];
  int     goal = 3000;                     // live outputs per channel
  int     seed = 1;
  int     extreme = 0;                     // samples at full scale
  int     feed_percent = 100;
  int     feed_level = DEPTH;              // fill the feeder keeps once a channel produces
  int     starve_chan = -1;
  int     starve_after = 0;
  int     stop_chan = -1;
  int     stop_after = 0;
  int     reset_after = 0;
  int     max_cycles = MAX_CYCLES - 100;

  // MODEL STATE
  longint phase [4];
  int     history_i [4][8];
  int     history_q [4][8];
  int     store_i [4][MAX_SAMPLES];
  int     store_q [4][MAX_SAMPLES];
  int     written [4];                     // accepted since the FIFO was last cleared
  int     consumed [4];
  int     stored_at [4][MAX_CYCLES];        // stored samples after the edge that ends a cycle
  bit     producing [4];
  bit     halted [4];
  bit     run_at [4][MAX_CYCLES];
  bit     rst_at [MAX_CYCLES];

  // EXPECTED SLOTS, INDEXED BY THE CYCLE THEY APPEAR
  bit     slot_live [MAX_CYCLES];
  int     slot_commit [MAX_CYCLES];
  int     slot_i [MAX_CYCLES];
  int     slot_q [MAX_CYCLES];
  bit     pulse_due [4][MAX_CYCLES];

  // RUN CONTROL
  bit     starving [4];
  int     low_from [4];
  int     high_from [4];

  // FIGURES
  int     live_count [4];
  int     live_since_restart [4];
  int     wrap_count [4];
  int     underrun_count [4];
  int     restart_count [4];
  int     min_level [4];
  int     max_level [4];

  int     latency;
  int     cycle = 0;
  int     errors = 0;
  int     next_feed = 0;
  int     reset_from = -1;
  bit     finished = 1'b0;
  int     previous_chan = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) begin
      $display("farrow_tb: cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int clamp16(input longint value);
    if (value > 32767) begin
      return 32767;
    end
    if (value < -32768) begin
      return -32768;
    end
    return int'(value);
  endfunction

  // Branches, Horner steps and rounding of one output.
  function automatic int evaluate(input int chan, input bit part_i, input longint mu);
    longint coef [4];
    longint total;
    longint acc;
    int sample;
    for (int k = 0; k < 4; k++) begin
      total = 0;
      for (int t = 0; t < TAPS; t++) begin
        sample = part_i ? history_i[chan][t] : history_q[chan][t];
        total += longint'(farrow_coef(k, t)) * longint'(sample);
      end
      coef[k] = total >>> 14;
    end
    acc = coef[3];
    for (int k = 2; k >= 0; k--) begin
      acc = ((acc * mu) >>> 16) + coef[k];
    end
    return clamp16((acc + 2) >>> 2);
  endfunction

  function automatic longint mu_of(input int chan);
    longint scaled;
    longint value;
    scaled = (phase[chan] >> shift[chan]) & 64'hFFFF;
    value = (scaled * recip[chan]) >> 16;
    return (value > 65535) ? 65535 : value;
  endfunction

  function automatic int pick();
    int value;
    value = $random(seed);
    if (extreme != 0) begin
      case (value & 3)
        0: return 32767;
        1: return -32768;
        default: return value >>> 16;
      endcase
    end
    return value >>> 16;
  endfunction

  task automatic clear_channel(input int chan);
    phase[chan] = 0;
    for (int t = 0; t < 8; t++) begin
      history_i[chan][t] = 0;
      history_q[chan][t] = 0;
    end
    producing[chan] = 1'b0;
  endtask

  // CONFIGURATION
  initial begin
    longint value;
    int scaled_shift;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("goal=%d", goal));
    void'($value$plusargs("extreme=%d", extreme));
    void'($value$plusargs("feed_percent=%d", feed_percent));
    void'($value$plusargs("feed_level=%d", feed_level));
    void'($value$plusargs("starve_chan=%d", starve_chan));
    void'($value$plusargs("starve_after=%d", starve_after));
    void'($value$plusargs("stop_chan=%d", stop_chan));
    void'($value$plusargs("stop_after=%d", stop_after));
    void'($value$plusargs("reset_after=%d", reset_after));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    if (max_cycles > MAX_CYCLES - 100) begin
      max_cycles = MAX_CYCLES - 100;
    end
    for (int chan = 0; chan < 4; chan++) begin
      step[chan] = 49152;
      modulus[chan] = 53125;
    end
    if ($value$plusargs("step=%d", value)) begin
      for (int chan = 0; chan < 4; chan++) step[chan] = value;
    end
    if ($value$plusargs("modulus=%d", value)) begin
      for (int chan = 0; chan < 4; chan++) modulus[chan] = value;
    end
    if ($value$plusargs("step0=%d", value)) step[0] = value;
    if ($value$plusargs("step1=%d", value)) step[1] = value;
    if ($value$plusargs("step2=%d", value)) step[2] = value;
    if ($value$plusargs("step3=%d", value)) step[3] = value;
    if ($value$plusargs("modulus0=%d", value)) modulus[0] = value;
    if ($value$plusargs("modulus1=%d", value)) modulus[1] = value;
    if ($value$plusargs("modulus2=%d", value)) modulus[2] = value;
    if ($value$plusargs("modulus3=%d", value)) modulus[3] = value;

    // s puts M >> s in [32768, 65535] and R = floor(2**32 / (M >> s))
    for (int chan = 0; chan < 4; chan++) begin
      scaled_shift = 0;
      while ((modulus[chan] >> scaled_shift) > 65535) begin
        scaled_shift++;
      end
      shift[chan] = scaled_shift;
      recip[chan] = (64'd1 << 32) / (modulus[chan] >> scaled_shift);
      if (step[chan] >= modulus[chan] || (modulus[chan] >> scaled_shift) < 32768 || recip[chan] > 131071) begin
        $display("farrow_tb: channel %0d settings outside the specified range", chan);
        $display("FAIL");
        $finish;
      end
      chan_step[32*chan +: 32] = step[chan][31:0];
      chan_modulus[32*chan +: 32] = modulus[chan][31:0];
      chan_mu_shift[5*chan +: 5] = 5'(scaled_shift);
      chan_mu_recip[17*chan +: 17] = recip[chan][16:0];
      $display("farrow_tb: channel %0d N %0d M %0d s %0d R %0d", chan, step[chan], modulus[chan], shift[chan], recip[chan]);
      clear_channel(chan);
      halted[chan] = 1'b0;
      written[chan] = 0;
      consumed[chan] = 0;
      starving[chan] = 1'b0;
      low_from[chan] = -1;
      high_from[chan] = 20;
      live_count[chan] = 0;
      live_since_restart[chan] = 0;
      wrap_count[chan] = 0;
      underrun_count[chan] = 0;
      restart_count[chan] = 0;
      min_level[chan] = DEPTH;
      max_level[chan] = 0;
    end
    for (int c = 0; c < MAX_CYCLES; c++) begin
      slot_live[c] = 1'b0;
      for (int chan = 0; chan < 4; chan++) begin
        pulse_due[chan][c] = 1'b0;
      end
    end
    latency = dut.OUTPUT_LATENCY;
    $display("farrow_tb: TAPS %0d, FIFO_DEPTH %0d, ring stage 0 to y_data %0d cycles", TAPS, DEPTH, latency);
  end

  // CYCLE
  // Each edge closes one cycle: outputs are checked against the model, the
  // model takes the commit that the ring makes in that cycle, and the
  // inputs of the next cycle are driven.
  always @(posedge clk) begin
    int chan;
    int seen_i;
    int seen_q;
    int space;
    int level;
    int candidate;
    bit active;
    bit wrap;
    bit missing;
    bit commit;
    bit wrote;
    bit survived;
    longint mu;

    rst_at[cycle] = rst;
    for (int c = 0; c < 4; c++) begin
      run_at[c][cycle] = chan_run[c];
    end

    // OUTPUT SLOT
    if (cycle > 0 && !rst_at[cycle-1] && y_chan != 2'(previous_chan + 1)) begin
      fail($sformatf("y_chan %0d does not follow %0d", y_chan, previous_chan));
    end
    if (!rst) begin
      chan = y_chan;
      // a result in flight is dropped when its channel stops running
      survived = slot_live[cycle];
      for (int j = slot_commit[cycle] + 1; survived && j < cycle; j++) begin
        survived = run_at[chan][j] && !rst_at[j];
      end
      if (survived) begin
        if (!y_valid) begin
          fail($sformatf("channel %0d slot empty while producing", chan));
        end else begin
          seen_i = $signed(y_data[31:16]);
          seen_q = $signed(y_data[15:0]);
          if (seen_i != slot_i[cycle] || seen_q != slot_q[cycle]) begin
            fail($sformatf("channel %0d output %0d: got %0d %0d, expected %0d %0d",
                           chan, live_since_restart[chan], seen_i, seen_q, slot_i[cycle], slot_q[cycle]));
          end
          live_count[chan]++;
          live_since_restart[chan]++;
        end
      end else begin
        if (y_valid) begin
          fail($sformatf("channel %0d live output where none is due", chan));
        end
        if (y_data != 32'd0) begin
          fail("y_data not zero in an empty slot");
        end
      end
    end

    // FILL LEVEL AND UNDERRUN PULSES
    for (int c = 0; c < 4; c++) begin
      if (!rst && cycle > 0) begin
        if (fifo_free[6*c +: 6] != 6'(DEPTH - stored_at[c][cycle-1])) begin
          fail($sformatf("channel %0d fifo_free %0d, expected %0d", c, fifo_free[6*c +: 6], DEPTH - stored_at[c][cycle-1]));
        end
        if (underrun[c] != pulse_due[c][cycle]) begin
          fail($sformatf("channel %0d underrun %0d, expected %0d", c, underrun[c], pulse_due[c][cycle]));
        end
        if (underrun[c]) begin
          underrun_count[c]++;
          if (c != starve_chan) begin
            fail($sformatf("channel %0d underrun without starving", c));
          end
          // the run control drops chan_run two cycles later for 16 cycles
          low_from[c] = cycle + 2;
          high_from[c] = cycle + 18;
        end
      end
    end

    // RING COMMIT OF THIS CYCLE
    // The channel in ring stage 3 is y_chan + latency - 3. Its activity and
    // FIFO state were sampled one cycle earlier, from writes up to two
    // cycles earlier.
    if (!rst && cycle >= 2) begin
      chan = 2'(y_chan + latency - 3);
      active = !rst_at[cycle-1] && run_at[chan][cycle-1] && !halted[chan]
             && (producing[chan] || stored_at[chan][cycle-2] >= 16);
      wrap = (phase[chan] + step[chan]) >= modulus[chan];
      missing = active && wrap && (stored_at[chan][cycle-2] == 0);
      commit = active && !missing;
      if (commit) begin
        if (wrap) begin
          phase[chan] = phase[chan] + step[chan] - modulus[chan];
          for (int t = 7; t > 0; t--) begin
            history_i[chan][t] = history_i[chan][t-1];
            history_q[chan][t] = history_q[chan][t-1];
          end
          history_i[chan][0] = store_i[chan][consumed[chan] % MAX_SAMPLES];
          history_q[chan][0] = store_q[chan][consumed[chan] % MAX_SAMPLES];
          consumed[chan]++;
          wrap_count[chan]++;
        end else begin
          phase[chan] = phase[chan] + step[chan];
        end
        mu = mu_of(chan);
        slot_live[cycle+latency+1] = 1'b1;
        slot_commit[cycle+latency+1] = cycle;
        slot_i[cycle+latency+1] = evaluate(chan, 1'b1, mu);
        slot_q[cycle+latency+1] = evaluate(chan, 1'b0, mu);
        producing[chan] = 1'b1;
      end else begin
        clear_channel(chan);
      end
      if (missing) begin
        pulse_due[chan][cycle+1] = 1'b1;
      end
      halted[chan] = chan_run[chan] && (halted[chan] || missing);
    end

    // FIFO AT THE EDGE
    for (int c = 0; c < 4; c++) begin
      if (rst || !chan_run[c]) begin
        written[c] = 0;
        consumed[c] = 0;
        if (rst) begin
          clear_channel(c);
          halted[c] = 1'b0;
        end
      end else if (fifo_wr_valid && fifo_wr_chan == 2'(c)) begin
        store_i[c][written[c] % MAX_SAMPLES] = $signed(fifo_wr_data[31:16]);
        store_q[c][written[c] % MAX_SAMPLES] = $signed(fifo_wr_data[15:0]);
        store_i[c][(written[c] + 1) % MAX_SAMPLES] = $signed(fifo_wr_data[63:48]);
        store_q[c][(written[c] + 1) % MAX_SAMPLES] = $signed(fifo_wr_data[47:32]);
        written[c] += 2;
      end
      stored_at[c][cycle] = written[c] - consumed[c];
      if (stored_at[c][cycle] > DEPTH) begin
        fail($sformatf("channel %0d FIFO overfilled by the feeder", c));
      end
      if (producing[c] && chan_run[c]) begin
        min_level[c] = (stored_at[c][cycle] < min_level[c]) ? stored_at[c][cycle] : min_level[c];
        max_level[c] = (stored_at[c][cycle] > max_level[c]) ? stored_at[c][cycle] : max_level[c];
      end
    end
    previous_chan = y_chan;

    // RUN CONTROL FOR THE NEXT CYCLE
    if (reset_after > 0 && cycle == reset_after) begin
      reset_from = cycle;
      rst <= 1'b1;
      for (int c = 0; c < 4; c++) begin
        low_from[c] = cycle + 1;
        high_from[c] = cycle + 24;
        starving[c] = 1'b0;
      end
    end
    if (reset_from >= 0 && cycle == reset_from + 4) begin
      rst <= 1'b0;
    end
    if (cycle == 4 && reset_from < 0) begin
      rst <= 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      if (c == starve_chan && !starving[c] && live_since_restart[c] >= starve_after && underrun_count[c] == 0) begin
        starving[c] = 1'b1;
      end
      if (c == stop_chan && live_since_restart[c] >= stop_after && restart_count[c] == 0 && low_from[c] < 0) begin
        low_from[c] = cycle + 1;
        high_from[c] = cycle + 17;
      end
      if (cycle + 1 == low_from[c]) begin
        chan_run[c] <= 1'b0;
      end
      if (cycle + 1 == high_from[c]) begin
        chan_run[c] <= 1'b1;
        if (low_from[c] >= 0) begin
          restart_count[c]++;
          live_since_restart[c] = 0;
        end
        starving[c] = 1'b0;
        low_from[c] = -1;
      end
    end

    // FEEDER
    // Pairs go round-robin to channels with room, as the engine's final
    // pass would write them.
    wrote = 1'b0;
    for (int offset = 0; offset < 4; offset++) begin
      candidate = (next_feed + offset) % 4;
      space = fifo_free[6*candidate +: 6];
      if (fifo_wr_valid && fifo_wr_chan == 2'(candidate)) begin
        space -= 2;
      end
      level = DEPTH - space;
      if (!wrote && chan_run[candidate] && cycle + 1 != low_from[candidate] && !starving[candidate]
          && space >= 2 && (!producing[candidate] || level < feed_level)
          && (($random(seed) & 32'h7FFF_FFFF) % 100) < feed_percent) begin
        wrote = 1'b1;
        fifo_wr_chan <= 2'(candidate);
        fifo_wr_data <= {16'(pick()), 16'(pick()), 16'(pick()), 16'(pick())};
        next_feed = (candidate + 1) % 4;
      end
    end
    fifo_wr_valid <= wrote;

    // END
    if (!finished && cycle > 100 && live_count[0] >= goal && live_count[1] >= goal
        && live_count[2] >= goal && live_count[3] >= goal
        && (starve_chan < 0 || (underrun_count[starve_chan] > 0 && live_since_restart[starve_chan] > 100))
        && (stop_chan < 0 || (restart_count[stop_chan] > 0 && live_since_restart[stop_chan] > 100))
        && (reset_after == 0 || (reset_from >= 0 && live_since_restart[0] > 100))) begin
      finished = 1'b1;
      for (int c = 0; c < 4; c++) begin
        $display("farrow_tb: channel %0d: %0d live outputs, %0d wraps, %0d underruns, %0d restarts, FIFO %0d to %0d",
                 c, live_count[c], wrap_count[c], underrun_count[c], restart_count[c], min_level[c], max_level[c]);
      end
      $display("farrow_tb: %0d cycles, %0d errors", cycle, errors);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
    if (cycle == max_cycles) begin
      $display("farrow_tb: no end after %0d cycles", cycle);
      $display("FAIL");
      $finish;
    end

    cycle++;
  end

endmodule
