// Register chain that lines up datapath words between pipeline branches.
module farrow_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  if (DEPTH == 0) begin : gen_wire
    assign q = d;
  end else begin : gen_chain
    logic [DEPTH-1:0][WIDTH-1:0] stage_q;

    always_ff @(posedge clk) begin
      stage_q[0] <= d;
      for (int stage = 1; stage < DEPTH; stage++) begin
        stage_q[stage] <= stage_q[stage-1];
      end
    end

    assign q = stage_q[DEPTH-1];
  end

endmodule
