`timescale 1ns/1ps

module out_stage_tb;

  localparam int MAX_CYCLES = 40000;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [63:0] chan_gain = '0;
  logic        y_valid = 1'b0;
  logic [1:0]  y_chan = 2'd0;
  logic [31:0] y_data = '0;
  logic        dac_frame = 1'b0;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic [1:0]  dac_channel;
  logic        dac_valid;
  logic        frame_phase_err;

  out_stage dut (
    .clk             (clk),
    .rst             (rst),
    .chan_gain       (chan_gain),
    .y_valid         (y_valid),
    .y_chan          (y_chan),
    .y_data          (y_data),
    .dac_frame       (dac_frame),
    .dac_i           (dac_i),
    .dac_q           (dac_q),
    .dac_channel     (dac_channel),
    .dac_valid       (dac_valid),
    .frame_phase_err (frame_phase_err)
  );

  always #0.47 clk = ~clk;

  // SETTINGS
  int seed = 1;
  int cycles = 4000;
  int first_strobe = 40;                   // cycle of the first strobe
  int period = 32;                         // strobe period, a multiple of 4
  int move_at = 0;                         // strobes after this cycle move
  int move_by = 1;
  int reset_at = 0;                        // a reset in mid-traffic
  int strobe_in_reset = 0;                 // first strobe after that reset in its last cycle
  int extreme = 0;
  int valid_percent = 90;

  // INPUT HISTORY
  bit      in_valid [MAX_CYCLES];
  int      in_chan [MAX_CYCLES];
  int      in_i [MAX_CYCLES];
  int      in_q [MAX_CYCLES];
  longint  in_gain [MAX_CYCLES];
  bit      rst_at [MAX_CYCLES];

  // SLOT PHASE MODEL
  bit      phase_set = 1'b0;
  int      origin = 0;                     // cycle of the strobe that set the phase
  int      set_at = 0;                     // cycle of the strobe that set the phase after reset
  int      settle_until = -1;              // slots around a move only carry a correct sample
  bit      in_strobe_q = 1'b0;
  bit      err_due [MAX_CYCLES];

  int      min_latency;
  int      cycle = 0;
  int      errors = 0;
  int      next_strobe;
  int      strobes = 0;
  int      moves = 0;
  int      err_pulses = 0;
  int      live_slots = 0;
  int      saturated = 0;
  int      zero_until_phase = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 12) begin
      $display("out_stage_tb: cycle %0d: %s", cycle, what);
    end
  endtask

  function automatic int scale(input int value, input longint gain);
    longint result;
    result = (longint'(value) * gain + 4096) >>> 13;
    if (result > 32767) begin
      return 32767;
    end
    if (result < -32768) begin
      return -32768;
    end
    return int'(result);
  endfunction

  function automatic int pick();
    int value;
    value = $random(seed);
    if (extreme != 0 && (value & 1)) begin
      return (value & 2) ? 32767 : -32768;
    end
    return value >>> 16;
  endfunction

  function automatic longint pick_gain();
    int value;
    value = $random(seed);
    case (value & 7)
      0: return 0;
      1: return 65535;
      2: return 16384;
      default: return longint'((value >>> 8) & 16'hFFFF);
    endcase
  endfunction

  // Expected slot at cycle t for channel chan: the input of that channel
  // that entered between min_latency and min_latency + 3 cycles earlier.
  task automatic check_slot(input int t, input int chan);
    int source;
    bit live;
    int expected_i;
    int expected_q;
    source = -1;
    for (int back = min_latency; back <= min_latency + 3; back++) begin
      if (t - back >= 0 && in_chan[t-back] == chan) begin
        source = t - back;
      end
    end
    if (source < 0) begin
      fail("no input slot for the bus slot");
      return;
    end
    // a sample in flight during a reset is dropped
    live = in_valid[source];
    for (int at = source; at < t; at++) begin
      live = live && !rst_at[at];
    end
    if (dac_valid !== live) begin
      fail($sformatf("channel %0d dac_valid %0d, expected %0d", chan, dac_valid, live));
    end
    if (live) begin
      expected_i = scale(in_i[source], in_gain[source]);
      expected_q = scale(in_q[source], in_gain[source]);
      if ($signed(dac_i) != expected_i || $signed(dac_q) != expected_q) begin
        fail($sformatf("channel %0d got %0d %0d, expected %0d %0d", chan, $signed(dac_i), $signed(dac_q), expected_i, expected_q));
      end
      if (expected_i == 32767 || expected_i == -32768) begin
        saturated++;
      end
      live_slots++;
    end else if (dac_i != 16'd0 || dac_q != 16'd0) begin
      fail("data not zero in an empty slot");
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("first_strobe=%d", first_strobe));
    void'($value$plusargs("period=%d", period));
    void'($value$plusargs("move_at=%d", move_at));
    void'($value$plusargs("move_by=%d", move_by));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("strobe_in_reset=%d", strobe_in_reset));
    void'($value$plusargs("extreme=%d", extreme));
    void'($value$plusargs("valid_percent=%d", valid_percent));
    if (period % 4 != 0 || cycles > MAX_CYCLES - 10) begin
      $display("out_stage_tb: bad settings");
      $display("FAIL");
      $finish;
    end
    next_strobe = first_strobe;
    for (int c = 0; c < MAX_CYCLES; c++) begin
      err_due[c] = 1'b0;
    end
    for (int c = 0; c < 4; c++) begin
      chan_gain[16*c +: 16] = 16'(pick_gain());
    end
    min_latency = dut.GAIN_LATENCY + 3;
    $display("out_stage_tb: y_data to dac_* %0d to %0d cycles", min_latency, min_latency + 3);
  end

  // CYCLE
  always @(posedge clk) begin
    int chan;
    int gain_chan;
    bit valid;

    rst_at[cycle] = rst;
    in_valid[cycle] = y_valid;
    in_chan[cycle] = y_chan;
    in_i[cycle] = $signed(y_data[31:16]);
    in_q[cycle] = $signed(y_data[15:0]);
    in_gain[cycle] = longint'(chan_gain[16*y_chan +: 16]);

    // BUS SLOT
    if (!rst && cycle > 0 && !rst_at[cycle-1]) begin
      if (frame_phase_err !== err_due[cycle]) begin
        fail($sformatf("frame_phase_err %0d, expected %0d", frame_phase_err, err_due[cycle]));
      end
      if (frame_phase_err) begin
        err_pulses++;
      end
      if (!phase_set || cycle < set_at + 3) begin
        if (dac_valid || dac_i != 16'd0 || dac_q != 16'd0 || dac_channel != 2'd0) begin
          fail("bus not idle before the slot phase is set");
        end else begin
          zero_until_phase++;
        end
      end else if (cycle == set_at + 3) begin
        // the rotation may show from t + 3, one slot early
        if (dac_channel == 2'(cycle - origin - 4)) begin
          check_slot(cycle, dac_channel);
        end else if (dac_valid || dac_i != 16'd0 || dac_q != 16'd0 || dac_channel != 2'd0) begin
          fail("bus not idle before the slot phase is set");
        end else begin
          zero_until_phase++;
        end
      end else if (cycle <= settle_until) begin
        check_slot(cycle, dac_channel);
      end else begin
        chan = (cycle - origin - 4) & 3;
        if (dac_channel != 2'(chan)) begin
          fail($sformatf("dac_channel %0d, expected %0d", dac_channel, chan));
        end
        check_slot(cycle, chan);
      end
    end

    // STROBE SEEN BY THE PHASE LOGIC
    // A strobe in cycle t is taken when the unit is out of reset in t and t + 1.
    if (cycle > 0 && in_strobe_q && !rst && !rst_at[cycle-1]) begin
      strobes++;
      if (!phase_set) begin
        phase_set = 1'b1;
        origin = cycle - 1;
        set_at = cycle - 1;
      end else if (((cycle - 1 - origin) & 3) != 0) begin
        err_due[cycle+1] = 1'b1;
        settle_until = cycle + 2;
        origin = cycle - 1;
        moves++;
      end else begin
        origin = cycle - 1;
      end
    end
    if (rst) begin
      phase_set = 1'b0;
    end
    in_strobe_q = dac_frame;

    // NEXT INPUTS
    y_chan <= y_chan + 2'd1;
    valid = (($random(seed) & 32'h7FFF_FFFF) % 100) < valid_percent;
    y_valid <= valid;
    y_data <= valid ? {16'(pick()), 16'(pick())} : 32'd0;
    if (($random(seed) & 255) == 0) begin
      gain_chan = $random(seed) & 3;
      chan_gain[16*gain_chan +: 16] <= 16'(pick_gain());
    end

    if (cycle == 6) begin
      rst <= 1'b0;
    end
    if (reset_at > 0 && cycle == reset_at) begin
      rst <= 1'b1;
      next_strobe = strobe_in_reset ? reset_at + 5 : reset_at + 12;
    end
    if (reset_at > 0 && cycle == reset_at + 5) begin
      rst <= 1'b0;
    end
    if (move_at > 0 && cycle == move_at) begin
      next_strobe += move_by;
    end
    dac_frame <= (cycle + 1 == next_strobe);
    if (cycle + 1 == next_strobe && period > 0) begin
      next_strobe += period;
    end

    if (cycle == cycles) begin
      $display("out_stage_tb: %0d strobes, %0d moves, %0d error pulses, %0d live slots, %0d saturated, %0d idle slots before the phase",
               strobes, moves, err_pulses, live_slots, saturated, zero_until_phase);
      if (strobes == 0 || live_slots == 0) begin
        fail("nothing was checked");
      end
      if (move_at > 0 && err_pulses == 0) begin
        fail("the moved strobe raised no error");
      end
      $display("out_stage_tb: %0d errors", errors);
      if (errors == 0) begin
        $display("PASS");
      end else begin
        $display("FAIL");
      end
      $finish;
    end
    cycle++;
  end

endmodule
