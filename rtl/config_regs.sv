// Register map, status counters, channel run state and register read-back.
module config_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         cmd_valid,
  input  logic         cmd_write,
  input  logic [15:0]  cmd_addr,
  input  logic [31:0]  cmd_wdata,
  input  logic [7:0]   cmd_tag,
  output logic [31:0]  rb_data,
  output logic         rb_valid,
  input  logic         rb_ready,
  input  logic         aligned,
  input  logic         align_lost,
  input  logic [2:0]   dropped_words,
  input  logic [3:0]   lane_up,
  input  logic         header_err,
  input  logic         frame_phase_err,
  input  logic [3:0]   buf_overflow,
  input  logic [43:0]  buf_level,
  input  logic [3:0]   underrun,
  input  logic [3:0]   producing,
  output logic [3:0]   chan_run,
  output logic [7:0]   chan_rate,
  output logic [39:0]  chan_start,
  output logic [127:0] chan_step,
  output logic [127:0] chan_modulus,
  output logic [67:0]  chan_mu_recip,
  output logic [19:0]  chan_mu_shift,
  output logic [63:0]  chan_gain
);

  localparam logic [31:0] ID_VALUE       = duc_coeffs_pkg::ID_VALUE;
  localparam logic [31:0] STEP_RESET     = 32'd49152;
  localparam logic [31:0] MODULUS_RESET  = 32'd53125;
  localparam logic [16:0] MU_RECIP_RESET = 17'd80846;
  localparam logic [15:0] GAIN_RESET     = 16'd16384;
  localparam logic [4:0]  RESTART_HOLD   = 5'd16;

  // Saturating counter step. A clear in the same cycle counts from 0.
  function automatic logic [31:0] count_next(
    input logic [31:0] value,
    input logic        clear,
    input logic [2:0]  amount
  );
    logic [32:0] sum;
    sum = {1'b0, value} + {30'd0, amount};
    if (clear) begin
      return {29'd0, amount};
    end else if (sum[32]) begin
      return '1;
    end else begin
      return sum[31:0];
    end
  endfunction

  // WRITE DECODE

  logic       write_cmd;
  logic       global_page;
  logic       channel_page;
  logic       write_sticky;
  logic       clear_align_count;
  logic       clear_dropped_count;
  logic       clear_rb_drop_count;
  logic       clear_header_count;
  logic [6:0] write_config;               // channel configuration offset written
  logic       clear_underrun_count;
  logic       clear_overflow_count;
  logic [3:0] channel_select;

  assign write_cmd = cmd_valid && cmd_write;
  assign global_page = (cmd_addr[15:4] == 12'h000);
  assign channel_page = (cmd_addr[15:6] == 10'b0000_0001_00);

  assign write_sticky = write_cmd && global_page && (cmd_addr[3:0] == 4'h2);
  assign clear_align_count = write_cmd && global_page && (cmd_addr[3:0] == 4'h8);
  assign clear_dropped_count = write_cmd && global_page && (cmd_addr[3:0] == 4'h9);
  assign clear_rb_drop_count = write_cmd && global_page && (cmd_addr[3:0] == 4'hA);
  assign clear_header_count = write_cmd && global_page && (cmd_addr[3:0] == 4'hB);

  for (genvar o = 0; o < 7; o++) begin : g_offset
    assign write_config[o] = write_cmd && channel_page && (cmd_addr[3:0] == o);
  end

  assign clear_underrun_count = write_cmd && channel_page && (cmd_addr[3:0] == 4'h8);
  assign clear_overflow_count = write_cmd && channel_page && (cmd_addr[3:0] == 4'h9);

  for (genvar c = 0; c < 4; c++) begin : g_select
    assign channel_select[c] = (cmd_addr[5:4] == c);
  end

  // READ REQUEST

  logic        read_valid_q;
  logic        read_global_q;
  logic        read_channel_q;
  logic [7:0]  read_tag_q;
  logic [15:0] read_addr_q;
  logic [3:0]  read_offset;
  logic [1:0]  read_channel;
  logic [31:0] chan_read [4];
  logic [31:0] read_value;
  logic        push_q;
  logic [7:0]  push_tag_q;
  logic [15:0] push_addr_q;
  logic [31:0] push_data_q;
  logic        rb_full;
  logic        rb_drop;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= cmd_valid && !cmd_write;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      read_global_q <= global_page;
      read_channel_q <= channel_page;
      read_tag_q <= cmd_tag;
      read_addr_q <= cmd_addr;
    end
  end

  assign read_offset = read_addr_q[3:0];
  assign read_channel = read_addr_q[5:4];

  // CHANNEL REGISTERS

  for (genvar c = 0; c < 4; c++) begin : g_chan
    logic        write_ctrl;
    logic        write_start;
    logic        write_step;
    logic        write_modulus;
    logic        write_recip;
    logic        write_shift;
    logic        write_gain;
    logic        ctrl_clk;
    logic        start_clk;
    logic        step_clk;
    logic        modulus_clk;
    logic        recip_clk;
    logic        shift_clk;
    logic        gain_clk;
    logic        enable_q;
    logic [1:0]  rate_q;                  // as written
    logic [1:0]  rate_map_q;              // 3 acts as 2
    logic [7:0]  start_q;                 // start level in fours
    logic [31:0] step_q;
    logic [31:0] modulus_q;
    logic [16:0] recip_q;
    logic [4:0]  shift_q;
    logic [15:0] gain_q;
    logic [31:0] underrun_count_q;
    logic [31:0] overflow_count_q;
    logic [4:0]  hold_q;
    logic [4:0]  hold_next;
    logic        run_q;
    logic        enable_next;
    logic        enable_change;
    logic        rate_change;
    logic        restart;
    logic [10:0] level_value;
    logic [31:0] chan_value;

    assign write_ctrl = write_config[0] && channel_select[c];
    assign write_start = write_config[1] && channel_select[c];
    assign write_step = write_config[2] && channel_select[c];
    assign write_modulus = write_config[3] && channel_select[c];
    assign write_recip = write_config[4] && channel_select[c];
    assign write_shift = write_config[5] && channel_select[c];
    assign write_gain = write_config[6] && channel_select[c];

    // Configuration
    clock_gate u_ctrl_gate (
      .clk         (clk),
      .enable      (rst || write_ctrl),
      .test_enable (scan_en),
      .gclk        (ctrl_clk)
    );

    always_ff @(posedge ctrl_clk) begin
      if (rst) begin
        enable_q <= 1'b0;
        rate_q <= 2'd0;
        rate_map_q <= 2'd0;
      end else begin
        enable_q <= cmd_wdata[0];
        rate_q <= cmd_wdata[2:1];
        rate_map_q <= (cmd_wdata[2:1] == 2'd3) ? 2'd2 : cmd_wdata[2:1];
      end
    end

    clock_gate u_start_gate (
      .clk         (clk),
      .enable      (rst || write_start),
      .test_enable (scan_en),
      .gclk        (start_clk)
    );

    always_ff @(posedge start_clk) begin
      if (rst) begin
        start_q <= '0;
      end else begin
        start_q <= cmd_wdata[9:2];
      end
    end

    clock_gate u_step_gate (
      .clk         (clk),
      .enable      (rst || write_step),
      .test_enable (scan_en),
      .gclk        (step_clk)
    );

    always_ff @(posedge step_clk) begin
      if (rst) begin
        step_q <= STEP_RESET;
      end else begin
        step_q <= cmd_wdata;
      end
    end

    clock_gate u_modulus_gate (
      .clk         (clk),
      .enable      (rst || write_modulus),
      .test_enable (scan_en),
      .gclk        (modulus_clk)
    );

    always_ff @(posedge modulus_clk) begin
      if (rst) begin
        modulus_q <= MODULUS_RESET;
      end else begin
        modulus_q <= cmd_wdata;
      end
    end

    clock_gate u_recip_gate (
      .clk         (clk),
      .enable      (rst || write_recip),
      .test_enable (scan_en),
      .gclk        (recip_clk)
    );

    always_ff @(posedge recip_clk) begin
      if (rst) begin
        recip_q <= MU_RECIP_RESET;
      end else begin
        recip_q <= cmd_wdata[16:0];
      end
    end

    clock_gate u_shift_gate (
      .clk         (clk),
      .enable      (rst || write_shift),
      .test_enable (scan_en),
      .gclk        (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
      if (rst) begin
        shift_q <= '0;
      end else begin
        shift_q <= cmd_wdata[4:0];
      end
    end

    clock_gate u_gain_gate (
      .clk         (clk),
      .enable      (rst || write_gain),
      .test_enable (scan_en),
      .gclk        (gain_clk)
    );

    always_ff @(posedge gain_clk) begin
      if (rst) begin
        gain_q <= GAIN_RESET;
      end else begin
        gain_q <= cmd_wdata[15:0];
      end
    end

    // Run state
    assign enable_next = write_ctrl ? cmd_wdata[0] : enable_q;

    assign enable_change = write_ctrl && (cmd_wdata[0] != enable_q);
    assign rate_change = write_ctrl && enable_q && (cmd_wdata[2:1] != rate_q);
    assign restart = enable_change || rate_change || align_lost || underrun[c];

    always_comb begin
      if (restart) begin
        hold_next = RESTART_HOLD;
      end else if (hold_q != 5'd0) begin
        hold_next = hold_q - 5'd1;
      end else begin
        hold_next = 5'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        hold_q <= '0;
        run_q <= 1'b0;
      end else begin
        hold_q <= hold_next;
        run_q <= enable_next && aligned && (hold_next == 5'd0);
      end
    end

    // Counters
    always_ff @(posedge clk) begin
      if (rst) begin
        underrun_count_q <= '0;
        overflow_count_q <= '0;
      end else begin
        underrun_count_q <= count_next(underrun_count_q, clear_underrun_count && channel_select[c], {2'd0, underrun[c]});
        overflow_count_q <= count_next(overflow_count_q, clear_overflow_count && channel_select[c], {2'd0, buf_overflow[c]});
      end
    end

    // Read-back
    assign level_value = buf_level[11*c +: 11];

    always_comb begin
      case (read_offset)
        4'h0: chan_value = {29'd0, rate_q, enable_q};
        4'h1: chan_value = {22'd0, start_q, 2'b00};
        4'h2: chan_value = step_q;
        4'h3: chan_value = modulus_q;
        4'h4: chan_value = {15'd0, recip_q};
        4'h5: chan_value = {27'd0, shift_q};
        4'h6: chan_value = {16'd0, gain_q};
        4'h7: chan_value = {21'd0, level_value};
        4'h8: chan_value = underrun_count_q;
        4'h9: chan_value = overflow_count_q;
        default: chan_value = '0;
      endcase
    end

    assign chan_read[c] = chan_value;

    assign chan_run[c] = run_q;
    assign chan_rate[2*c +: 2] = rate_map_q;
    assign chan_start[10*c +: 10] = {start_q, 2'b00};
    assign chan_step[32*c +: 32] = step_q;
    assign chan_modulus[32*c +: 32] = modulus_q;
    assign chan_mu_recip[17*c +: 17] = recip_q;
    assign chan_mu_shift[5*c +: 5] = shift_q;
    assign chan_gain[16*c +: 16] = gain_q;
  end

  // STATUS, STICKY AND COUNTERS

  logic [11:0] sticky_q;
  logic [11:0] sticky_set;
  logic [11:0] sticky_clear;
  logic [31:0] align_count_q;
  logic [31:0] dropped_count_q;
  logic [31:0] rb_drop_count_q;
  logic [31:0] header_count_q;
  logic [31:0] status_value;

  assign rb_drop = push_q && rb_full;

  // A sticky bit that is set and written with 1 in the same cycle stays set.
  assign sticky_set = {underrun, buf_overflow, frame_phase_err, header_err, rb_drop, align_lost};
  assign sticky_clear = write_sticky ? cmd_wdata[11:0] : 12'h000;

  always_ff @(posedge clk) begin
    if (rst) begin
      sticky_q <= '0;
    end else begin
      sticky_q <= (sticky_q & ~sticky_clear) | sticky_set;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      align_count_q <= '0;
      dropped_count_q <= '0;
      rb_drop_count_q <= '0;
      header_count_q <= '0;
    end else begin
      align_count_q <= count_next(align_count_q, clear_align_count, {2'd0, align_lost});
      dropped_count_q <= count_next(dropped_count_q, clear_dropped_count, dropped_words);
      rb_drop_count_q <= count_next(rb_drop_count_q, clear_rb_drop_count, {2'd0, rb_drop});
      header_count_q <= count_next(header_count_q, clear_header_count, {2'd0, header_err});
    end
  end

  assign status_value = {16'd0, producing, chan_run, lane_up, 3'd0, aligned};

  // READ EXECUTION
  // The value is taken in the cycle after the command. A write in the
  // command before is seen and a write in the command after is not.

  always_comb begin
    read_value = '0;
    if (read_global_q) begin
      case (read_offset)
        4'h0: read_value = ID_VALUE;
        4'h1: read_value = status_value;
        4'h2: read_value = {20'd0, sticky_q};
        4'h8: read_value = align_count_q;
        4'h9: read_value = dropped_count_q;
        4'hA: read_value = rb_drop_count_q;
        4'hB: read_value = header_count_q;
        default: read_value = '0;
      endcase
    end else if (read_channel_q) begin
      read_value = chan_read[read_channel];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 1'b0;
    end else begin
      push_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      push_tag_q <= read_tag_q;
      push_addr_q <= read_addr_q;
      push_data_q <= read_value;
    end
  end

  rb_fifo u_rb_fifo (
    .clk       (clk),
    .rst       (rst),
    .push      (push_q),
    .push_tag  (push_tag_q),
    .push_addr (push_addr_q),
    .push_data (push_data_q),
    .full      (rb_full),
    .rb_data   (rb_data),
    .rb_valid  (rb_valid),
    .rb_ready  (rb_ready)
  );

endmodule
