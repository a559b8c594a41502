`timescale 1ns / 1ps

module hb_transit_tb #(
  parameter int FIFO_DEPTH = 32
);

  localparam int ROWS = 1 << 15;          // stored rows kept per channel and run
  localparam int PAIRS = 1 << 17;         // FIFO pairs kept per channel and run
  localparam int POPS = 1 << 18;
  localparam int HOLD = 16;               // restart hold of config_regs
  localparam int SLOTS_NUM = 25;          // link words per core cycle, 195.3125 / 1062.5
  localparam int SLOTS_DEN = 136;

  // SETTINGS
  string rates_arg;
  int rate [4];
  int passes [4];
  int cycles;
  int start_level;
  int low_start;          // start level of the channels in low_mask
  int low_mask;
  int packet;             // largest sample packet, in payload words
  int threshold;          // words due before the host sends a packet
  int jitter;             // host delay per word, 0 to jitter cycles
  int stagger;            // cycles between channel starts
  int stop_cycle;         // input of every channel stops here, 0 for never
  int stop_mask;
  int enable_mask;
  int step;
  int modulus;
  int feed_num;           // host sends feed_num / feed_den of the consumed rate
  int feed_den;
  int offset;             // moves the expected copy index, for the self-test
  int block_shift;        // moves the completing row and the room read, for the self-test
  int seed;
  int verbose;
  int strict;             // an underrun with a first-pass block in the buffer is an error
  int errors;

  initial begin
    if (!$value$plusargs("rates=%s", rates_arg)) rates_arg = "0000";
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 100000;
    if (!$value$plusargs("start=%d", start_level)) start_level = 64;
    if (!$value$plusargs("low_start=%d", low_start)) low_start = 0;
    if (!$value$plusargs("low_mask=%d", low_mask)) low_mask = 0;
    if (!$value$plusargs("packet=%d", packet)) packet = 1;
    if (!$value$plusargs("threshold=%d", threshold)) threshold = 1;
    if (!$value$plusargs("jitter=%d", jitter)) jitter = 0;
    if (!$value$plusargs("stagger=%d", stagger)) stagger = 0;
    if (!$value$plusargs("stop=%d", stop_cycle)) stop_cycle = 0;
    if (!$value$plusargs("stop_mask=%d", stop_mask)) stop_mask = 15;
    if (!$value$plusargs("enable_mask=%d", enable_mask)) enable_mask = 15;
    if (!$value$plusargs("step=%d", step)) step = 49152;
    if (!$value$plusargs("modulus=%d", modulus)) modulus = 53125;
    if (!$value$plusargs("feed_num=%d", feed_num)) feed_num = 1;
    if (!$value$plusargs("feed_den=%d", feed_den)) feed_den = 1;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    if (!$value$plusargs("block_shift=%d", block_shift)) block_shift = 0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("verbose=%d", verbose)) verbose = 0;
    if (!$value$plusargs("strict=%d", strict)) strict = 0;
    for (int c = 0; c < 4; c++) begin
      rate[c] = (rates_arg.len() > c) ? rates_arg[c] - "0" : 0;
      passes[c] = (rate[c] == 0) ? 3 : (rate[c] == 1) ? 2 : 1;
    end
    errors = 0;
  end

  // DUT
  logic clk;
  logic rst;
  logic [3:0] chan_run;
  logic [7:0] chan_rate;
  logic [39:0] chan_start;
  logic [127:0] chan_step;
  logic [127:0] chan_modulus;
  logic [67:0] chan_mu_recip;
  logic [19:0] chan_mu_shift;
  logic [3:0] buf_wr_valid;
  logic [127:0] buf_wr_data;
  logic [3:0] buf_overflow;
  logic [43:0] buf_level;
  logic [3:0] started;
  logic [11:0] rd_avail;
  logic [511:0] rd_data;
  logic [3:0] rd_pop;
  logic fifo_wr_valid;
  logic [1:0] fifo_wr_chan;
  logic [63:0] fifo_wr_data;
  logic [23:0] fifo_free;
  logic [3:0] underrun;
  logic y_valid;
  logic [1:0] y_chan;
  logic [31:0] y_data;

  logic [3:0] accept;

  for (genvar c = 0; c < 4; c++) begin : g_buf
    assign accept[c] = u_buf.accept;

    chan_buffer u_buf (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (1'b0),
      .run         (chan_run[c]),
      .start_level (chan_start[10*c +: 10]),
      .wr_valid    (buf_wr_valid[c]),
      .wr_data     (buf_wr_data),
      .overflow    (buf_overflow[c]),
      .level       (buf_level[11*c +: 11]),
      .started     (started[c]),
      .rd_avail    (rd_avail[3*c +: 3]),
      .rd_data     (rd_data[128*c +: 128]),
      .rd_pop      (rd_pop[c])
    );
  end

  hb_engine u_hb (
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

  farrow #(
    .FIFO_DEPTH (FIFO_DEPTH)
  ) u_farrow (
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

  initial clk = 1'b0;
  always #1 clk = ~clk;

  int cycle;

  // CHANNEL SETTINGS
  // s and R follow the software rule of the interface note.
  int shift_value;
  longint recip_value;

  initial begin
    shift_value = 0;
    while ((modulus >> shift_value) > 65535) shift_value++;
    recip_value = (longint'(1) << 32) / longint'(modulus >> shift_value);
    if (recip_value > 131071) recip_value = 131071;
    for (int c = 0; c < 4; c++) begin
      chan_rate[2*c +: 2] = 2'(rate[c]);
      chan_start[10*c +: 10] = 10'(low_mask[c] ? low_start : start_level);
      chan_step[32*c +: 32] = step;
      chan_modulus[32*c +: 32] = modulus;
      chan_mu_recip[17*c +: 17] = 17'(recip_value);
      chan_mu_shift[5*c +: 5] = 5'(shift_value);
    end
  end

  // RUN STATE
  // An underrun restarts the channel as config_regs does: 16 cycles out of running.
  int hold [4];
  int hold_next [4];
  logic [3:0] enable;

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) begin
        hold[c] <= 0;
        chan_run[c] <= 1'b0;
      end else begin
        hold_next[c] = underrun[c] ? HOLD : (hold[c] != 0) ? hold[c] - 1 : 0;
        hold[c] <= hold_next[c];
        chan_run[c] <= enable[c] && (hold_next[c] == 0);
      end
    end
  end

  // HOST SOURCES
  // Word k of channel c is due at its nominal time plus up to jitter cycles of host delay.
  longint word_period_num [4];    // cycles per word, as a fraction
  longint word_period_den [4];
  longint due_time [4];
  longint due_words [4];          // words due so far
  longint sent_words [4];
  int source_start [4];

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

  function automatic logic [127:0] source_word(input int c, input longint k);
    logic [127:0] word;
    for (int s = 0; s < 4; s++) word[32*s +: 32] = mix(int'(k) * 16 + s * 4 + c + seed * 7919);
    return word;
  endfunction

  // A channel takes a word every 16 M 2^passes / N cycles, at one output in four cycles.
  initial begin
    for (int c = 0; c < 4; c++) begin
      word_period_num[c] = 64'd16 * longint'(modulus) * (longint'(1) << passes[c]) * longint'(feed_den);
      word_period_den[c] = longint'(step) * longint'(feed_num);
      due_words[c] = 0;
      sent_words[c] = 0;
      source_start[c] = 100 + c * stagger;
      due_time[c] = source_start[c];
    end
  end

  function automatic bit source_live(input int c);
    return (stop_cycle == 0) || (cycle < stop_cycle) || !stop_mask[c];
  endfunction

  always @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (!rst && source_live(c) && cycle >= due_time[c]) begin
        due_words[c] = due_words[c] + 1;
        due_time[c] = source_start[c] + (due_words[c] * word_period_num[c]) / word_period_den[c];
        if (jitter > 0) due_time[c] = due_time[c] + ($urandom % (jitter + 1));
      end
    end
  end

  // LINK
  // A link word every 136 / 25 cycles, 64 to a frame, the first a marker. A sample
  // packet takes a header word and fits in its frame.
  int slot_phase;
  int frame_position;
  int payload_left;
  int payload_chan;
  int last_chan;
  longint pending;
  int length;
  int pick;

  always @(posedge clk) begin
    if (rst) begin
      slot_phase <= 0;
      frame_position = 0;
      payload_left = 0;
      last_chan = 3;
      buf_wr_valid <= '0;
    end else begin
      buf_wr_valid <= '0;
      if (slot_phase + SLOTS_NUM >= SLOTS_DEN) begin
        slot_phase <= slot_phase + SLOTS_NUM - SLOTS_DEN;
        if (frame_position == 0) begin
          payload_left = 0;
        end else if (payload_left > 0) begin
          buf_wr_valid[payload_chan] <= 1'b1;
          buf_wr_data <= source_word(payload_chan, sent_words[payload_chan]);
          sent_words[payload_chan] = sent_words[payload_chan] + 1;
          payload_left = payload_left - 1;
        end else begin
          pick = -1;
          for (int step_index = 1; step_index <= 4; step_index++) begin
            if (pick < 0) begin
              pending = due_words[(last_chan + step_index) % 4] - sent_words[(last_chan + step_index) % 4];
              if (pending >= threshold || (pending > 0 && !source_live((last_chan + step_index) % 4))) pick = (last_chan + step_index) % 4;
            end
          end
          if (pick >= 0 && frame_position < 63) begin
            pending = due_words[pick] - sent_words[pick];
            length = (pending < packet) ? int'(pending) : packet;
            if (length > 63 - frame_position) length = 63 - frame_position;
            payload_left = length;
            payload_chan = pick;
            last_chan = pick;
          end
        end
        frame_position = (frame_position + 1) % 64;
      end else begin
        slot_phase <= slot_phase + SLOTS_NUM;
      end
    end
  end

  // BOOKKEEPING
  // Rows, blocks, FIFO pairs and reads are counted from the start of each run of a channel.
  int store_cycle [4][ROWS];
  logic [127:0] store_row [4][ROWS];
  bit waiting [4][ROWS / 2];          // the channel waited for this first-pass block
  int rows [4];
  int first_blocks [4];               // first-pass blocks chosen
  int line_ready_cycle [4][PAIRS / 8];
  int line_rows [4];                  // input rows of the final pass written
  int write_cycle [4][PAIRS];
  int pairs [4];
  int pairs_total [4];
  int pop_cycle [4][POPS];
  int pops [4];
  int run_start [4];
  int start_cycle [4];
  int copies [4];                     // stored samples whose copy is in the FIFO
  int group_delay [4];                // D, in stored samples
  int interval [4];                   // FIFO samples per stored sample
  logic [3:0] first_chosen;

  for (genvar c = 0; c < 4; c++) begin : g_probe
    assign first_chosen[c] = u_hb.u_sched.choose && u_hb.u_sched.choose_chan == 2'(c) && u_hb.u_sched.choose_pass == 2'd0;
  end

  initial begin
    for (int c = 0; c < 4; c++) begin
      group_delay[c] = (passes[c] == 3) ? 21 : (passes[c] == 2) ? 18 : 12;
      interval[c] = 1 << passes[c];
      pairs_total[c] = 0;
    end
  end

  // RESULTS
  // A final-pass block written within room_bound cycles of the read that gave it FIFO
  // room is put down to the room. Every other block is in the input class and is timed
  // from its completing store, or from the start level if that came later.
  int room_bound;
  int input_max [4];
  int input_blocks [4];
  int input_where [4];
  int input_when [4];
  int waited_max [4];                 // input class, first-pass block waited for
  int waited_blocks [4];
  int copy_max [4];                   // pass-through copy, input class
  int room_max [4];                   // input row there before the room
  int room_blocks [4];
  int any_max [4];                    // after the completing store, every block
  int own_max [4];                    // pass-through copy after its own store
  int k_low [4];
  int k_high [4];
  int slack_min [4];
  int underruns [4];
  int lead_max [4];
  int lost_max [4];
  int overflows [4];
  int level_min [4];                  // buffer level once the resampler has read
  int deep_underruns [4];             // underruns with a first-pass block in the buffer

  initial begin
    if (!$value$plusargs("room_bound=%d", room_bound)) room_bound = 62;
    for (int c = 0; c < 4; c++) begin
      input_max[c] = -1;
      input_blocks[c] = 0;
      input_where[c] = -1;
      input_when[c] = -1;
      waited_max[c] = -1;
      waited_blocks[c] = 0;
      copy_max[c] = -1;
      room_max[c] = -1;
      room_blocks[c] = 0;
      any_max[c] = -1;
      own_max[c] = -1;
      k_low[c] = 1000;
      k_high[c] = -1;
      slack_min[c] = 1 << 30;
      underruns[c] = 0;
      lead_max[c] = -1;
      lost_max[c] = -1;
      overflows[c] = 0;
      level_min[c] = 1 << 30;
      deep_underruns[c] = 0;
    end
  end

  function automatic logic [31:0] guarded(input logic [31:0] sample);
    return {sample[31], sample[31:17], sample[15], sample[15:1]};
  endfunction

  // First-pass block that the final-pass block of FIFO sample i needs
  function automatic int first_block(input int c, input int i);
    return ((i / 16) >> (passes[c] - 1)) + block_shift;
  endfunction

  // Read that leaves the FIFO room for the final-pass block of FIFO sample i
  function automatic int room_cycle(input int c, input int i);
    int needed;
    needed = 16 * (i / 16 + block_shift) - 16;
    if (needed <= 0) return run_start[c];
    if (needed > pops[c]) return 1 << 30;
    return pop_cycle[c][needed - 1];
  endfunction

  int index;
  int block;
  int row;
  int room;
  int ready;
  int usable;
  int stored_at;
  int sample_m;
  int transit;
  logic [31:0] expected;
  logic [31:0] got;

  always @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
    for (int c = 0; c < 4; c++) begin
      if (rst || !chan_run[c]) begin
        rows[c] = 0;
        first_blocks[c] = 0;
        pairs[c] = 0;
        pops[c] = 0;
        copies[c] = 0;
        line_rows[c] = 0;
        run_start[c] = cycle + 1;
        start_cycle[c] = 1 << 30;
      end else begin
        if (started[c] && start_cycle[c] > cycle) start_cycle[c] = cycle;
        if (first_chosen[c]) first_blocks[c]++;

        // stores
        if (accept[c]) begin
          if (rows[c] < ROWS) begin
            store_cycle[c][rows[c]] = cycle;
            store_row[c][rows[c]] = buf_wr_data;
            if (rows[c] % 2 == 1) begin
              waiting[c][rows[c] / 2] = (first_blocks[c] == rows[c] / 2) && (started[c] || 4 * (rows[c] + 1) >= int'(chan_start[10*c +: 10]));
            end
          end
          rows[c]++;
        end
        if (buf_overflow[c]) overflows[c]++;

        // final-pass input rows
        if ((passes[c] == 3 && u_hb.row_done_line2[c]) || (passes[c] == 2 && u_hb.row_done_line1[c])) begin
          if (line_rows[c] < PAIRS / 8) line_ready_cycle[c][line_rows[c]] = cycle;
          line_rows[c]++;
        end

        // FIFO writes
        if (fifo_wr_valid && fifo_wr_chan == 2'(c) && pairs[c] < PAIRS) begin
          write_cycle[c][pairs[c]] = cycle;
          for (int half = 0; half < 2; half++) begin
            index = 2 * pairs[c] + half;
            block = first_block(c, index);
            row = 2 * block + 1;
            if (row >= rows[c]) begin
              errors++;
              $display("ERROR cycle %0d: channel %0d FIFO sample %0d written before row %0d was stored", cycle, c, index, row);
            end else begin
              stored_at = store_cycle[c][row];
              room = room_cycle(c, index);
              transit = cycle - stored_at;
              if (passes[c] == 1) ready = stored_at;
              else if (index / 16 < line_rows[c]) ready = line_ready_cycle[c][index / 16];
              else begin
                ready = cycle;
                errors++;
                $display("ERROR cycle %0d: channel %0d final-pass block %0d written before its input row", cycle, c, index / 16);
              end
              if (room > cycle) begin
                errors++;
                $display("ERROR cycle %0d: channel %0d FIFO sample %0d written before the FIFO had room", cycle, c, index);
              end
              if (transit > any_max[c]) any_max[c] = transit;
              usable = (stored_at > start_cycle[c]) ? stored_at : start_cycle[c];
              if (ready < room && cycle - room > room_max[c]) room_max[c] = cycle - room;
              if (cycle - room <= room_bound) begin
                if (index % 16 == 15) room_blocks[c]++;
              end else begin
                if (cycle - usable > input_max[c]) begin
                  input_max[c] = cycle - usable;
                  input_where[c] = index;
                  input_when[c] = cycle;
                  if (verbose > 1)
                    $display("input cycle %0d channel %0d final block %0d: stored %0d, start %0d, room %0d, input row %0d, reads %0d, waited %0d",
                      cycle, c, index / 16, stored_at, start_cycle[c], room, ready, pops[c], waiting[c][block]);
                end
                if (waiting[c][block] && cycle - usable > waited_max[c]) waited_max[c] = cycle - usable;
                if (index % 16 == 15) input_blocks[c]++;
                if (index % 16 == 15 && waiting[c][block]) waited_blocks[c]++;
              end

              // pass-through copy of stored sample m
              if (index % interval[c] == 0 && index / interval[c] - group_delay[c] - offset >= 0) begin
                sample_m = index / interval[c] - group_delay[c] - offset;
                got = half ? fifo_wr_data[63:32] : fifo_wr_data[31:0];
                expected = guarded(store_row[c][sample_m / 4][32 * (sample_m % 4) +: 32]);
                if (got !== expected) begin
                  errors++;
                  if (errors < 10) $display("ERROR cycle %0d: channel %0d FIFO sample %0d is %h, copy of stored sample %0d is %h",
                    cycle, c, index, got, sample_m, expected);
                end
                copies[c] = sample_m + 1;
                if (4 * row + 3 - sample_m < k_low[c]) k_low[c] = 4 * row + 3 - sample_m;
                if (4 * row + 3 - sample_m > k_high[c]) k_high[c] = 4 * row + 3 - sample_m;
                if (cycle - room > room_bound && cycle - usable > copy_max[c]) copy_max[c] = cycle - usable;
                if (cycle - store_cycle[c][sample_m / 4] > own_max[c]) own_max[c] = cycle - store_cycle[c][sample_m / 4];
              end
            end
          end
          pairs[c]++;
          pairs_total[c]++;
        end

        // resampler reads
        if (pops[c] > 0 && int'(buf_level[11*c +: 11]) < level_min[c]) level_min[c] = int'(buf_level[11*c +: 11]);
        if (u_farrow.pop[c]) begin
          if (pops[c] < POPS) pop_cycle[c][pops[c]] = cycle;
          if (pops[c] / 2 < pairs[c] && cycle - write_cycle[c][pops[c] / 2] < slack_min[c]) slack_min[c] = cycle - write_cycle[c][pops[c] / 2];
          pops[c]++;
        end

        // underrun, seen in the cycle after the missing read
        if (underrun[c]) begin
          underruns[c]++;
          if (int'(buf_level[11*c +: 11]) >= 8) begin
            deep_underruns[c]++;
            if (strict > 0) begin
              errors++;
              $display("ERROR cycle %0d: channel %0d ran empty with %0d samples in its buffer", cycle, c, int'(buf_level[11*c +: 11]));
            end
          end
          row = 2 * first_block(c, pops[c]) + 1;
          if (rows[c] * 4 - copies[c] > lost_max[c]) lost_max[c] = rows[c] * 4 - copies[c];
          if (row < rows[c] && cycle - store_cycle[c][row] > lead_max[c]) lead_max[c] = cycle - store_cycle[c][row];
          if (verbose > 0 || underruns[c] <= 3)
            $display("underrun cycle %0d channel %0d: %0d stored, %0d copies written, %0d not reached (%0d in the buffer), FIFO read %0d, its row %0d %s",
              cycle, c, rows[c] * 4, copies[c], rows[c] * 4 - copies[c], int'(buf_level[11*c +: 11]), pops[c], row,
              (row < rows[c]) ? $sformatf("stored %0d cycles before, %s", cycle - store_cycle[c][row], waiting[c][row / 2] ? "waited for" : "backlog")
                              : "not stored");
          if (verbose > 0 && rows[c] * 4 > copies[c])
            $display("  oldest sample not reached stored %0d cycles before, newest %0d", cycle - store_cycle[c][copies[c] / 4],
              cycle - store_cycle[c][rows[c] - 1]);
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    rst = 1'b1;
    enable = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    enable = 4'(enable_mask);
    repeat (cycles) @(negedge clk);

    // REPORT
    for (int c = 0; c < 4; c++) begin
      $display("channel %0d rate %0d: %0d rows stored, %0d FIFO pairs, %0d copies checked, underruns %0d, overflows %0d, level %0d",
        c, rate[c], rows[c], pairs_total[c], copies[c], underruns[c], overflows[c], int'(buf_level[11*c +: 11]));
      $display("channel %0d input class: %0d blocks, usable to write %0d (FIFO sample %0d at cycle %0d), waited for %0d blocks %0d, copy %0d",
        c, input_blocks[c], input_max[c], input_where[c], input_when[c], waited_blocks[c], waited_max[c], copy_max[c]);
      $display("channel %0d room class: %0d blocks within %0d cycles, input row before room %0d",
        c, room_blocks[c], room_bound, room_max[c]);
      $display("channel %0d every block: store to write %0d, copy after own store %0d, K %0d to %0d, read slack %0d",
        c, any_max[c], own_max[c], k_low[c], k_high[c], slack_min[c]);
      $display("channel %0d buffer: lowest level while reading %0d, underruns with 8 or more samples in the buffer %0d",
        c, level_min[c], deep_underruns[c]);
      if (underruns[c] > 0)
        $display("channel %0d underruns: most stored samples not reached %0d, longest lead of a missing row %0d",
          c, lost_max[c], lead_max[c]);
      if (enable_mask[c] && pairs_total[c] < 64) begin
        errors++;
        $display("ERROR channel %0d wrote too few FIFO pairs", c);
      end
    end
    $display("transit: %0d errors", errors);
    if (errors == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
