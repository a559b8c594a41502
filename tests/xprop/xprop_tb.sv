`timescale 1ns/1ps

module xprop_tb;

  localparam int SETTLE_CYCLES = 20;
  localparam int CHECK_CYCLES = 300;
  localparam int STROBE_CYCLE = 24;

  // CLOCKS
  logic core_clk = 1'b0;
  logic lane_clk = 1'b0;

  always #0.470588 core_clk = ~core_clk;
  always #2.56 lane_clk = ~lane_clk;

  // DESIGN
  logic        core_rst_n = 1'b0;
  logic        lane_rst_n = 1'b0;
  logic        dac_frame = 1'b0;
  logic [31:0] rb_data;
  logic        rb_valid;
  logic [15:0] dac_i;
  logic [15:0] dac_q;
  logic [1:0]  dac_channel;
  logic        dac_valid;
  logic [15:0] scan_out;

  `DUC_TOP dut (  // the top of the level, defined by the script
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .lane0_clk   (lane_clk),
    .lane1_clk   (lane_clk),
    .lane2_clk   (lane_clk),
    .lane3_clk   (lane_clk),
    .lane0_rst_n (lane_rst_n),
    .lane1_rst_n (lane_rst_n),
    .lane2_rst_n (lane_rst_n),
    .lane3_rst_n (lane_rst_n),
    .lane0_data  (32'd0),
    .lane1_data  (32'd0),
    .lane2_data  (32'd0),
    .lane3_data  (32'd0),
    .lane0_valid (1'b0),
    .lane1_valid (1'b0),
    .lane2_valid (1'b0),
    .lane3_valid (1'b0),
    .rb_data     (rb_data),
    .rb_valid    (rb_valid),
    .rb_ready    (1'b1),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .dac_channel (dac_channel),
    .dac_valid   (dac_valid),
    .dac_frame   (dac_frame),
    .scan_en     (1'b0),
    .scan_in     (16'd0),
    .scan_out    (scan_out)
  );

  // CHECK
  localparam int OUTPUTS = 7;

  string output_name [OUTPUTS] = '{"rb_data", "rb_valid", "dac_i", "dac_q", "dac_channel", "dac_valid", "scan_out"};
  int    unknown [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0};
  int    outputs_unknown = 0;

  task automatic check(int index, logic [31:0] value, int cycle);
    if ((^value) === 1'bx) begin
      if (unknown[index] == 0) begin
        outputs_unknown++;
        $display("xprop_tb: %s = %b, first in cycle %0d after reset release", output_name[index], value, cycle);
      end
      unknown[index]++;
    end
  endtask

  initial begin
    repeat (10) begin
      @(posedge core_clk);
    end
    lane_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      dac_frame = (cycle == STROBE_CYCLE);
      if (cycle >= SETTLE_CYCLES) begin
        check(0, rb_data, cycle);
        check(1, 32'(rb_valid), cycle);
        check(2, 32'(dac_i), cycle);
        check(3, 32'(dac_q), cycle);
        check(4, 32'(dac_channel), cycle);
        check(5, 32'(dac_valid), cycle);
        check(6, 32'(scan_out), cycle);
      end
    end

    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("xprop_tb: %s unknown in %0d of %0d cycles", output_name[index], unknown[index], CHECK_CYCLES - SETTLE_CYCLES + 1);
      end
    end
    if (outputs_unknown == 0) begin
      $display("xprop_tb: no unknown output in %0d cycles", CHECK_CYCLES - SETTLE_CYCLES + 1);
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
