// Pipelined carry-save reduction of unsigned rows to a sum and a carry row.
module farrow_csa_tree
  import farrow_pkg::*;
#(
  parameter int ROWS = 3,
  parameter int WIDTH = 16,
  parameter int FIRST_LEVELS = 2
) (
  input  logic                  clk,
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  localparam int COUNT = (ROWS < 2) ? 2 : ROWS;
  localparam int LEVELS = csa_levels(COUNT);

  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int OUT_ROWS = csa_rows_at(COUNT, level);

    logic [OUT_ROWS*WIDTH-1:0] level_rows;

    if (level == 0) begin : gen_input
      logic [OUT_ROWS*WIDTH-1:0] padded;

      if (ROWS < 2) begin : gen_pad
        assign padded = {{WIDTH{1'b0}}, rows};
      end else begin : gen_copy
        assign padded = rows;
      end

      // A tree with nothing to reduce still registers its two rows.
      if (LEVELS == 0) begin : gen_register
        always_ff @(posedge clk) begin
          level_rows <= padded;
        end
      end else begin : gen_pass
        assign level_rows = padded;
      end
    end else begin : gen_reduce
      localparam int IN_ROWS = csa_rows_at(COUNT, level - 1);
      localparam int GROUPS = IN_ROWS / 3;

      logic [IN_ROWS*WIDTH-1:0]  in_rows;
      logic [OUT_ROWS*WIDTH-1:0] next_rows;

      assign in_rows = gen_level[level-1].level_rows;

      // FULL ADDERS
      for (genvar group = 0; group < GROUPS; group++) begin : gen_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x = in_rows[(3*group)*WIDTH +: WIDTH];
        assign y = in_rows[(3*group+1)*WIDTH +: WIDTH];
        assign z = in_rows[(3*group+2)*WIDTH +: WIDTH];
        assign majority = (x & y) | (x & z) | (y & z);
        assign next_rows[(2*group)*WIDTH +: WIDTH] = x ^ y ^ z;
        assign next_rows[(2*group+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
      end

      // LEFTOVER ROWS
      for (genvar rest = 0; rest < IN_ROWS - 3*GROUPS; rest++) begin : gen_rest
        assign next_rows[(2*GROUPS+rest)*WIDTH +: WIDTH] = in_rows[(3*GROUPS+rest)*WIDTH +: WIDTH];
      end

      if (csa_registered(COUNT, FIRST_LEVELS, level)) begin : gen_register
        always_ff @(posedge clk) begin
          level_rows <= next_rows;
        end
      end else begin : gen_pass
        assign level_rows = next_rows;
      end
    end
  end

  assign sum = gen_level[LEVELS].level_rows[WIDTH-1:0];
  assign carry = gen_level[LEVELS].level_rows[2*WIDTH-1:WIDTH];

endmodule
