// Channel gain, saturation and frame-aligned slot order for the converter bus.
module out_stage
  import farrow_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic [63:0]  chan_gain,
  input  logic         y_valid,
  input  logic [1:0]   y_chan,
  input  logic [31:0]  y_data,
  input  logic         dac_frame,
  output logic [15:0]  dac_i,
  output logic [15:0]  dac_q,
  output logic [1:0]   dac_channel,
  output logic         dac_valid,
  output logic         frame_phase_err
);

  localparam int GAIN_LATENCY = multiplier_latency(16);
  localparam int LINE_OFFSET = GAIN_LATENCY + 2;   // y_chan to line entry 0

  // FRAME STROBE CAPTURE
  // A strobe sampled while the reset is still on is not a transfer, so the
  // capture register clears with the unit.
  logic dac_frame_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      dac_frame_q <= 1'b0;
    end else begin
      dac_frame_q <= dac_frame;
    end
  end

  // INPUT REGISTERS
  logic [31:0] sample_q;
  logic [15:0] gain_q;
  logic        valid_in_q;

  always_ff @(posedge clk) begin
    sample_q <= y_data;
    gain_q <= chan_gain[16*y_chan +: 16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_in_q <= 1'b0;
    end else begin
      valid_in_q <= y_valid;
    end
  end

  // GAIN, PART 1 IS I AND PART 0 IS Q
  logic [1:0][15:0] scaled;

  for (genvar part = 0; part < 2; part++) begin : gen_part
    logic [32:0] product;

    farrow_multiplier #(
      .A_BITS (16),
      .B_BITS (16),
      .P_BITS (33),
      .ROUND  (4096)
    ) u_gain (
      .clk (clk),
      .a   (sample_q[16*part +: 16]),
      .b   (gain_q),
      .c   (2'd0),
      .p   (product)
    );

    assign scaled[part] = saturate16(64'(signed'(product[32:13])));
  end

  // VALID TAGS ALONGSIDE THE MULTIPLIERS
  logic [GAIN_LATENCY-1:0] tag_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid_q <= '0;
    end else begin
      tag_valid_q <= {tag_valid_q[GAIN_LATENCY-2:0], valid_in_q};
    end
  end

  // SLOT LINE
  // Entry 0 takes the saturated sample, entries 1 to 3 delay it by one to
  // three cycles for the slot phase.
  logic [3:0]       line_valid_q;
  logic [3:0][31:0] line_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      line_valid_q <= 4'd0;
    end else begin
      line_valid_q <= {line_valid_q[2:0], tag_valid_q[GAIN_LATENCY-1]};
    end
  end

  always_ff @(posedge clk) begin
    line_data_q <= {line_data_q[2:0], scaled[1], scaled[0]};
  end

  // SLOT CHANNEL
  // y_chan counts freely through 0 to 3, also across the end of a reset, so
  // the channel in entry 0 is known without carrying a tag. Tags would still
  // hold their reset value when the first strobe arrives.
  logic [1:0] line_chan;

  assign line_chan = y_chan - 2'(LINE_OFFSET);

  // SLOT PHASE
  // A strobe in cycle t is seen here in t + 1. Channel 0 must reach the
  // port registers at the end of t + 3, two cycles later, so the delay is
  // the entry 0 channel plus two.
  logic       phase_set_q;
  logic [1:0] delay_q;
  logic [1:0] wanted_delay;

  assign wanted_delay = line_chan + 2'd2;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_set_q <= 1'b0;
      delay_q <= 2'd0;
      frame_phase_err <= 1'b0;
    end else begin
      frame_phase_err <= dac_frame_q & phase_set_q & (wanted_delay != delay_q);
      if (dac_frame_q) begin
        phase_set_q <= 1'b1;
        delay_q <= wanted_delay;
      end
    end
  end

  // PORT REGISTERS
  logic        slot_live;
  logic [31:0] slot_data;

  assign slot_live = phase_set_q & line_valid_q[delay_q];
  assign slot_data = line_data_q[delay_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      dac_valid <= 1'b0;
      dac_channel <= 2'd0;
    end else begin
      dac_valid <= slot_live;
      dac_channel <= phase_set_q ? line_chan - delay_q : 2'd0;
    end
  end

  // The data take the reset at the same edge as dac_valid, so a slot that
  // the reset empties carries no sample.
  always_ff @(posedge clk) begin
    dac_i <= (slot_live && !rst) ? slot_data[31:16] : 16'd0;
    dac_q <= (slot_live && !rst) ? slot_data[15:0] : 16'd0;
  end

endmodule
