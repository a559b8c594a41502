// Registered fan-out of the core reset, one flop per unit.
module rst_tree #(
  parameter int LEAVES = 10
) (
  input  logic              clk,
  input  logic              rst_in,
  output logic [LEAVES-1:0] rst_out
);

  // Keep every leaf in synthesis, which would otherwise merge flops that
  // share an input and bring back the full fan-out.
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : gen_leaf
    logic leaf_q;

    (* keep *)
    always_ff @(posedge clk) begin
      leaf_q <= rst_in;
    end

    assign rst_out[leaf] = leaf_q;
  end

endmodule
