`timescale 1ns/1ps

module latency_tb;

  localparam logic [31:0] MARKER = 32'hA5C3_3C5A;

  // Packets wait for frame 3, because the first markers can be flushed
  // while the lanes come up.
  localparam int FIRST_PACKET_FRAME = 3;
  localparam int LAST_PACKET_FRAME = 7;
  localparam int LAST_FRAME = 8;
  localparam int PACKET_LENGTH = 8;

  int limit = 10;

  // CLOCKS AND RESETS
  logic       core_clk = 1'b0;
  logic       core_rst_n = 1'b0;
  logic [3:0] lane_clk = '0;
  logic [3:0] lane_rst_n = '0;

  always #0.470588 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #2.56 lane_clk[0] = ~lane_clk[0];
  end

  initial begin
    #1.7;
    forever #2.56 lane_clk[1] = ~lane_clk[1];
  end

  initial begin
    #0.9;
    forever #2.56 lane_clk[2] = ~lane_clk[2];
  end

  initial begin
    #2.2;
    forever #2.56 lane_clk[3] = ~lane_clk[3];
  end

  // DESIGN
  logic [3:0][31:0] lane_data = '0;
  logic [3:0]       lane_valid = '0;
  logic [31:0]      rb_data;
  logic             rb_valid;
  logic [15:0]      dac_i;
  logic [15:0]      dac_q;
  logic [1:0]       dac_channel;
  logic             dac_valid;
  logic [15:0]      scan_out;

  `DUC_TOP dut (  // the top of the level, defined by the script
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
    .rb_ready    (1'b1),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .dac_channel (dac_channel),
    .dac_valid   (dac_valid),
    .dac_frame   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // LINK STREAM
  // Every lane walks the same sequence of link words and sends its own
  // 32-bit slice. Payload lane words are unique, so each can be followed
  // from the pop to the buffer write register by its value.
  function automatic logic [127:0] link_word(int index);
    int frame;
    int word;
    int first;
    int slot;
    int packet;
    int offset;
    int serial;
    int channel;
    frame = index / 64;
    word = index % 64;
    if (word == 0) begin
      return {4{MARKER}};
    end
    if (frame < FIRST_PACKET_FRAME || frame > LAST_PACKET_FRAME) begin
      return '0;
    end

    // Enable every channel at 122.88 Msps, then let the restart hold pass
    first = 1;
    if (frame == FIRST_PACKET_FRAME) begin
      if (word <= 4) begin
        return {32'd0, 32'h0000_0005, 32'(16'h0100 + 16'(16 * (word - 1))), 32'h2000_0000};
      end
      first = 12;
    end
    if (word < first) begin
      return '0;
    end

    // Whole packets only, since a packet never spans a marker
    slot = word - first;
    packet = slot / (PACKET_LENGTH + 1);
    offset = slot % (PACKET_LENGTH + 1);
    if (packet >= (64 - first) / (PACKET_LENGTH + 1)) begin
      return '0;
    end
    channel = (frame + packet) % 4;
    if (offset == 0) begin
      return {96'd0, 4'd1, 2'd0, 2'(channel), 18'd0, 6'(PACKET_LENGTH)};
    end
    serial = index;
    return {4'hD, 2'd3, 10'd0, 16'(serial), 4'hD, 2'd2, 10'd0, 16'(serial),
            4'hD, 2'd1, 10'd0, 16'(serial), 4'hD, 2'd0, 10'd0, 16'(serial)};
  endfunction

  function automatic bit is_payload(logic [31:0] value);
    return value[31:28] == 4'hD;
  endfunction

  int payload_sent = 0;
  int lane_words [4];
  bit lane_go = 1'b0;
  bit lane_done [4];

  // Each lane starts a different number of words late, to give the
  // deskew something to do.
  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    localparam int SKEW = (lane * 3) % 4;
    logic [127:0] word;

    initial begin
      lane_words[lane] = 0;
      lane_done[lane] = 1'b0;
      wait (lane_go);
      repeat (SKEW + 1) begin
        @(posedge lane_clk[lane]);
      end
      while (lane_words[lane] < 64 * (LAST_FRAME + 1)) begin
        word = link_word(lane_words[lane]);
        lane_valid[lane] <= 1'b1;
        lane_data[lane] <= word[32 * lane +: 32];
        if (is_payload(word[32 * lane +: 32])) begin
          payload_sent++;
        end
        lane_words[lane]++;
        @(posedge lane_clk[lane]);
      end
      lane_valid[lane] <= 1'b0;
      lane_done[lane] = 1'b1;
    end
  end

  // MEASUREMENT
  int popped [logic [31:0]];
  int cycle = 0;
  int measured = 0;
  int worst = 0;
  int errors = 0;
  int stale [$];

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("latency_tb: cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic take_write(logic write, logic [127:0] row);
    logic [31:0] value;
    int latency;
    if (write) begin
      for (int lane = 0; lane < 4; lane++) begin
        value = row[32 * lane +: 32];
        if (!popped.exists(value)) begin
          fail($sformatf("word %h written but never popped", value));
        end else begin
          latency = cycle - popped[value];
          popped.delete(value);
          measured++;
          if (latency > worst) begin
            worst = latency;
          end
        end
      end
    end
  endtask

  always @(posedge core_clk) begin
    cycle++;

    for (int lane = 0; lane < 4; lane++) begin
      if (dut.u_align.pop[lane] && dut.u_align.head_valid[lane]) begin
        if (is_payload(dut.u_align.head_data[32 * lane +: 32])) begin
          popped[dut.u_align.head_data[32 * lane +: 32]] = cycle;
        end
      end
    end

    take_write(dut.u_buf0.wr_en_q, dut.u_buf0.wr_data_q);
    take_write(dut.u_buf1.wr_en_q, dut.u_buf1.wr_data_q);
    take_write(dut.u_buf2.wr_en_q, dut.u_buf2.wr_data_q);
    take_write(dut.u_buf3.wr_en_q, dut.u_buf3.wr_data_q);

    // A word still on its way after the limit fails at once
    stale.delete();
    foreach (popped[value]) begin
      if (cycle - popped[value] > limit) begin
        stale.push_back(value);
      end
    end
    foreach (stale[index]) begin
      fail($sformatf("word %h popped at cycle %0d not written within %0d cycles",
                     stale[index], popped[stale[index]], limit));
      if (cycle - popped[stale[index]] > worst) begin
        worst = cycle - popped[stale[index]];
      end
      popped.delete(stale[index]);
    end
  end

  // SEQUENCE
  initial begin
    void'($value$plusargs("limit=%d", limit));
    #20;
    core_rst_n = 1'b1;
    #15;
    lane_rst_n = '1;
    #100;
    lane_go = 1'b1;
    wait (lane_done[0] && lane_done[1] && lane_done[2] && lane_done[3]);
    repeat (200) begin
      @(posedge core_clk);
    end

    if (measured == 0) begin
      fail("no payload word reached a channel buffer");
    end
    if (measured != payload_sent) begin
      fail($sformatf("%0d payload lane words sent, %0d reached a buffer", payload_sent, measured));
    end
    $display("LATENCY max %0d core cycles over %0d lane words, limit %0d", worst, measured, limit);
    if (errors == 0 && worst <= limit) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #40000;
    fail("watchdog");
    $display("LATENCY max %0d core cycles over %0d lane words, limit %0d", worst, measured, limit);
    $display("FAIL");
    $finish;
  end

endmodule
