`timescale 1ns/1ps

module chan_buffer_tb;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         run = 1'b0;
  logic [9:0]   start_level = 10'd0;
  logic         wr_valid = 1'b0;
  logic [127:0] wr_data = '0;
  logic         rd_pop = 1'b0;
  logic         overflow;
  logic [10:0]  level;
  logic         started;
  logic [2:0]   rd_avail;
  logic [127:0] rd_data;

  chan_buffer dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .run         (run),
    .start_level (start_level),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .overflow    (overflow),
    .level       (level),
    .started     (started),
    .rd_avail    (rd_avail),
    .rd_data     (rd_data),
    .rd_pop      (rd_pop)
  );

  always #0.47 clk = ~clk;

  // SCOREBOARD
  logic [127:0] expected [$];
  int           model_rows = 0;
  logic         model_started = 1'b0;
  logic         overflow_due = 1'b0;
  logic         write_due = 1'b0;
  int           quiet_cycles = 0;
  int           errors = 0;
  int           popped = 0;
  int           dropped = 0;
  int           cycle = 0;

  function automatic int min_rows(int rows);
    return (rows < 4) ? rows : 4;
  endfunction

  task automatic fail(string what);
    errors++;
    if (errors <= 10) begin
      $display("chan_buffer_tb: cycle %0d: %s", cycle, what);
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    if (rst) begin
      expected.delete();
      model_rows = 0;
      model_started = 1'b0;
      overflow_due = 1'b0;
      write_due = 1'b0;
      quiet_cycles = 0;
    end else begin
      // Outputs of the cycle that ends here
      if ((^{overflow, level, started, rd_avail, dut.wr_en_q}) === 1'bx) begin
        fail($sformatf("control output unknown %b %b %b %b %b", overflow, level, started, rd_avail, dut.wr_en_q));
      end
      if (level !== 11'(model_rows * 4)) begin
        fail($sformatf("level %0d, expected %0d", level, model_rows * 4));
      end
      if (started !== model_started) begin
        fail($sformatf("started %0b, expected %0b", started, model_started));
      end
      if (overflow !== overflow_due) begin
        fail($sformatf("overflow %0b, expected %0b", overflow, overflow_due));
      end
      if (dut.wr_en_q !== write_due) begin
        fail("write register not loaded in the cycle after wr_valid");
      end
      if (!model_started && rd_avail != 3'd0) begin
        fail("rd_avail before started");
      end
      if (int'(rd_avail) > min_rows(model_rows)) begin
        fail($sformatf("rd_avail %0d with %0d rows held", rd_avail, model_rows));
      end
      // Four reads issued back to back after the last transfer are all in
      // the queue seven cycles later.
      if (model_started && quiet_cycles >= 7 && int'(rd_avail) != min_rows(model_rows)) begin
        fail($sformatf("prefetch idle at %0d rows with %0d held", rd_avail, model_rows));
      end

      // Transfers at this edge
      if (!run) begin
        expected.delete();
        model_rows = 0;
        model_started = 1'b0;
        overflow_due = 1'b0;
        write_due = 1'b0;
        quiet_cycles = 0;
      end else begin
        model_started = model_started || (model_rows >= int'(start_level[9:2]));
        overflow_due = wr_valid && model_rows == 256;
        write_due = wr_valid && model_rows < 256;
        if (overflow_due) begin
          dropped++;
        end
        if (rd_pop && rd_avail != 3'd0) begin
          if (rd_data !== expected[0]) begin
            fail($sformatf("row %h, expected %h", rd_data, expected[0]));
          end
          void'(expected.pop_front());
          popped++;
        end
        if (write_due) begin
          expected.push_back(wr_data);
        end
        model_rows = expected.size();
        quiet_cycles = (wr_valid || rd_pop) ? 0 : quiet_cycles + 1;
      end
    end
  end

  // STIMULUS
  int unsigned row_number = 0;

  function automatic logic [127:0] next_row();
    row_number++;
    return {row_number, ~row_number, row_number ^ 32'h5A5A_0000, 32'hC0DE_0000 + row_number};
  endfunction

  task automatic step(int write_percent, int pop_percent);
    @(negedge clk);
    wr_valid = ($urandom_range(99) < write_percent);
    wr_data = wr_valid ? next_row() : {4{$urandom()}};
    rd_pop = ($urandom_range(99) < pop_percent);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) begin
      step(0, 0);
    end
  endtask

  task automatic wait_level(int rows);
    while (int'(level) != rows * 4) begin
      step(0, 100);
    end
  endtask

  int seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // Reset, then writes while stopped are dropped
    idle(4);
    rst = 1'b0;
    repeat (8) begin
      step(100, 100);
    end
    idle(4);

    // Start level holds the prefetch off
    run = 1'b1;
    start_level = 10'd66;
    repeat (15) begin
      step(100, 0);
    end
    idle(10);
    if (started || rd_avail != 3'd0) begin
      fail("started below the start level");
    end
    step(100, 0);
    idle(10);

    // Random traffic
    repeat (3000) begin
      step(40, 45);
    end

    // Writes every cycle starve the prefetch but lose nothing
    repeat (400) begin
      step(100, 20);
    end

    // Fill to the top, overflow, then drain
    repeat (400) begin
      step(100, 0);
    end
    if (dropped == 0) begin
      fail("no overflow seen");
    end
    repeat (2000) begin
      step(20, 100);
    end
    idle(10);
    wait_level(0);

    // Stop in mid-traffic and restart with no start level
    repeat (200) begin
      step(60, 30);
    end
    run = 1'b0;
    repeat (6) begin
      step(100, 100);
    end
    run = 1'b1;
    start_level = 10'd0;
    repeat (2000) begin
      step(30, 40);
    end

    // Drain
    repeat (1200) begin
      step(0, 100);
    end

    // Core reset in mid-traffic
    repeat (100) begin
      step(60, 30);
    end
    rst = 1'b1;
    idle(3);
    rst = 1'b0;
    step(100, 100);
    repeat (500) begin
      step(50, 50);
    end
    repeat (600) begin
      step(0, 100);
    end

    if (popped < 2500) begin
      fail($sformatf("only %0d rows popped", popped));
    end
    $display("chan_buffer_tb: %0d rows popped, %0d words dropped at overflow", popped, dropped);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #100000;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
