// Packet parser that routes sample payload to the channels and passes register commands on.
module frame_parser (
  input  logic         clk,
  input  logic         rst,
  input  logic         link_valid,
  input  logic [127:0] link_data,
  input  logic         link_first,
  input  logic         aligned,
  output logic [3:0]   buf_wr_valid,
  output logic [127:0] buf_wr_data,
  output logic         cmd_valid,
  output logic         cmd_write,
  output logic [15:0]  cmd_addr,
  output logic [31:0]  cmd_wdata,
  output logic [7:0]   cmd_tag,
  output logic         header_err
);

  localparam logic [3:0] TYPE_SAMPLES = 4'd1;
  localparam logic [3:0] TYPE_WRITE   = 4'd2;
  localparam logic [3:0] TYPE_READ    = 4'd3;

  logic [5:0]   payload_left_q;           // payload words still to come
  logic [1:0]   channel_q;
  logic         skip_q;                   // rest of the frame treated as idle
  logic [5:0]   frame_left_q;             // link words left in the frame

  logic [3:0]   buf_wr_valid_q;
  logic [127:0] buf_wr_data_q;
  logic         cmd_valid_q;
  logic         cmd_write_q;
  logic [15:0]  cmd_addr_q;
  logic [31:0]  cmd_wdata_q;
  logic [7:0]   cmd_tag_q;
  logic         header_err_q;

  logic [3:0]   header_type;
  logic [1:0]   header_channel;
  logic [5:0]   header_length;
  logic         in_payload;
  logic         is_payload;
  logic         is_header;
  logic         length_bad;
  logic         samples_ok;
  logic         samples_bad;
  logic         reserved_type;

  // HEADER DECODE

  assign header_type = link_data[31:28];
  assign header_channel = link_data[25:24];
  assign header_length = link_data[5:0];

  assign in_payload = (payload_left_q != 6'd0);
  assign is_payload = link_valid && !link_first && in_payload;
  assign is_header = link_valid && (link_first || (!in_payload && !skip_q));

  // The L payload words must fit in the words left in the frame after the
  // header. Link word 1 leaves 62.
  always_comb begin
    if (link_first) begin
      length_bad = (header_length == 6'd0) || (header_length == 6'd63);
    end else begin
      length_bad = (header_length == 6'd0) || (header_length >= frame_left_q);
    end
  end

  assign samples_ok = is_header && (header_type == TYPE_SAMPLES) && !length_bad;
  assign samples_bad = is_header && (header_type == TYPE_SAMPLES) && length_bad;
  assign reserved_type = is_header && (header_type > TYPE_READ);

  // PACKET STATE

  always_ff @(posedge clk) begin
    if (rst || !aligned) begin
      payload_left_q <= '0;
      skip_q <= 1'b0;
      frame_left_q <= '0;
    end else if (link_valid) begin
      if (link_first) begin
        frame_left_q <= 6'd62;
      end else begin
        frame_left_q <= frame_left_q - 6'd1;
      end

      if (samples_ok) begin
        payload_left_q <= header_length;
      end else if (is_payload) begin
        payload_left_q <= payload_left_q - 6'd1;
      end else if (link_first) begin
        payload_left_q <= '0;
      end

      if (samples_bad) begin
        skip_q <= 1'b1;
      end else if (link_first) begin
        skip_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (samples_ok) begin
      channel_q <= header_channel;
    end
  end

  // OUTPUTS

  always_ff @(posedge clk) begin
    if (rst) begin
      buf_wr_valid_q <= '0;
      cmd_valid_q <= 1'b0;
      header_err_q <= 1'b0;
    end else begin
      for (int c = 0; c < 4; c++) begin
        buf_wr_valid_q[c] <= is_payload && (channel_q == c[1:0]);
      end
      cmd_valid_q <= is_header && ((header_type == TYPE_WRITE) || (header_type == TYPE_READ));
      header_err_q <= samples_bad || reserved_type;
    end
  end

  always_ff @(posedge clk) begin
    buf_wr_data_q <= link_data;
  end

  always_ff @(posedge clk) begin
    if (is_header) begin
      cmd_write_q <= (header_type == TYPE_WRITE);
      cmd_addr_q <= link_data[47:32];
      cmd_wdata_q <= link_data[95:64];
      cmd_tag_q <= link_data[7:0];
    end
  end

  assign buf_wr_valid = buf_wr_valid_q;
  assign buf_wr_data = buf_wr_data_q;
  assign cmd_valid = cmd_valid_q;
  assign cmd_write = cmd_write_q;
  assign cmd_addr = cmd_addr_q;
  assign cmd_wdata = cmd_wdata_q;
  assign cmd_tag = cmd_tag_q;
  assign header_err = header_err_q;

endmodule
