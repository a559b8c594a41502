// Shared cubic Farrow resampler for four channels with a four-stage phase ring.
module farrow
  import duc_coeffs_pkg::*;
  import farrow_pkg::*;
#(
  parameter int FIFO_DEPTH = 32
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [3:0]   chan_run,
  input  logic [127:0] chan_step,
  input  logic [127:0] chan_modulus,
  input  logic [67:0]  chan_mu_recip,
  input  logic [19:0]  chan_mu_shift,
  input  logic         fifo_wr_valid,
  input  logic [1:0]   fifo_wr_chan,
  input  logic [63:0]  fifo_wr_data,
  output logic [23:0]  fifo_free,
  output logic [3:0]   underrun,
  output logic         y_valid,
  output logic [1:0]   y_chan,
  output logic [31:0]  y_data
);

  // PIPELINE DEPTHS
  // Cycles are counted from ring stage 0, which holds the updated phase and
  // history of an output.
  function automatic int max4(input int w, input int x, input int y, input int z);
    int result;
    result = w;
    result = (x > result) ? x : result;
    result = (y > result) ? y : result;
    result = (z > result) ? z : result;
    return result;
  endfunction

  localparam int MU_LATENCY = multiplier_latency(17);
  localparam int MU_READY = MU_LATENCY + 1;
  localparam int HORNER_LATENCY = multiplier_latency(16);
  localparam int BRANCH_READY = max4(branch_latency(0), branch_latency(1), branch_latency(2), branch_latency(3));
  localparam int HORNER_START = (MU_READY > BRANCH_READY) ? MU_READY : BRANCH_READY;
  localparam int OUTPUT_LATENCY = HORNER_START + 3 * HORNER_LATENCY + 1;

  localparam int HISTORY_BITS = 32 * TAPS;

  // SLOT COUNT
  logic [1:0] slot_q;                      // channel in ring stage 0
  logic [1:0] slot_next;
  logic [1:0] stage2_chan;
  logic [1:0] stage3_chan;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_q <= 2'd0;
    end else begin
      slot_q <= slot_q + 2'd1;
    end
  end

  assign slot_next = slot_q + 2'd1;
  assign stage2_chan = slot_q - 2'd2;
  assign stage3_chan = slot_q - 2'd3;

  // CHANNEL SETTINGS
  // Each setting is picked one cycle before the ring stage that uses it.
  logic [31:0] step_q;                     // N of the stage 0 channel
  logic [31:0] modulus_q;                  // M of the stage 1 channel
  logic [4:0]  shift_q;                    // s of the stage 3 channel
  logic [16:0] recip_q;                    // R of the stage 0 channel

  always_ff @(posedge clk) begin
    step_q <= chan_step[32*slot_next +: 32];
    modulus_q <= chan_modulus[32*slot_q +: 32];
    shift_q <= chan_mu_shift[5*stage2_chan +: 5];
    recip_q <= chan_mu_recip[17*slot_next +: 17];
  end

  // INPUT FIFOS
  logic [3:0]       pop;
  logic [3:0]       read_select;
  logic [3:0][31:0] fifo_head;
  logic [31:0]      head;
  logic [3:0]       fifo_empty;
  logic [3:0]       fifo_ready;

  for (genvar chan = 0; chan < 4; chan++) begin : gen_fifo
    farrow_fifo #(
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .run         (chan_run[chan]),
      .write       (fifo_wr_valid && (fifo_wr_chan == 2'(chan))),
      .write_data  (fifo_wr_data),
      .pop         (pop[chan]),
      .read_select (read_select[chan]),
      .head        (fifo_head[chan]),
      .free        (fifo_free[6*chan +: 6]),
      .empty       (fifo_empty[chan]),
      .ready       (fifo_ready[chan])
    );
  end

  always_comb begin
    read_select = 4'd0;
    read_select[stage2_chan] = 1'b1;
  end

  assign head = fifo_head[0] | fifo_head[1] | fifo_head[2] | fifo_head[3];

  // RING STATE
  logic [31:0]             phase_q0;
  logic [HISTORY_BITS-1:0] history_q0;
  logic                    live_q0;

  logic [15:0]             sum_low_q1;
  logic                    sum_carry_q1;
  logic [15:0]             phase_high_q1;
  logic [15:0]             step_high_q1;
  logic [HISTORY_BITS-1:0] history_q1;

  logic [32:0]             sum_q2;
  logic [15:0]             diff_low_q2;
  logic                    borrow_q2;
  logic [15:0]             modulus_high_q2;
  logic [HISTORY_BITS-1:0] history_q2;

  logic [31:0]             sum_q3;
  logic [31:0]             diff_q3;
  logic                    wrap_q3;
  logic [HISTORY_BITS-1:0] history_q3;
  logic [31:0]             head_q3;
  logic                    head_ok_q3;
  logic                    active_q3;      // running, not halted, producing or ready to start

  logic [3:0]              producing_q;
  logic [3:0]              halted_q;

  // STAGE 0 TO 1, LOW HALF OF P + N
  logic [16:0] sum_low;

  assign sum_low = {1'b0, phase_q0[15:0]} + {1'b0, step_q[15:0]};

  always_ff @(posedge clk) begin
    sum_low_q1 <= sum_low[15:0];
    sum_carry_q1 <= sum_low[16];
    phase_high_q1 <= phase_q0[31:16];
    step_high_q1 <= step_q[31:16];
    history_q1 <= history_q0;
  end

  // STAGE 1 TO 2, HIGH HALF OF P + N, LOW HALF OF S - M
  logic [16:0] sum_high;
  logic [16:0] diff_low;

  assign sum_high = {1'b0, phase_high_q1} + {1'b0, step_high_q1} + {16'd0, sum_carry_q1};
  assign diff_low = {1'b0, sum_low_q1} - {1'b0, modulus_q[15:0]};

  always_ff @(posedge clk) begin
    sum_q2 <= {sum_high, sum_low_q1};
    diff_low_q2 <= diff_low[15:0];
    borrow_q2 <= diff_low[16];
    modulus_high_q2 <= modulus_q[31:16];
    history_q2 <= history_q1;
  end

  // STAGE 2 TO 3, HIGH HALF OF S - M, FIFO HEAD
  logic [17:0] diff_high;

  assign diff_high = {1'b0, sum_q2[32:16]} - {2'b00, modulus_high_q2} - {17'd0, borrow_q2};

  always_ff @(posedge clk) begin
    sum_q3 <= sum_q2[31:0];
    diff_q3 <= {diff_high[15:0], diff_low_q2};
    wrap_q3 <= ~diff_high[17];
    history_q3 <= history_q2;
    head_q3 <= head;
    head_ok_q3 <= ~fifo_empty[stage2_chan];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q3 <= 1'b0;
    end else begin
      active_q3 <= chan_run[stage2_chan] & ~halted_q[stage2_chan] & (producing_q[stage2_chan] | fifo_ready[stage2_chan]);
    end
  end

  // STAGE 3 TO 0, COMMIT
  // The head and the fill level were sampled a cycle before the commit, so a
  // pair written in that cycle waits for the next lap.
  logic        missing;
  logic        commit;
  logic [31:0] phase_next;
  logic [31:0] shifted;
  logic [15:0] scaled_q0;                  // (P >> s)[15:0] of the new phase

  assign missing = active_q3 & wrap_q3 & ~head_ok_q3;
  assign commit = active_q3 & ~missing;
  assign phase_next = wrap_q3 ? diff_q3 : sum_q3;
  assign shifted = phase_next >> shift_q;

  always_comb begin
    pop = 4'd0;
    pop[stage3_chan] = commit & wrap_q3;
  end

  always_ff @(posedge clk) begin
    scaled_q0 <= shifted[15:0];
    if (!commit) begin
      phase_q0 <= 32'd0;
      history_q0 <= '0;
    end else begin
      phase_q0 <= phase_next;
      history_q0 <= wrap_q3 ? {history_q3[HISTORY_BITS-33:0], head_q3} : history_q3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      live_q0 <= 1'b0;
      producing_q <= 4'd0;
      halted_q <= 4'd0;
      underrun <= 4'd0;
    end else begin
      live_q0 <= commit;
      producing_q[stage3_chan] <= commit;
      halted_q[stage3_chan] <= chan_run[stage3_chan] & (halted_q[stage3_chan] | missing);
      underrun <= 4'd0;
      underrun[stage3_chan] <= missing;
    end
  end

  // MU
  logic [33:0] mu_product;
  logic [15:0] mu_q;

  farrow_multiplier #(
    .A_BITS (17),
    .B_BITS (17),
    .P_BITS (34)
  ) u_mu (
    .clk (clk),
    .a   ({1'b0, scaled_q0}),
    .b   (recip_q),
    .c   (2'd0),
    .p   (mu_product)
  );

  always_ff @(posedge clk) begin
    mu_q <= (mu_product[33:32] != 2'd0) ? 16'hFFFF : mu_product[31:16];
  end

  // MU ALIGNED TO EACH HORNER STEP
  logic [15:0] mu_step2;
  logic [15:0] mu_step1;
  logic [15:0] mu_step0;

  farrow_delay #(.WIDTH(16), .DEPTH(HORNER_START - MU_READY)) u_mu_step2 (.clk(clk), .d(mu_q), .q(mu_step2));
  farrow_delay #(.WIDTH(16), .DEPTH(HORNER_LATENCY)) u_mu_step1 (.clk(clk), .d(mu_step2), .q(mu_step1));
  farrow_delay #(.WIDTH(16), .DEPTH(HORNER_LATENCY)) u_mu_step0 (.clk(clk), .d(mu_step1), .q(mu_step0));

  // BRANCHES AND HORNER STEPS, PART 1 IS I AND PART 0 IS Q
  logic [1:0][15:0] result;

  for (genvar part = 0; part < 2; part++) begin : gen_part
    localparam int WIDTH2 = horner_width(2);
    localparam int WIDTH1 = horner_width(1);
    localparam int WIDTH0 = horner_width(0);

    logic [16*TAPS-1:0]     samples;
    logic [coef_width(0)-1:0] coef0;
    logic [coef_width(1)-1:0] coef1;
    logic [coef_width(2)-1:0] coef2;
    logic [coef_width(3)-1:0] coef3;
    logic [coef_width(0)-1:0] coef0_aligned;
    logic [coef_width(1)-1:0] coef1_aligned;
    logic [coef_width(2)-1:0] coef2_aligned;
    logic [coef_width(3)-1:0] coef3_aligned;
    logic [WIDTH2-1:0]      step2;
    logic [WIDTH1-1:0]      step1;
    logic [WIDTH0-1:0]      step0;

    for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
      assign samples[16*tap +: 16] = history_q0[32*tap + 16*part +: 16];
    end

    farrow_branch #(.BRANCH(0)) u_branch0 (.clk(clk), .history(samples), .coef(coef0));
    farrow_branch #(.BRANCH(1)) u_branch1 (.clk(clk), .history(samples), .coef(coef1));
    farrow_branch #(.BRANCH(2)) u_branch2 (.clk(clk), .history(samples), .coef(coef2));
    farrow_branch #(.BRANCH(3)) u_branch3 (.clk(clk), .history(samples), .coef(coef3));

    farrow_delay #(
      .WIDTH (coef_width(3)),
      .DEPTH (HORNER_START - branch_latency(3))
    ) u_coef3_delay (
      .clk (clk),
      .d   (coef3),
      .q   (coef3_aligned)
    );

    farrow_delay #(
      .WIDTH (coef_width(2)),
      .DEPTH (HORNER_START - branch_latency(2))
    ) u_coef2_delay (
      .clk (clk),
      .d   (coef2),
      .q   (coef2_aligned)
    );

    farrow_delay #(
      .WIDTH (coef_width(1)),
      .DEPTH (HORNER_START + HORNER_LATENCY - branch_latency(1))
    ) u_coef1_delay (
      .clk (clk),
      .d   (coef1),
      .q   (coef1_aligned)
    );

    farrow_delay #(
      .WIDTH (coef_width(0)),
      .DEPTH (HORNER_START + 2 * HORNER_LATENCY - branch_latency(0))
    ) u_coef0_delay (
      .clk (clk),
      .d   (coef0),
      .q   (coef0_aligned)
    );

    // a = ((a * mu) >>> 16) + c_k is taken as (a * mu + c_k * 2**16) >>> 16.
    farrow_multiplier #(
      .A_BITS  (coef_width(3)),
      .B_BITS  (16),
      .C_BITS  (coef_width(2)),
      .C_SHIFT (16),
      .P_BITS  (WIDTH2)
    ) u_step2 (
      .clk (clk),
      .a   (coef3_aligned),
      .b   (mu_step2),
      .c   (coef2_aligned),
      .p   (step2)
    );

    farrow_multiplier #(
      .A_BITS  (WIDTH2 - 16),
      .B_BITS  (16),
      .C_BITS  (coef_width(1)),
      .C_SHIFT (16),
      .P_BITS  (WIDTH1)
    ) u_step1 (
      .clk (clk),
      .a   (step2[WIDTH2-1:16]),
      .b   (mu_step1),
      .c   (coef1_aligned),
      .p   (step1)
    );

    // The output rounding (a + 2) >>> 2 joins the last step as 2**17.
    farrow_multiplier #(
      .A_BITS  (WIDTH1 - 16),
      .B_BITS  (16),
      .C_BITS  (coef_width(0)),
      .C_SHIFT (16),
      .P_BITS  (WIDTH0),
      .ROUND   (131072)
    ) u_step0 (
      .clk (clk),
      .a   (step1[WIDTH1-1:16]),
      .b   (mu_step0),
      .c   (coef0_aligned),
      .p   (step0)
    );

    assign result[part] = saturate16(64'(signed'(step0[WIDTH0-1:18])));
  end

  // LIVE OUTPUTS
  // A result whose channel stops running while it is in flight is dropped.
  logic [OUTPUT_LATENCY-2:0] live_pipe_q;
  logic                      live_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      live_pipe_q <= '0;
    end else begin
      live_pipe_q[0] <= live_q0 & chan_run[slot_q];
      for (int stage = 1; stage < OUTPUT_LATENCY - 1; stage++) begin
        live_pipe_q[stage] <= live_pipe_q[stage-1] & chan_run[slot_q - 2'(stage)];
      end
    end
  end

  assign live_last = live_pipe_q[OUTPUT_LATENCY-2] & chan_run[slot_q - 2'(OUTPUT_LATENCY - 1)];

  // OUTPUT REGISTERS
  // The reset value of y_chan continues the count that starts when the reset
  // ends, which the slot phase of the output stage relies on.
  always_ff @(posedge clk) begin
    if (rst) begin
      y_valid <= 1'b0;
      y_chan <= 2'(-OUTPUT_LATENCY);
    end else begin
      y_valid <= live_last;
      y_chan <= slot_q - 2'(OUTPUT_LATENCY - 1);
    end
  end

  always_ff @(posedge clk) begin
    y_data <= live_last ? {result[1], result[0]} : 32'd0;
  end

endmodule
