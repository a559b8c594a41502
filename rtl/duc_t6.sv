// Top of duc_t6, generated from rtl/duc.sv by model/gen_level_top.py --name duc_t6, not to be edited by hand.
module duc_t6 (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        lane0_clk,
  input  logic        lane1_clk,
  input  logic        lane2_clk,
  input  logic        lane3_clk,
  input  logic        lane0_rst_n,
  input  logic        lane1_rst_n,
  input  logic        lane2_rst_n,
  input  logic        lane3_rst_n,
  input  logic [31:0] lane0_data,
  input  logic [31:0] lane1_data,
  input  logic [31:0] lane2_data,
  input  logic [31:0] lane3_data,
  input  logic        lane0_valid,
  input  logic        lane1_valid,
  input  logic        lane2_valid,
  input  logic        lane3_valid,
  output logic [31:0] rb_data,
  output logic        rb_valid,
  input  logic        rb_ready,
  output logic [15:0] dac_i,
  output logic [15:0] dac_q,
  output logic [1:0]  dac_channel,
  output logic        dac_valid,
  input  logic        dac_frame,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESET TREE LEAVES
  localparam int LEAF_ALIGN = 0;
  localparam int LEAF_PARSER = 1;
  localparam int LEAF_REGS = 2;
  localparam int LEAF_BUFFER = 3;           // four leaves, one per channel
  localparam int LEAF_ENGINE = 7;
  localparam int LEAF_FARROW = 8;
  localparam int LEAF_OUTPUT = 9;
  localparam int LEAVES = 10;

  logic              core_rst;
  logic              rb_valid_unit;
  logic [3:0]        lane_rst;
  logic [LEAVES-1:0] unit_rst;

  // LANE INGRESS
  logic [3:0]   head_valid;
  logic [127:0] head_data;
  logic [3:0]   head_marker;
  logic [19:0]  lane_level;
  logic [3:0]   lane_up;
  logic [3:0]   lane_pop;

  // LINK AND COMMANDS
  logic         link_valid;
  logic [127:0] link_data;
  logic         link_first;
  logic         aligned;
  logic         align_lost;
  logic [2:0]   dropped_words;
  logic [3:0]   buf_wr_valid;
  logic [127:0] buf_wr_data;
  logic         cmd_valid;
  logic         cmd_write;
  logic [15:0]  cmd_addr;
  logic [31:0]  cmd_wdata;
  logic [7:0]   cmd_tag;
  logic         header_err;

  // CHANNEL CONFIGURATION
  logic [3:0]   chan_run;
  logic [7:0]   chan_rate;
  logic [39:0]  chan_start;
  logic [127:0] chan_step;
  logic [127:0] chan_modulus;
  logic [67:0]  chan_mu_recip;
  logic [19:0]  chan_mu_shift;
  logic [63:0]  chan_gain;

  // BUFFER STATUS AND ROWS
  logic [3:0]   buf_overflow;
  logic [43:0]  buf_level;
  logic [3:0]   started;
  logic [11:0]  rd_avail;
  logic [511:0] rd_data;
  logic [3:0]   rd_pop;

  // FILTERS AND OUTPUT
  logic         fifo_wr_valid;
  logic [1:0]   fifo_wr_chan;
  logic [63:0]  fifo_wr_data;
  logic [23:0]  fifo_free;
  logic [3:0]   underrun;
  logic         y_valid;
  logic [1:0]   y_chan;
  logic [31:0]  y_data;
  logic         frame_phase_err;
  logic [3:0]   producing_q;

  // RESETS
  reset_sync #(.STAGES(3)) u_core_rst_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  reset_sync #(.STAGES(2)) u_lane0_rst_sync (
    .clk   (lane0_clk),
    .rst_n (lane0_rst_n),
    .rst   (lane_rst[0])
  );

  reset_sync #(.STAGES(2)) u_lane1_rst_sync (
    .clk   (lane1_clk),
    .rst_n (lane1_rst_n),
    .rst   (lane_rst[1])
  );

  reset_sync #(.STAGES(2)) u_lane2_rst_sync (
    .clk   (lane2_clk),
    .rst_n (lane2_rst_n),
    .rst   (lane_rst[2])
  );

  reset_sync #(.STAGES(2)) u_lane3_rst_sync (
    .clk   (lane3_clk),
    .rst_n (lane3_rst_n),
    .rst   (lane_rst[3])
  );

  rst_tree #(.LEAVES(LEAVES)) u_rst_tree (
    .clk     (core_clk),
    .rst_in  (core_rst),
    .rst_out (unit_rst)
  );

  // LANES
  // The lanes take the core reset straight from its synchronizer, because
  // their lane side must see a core reset even while core_clk is stopped.
  lane_rx u_lane0 (
    .lane_clk    (lane0_clk),
    .lane_rst    (lane_rst[0]),
    .lane_data   (lane0_data),
    .lane_valid  (lane0_valid),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .pop         (lane_pop[0]),
    .head_valid  (head_valid[0]),
    .head_data   (head_data[31:0]),
    .head_marker (head_marker[0]),
    .level       (lane_level[4:0]),
    .lane_up     (lane_up[0])
  );

  lane_rx u_lane1 (
    .lane_clk    (lane1_clk),
    .lane_rst    (lane_rst[1]),
    .lane_data   (lane1_data),
    .lane_valid  (lane1_valid),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .pop         (lane_pop[1]),
    .head_valid  (head_valid[1]),
    .head_data   (head_data[63:32]),
    .head_marker (head_marker[1]),
    .level       (lane_level[9:5]),
    .lane_up     (lane_up[1])
  );

  lane_rx u_lane2 (
    .lane_clk    (lane2_clk),
    .lane_rst    (lane_rst[2]),
    .lane_data   (lane2_data),
    .lane_valid  (lane2_valid),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .pop         (lane_pop[2]),
    .head_valid  (head_valid[2]),
    .head_data   (head_data[95:64]),
    .head_marker (head_marker[2]),
    .level       (lane_level[14:10]),
    .lane_up     (lane_up[2])
  );

  lane_rx u_lane3 (
    .lane_clk    (lane3_clk),
    .lane_rst    (lane_rst[3]),
    .lane_data   (lane3_data),
    .lane_valid  (lane3_valid),
    .core_clk    (core_clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .pop         (lane_pop[3]),
    .head_valid  (head_valid[3]),
    .head_data   (head_data[127:96]),
    .head_marker (head_marker[3]),
    .level       (lane_level[19:15]),
    .lane_up     (lane_up[3])
  );

  // ALIGNMENT AND PARSING
  lane_align u_align (
    .clk           (core_clk),
    .rst           (unit_rst[LEAF_ALIGN]),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_marker   (head_marker),
    .level         (lane_level),
    .lane_up       (lane_up),
    .pop           (lane_pop),
    .link_valid    (link_valid),
    .link_data     (link_data),
    .link_first    (link_first),
    .aligned       (aligned),
    .align_lost    (align_lost),
    .dropped_words (dropped_words)
  );

  frame_parser u_parser (
    .clk          (core_clk),
    .rst          (unit_rst[LEAF_PARSER]),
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

  // REGISTERS
  config_regs u_regs (
    .clk             (core_clk),
    .rst             (unit_rst[LEAF_REGS]),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_write       (cmd_write),
    .cmd_addr        (cmd_addr),
    .cmd_wdata       (cmd_wdata),
    .cmd_tag         (cmd_tag),
    .rb_data         (rb_data),
    .rb_valid        (rb_valid_unit),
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
    .producing       (producing_q),
    .chan_run        (chan_run),
    .chan_rate       (chan_rate),
    .chan_start      (chan_start),
    .chan_step       (chan_step),
    .chan_modulus    (chan_modulus),
    .chan_mu_recip   (chan_mu_recip),
    .chan_mu_shift   (chan_mu_shift),
    .chan_gain       (chan_gain)
  );

  // PRODUCING STATUS
  // Hold each channel's last y_valid for STATUS. The Farrow marks live
  // outputs per slot and has no per-channel status output.
  always_ff @(posedge core_clk) begin
    for (int chan = 0; chan < 4; chan++) begin
      if (unit_rst[LEAF_REGS] || !chan_run[chan]) begin
        producing_q[chan] <= 1'b0;
      end else if (y_chan == 2'(chan)) begin
        producing_q[chan] <= y_valid;
      end
    end
  end

  // CHANNEL BUFFERS
  chan_buffer u_buf0 (
    .clk         (core_clk),
    .rst         (unit_rst[LEAF_BUFFER]),
    .scan_en     (scan_en),
    .run         (chan_run[0]),
    .start_level (chan_start[9:0]),
    .wr_valid    (buf_wr_valid[0]),
    .wr_data     (buf_wr_data),
    .overflow    (buf_overflow[0]),
    .level       (buf_level[10:0]),
    .started     (started[0]),
    .rd_avail    (rd_avail[2:0]),
    .rd_data     (rd_data[127:0]),
    .rd_pop      (rd_pop[0])
  );

  chan_buffer u_buf1 (
    .clk         (core_clk),
    .rst         (unit_rst[LEAF_BUFFER + 1]),
    .scan_en     (scan_en),
    .run         (chan_run[1]),
    .start_level (chan_start[19:10]),
    .wr_valid    (buf_wr_valid[1]),
    .wr_data     (buf_wr_data),
    .overflow    (buf_overflow[1]),
    .level       (buf_level[21:11]),
    .started     (started[1]),
    .rd_avail    (rd_avail[5:3]),
    .rd_data     (rd_data[255:128]),
    .rd_pop      (rd_pop[1])
  );

  chan_buffer u_buf2 (
    .clk         (core_clk),
    .rst         (unit_rst[LEAF_BUFFER + 2]),
    .scan_en     (scan_en),
    .run         (chan_run[2]),
    .start_level (chan_start[29:20]),
    .wr_valid    (buf_wr_valid[2]),
    .wr_data     (buf_wr_data),
    .overflow    (buf_overflow[2]),
    .level       (buf_level[32:22]),
    .started     (started[2]),
    .rd_avail    (rd_avail[8:6]),
    .rd_data     (rd_data[383:256]),
    .rd_pop      (rd_pop[2])
  );

  chan_buffer u_buf3 (
    .clk         (core_clk),
    .rst         (unit_rst[LEAF_BUFFER + 3]),
    .scan_en     (scan_en),
    .run         (chan_run[3]),
    .start_level (chan_start[39:30]),
    .wr_valid    (buf_wr_valid[3]),
    .wr_data     (buf_wr_data),
    .overflow    (buf_overflow[3]),
    .level       (buf_level[43:33]),
    .started     (started[3]),
    .rd_avail    (rd_avail[11:9]),
    .rd_data     (rd_data[511:384]),
    .rd_pop      (rd_pop[3])
  );

  // HALF-BAND ENGINE
  hb_engine u_hb (
    .clk           (core_clk),
    .rst           (unit_rst[LEAF_ENGINE]),
    .scan_en       (scan_en),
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

  // RESAMPLER
  farrow u_farrow (
    .clk           (core_clk),
    .rst           (unit_rst[LEAF_FARROW]),
    .scan_en       (scan_en),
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

  // OUTPUT STAGE
  out_stage u_out (
    .clk             (core_clk),
    .rst             (unit_rst[LEAF_OUTPUT]),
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

  // READ-BACK HANDSHAKE
  // The unit's own reset arrives through the reset tree two edges late, so the
  // synchronizer output masks rb_valid from the moment core_rst_n falls.
  assign rb_valid = rb_valid_unit & ~core_rst;

  // SCAN
  // Chains are stitched in layout, and scan_in stays unread until then.
  assign scan_out = 16'd0;

endmodule
