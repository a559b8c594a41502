// Shifts random data through every scan chain of the stitched netlist.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;         // compared bits beyond the longest chain
  localparam int MAX_CYCLES = 8192;

  logic        clk;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  wire  [31:0] rb_data;
  wire         rb_valid;
  wire  [15:0] dac_i;
  wire  [15:0] dac_q;
  wire  [1:0]  dac_channel;
  wire         dac_valid;

  // Shift mode runs every clock at 250 MHz. Each chain stays in one clock
  // domain, so one clock can serve all five ports.
  `DUC_TOP dut (  // the top of the database, defined by the script
    .core_clk    (clk),
    .core_rst_n  (1'b1),
    .lane0_clk   (clk),
    .lane0_rst_n (1'b1),
    .lane0_data  (32'd0),
    .lane0_valid (1'b0),
    .lane1_clk   (clk),
    .lane1_rst_n (1'b1),
    .lane1_data  (32'd0),
    .lane1_valid (1'b0),
    .lane2_clk   (clk),
    .lane2_rst_n (1'b1),
    .lane2_data  (32'd0),
    .lane2_valid (1'b0),
    .lane3_clk   (clk),
    .lane3_rst_n (1'b1),
    .lane3_data  (32'd0),
    .lane3_valid (1'b0),
    .rb_data     (rb_data),
    .rb_valid    (rb_valid),
    .rb_ready    (1'b0),
    .dac_i       (dac_i),
    .dac_q       (dac_q),
    .dac_channel (dac_channel),
    .dac_valid   (dac_valid),
    .dac_frame   (1'b0),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #2 clk = ~clk;
  end

  logic [31:0] lengths  [CHAINS];
  logic [15:0] applied  [MAX_CYCLES];
  logic [15:0] observed [MAX_CYCLES];
  string       chain_file;
  int          longest;
  int          cycles;
  int          errors;
  int          measured;
  int          polarity;
  int          expected_polarity;
  bit          match;

  initial begin
    scan_in = '0;
    errors = 0;

    // CHAIN LENGTHS
    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL no chain length file given (+chains=FILE)");
      $display("FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      lengths[c] = '0;
    end
    $readmemh(chain_file, lengths);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (lengths[c] == 0) begin
        $display("FAIL chain %0d has no length in %s", c, chain_file);
        errors++;
      end
      if (int'(lengths[c]) > longest) begin
        longest = int'(lengths[c]);
      end
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops are longer than the bench holds", longest);
      errors++;
      cycles = MAX_CYCLES;
    end

    // SHIFT
    // scan_out is sampled on the falling edge, and new data goes in after
    // it, so a bit applied at sample t leaves chain c at sample t + length.
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      observed[t] = scan_out;
      scan_in = 16'($urandom);
      applied[t] = scan_in;
    end

    // COMPARE
    // The delay and polarity that reproduce the applied data over at least
    // MARGIN samples give the chain's length. Every SDFH passes its QN on,
    // so a chain of odd length inverts.
    for (int c = 0; c < CHAINS; c++) begin
      measured = 0;
      polarity = 0;
      for (int delay = 1; delay <= cycles - MARGIN && measured == 0; delay++) begin
        for (int invert = 0; invert < 2 && measured == 0; invert++) begin
          match = 1'b1;
          for (int t = delay; t < cycles && match; t++) begin
            if (observed[t][c] != (applied[t-delay][c] ^ invert[0])) begin
              match = 1'b0;
            end
          end
          if (match) begin
            measured = delay;
            polarity = invert;
          end
        end
      end
      expected_polarity = int'(lengths[c] & 1);
      if (measured == 0) begin
        $display("FAIL chain %0d: scan_out never repeats scan_in (expected %0d flops)", c, lengths[c]);
        errors++;
      end else if (measured != int'(lengths[c]) || polarity != expected_polarity) begin
        $display("FAIL chain %0d: %0d flops, %0s, expected %0d flops, %0s", c, measured,
                 polarity ? "inverting" : "not inverting", lengths[c],
                 expected_polarity ? "inverting" : "not inverting");
        errors++;
      end else begin
        $display("chain %0d: %0d flops, %0s", c, measured, polarity ? "inverting" : "not inverting");
      end
    end

    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
