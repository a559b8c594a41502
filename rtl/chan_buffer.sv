// Per-channel sample buffer on two 256x64 banks with a four-row prefetch.
module chan_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         run,
  input  logic [9:0]   start_level,
  input  logic         wr_valid,
  input  logic [127:0] wr_data,
  output logic         overflow,
  output logic [10:0]  level,
  output logic         started,
  output logic [2:0]   rd_avail,
  output logic [127:0] rd_data,
  input  logic         rd_pop
);

  logic         clear;
  logic         pop;
  logic         accept;
  logic         read_go;
  logic [1:0]   push_slot;
  logic         started_next;
  logic [2:0]   queue_count_next;

  logic [8:0]   wr_ptr_q;            // rows accepted, with wrap bit
  logic [8:0]   rd_ptr_q;            // rows read from the banks, with wrap bit
  logic [8:0]   count_q;             // rows held, 256 when full
  logic [2:0]   reserve_q;           // prefetch rows in flight or queued
  logic [2:0]   queue_count_q;
  logic         read_pending_q;
  logic         read_return_q;
  logic         land_valid_q;
  logic         started_q;
  logic         overflow_q;
  logic [2:0]   rd_avail_q;

  logic         mem_ce_q;
  logic         wr_en_q;
  logic [7:0]   mem_addr_q;
  logic [127:0] wr_data_q;
  logic [127:0] mem_rdata;
  logic [127:0] land_q;
  logic [3:0][127:0] queue_q;
  logic [3:0][127:0] queue_shift;

  // ARBITRATION
  assign clear = rst | ~run;
  assign pop = rd_pop & (rd_avail_q != 3'd0);
  assign accept = run & wr_valid & ~count_q[8];
  assign read_go = run & ~accept & (wr_ptr_q != rd_ptr_q) & ~reserve_q[2];

  // MACRO PINS
  // Writes and prefetch reads share one address register, which keeps every
  // macro input straight from a flop.
  always_ff @(posedge clk) begin
    if (clear) begin
      mem_ce_q <= 1'b0;
      wr_en_q <= 1'b0;
    end else begin
      mem_ce_q <= accept | read_go;
      wr_en_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    mem_addr_q <= accept ? wr_ptr_q[7:0] : rd_ptr_q[7:0];
    wr_data_q <= wr_data;
  end

  sram_256x64_sp u_bank0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce_q),
    .we      (wr_en_q),
    .addr    (mem_addr_q),
    .wdata   (wr_data_q[63:0]),
    .rdata   (mem_rdata[63:0])
  );

  sram_256x64_sp u_bank1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (mem_ce_q),
    .we      (wr_en_q),
    .addr    (mem_addr_q),
    .wdata   (wr_data_q[127:64]),
    .rdata   (mem_rdata[127:64])
  );

  // POINTERS AND FILL
  always_ff @(posedge clk) begin
    if (clear) begin
      wr_ptr_q <= 9'd0;
      rd_ptr_q <= 9'd0;
      count_q <= 9'd0;
      overflow_q <= 1'b0;
    end else begin
      overflow_q <= wr_valid & count_q[8];
      if (accept) begin
        wr_ptr_q <= wr_ptr_q + 9'd1;
      end
      if (read_go) begin
        rd_ptr_q <= rd_ptr_q + 9'd1;
      end
      if (accept && !pop) begin
        count_q <= count_q + 9'd1;
      end else if (pop && !accept) begin
        count_q <= count_q - 9'd1;
      end
    end
  end

  // READ RETURN
  // Bank data is valid two cycles after the read decision and lands in
  // land_q with no logic in front of it.
  always_ff @(posedge clk) begin
    if (clear) begin
      read_pending_q <= 1'b0;
      read_return_q <= 1'b0;
      land_valid_q <= 1'b0;
    end else begin
      read_pending_q <= read_go;
      read_return_q <= read_pending_q;
      land_valid_q <= read_return_q;
    end
  end

  always_ff @(posedge clk) begin
    land_q <= mem_rdata;
  end

  // PREFETCH QUEUE
  assign push_slot = 2'(queue_count_q - {2'b00, pop});
  assign queue_shift = {queue_q[3], queue_q[3:1]};
  assign queue_count_next = queue_count_q + {2'b00, land_valid_q} - {2'b00, pop};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (land_valid_q && push_slot == 2'(slot)) begin
        queue_q[slot] <= land_q;
      end else if (pop) begin
        queue_q[slot] <= queue_shift[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      reserve_q <= 3'd0;
      queue_count_q <= 3'd0;
    end else begin
      reserve_q <= reserve_q + {2'b00, read_go} - {2'b00, pop};
      queue_count_q <= queue_count_next;
    end
  end

  // START LEVEL
  // Bits 1:0 of the start level are ignored, so the row count is compared.
  assign started_next = started_q | (count_q >= {1'b0, start_level[9:2]});

  always_ff @(posedge clk) begin
    if (clear) begin
      started_q <= 1'b0;
      rd_avail_q <= 3'd0;
    end else begin
      started_q <= started_next;
      rd_avail_q <= started_next ? queue_count_next : 3'd0;
    end
  end

  // OUTPUTS
  assign overflow = overflow_q;
  assign level = {count_q, 2'b00};
  assign started = started_q;
  assign rd_avail = rd_avail_q;
  assign rd_data = queue_q[0];

endmodule
