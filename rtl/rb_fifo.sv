// Response FIFO of the register read-back port, two beats per response.
module rb_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [7:0]  push_tag,
  input  logic [15:0] push_addr,
  input  logic [31:0] push_data,
  output logic        full,
  output logic [31:0] rb_data,
  output logic        rb_valid,
  input  logic        rb_ready
);

  localparam int DEPTH = 8;

  logic [55:0] entry_q [DEPTH];           // tag, address, value
  logic [2:0]  write_index_q;
  logic [2:0]  read_index_q;
  logic [3:0]  count_q;
  logic        data_beat_q;               // the head entry's next beat is its value
  logic        rb_valid_q;
  logic [31:0] rb_data_q;

  logic        push_ok;
  logic        slot_free;
  logic        load;
  logic        retire;
  logic [55:0] head_entry;
  logic [31:0] next_beat;

  assign full = (count_q == 4'd8);
  assign push_ok = push && !full;

  // An entry leaves when its value beat enters the output register. Eight
  // responses then fit while the host holds rb_ready low.
  assign slot_free = !rb_valid_q || rb_ready;
  assign load = slot_free && (count_q != 4'd0);
  assign retire = load && data_beat_q;

  assign head_entry = entry_q[read_index_q];

  assign next_beat = data_beat_q ? head_entry[31:0] : {head_entry[55:48], 8'h00, head_entry[47:32]};

  // STORAGE

  always_ff @(posedge clk) begin
    if (push_ok) begin
      entry_q[write_index_q] <= {push_tag, push_addr, push_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index_q <= '0;
      read_index_q <= '0;
      count_q <= '0;
      data_beat_q <= 1'b0;
    end else begin
      if (push_ok) begin
        write_index_q <= write_index_q + 3'd1;
      end
      if (retire) begin
        read_index_q <= read_index_q + 3'd1;
      end
      if (load) begin
        data_beat_q <= !data_beat_q;
      end
      count_q <= count_q + {3'd0, push_ok} - {3'd0, retire};
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_valid_q <= 1'b0;
    end else if (slot_free) begin
      rb_valid_q <= (count_q != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rb_data_q <= 32'd0;
    end else if (load) begin
      rb_data_q <= next_beat;
    end
  end

  assign rb_data = rb_data_q;
  assign rb_valid = rb_valid_q;

endmodule
