// Gated SRAM wrappers: accesses at the edges of each enable burst, and scan shift.
module sram_gate_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CYCLES = 20000;
  localparam int SHIFT_CYCLES = 64;

  logic clk;
  logic scan_en;
  int   seed;
  int   errors;

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  // SINGLE PORT
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] rdata;

  sram_256x64_sp u_single (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (ce_q),
    .we      (we_q),
    .addr    (addr_q),
    .wdata   (wdata_q),
    .rdata   (rdata)
  );

  // TWO PORT
  logic        ren_q;
  logic [5:0]  raddr_q;
  logic [63:0] rdata_dual;
  logic        wen_q;
  logic [5:0]  waddr_q;
  logic [63:0] wdata_dual_q;

  sram_64x64_2p u_dual (
    .clk     (clk),
    .scan_en (scan_en),
    .ren     (ren_q),
    .raddr   (raddr_q),
    .rdata   (rdata_dual),
    .wen     (wen_q),
    .waddr   (waddr_q),
    .wdata   (wdata_dual_q)
  );

  // STIMULUS
  // Every macro input comes straight from a flop, as in chan_buffer and
  // hb_engine. Enables come in bursts of 1 to 4 cycles with gaps of 0 to 3
  // idle cycles, so that single-cycle bursts, back-to-back bursts and the
  // first and last cycle of long bursts all occur.
  int  single_left;
  int  single_gap;
  bit  single_write;
  int  read_left;
  int  read_gap;
  int  write_left;
  int  write_gap;
  bit  stimulus_on;

  always_ff @(posedge clk) begin
    if (!stimulus_on) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
      ren_q <= 1'b0;
      wen_q <= 1'b0;
    end else begin
      if (single_left > 0) begin
        single_left <= single_left - 1;
        ce_q <= 1'b1;
        we_q <= single_write;
      end else if (single_gap > 0) begin
        single_gap <= single_gap - 1;
        ce_q <= 1'b0;
        we_q <= 1'($urandom);
      end else begin
        single_left <= $urandom_range(3);
        single_gap <= $urandom_range(3);
        single_write <= 1'($urandom);
        ce_q <= 1'b1;
        we_q <= 1'($urandom);
      end

      if (read_left > 0) begin
        read_left <= read_left - 1;
        ren_q <= 1'b1;
      end else if (read_gap > 0) begin
        read_gap <= read_gap - 1;
        ren_q <= 1'b0;
      end else begin
        read_left <= $urandom_range(3);
        read_gap <= $urandom_range(3);
        ren_q <= 1'b1;
      end

      if (write_left > 0) begin
        write_left <= write_left - 1;
        wen_q <= 1'b1;
      end else if (write_gap > 0) begin
        write_gap <= write_gap - 1;
        wen_q <= 1'b0;
      end else begin
        write_left <= $urandom_range(3);
        write_gap <= $urandom_range(3);
        wen_q <= 1'b1;
      end
    end

    // Few addresses, so that reads mostly find written words and the same
    // address is often read and written at one edge.
    addr_q <= 8'($urandom_range(7));
    wdata_q <= {$urandom, $urandom};
    raddr_q <= 6'($urandom_range(3));
    waddr_q <= 6'($urandom_range(3));
    wdata_dual_q <= {$urandom, $urandom};
  end

  // REFERENCE AND CHECKS
  // A read at edge t is captured at edge t + 1, like land_q in chan_buffer.
  // A read and a write of one two-port address at one edge return the old word.
  logic [63:0] single_memory [256];
  bit          single_known [256];
  logic [63:0] dual_memory [64];
  bit          dual_known [64];
  bit          single_expect;
  logic [63:0] single_expected;
  bit          dual_expect;
  logic [63:0] dual_expected;
  bit          ce_before;
  bit          ren_before;
  bit          wen_before;
  bit          we_before_single;
  int          enabled_single;
  int          enabled_read;
  int          enabled_write;
  int          checked_single;
  int          checked_dual;
  int          first_read;
  int          first_write;
  int          last_read;
  int          last_write;
  int          dual_first_read;
  int          dual_first_write;
  int          same_edge;

  always_ff @(posedge clk) begin
    if (single_expect) begin
      checked_single <= checked_single + 1;
      if (rdata !== single_expected) begin
        errors <= errors + 1;
        $display("ERROR %0t single-port read gave %h, expected %h", $realtime, rdata, single_expected);
      end
    end
    if (dual_expect) begin
      checked_dual <= checked_dual + 1;
      if (rdata_dual !== dual_expected) begin
        errors <= errors + 1;
        $display("ERROR %0t two-port read gave %h, expected %h", $realtime, rdata_dual, dual_expected);
      end
    end

    single_expect <= ce_q && !we_q && single_known[addr_q];
    single_expected <= single_memory[addr_q];
    if (ce_q && we_q) begin
      single_memory[addr_q] <= wdata_q;
      single_known[addr_q] <= 1'b1;
    end

    dual_expect <= ren_q && dual_known[raddr_q];
    dual_expected <= dual_memory[raddr_q];
    if (wen_q) begin
      dual_memory[waddr_q] <= wdata_dual_q;
      dual_known[waddr_q] <= 1'b1;
    end

    // coverage of the burst edges
    if (ce_q && !ce_before && we_q) first_write <= first_write + 1;
    if (ce_q && !ce_before && !we_q) first_read <= first_read + 1;
    if (ce_before && !ce_q && we_before_single) last_write <= last_write + 1;
    if (ce_before && !ce_q && !we_before_single) last_read <= last_read + 1;
    if (ren_q && !ren_before) dual_first_read <= dual_first_read + 1;
    if (wen_q && !wen_before) dual_first_write <= dual_first_write + 1;
    if (ren_q && wen_q && raddr_q == waddr_q && dual_known[raddr_q]) same_edge <= same_edge + 1;
    ce_before <= ce_q;
    we_before_single <= we_q;
    ren_before <= ren_q;
    wen_before <= wen_q;

    if (ce_q) enabled_single <= enabled_single + 1;
    if (ren_q) enabled_read <= enabled_read + 1;
    if (wen_q) enabled_write <= enabled_write + 1;
  end


  // GATED EDGES
  int single_edges;
  int read_edges;
  int write_edges;

  bit counting;

  // The enable flops hold no reset, so the first clock edge of a four-state
  // run gives each gate an unknown enable. Edges are counted from then on.
  always @(posedge u_single.ram_clk) if (counting) single_edges++;
  always @(posedge u_dual.read_clk) if (counting) read_edges++;
  always @(posedge u_dual.write_clk) if (counting) write_edges++;

  // SEQUENCE
  int edges_before;
  int reads_before;
  int writes_before;
  int enabled_before;

  task automatic expect_count(string what, int seen, int wanted);
    if (seen != wanted) begin
      errors++;
      $display("ERROR %s: %0d gated edges, expected %0d", what, seen, wanted);
    end else begin
      $display("%s: %0d gated edges", what, seen);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors = 0;
    scan_en = 1'b0;
    stimulus_on = 1'b0;
    counting = 1'b0;
    {single_edges, read_edges, write_edges} = '0;
    {single_left, single_gap, read_left, read_gap, write_left, write_gap} = '0;
    {enabled_single, enabled_read, enabled_write, checked_single, checked_dual} = '0;
    {first_read, first_write, last_read, last_write, dual_first_read, dual_first_write, same_edge} = '0;
    {single_expect, dual_expect, ce_before, ren_before, wen_before, we_before_single} = '0;
    for (int i = 0; i < 256; i++) single_known[i] = 1'b0;
    for (int i = 0; i < 64; i++) dual_known[i] = 1'b0;
    repeat (4) @(negedge clk);
    counting = 1'b1;

    // FUNCTIONAL
    // Each gated clock must rise at exactly the edges where its enable flop is high.
    stimulus_on = 1'b1;
    repeat (CYCLES) @(negedge clk);
    stimulus_on = 1'b0;
    repeat (4) @(negedge clk);
    expect_count("single-port clock", single_edges, enabled_single);
    expect_count("two-port read clock", read_edges, enabled_read);
    expect_count("two-port write clock", write_edges, enabled_write);

    // SCAN SHIFT
    // With scan_en high the gates are open, so every macro clock runs while
    // the enables stay low, and the stored words must survive.
    edges_before = single_edges;
    reads_before = read_edges;
    writes_before = write_edges;
    enabled_before = enabled_single;
    scan_en = 1'b1;
    repeat (SHIFT_CYCLES) @(negedge clk);
    scan_en = 1'b0;
    expect_count("single-port clock in shift", single_edges - edges_before, SHIFT_CYCLES);
    expect_count("two-port read clock in shift", read_edges - reads_before, SHIFT_CYCLES);
    expect_count("two-port write clock in shift", write_edges - writes_before, SHIFT_CYCLES);

    // An enable burst right after shift must read the words written before it.
    stimulus_on = 1'b1;
    repeat (2000) @(negedge clk);
    stimulus_on = 1'b0;
    repeat (4) @(negedge clk);

    $display("reads checked: %0d single-port, %0d two-port", checked_single, checked_dual);
    $display("first cycle of a burst: %0d reads, %0d writes; last cycle: %0d reads, %0d writes",
             first_read, first_write, last_read, last_write);
    $display("two-port first cycle: %0d reads, %0d writes; read and write of one address at one edge: %0d",
             dual_first_read, dual_first_write, same_edge);
    if (first_read == 0 || first_write == 0 || last_read == 0 || last_write == 0
        || dual_first_read == 0 || dual_first_write == 0 || same_edge == 0) begin
      errors++;
      $display("ERROR a burst-edge case was never reached");
    end
    if (errors == 0) $display("PASS");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
