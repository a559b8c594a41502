// Input FIFO of one resampler channel, written in pairs and read one sample at a time.
module farrow_fifo
  import farrow_pkg::*;
#(
  parameter int DEPTH = 32
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        run,
  input  logic        write,
  input  logic [63:0] write_data,          // two samples, earlier in 31:0
  input  logic        pop,
  input  logic        read_select,         // this channel is in ring stage 2
  output logic [31:0] head,                // zero unless selected
  output logic [5:0]  free,
  output logic        empty,
  output logic        ready                // 16 samples or more
);

  localparam int PAIRS = DEPTH / 2;
  localparam int PAIR_BITS = (PAIRS < 2) ? 1 : ceil_log2(PAIRS);

  logic                        accept;
  logic [PAIR_BITS-1:0]        write_pair_q;
  logic [DEPTH-1:0]            read_q;     // one-hot, sample 2p + 1 in bit 2p + 1
  logic [5:0]                  free_q;
  logic [PAIRS-1:0][1:0][31:0] storage;

  assign accept = write & run;

  // POINTERS AND FILL
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      write_pair_q <= '0;
      read_q <= DEPTH'(1);
      free_q <= 6'(DEPTH);
    end else begin
      if (accept) begin
        write_pair_q <= (write_pair_q == PAIR_BITS'(PAIRS - 1)) ? '0 : write_pair_q + 1'b1;
      end
      if (pop) begin
        read_q <= {read_q[DEPTH-2:0], read_q[DEPTH-1]};
      end
      free_q <= free_q - (accept ? 6'd2 : 6'd0) + (pop ? 6'd1 : 6'd0);
    end
  end

  assign free = free_q;
  assign empty = (free_q == 6'(DEPTH));
  assign ready = (free_q <= 6'(DEPTH - 16));

  // STORAGE
  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_pair
    logic        pair_clk;
    logic [63:0] pair_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (write_pair_q == PAIR_BITS'(pair))),
      .test_enable (scan_en),
      .gclk        (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_q <= write_data;
    end

    assign storage[pair] = pair_q;
  end

  // HEAD
  // The one-hot pointer turns the read into an AND-OR, which is much smaller
  // than a mux tree on a binary pointer.
  logic [32*DEPTH-1:0] term;

  for (genvar index = 0; index < DEPTH; index++) begin : gen_term
    assign term[32*index +: 32] = {32{read_q[index]}} & storage[index/2][index%2];
  end

  always_comb begin
    head = 32'd0;
    for (int index = 0; index < DEPTH; index++) begin
      head = head | term[32*index +: 32];
    end
    head = head & {32{read_select}};
  end

endmodule
