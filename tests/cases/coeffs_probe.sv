// Every package coefficient on an output, through the package functions.
module coeffs_probe (
  output logic [12*18-1:0]                     hb,
  output logic [4*duc_coeffs_pkg::TAPS*18-1:0] farrow,
  output logic [31:0]                          marker,
  output logic [31:0]                          ident
);
  import duc_coeffs_pkg::*;

  localparam logic signed [17:0] CENTRE = hb_coef(0);

  genvar k;
  genvar t;
  generate
    for (k = 0; k < 12; k++) begin : g_hb
      if (k == 0) begin : g_centre
        assign hb[17:0] = CENTRE;
      end else begin : g_side
        assign hb[18*k +: 18] = hb_coef(k);
      end
    end
    for (k = 0; k < 4; k++) begin : g_branch
      for (t = 0; t < TAPS; t++) begin : g_tap
        localparam logic signed [17:0] COEF = farrow_coef(k, t);
        assign farrow[18*(k*TAPS+t) +: 18] = COEF;
      end
    end
  endgenerate

  assign marker = MARKER;
  assign ident = ID_VALUE;
endmodule
