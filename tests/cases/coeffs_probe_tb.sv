// Prints the probe outputs for comparison with the generator.
module coeffs_probe_tb;
  import duc_coeffs_pkg::*;

  logic [12*18-1:0]        hb;
  logic [4*TAPS*18-1:0]    farrow;
  logic [31:0]             marker;
  logic [31:0]             ident;

  coeffs_probe probe (.hb(hb), .farrow(farrow), .marker(marker), .ident(ident));

  initial begin
    #1;
    $display("TAPS %0d", TAPS);
    $display("MARKER %h", marker);
    $display("ID %h", ident);
    for (int k = 0; k < 12; k++) begin
      $display("HB %0d %0d", k, $signed(hb[18*k +: 18]));
    end
    for (int k = 0; k < 4; k++) begin
      for (int t = 0; t < TAPS; t++) begin
        $display("F %0d %0d %0d", k, t, $signed(farrow[18*(k*TAPS+t) +: 18]));
      end
    end
    $finish;
  end
endmodule
