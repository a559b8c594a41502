// Elastic buffer of one lane, written on the lane clock and read on the core clock.
module lane_rx (
  input  logic        lane_clk,
  input  logic        lane_rst,
  input  logic [31:0] lane_data,
  input  logic        lane_valid,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        scan_en,
  input  logic        pop,
  output logic        head_valid,
  output logic [31:0] head_data,
  output logic        head_marker,
  output logic [4:0]  level,
  output logic        lane_up
);

  localparam logic [31:0] MARKER = 32'hA5C3_3C5A;
  localparam int DEPTH = 16;

  function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
    logic [4:0] binary;
    binary[4] = gray[4];
    for (int b = 3; b >= 0; b--) begin
      binary[b] = binary[b+1] ^ gray[b];
    end
    return binary;
  endfunction

  function automatic logic [4:0] binary_to_gray(input logic [4:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  // LANE DOMAIN

  logic [4:0]  wr_ptr;
  logic [4:0]  wr_gray;
  logic        toggle_q;
  logic        rst_delay_q;               // lane reset one lane cycle late
  logic [32:0] word_store [DEPTH];        // marker flag and word
  logic [4:0]  rd_sync_gray;
  logic [4:0]  rd_sync_ptr;
  logic        core_rst_flag;
  logic        lane_full;
  logic        write_word;
  logic        pointer_clear;
  logic [4:0]  wr_ptr_next;

  // Core registers seen by the lane
  logic [4:0]  rd_gray;
  logic        core_flag_q;

  // The read pointer synchronizer is held in reset with the lane, because the
  // core may still show its old read pointer when the lane reset begins.
  sync_cell #(
    .STAGES (2),
    .WIDTH  (5)
  ) u_rd_sync (
    .clk (lane_clk),
    .rst (lane_rst),
    .d   (rd_gray),
    .q   (rd_sync_gray)
  );

  sync_cell #(
    .STAGES (2),
    .WIDTH  (1)
  ) u_core_rst_sync (
    .clk (lane_clk),
    .rst (1'b0),
    .d   (core_flag_q),
    .q   (core_rst_flag)
  );

  assign rd_sync_ptr = gray_to_binary(rd_sync_gray);
  assign lane_full = (wr_ptr[4] != rd_sync_ptr[4]) && (wr_ptr[3:0] == rd_sync_ptr[3:0]);
  assign write_word = lane_valid && !lane_rst && !core_rst_flag && !lane_full;
  assign wr_ptr_next = wr_ptr + 5'd1;

  // The pointer is cleared from the second lane edge of a reset, when the
  // reset flag has already crossed to the core. The shortest reset (two
  // edges, as after a reset with the clock stopped) still ends with a cleared
  // pointer and takes the word on the next edge.
  assign pointer_clear = (lane_rst && rst_delay_q) || core_rst_flag;

  always_ff @(posedge lane_clk) begin
    rst_delay_q <= lane_rst;
  end

  always_ff @(posedge lane_clk) begin
    if (pointer_clear) begin
      wr_ptr <= '0;
      wr_gray <= '0;
    end else if (write_word) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= binary_to_gray(wr_ptr_next);
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      toggle_q <= 1'b0;
    end else begin
      toggle_q <= !toggle_q;
    end
  end

  // Word store
  for (genvar w = 0; w < DEPTH; w++) begin : g_word
    logic        word_enable;
    logic        word_clk;
    logic [32:0] word_q;

    assign word_enable = write_word && (wr_ptr[3:0] == w);

    clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (word_enable),
      .test_enable (scan_en),
      .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_q <= {lane_data == MARKER, lane_data};
    end

    assign word_store[w] = word_q;
  end

  // CORE DOMAIN

  logic [4:0]  wr_sync_gray;
  logic        rst_flag;
  logic        toggle_sync;
  logic [4:0]  wr_bin_q;                  // synchronized write pointer
  logic [4:0]  rd_ptr;
  logic [32:0] head_q;
  logic        head_valid_q;
  logic [2:0]  flag_delay_q;
  logic        lane_hold;
  logic [5:0]  core_wait_q;
  logic        toggle_seen_q;
  logic [4:0]  idle_count_q;
  logic        clock_alive;
  logic        up_next;
  logic        lane_up_q;
  logic [4:0]  level_q;
  logic        word_avail;
  logic        take;
  logic        load;
  logic        discard;
  logic [4:0]  rd_ptr_next;

  sync_cell #(
    .STAGES (3),
    .WIDTH  (5)
  ) u_wr_sync (
    .clk (core_clk),
    .rst (core_rst),
    .d   (wr_gray),
    .q   (wr_sync_gray)
  );

  sync_cell #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_rst_flag_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (lane_rst),
    .q   (rst_flag)
  );

  sync_cell #(
    .STAGES (3),
    .WIDTH  (1)
  ) u_toggle_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (toggle_q),
    .q   (toggle_sync)
  );

  // Lane clock watch
  always_ff @(posedge core_clk) begin
    toggle_seen_q <= toggle_sync;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      idle_count_q <= 5'd16;
    end else if (toggle_sync != toggle_seen_q) begin
      idle_count_q <= '0;
    end else if (!idle_count_q[4]) begin
      idle_count_q <= idle_count_q + 5'd1;
    end
  end

  assign clock_alive = !idle_count_q[4];

  // Lane reset hold
  // The hold outlasts the synchronized flag by three cycles because the flag
  // and the cleared pointer leave the lane on the same edge and may resolve a
  // cycle or two apart in the core.
  always_ff @(posedge core_clk) begin
    flag_delay_q <= {flag_delay_q[1:0], rst_flag};
  end

  assign lane_hold = rst_flag || (flag_delay_q != 3'b000);

  // Core reset flag
  // The flag stays set until the lane clock has run for 63 cycles and the lane
  // shows a write pointer of 0. The lane has then seen the flag and cleared its
  // pointer, even if its clock was stopped during the core reset.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_flag_q <= 1'b1;
      core_wait_q <= '0;
    end else if (core_flag_q) begin
      if (!clock_alive) begin
        core_wait_q <= '0;
      end else if (core_wait_q != '1) begin
        core_wait_q <= core_wait_q + 6'd1;
      end else if (wr_bin_q == '0) begin
        core_flag_q <= 1'b0;
      end
    end
  end

  // Read side
  assign up_next = !core_rst && !core_flag_q && !lane_hold && clock_alive;
  assign word_avail = (wr_bin_q != rd_ptr);
  assign take = pop || !head_valid_q;
  assign load = up_next && word_avail && take;
  assign rd_ptr_next = rd_ptr + 5'd1;

  // A lane with a stopped clock is drained one word per cycle. Its write
  // pointer cannot move, and the drain keeps the read pointer a Gray count.
  assign discard = !clock_alive && !lane_hold && !core_flag_q && !core_rst && word_avail;

  always_ff @(posedge core_clk) begin
    wr_bin_q <= gray_to_binary(wr_sync_gray);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst || core_flag_q || lane_hold) begin
      rd_ptr <= '0;
      rd_gray <= '0;
      head_valid_q <= 1'b0;
    end else begin
      if (load || discard) begin
        rd_ptr <= rd_ptr_next;
        rd_gray <= binary_to_gray(rd_ptr_next);
      end
      if (!up_next) begin
        head_valid_q <= 1'b0;
      end else if (take) begin
        head_valid_q <= word_avail;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (load) begin
      head_q <= word_store[rd_ptr[3:0]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!up_next) begin
      level_q <= '0;
    end else begin
      level_q <= wr_bin_q - rd_ptr + {4'd0, head_valid_q};
    end
  end

  always_ff @(posedge core_clk) begin
    lane_up_q <= up_next;
  end

  assign head_valid = head_valid_q;
  assign head_data = head_q[31:0];
  assign head_marker = head_q[32];
  assign level = level_q;
  assign lane_up = lane_up_q;

endmodule
