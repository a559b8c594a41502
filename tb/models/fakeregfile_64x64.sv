// Simulation model of the fakeregfile_64x64 macro with the pins of its LEF.
module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];

  // Read data are valid for one cycle after a read and unknown otherwise,
  // so that a testbench sees any use of data that were never read.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) rdata_out <= memory[raddr_in];
    else rdata_out <= 'x;
  end

  // A read of the word written at the same edge returns the old word.
  always @(posedge wclk) begin
    if (wen_in === 1'b1) memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    else if (wen_in !== 1'b0) memory[waddr_in] <= 'x;
  end

endmodule
