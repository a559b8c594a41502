// One Farrow branch over the history of one component, with fixed coefficients.
module farrow_branch
  import duc_coeffs_pkg::*;
  import farrow_pkg::*;
#(
  parameter int BRANCH = 0
) (
  input  logic                          clk,
  input  logic [16*TAPS-1:0]            history,  // tap t at 16t+15:16t, tap 0 newest
  output logic [coef_width(BRANCH)-1:0] coef      // c_k, signed
);

  localparam int WIDTH = branch_width(BRANCH);
  localparam int TERMS = branch_terms(BRANCH);
  localparam int ROWS = TERMS + 1;
  localparam logic [63:0] OFFSET = 64'(branch_constant(BRANCH));

  logic [ROWS*WIDTH-1:0] rows;
  logic [WIDTH-1:0]      tree_sum;
  logic [WIDTH-1:0]      tree_carry;
  logic [WIDTH-1:0]      total_q;

  // SHIFTED SAMPLE ROWS
  for (genvar tap = 0; tap < TAPS; tap++) begin : gen_tap
    logic [15:0] sample;

    assign sample = history[16*tap +: 16];

    for (genvar position = 0; position < NAF_DIGITS; position++) begin : gen_digit
      localparam int DIGIT = naf_digit(longint'(farrow_coef(BRANCH, tap)), position);

      if (DIGIT != 0) begin : gen_term
        localparam int ROW = branch_row(BRANCH, tap, position);

        logic [15:0]             term;
        logic [WIDTH+NAF_DIGITS+15:0] placed;

        if (DIGIT > 0) begin : gen_add
          assign term = {~sample[15], sample[14:0]};
        end else begin : gen_subtract
          assign term = {sample[15], ~sample[14:0]};
        end

        assign placed = {{(WIDTH+NAF_DIGITS){1'b0}}, term} << position;
        assign rows[ROW*WIDTH +: WIDTH] = placed[WIDTH-1:0];
      end
    end
  end

  assign rows[TERMS*WIDTH +: WIDTH] = OFFSET[WIDTH-1:0];

  // SUM
  farrow_csa_tree #(
    .ROWS         (ROWS),
    .WIDTH        (WIDTH),
    .FIRST_LEVELS (BRANCH_FIRST_LEVELS)
  ) u_tree (
    .clk   (clk),
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    total_q <= tree_sum + tree_carry;
  end

  assign coef = total_q[WIDTH-1:COEF_SHIFT];

endmodule
