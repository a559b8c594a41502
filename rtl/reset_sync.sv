// Reset synchronizer that asserts at once and releases on the clock.
module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic [STAGES-1:0] stage_q;

  // Asynchronous set keeps the domain in reset while its clock is stopped.
  // These flops stay out of the scan chains.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_q <= '1;
    end else begin
      stage_q <= {stage_q[STAGES-2:0], 1'b0};
    end
  end

  assign rst = stage_q[STAGES-1];

endmodule
