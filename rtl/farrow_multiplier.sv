// Pipelined signed by unsigned multiplier with an addend, radix-4 Booth.
module farrow_multiplier
  import farrow_pkg::*;
#(
  parameter int A_BITS = 16,               // signed multiplicand
  parameter int B_BITS = 16,               // unsigned multiplier
  parameter int C_BITS = 2,                // signed addend
  parameter int C_SHIFT = 0,
  parameter int P_BITS = 32,
  parameter int ROUND = 0
) (
  input  logic              clk,
  input  logic [A_BITS-1:0] a,
  input  logic [B_BITS-1:0] b,
  input  logic [C_BITS-1:0] c,
  output logic [P_BITS-1:0] p              // a * b + c * 2**C_SHIFT + ROUND, modulo 2**P_BITS
);

  localparam int DIGITS = booth_digits(B_BITS);
  localparam int ROWS = DIGITS + 2;
  localparam int SPAN = P_BITS + 2 * DIGITS + A_BITS + C_SHIFT + C_BITS;   // wide enough for any shift

  // Every row is offset to be unsigned, and the offsets gather here.
  function automatic logic [P_BITS-1:0] offset_row();
    longint total;
    total = longint'(ROUND);
    for (int digit = 0; digit < DIGITS; digit++) begin
      total -= 64'sd1 <<< (A_BITS + 2 * digit);
    end
    total -= 64'sd1 <<< (C_BITS - 1 + C_SHIFT);
    return total[P_BITS-1:0];
  endfunction

  logic [2*DIGITS:0]      b_ext;           // b_ext[i+1] = b[i], b_ext[0] = 0
  logic [DIGITS-1:0]      negative;
  logic [ROWS*P_BITS-1:0] rows;
  logic [P_BITS-1:0]      tree_sum;
  logic [P_BITS-1:0]      tree_carry;

  assign b_ext = {{(2*DIGITS-B_BITS){1'b0}}, b, 1'b0};

  // BOOTH ROWS
  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0]      triple;
    logic            one;
    logic            two;
    logic [A_BITS:0] multiple;
    logic [A_BITS:0] selected;
    logic [SPAN-1:0] placed;

    assign triple = b_ext[2*digit +: 3];
    assign one = triple[1] ^ triple[0];
    assign two = (triple[2] & ~triple[1] & ~triple[0]) | (~triple[2] & triple[1] & triple[0]);
    assign negative[digit] = triple[2];

    assign multiple = ({(A_BITS+1){one}} & {a[A_BITS-1], a}) | ({(A_BITS+1){two}} & {a, 1'b0});

    assign selected = multiple ^ {(A_BITS+1){negative[digit]}};

    // The +1 of the previous digit's negation sits in this row's two free
    // bits below its own multiple.
    if (digit == 0) begin : gen_first
      assign placed = SPAN'({~selected[A_BITS], selected[A_BITS-1:0]});
    end else begin : gen_next
      assign placed = (SPAN'({~selected[A_BITS], selected[A_BITS-1:0]}) << (2 * digit))
                    | (SPAN'(negative[digit-1]) << (2 * digit - 2));
    end

    assign rows[digit*P_BITS +: P_BITS] = placed[P_BITS-1:0];
  end

  // ADDEND AND OFFSET ROWS
  logic [SPAN-1:0] addend_placed;

  assign addend_placed = SPAN'({~c[C_BITS-1], c[C_BITS-2:0]}) << C_SHIFT;
  assign rows[DIGITS*P_BITS +: P_BITS] = addend_placed[P_BITS-1:0];
  assign rows[(DIGITS+1)*P_BITS +: P_BITS] = offset_row();

  // REDUCTION
  farrow_csa_tree #(
    .ROWS         (ROWS),
    .WIDTH        (P_BITS),
    .FIRST_LEVELS (MULTIPLIER_FIRST_LEVELS)
  ) u_tree (
    .clk   (clk),
    .rows  (rows),
    .sum   (tree_sum),
    .carry (tree_carry)
  );

  always_ff @(posedge clk) begin
    p <= tree_sum + tree_carry;
  end

endmodule
