// Half-band interpolator that serves four channels in turn, one evaluation per cycle.
module hb_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   chan_run,
  input  logic [7:0]   chan_rate,
  input  logic [3:0]   started,
  input  logic [11:0]  rd_avail,
  input  logic [511:0] rd_data,
  output logic [3:0]   rd_pop,
  output logic         fifo_wr_valid,
  output logic [1:0]   fifo_wr_chan,
  output logic [63:0]  fifo_wr_data,
  input  logic [23:0]  fifo_free
);

  // SCHEDULER
  logic eligible;
  logic block_start;
  logic [1:0] block_chan;
  logic [1:0] block_pass;
  logic block_final;
  logic [1:0] block_fill;
  logic [15:0] block_read_rows;
  logic [3:0] block_write_row;
  logic [3:0] block_hist_row;
  logic [3:0] row_done_line1;
  logic [3:0] row_done_line2;
  logic [3:0] fifo_done_q;
  logic [3:0] hist_done;

  hb_sched u_sched (
    .clk             (clk),
    .rst             (rst),
    .chan_run        (chan_run),
    .chan_rate       (chan_rate),
    .started         (started),
    .rd_avail        (rd_avail),
    .fifo_free       (fifo_free),
    .row_done_line1  (row_done_line1),
    .row_done_line2  (row_done_line2),
    .fifo_done       (fifo_done_q),
    .hist_done       (hist_done),
    .eligible        (eligible),
    .block_start     (block_start),
    .block_chan      (block_chan),
    .block_pass      (block_pass),
    .block_final     (block_final),
    .block_fill      (block_fill),
    .block_read_rows (block_read_rows),
    .block_write_row (block_write_row),
    .block_hist_row  (block_hist_row)
  );

  // CLOCK GATE
  // The datapath clock runs while a context is eligible or a block is in flight.
  logic gate_enable;
  logic gclk;
  logic load_busy_q;
  logic run_busy_q;
  logic [4:1] tag_live_q;
  logic hold_live_q;

  assign gate_enable = eligible || block_start || load_busy_q || run_busy_q || (tag_live_q != '0) || hold_live_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // LOAD TIMELINE
  // Step 0 is the cycle after the choice. Reads leave at steps 0-3 and their data
  // arrive at steps 2-5, prefetch rows are popped at steps 4 and 5, and the shadow
  // window moves to the active window at the end of step 6.
  logic [2:0] load_step_q;
  logic load_live_q;
  logic [2:0] load_step;
  logic load_now;
  logic load_live;
  logic load_first;
  logic [1:0] load_row;

  assign load_now = block_start || load_busy_q;
  assign load_step = block_start ? 3'd0 : load_step_q;
  assign load_live = (block_start || load_live_q) && chan_run[block_chan];
  assign load_first = (block_pass == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      load_busy_q <= 1'b0;
      load_step_q <= '0;
      load_live_q <= 1'b0;
    end else begin
      load_busy_q <= load_now && (load_step != 3'd6);
      load_step_q <= load_step + 3'd1;
      load_live_q <= load_now && load_live;
    end
  end

  // Rows older than the context's first block read as zero.
  function automatic logic row_masked(input logic [1:0] row, input logic [1:0] fill);
    return (row != 2'd3) && ({1'b0, row} + {1'b0, fill} < 3'd3);
  endfunction

  // READS
  logic ren_q;
  logic [5:0] raddr_q;
  logic [3:0][63:0] rdata;

  assign load_row = load_step[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ren_q <= 1'b0;
    end else begin
      ren_q <= load_now && load_live && !load_step[2] && !row_masked(load_row, block_fill) && !(load_first && load_row == 2'd3);
    end
  end

  always_ff @(posedge gclk) begin
    raddr_q <= {block_chan, block_read_rows[4*load_row +: 4]};
  end

  // PREFETCH POPS
  logic [3:0] rd_pop_q;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (rst) rd_pop_q[c] <= 1'b0;
      else rd_pop_q[c] <= load_now && load_live && load_first && (block_chan == 2'(c)) && (load_step == 3'd3 || load_step == 3'd4);
    end
  end

  assign rd_pop = rd_pop_q;

  // SHADOW WINDOW
  // Sample i of the shadow is x[n0 - 24 + i] for a block whose first new sample is x[n0].
  // The shadow is kept in half rows of two words, and each group of half rows has its
  // own clock gate, so the read data go straight into the flops.
  logic [127:0] prefetch_row;
  logic [127:0] guarded_row;
  logic [4:0] shadow_enable;
  logic [4:0] shadow_clk;
  logic [1023:0] shadow;

  assign prefetch_row = rd_data[128*block_chan +: 128];

  for (genvar k = 0; k < 4; k++) begin : g_guard
    logic [31:0] sample;

    assign sample = prefetch_row[32*k +: 32];
    assign guarded_row[32*k +: 32] = {sample[31], sample[31:17], sample[15], sample[15:1]};
  end

  for (genvar r = 0; r < 3; r++) begin : g_row_enable
    assign shadow_enable[r] = load_now && (load_step == 3'(r + 2)) && !row_masked(2'(r), block_fill);
  end

  assign shadow_enable[3] = load_now && (load_step == (load_first ? 3'd4 : 3'd5));
  assign shadow_enable[4] = load_now && (load_step == 3'd5);

  for (genvar g = 0; g < 5; g++) begin : g_shadow_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (shadow_enable[g]),
      .test_enable (scan_en),
      .gclk        (shadow_clk[g])
    );
  end

  for (genvar h = 0; h < 8; h++) begin : g_shadow_half
    logic [127:0] half_q;
    logic [127:0] read_half;

    assign read_half = {rdata[2*(h%2)+1], rdata[2*(h%2)]};

    if (h < 6) begin : g_read
      always_ff @(posedge shadow_clk[h/2]) begin
        half_q <= read_half;
      end
    end else begin : g_new
      always_ff @(posedge shadow_clk[h-3]) begin
        half_q <= load_first ? guarded_row : read_half;
      end
    end

    assign shadow[128*h +: 128] = half_q;
  end

  // ACTIVE WINDOW
  // Sample s is w[s] of the current evaluation, so the window shifts by one each cycle.
  // Rows before the context's first block were never read and enter as zeros.
  logic [991:0] active_q;
  logic load_copy;
  logic [3:0] row_zero;

  assign load_copy = load_now && (load_step == 3'd6);

  for (genvar r = 0; r < 4; r++) begin : g_row_zero
    assign row_zero[r] = row_masked(2'(r), block_fill);
  end

  always_ff @(posedge gclk) begin
    if (load_copy) begin
      for (int s = 0; s < 31; s++) active_q[32*s +: 32] <= row_zero[(s+1)/8] ? '0 : shadow[32*(s+1) +: 32];
    end else begin
      active_q <= {active_q[991:960], active_q[991:32]};
    end
  end

  // RUN TIMELINE
  logic [2:0] run_step_q;
  logic run_live_q;
  logic [1:0] run_chan_q;
  logic run_final_q;
  logic run_first_q;
  logic run_line2_q;
  logic [3:1] run_write_row_q;   // pair of rows that take the output words
  logic [3:0] run_hist_row_q;
  logic run_live;

  assign run_live = run_busy_q && run_live_q && chan_run[run_chan_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      run_busy_q <= 1'b0;
      run_step_q <= '0;
      run_live_q <= 1'b0;
      run_chan_q <= '0;
      run_final_q <= 1'b0;
      run_first_q <= 1'b0;
      run_line2_q <= 1'b0;
      run_write_row_q <= '0;
      run_hist_row_q <= '0;
    end else if (load_copy) begin
      run_busy_q <= 1'b1;
      run_step_q <= '0;
      run_live_q <= load_live;
      run_chan_q <= block_chan;
      run_final_q <= block_final;
      run_first_q <= load_first;
      run_line2_q <= (block_pass == 2'd1);
      run_write_row_q <= block_write_row[3:1];
      run_hist_row_q <= block_hist_row;
    end else begin
      run_busy_q <= run_busy_q && (run_step_q != 3'd7);
      run_step_q <= run_step_q + 3'd1;
      run_live_q <= run_live;
    end
  end

  // FILTER
  logic [383:0] window_i;
  logic [383:0] window_q;
  logic [15:0] filtered_i;
  logic [15:0] filtered_q;

  for (genvar j = 0; j < 24; j++) begin : g_window
    assign window_i[16*j +: 16] = active_q[32*j+16 +: 16];
    assign window_q[16*j +: 16] = active_q[32*j +: 16];
  end

  hb_mac u_mac_i (
    .clk    (gclk),
    .window (window_i),
    .result (filtered_i)
  );

  hb_mac u_mac_q (
    .clk    (gclk),
    .window (window_q),
    .result (filtered_q)
  );

  // EVALUATION TAGS
  // The tags follow the four register stages of hb_mac. A stopped channel's evaluations
  // are dropped at the output stage, which they reach well inside the 16-cycle restart.
  logic [4:1][1:0] tag_chan_q;
  logic [4:1] tag_final_q;
  logic [4:1] tag_line2_q;
  logic [4:1][2:0] tag_step_q;
  logic [4:1][3:0] tag_row_q;
  logic [4:1][31:0] center_q;   // w[11], the sample that passes straight through

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_live_q <= '0;
      tag_chan_q <= '0;
      tag_final_q <= '0;
      tag_line2_q <= '0;
      tag_step_q <= '0;
      tag_row_q <= '0;
    end else begin
      tag_live_q[1] <= run_live;
      tag_chan_q[1] <= run_chan_q;
      tag_final_q[1] <= run_final_q;
      tag_line2_q[1] <= run_line2_q;
      tag_step_q[1] <= run_step_q;
      tag_row_q[1] <= {run_write_row_q, run_step_q[2]};
      for (int s = 2; s <= 4; s++) begin
        tag_live_q[s] <= tag_live_q[s-1];
        tag_chan_q[s] <= tag_chan_q[s-1];
        tag_final_q[s] <= tag_final_q[s-1];
        tag_line2_q[s] <= tag_line2_q[s-1];
        tag_step_q[s] <= tag_step_q[s-1];
        tag_row_q[s] <= tag_row_q[s-1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    center_q[1] <= active_q[32*11 +: 32];
    for (int s = 2; s <= 4; s++) center_q[s] <= center_q[s-1];
  end

  // OUTPUT WORDS
  logic out_live;
  logic out_write;
  logic [1:0] out_macro;
  logic [63:0] out_word;
  logic [5:0] out_addr;

  assign out_live = tag_live_q[4] && chan_run[tag_chan_q[4]];
  assign out_write = out_live && !tag_final_q[4];
  assign out_macro = tag_step_q[4][1:0];
  assign out_word = {filtered_i, filtered_q, center_q[4]};
  assign out_addr = {tag_chan_q[4], tag_row_q[4]};

  for (genvar c = 0; c < 4; c++) begin : g_row_done
    assign row_done_line1[c] = out_write && (out_macro == 2'd3) && !tag_line2_q[4] && (tag_chan_q[4] == 2'(c));
    assign row_done_line2[c] = out_write && (out_macro == 2'd3) && tag_line2_q[4] && (tag_chan_q[4] == 2'(c));
  end

  logic fifo_wr_valid_q;
  logic [1:0] fifo_wr_chan_q;
  logic [63:0] fifo_wr_data_q;

  // fifo_free may show a write one cycle late, so the in-flight count drops a cycle after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wr_valid_q <= 1'b0;
      fifo_wr_chan_q <= '0;
      fifo_done_q <= '0;
    end else begin
      fifo_wr_valid_q <= out_live && tag_final_q[4];
      fifo_wr_chan_q <= tag_chan_q[4];
      for (int c = 0; c < 4; c++) fifo_done_q[c] <= fifo_wr_valid_q && (fifo_wr_chan_q == 2'(c));
    end
  end

  always_ff @(posedge gclk) begin
    fifo_wr_data_q <= out_word;
  end

  assign fifo_wr_valid = fifo_wr_valid_q;
  assign fifo_wr_chan = fifo_wr_chan_q;
  assign fifo_wr_data = fifo_wr_data_q;

  // HISTORY WRITES
  // A pass 0 block writes its new samples back as history word k at step 2k + 1,
  // from w[22] and w[23]. Words 0-2 go at once. Word 3 would meet the output word
  // of step 3 on macro 3, so it waits one cycle in the hold register.
  logic hist_live;
  logic [63:0] hist_word;
  logic [5:0] hist_addr;
  logic [3:0] hist_write;
  logic [1:0] hold_chan_q;
  logic [63:0] hold_word_q;
  logic [5:0] hold_addr_q;

  assign hist_live = run_live && run_first_q && run_step_q[0];
  assign hist_word = active_q[22*32 +: 64];
  assign hist_addr = {run_chan_q, run_hist_row_q};

  for (genvar k = 0; k < 3; k++) begin : g_hist_write
    assign hist_write[k] = hist_live && (run_step_q[2:1] == 2'(k));
  end

  assign hist_write[3] = hold_live_q && chan_run[hold_chan_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_live_q <= 1'b0;
      hold_chan_q <= '0;
    end else begin
      hold_live_q <= hist_live && (run_step_q[2:1] == 2'd3);
      hold_chan_q <= run_chan_q;
    end
  end

  always_ff @(posedge gclk) begin
    hold_word_q <= hist_word;
    hold_addr_q <= hist_addr;
  end

  for (genvar c = 0; c < 4; c++) begin : g_hist_done
    assign hist_done[c] = hist_write[3] && (hold_chan_q == 2'(c));
  end

  // DELAY LINE MACROS
  logic [3:0] wen_q;
  logic [3:0][5:0] waddr_q;
  logic [3:0][63:0] wdata_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      if (rst) wen_q[j] <= 1'b0;
      else wen_q[j] <= hist_write[j] || (out_write && out_macro == 2'(j));
    end
  end

  always_ff @(posedge gclk) begin
    for (int j = 0; j < 3; j++) begin
      waddr_q[j] <= hist_write[j] ? hist_addr : out_addr;
      wdata_q[j] <= hist_write[j] ? hist_word : out_word;
    end
    waddr_q[3] <= hist_write[3] ? hold_addr_q : out_addr;
    wdata_q[3] <= hist_write[3] ? hold_word_q : out_word;
  end

  sram_64x64_2p u_line0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren_q),
    .raddr   (raddr_q),
    .rdata   (rdata[0]),
    .wen     (wen_q[0]),
    .waddr   (waddr_q[0]),
    .wdata   (wdata_q[0])
  );

  sram_64x64_2p u_line1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren_q),
    .raddr   (raddr_q),
    .rdata   (rdata[1]),
    .wen     (wen_q[1]),
    .waddr   (waddr_q[1]),
    .wdata   (wdata_q[1])
  );

  sram_64x64_2p u_line2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren_q),
    .raddr   (raddr_q),
    .rdata   (rdata[2]),
    .wen     (wen_q[2]),
    .waddr   (waddr_q[2]),
    .wdata   (wdata_q[2])
  );

  sram_64x64_2p u_line3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren_q),
    .raddr   (raddr_q),
    .rdata   (rdata[3]),
    .wen     (wen_q[3]),
    .waddr   (waddr_q[3]),
    .wdata   (wdata_q[3])
  );

endmodule
