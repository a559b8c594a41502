// Context state, eligibility and choice of the next half-band block.
module hb_sched (
  input  logic        clk,
  input  logic        rst,
  input  logic [3:0]  chan_run,
  input  logic [7:0]  chan_rate,
  input  logic [3:0]  started,
  input  logic [11:0] rd_avail,
  input  logic [23:0] fifo_free,
  input  logic [3:0]  row_done_line1,   // a row of the pass 1 delay line is complete
  input  logic [3:0]  row_done_line2,   // a row of the pass 2 delay line is complete
  input  logic [3:0]  fifo_done,        // two samples have left for the FIFO
  input  logic [3:0]  hist_done,        // the last history word of a pass 0 block is written
  output logic        eligible,         // some context may be chosen
  output logic        block_start,      // a block was chosen in the cycle before
  output logic [1:0]  block_chan,
  output logic [1:0]  block_pass,
  output logic        block_final,
  output logic [1:0]  block_fill,       // history rows of the window that hold samples
  output logic [15:0] block_read_rows,  // local row of read r in 4r+3:4r
  output logic [3:0]  block_write_row,  // local row of the first output word
  output logic [3:0]  block_hist_row    // local row that takes the new pass 0 samples
);

  // Local rows in each macro: 0-5 pass 1 delay line, 6-11 pass 2 delay line, 12-14 pass 0 history.
  localparam logic [3:0] LINE2_BASE = 4'd6;
  localparam logic [3:0] HIST_BASE = 4'd12;

  // PER-CHANNEL STATE AND ELIGIBILITY
  // Context (c, p) is entry 3c + p of the context buses, and rank r of channel c is
  // bit 3c + r of the requests (rank 0 is a final pass).
  logic [11:0] request_q;
  logic [7:0] passes;
  logic [23:0] context_fill;
  logic [191:0] context_rows;
  logic [47:0] context_write_row;
  logic [15:0] context_hist_row;

  logic choose;
  logic [1:0] choose_chan;
  logic [1:0] choose_pass;
  logic choose_final;

  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic [1:0] rate;
    logic [1:0] chan_passes;
    logic [5:0] free;
    logic [2:0] avail_rows;
    logic chosen;
    logic [2:0] chosen_pass;        // one-hot
    logic chosen_final;

    logic [1:0][1:0] queued_q;      // rows written or reserved and not yet consumed
    logic [1:0][1:0] avail_q;       // rows written and not yet consumed
    logic [1:0][1:0] write_pos_q;   // producer position, in pairs of rows
    logic [1:0][2:0] read_pos_q;    // oldest row of the consumer window
    logic [1:0][1:0] line_fill_q;
    logic [1:0] hist_pos_q;         // oldest history row
    logic [1:0] hist_fill_q;
    logic hist_busy_q;
    logic [5:0] inflight_q;         // FIFO samples chosen and not yet counted by fifo_free
    logic [2:0] ready;

    assign rate = chan_rate[2*c +: 2];
    assign free = fifo_free[6*c +: 6];
    assign avail_rows = rd_avail[3*c +: 3];
    assign chan_passes = (rate == 2'd0) ? 2'd3 : (rate == 2'd1) ? 2'd2 : 2'd1;
    assign passes[2*c +: 2] = chan_passes;

    // ELIGIBILITY
    for (genvar p = 0; p < 3; p++) begin : g_pass
      logic input_ready;
      logic output_room;
      logic final_pass;

      assign final_pass = (p + 1 == chan_passes);

      if (p == 0) begin : g_first
        assign input_ready = started[c] && (avail_rows >= 3'd2) && !hist_busy_q;
      end else begin : g_line
        assign input_ready = (avail_q[p-1] != 2'd0);
      end

      if (p == 2) begin : g_last
        assign output_room = final_pass && ({1'b0, free} >= {1'b0, inflight_q} + 7'd16);
      end else begin : g_inner
        assign output_room = final_pass ? ({1'b0, free} >= {1'b0, inflight_q} + 7'd16) : (queued_q[p] <= 2'd1);
      end

      assign ready[p] = chan_run[c] && (p < chan_passes) && input_ready && output_room;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        request_q[3*c +: 3] <= '0;
      end else begin
        request_q[3*c] <= ready[chan_passes - 2'd1];
        request_q[3*c+1] <= (chan_passes >= 2'd2) && ready[chan_passes - 2'd2];
        request_q[3*c+2] <= (chan_passes == 2'd3) && ready[0];
      end
    end

    // WINDOW ROWS
    for (genvar r = 0; r < 4; r++) begin : g_read
      logic [3:0] line1_sum;
      logic [3:0] line2_sum;
      logic [2:0] hist_sum;
      logic [3:0] line1_pos;
      logic [3:0] line2_pos;
      logic [3:0] hist_pos;

      assign line1_sum = {1'b0, read_pos_q[0]} + 4'(r);
      assign line2_sum = {1'b0, read_pos_q[1]} + 4'(r);
      assign hist_sum = {1'b0, hist_pos_q} + 3'(r % 3);
      assign line1_pos = (line1_sum >= 4'd6) ? line1_sum - 4'd6 : line1_sum;
      assign line2_pos = (line2_sum >= 4'd6) ? line2_sum - 4'd6 : line2_sum;
      assign hist_pos = (hist_sum >= 3'd3) ? 4'(hist_sum - 3'd3) : 4'(hist_sum);
      assign context_rows[16*(3*c) + 4*r +: 4] = HIST_BASE + hist_pos;
      assign context_rows[16*(3*c+1) + 4*r +: 4] = line1_pos;
      assign context_rows[16*(3*c+2) + 4*r +: 4] = LINE2_BASE + line2_pos;
    end

    assign context_fill[2*(3*c) +: 2] = hist_fill_q;
    assign context_fill[2*(3*c+1) +: 2] = line_fill_q[0];
    assign context_fill[2*(3*c+2) +: 2] = line_fill_q[1];
    assign context_write_row[4*(3*c) +: 4] = {1'b0, write_pos_q[0], 1'b0};
    assign context_write_row[4*(3*c+1) +: 4] = LINE2_BASE + {1'b0, write_pos_q[1], 1'b0};
    assign context_write_row[4*(3*c+2) +: 4] = '0;
    assign context_hist_row[4*c +: 4] = HIST_BASE + 4'(hist_pos_q);

    // STATE UPDATE
    assign chosen = choose && (choose_chan == 2'(c));
    assign chosen_pass = chosen ? (3'b001 << choose_pass) : 3'b000;
    assign chosen_final = chosen && choose_final;

    for (genvar l = 0; l < 2; l++) begin : g_line_state
      logic consumed;
      logic produced;
      logic row_done;

      assign consumed = chosen_pass[l+1];
      assign produced = chosen_pass[l] && !chosen_final;
      assign row_done = (l == 0) ? row_done_line1[c] : row_done_line2[c];

      always_ff @(posedge clk) begin
        if (rst || !chan_run[c]) begin
          queued_q[l] <= '0;
          avail_q[l] <= '0;
          write_pos_q[l] <= '0;
          read_pos_q[l] <= 3'd3;
          line_fill_q[l] <= '0;
        end else begin
          queued_q[l] <= queued_q[l] + (produced ? 2'd2 : 2'd0) - (consumed ? 2'd1 : 2'd0);
          avail_q[l] <= avail_q[l] + (row_done ? 2'd1 : 2'd0) - (consumed ? 2'd1 : 2'd0);
          if (produced) write_pos_q[l] <= (write_pos_q[l] == 2'd2) ? 2'd0 : write_pos_q[l] + 2'd1;
          if (consumed) read_pos_q[l] <= (read_pos_q[l] == 3'd5) ? 3'd0 : read_pos_q[l] + 3'd1;
          if (consumed && line_fill_q[l] != 2'd3) line_fill_q[l] <= line_fill_q[l] + 2'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst || !chan_run[c]) begin
        hist_pos_q <= '0;
        hist_fill_q <= '0;
        hist_busy_q <= 1'b0;
        inflight_q <= '0;
      end else begin
        if (chosen_pass[0]) begin
          hist_pos_q <= (hist_pos_q == 2'd2) ? 2'd0 : hist_pos_q + 2'd1;
          if (hist_fill_q != 2'd3) hist_fill_q <= hist_fill_q + 2'd1;
        end
        if (chosen_pass[0]) hist_busy_q <= 1'b1;
        else if (hist_done[c]) hist_busy_q <= 1'b0;
        inflight_q <= inflight_q + (chosen_final ? 6'd16 : 6'd0) - (fifo_done[c] ? 6'd2 : 6'd0);
      end
    end
  end

  // CHOICE
  // Final passes come first, then by passes remaining, with one round-robin pointer per rank.
  logic [2:0] spacing_q;
  logic [5:0] last_q;        // last channel chosen at each rank
  logic [1:0] last_chan;
  logic [3:0] chosen_context;
  logic found;
  logic [1:0] rank;
  logic [3:0] rank_request;

  always_comb begin
    found = 1'b0;
    rank = '0;
    for (int r = 0; r < 3; r++) begin
      if (!found && (request_q[r] || request_q[3+r] || request_q[6+r] || request_q[9+r])) begin
        found = 1'b1;
        rank = 2'(r);
      end
    end

    for (int c = 0; c < 4; c++) rank_request[c] = request_q[3*c + int'(rank)];

    last_chan = last_q[2*rank +: 2];
    choose_chan = '0;
    for (int step = 4; step >= 1; step--) begin
      if (rank_request[2'(last_chan + 2'(step))]) choose_chan = last_chan + 2'(step);
    end

    choose = found && (spacing_q == 3'd0);
    choose_pass = passes[2*choose_chan +: 2] - 2'd1 - rank;
    choose_final = (rank == 2'd0);
    chosen_context = 4'(3 * choose_chan) + 4'(choose_pass);
  end

  assign eligible = found;

  // Blocks are chosen at least eight cycles apart, so the load and run timelines never overlap.
  always_ff @(posedge clk) begin
    if (rst) begin
      spacing_q <= '0;
      last_q <= '0;
      block_start <= 1'b0;
    end else begin
      if (choose) spacing_q <= 3'd7;
      else if (spacing_q != 3'd0) spacing_q <= spacing_q - 3'd1;
      if (choose) last_q[2*rank +: 2] <= choose_chan;
      block_start <= choose;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_chan <= '0;
      block_pass <= '0;
      block_final <= 1'b0;
      block_fill <= '0;
      block_read_rows <= '0;
      block_write_row <= '0;
      block_hist_row <= '0;
    end else if (choose) begin
      block_chan <= choose_chan;
      block_pass <= choose_pass;
      block_final <= choose_final;
      block_fill <= context_fill[2*chosen_context +: 2];
      block_read_rows <= context_rows[16*chosen_context +: 16];
      block_write_row <= context_write_row[4*chosen_context +: 4];
      block_hist_row <= context_hist_row[4*choose_chan +: 4];
    end
  end

endmodule
