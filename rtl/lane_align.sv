// Lane deskew on alignment markers and lockstep assembly of link words.
module lane_align (
  input  logic         clk,
  input  logic         rst,
  input  logic [3:0]   head_valid,
  input  logic [127:0] head_data,
  input  logic [3:0]   head_marker,
  input  logic [19:0]  level,
  input  logic [3:0]   lane_up,
  output logic [3:0]   pop,
  output logic         link_valid,
  output logic [127:0] link_data,
  output logic         link_first,
  output logic         aligned,
  output logic         align_lost,
  output logic [2:0]   dropped_words
);

  // VERIFY and ALIGNED share bit 1, the lockstep states
  localparam logic [1:0] FLUSH   = 2'd0;
  localparam logic [1:0] HUNT    = 2'd1;
  localparam logic [1:0] VERIFY  = 2'd2;
  localparam logic [1:0] ALIGNED = 2'd3;

  localparam logic [4:0] OVERFLOW_LEVEL = 5'd14;

  logic [1:0]   state_q;
  logic [1:0]   state_next;
  logic [5:0]   position_q;               // frame position of the next link word
  logic         position_zero_q;
  logic         drop_q;
  logic [3:0]   fresh_q;                  // lane was down during this flush
  logic         aligned_q;
  logic         align_lost_q;
  logic         link_valid_q;
  logic         link_first_q;
  logic [127:0] link_data_q;
  logic [2:0]   dropped_q;

  logic [3:0]   lane_overflow;
  logic         ready_all;
  logic         marker_all;
  logic         hunt_take;
  logic         step;
  logic         missing;
  logic         count_drops;

  // LANE CONDITIONS

  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign lane_overflow[k] = level[5*k +: 5] >= OVERFLOW_LEVEL;
  end

  // Drop conditions are registered to keep them off the pop path. A lane
  // that is not up shows no head word and is never popped.
  always_ff @(posedge clk) begin
    if (rst) begin
      drop_q <= 1'b1;
    end else begin
      drop_q <= (lane_up != 4'hF) || (lane_overflow != 4'h0);
    end
  end

  assign ready_all = (head_valid == 4'hF);
  assign marker_all = (head_marker == 4'hF);
  assign hunt_take = ready_all && marker_all;
  assign step = ready_all && (!position_zero_q || marker_all);
  assign missing = ready_all && position_zero_q && !marker_all;

  // Fresh lanes
  // A lane that goes down empties its own buffer, so every word that it holds
  // after coming back arrived after the loss. The flush leaves such a lane
  // alone, and its first word, which can be the hunt marker, reaches the hunt.
  // A fresh lane that is up and reaches the overflow level, because the flush
  // still waits on a lane that is down, loses its mark: from then on the
  // flush pops it like any other lane, so it drains and the flush can end.
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_q <= 4'h0;
    end else if (state_next != FLUSH) begin
      fresh_q <= 4'h0;
    end else begin
      fresh_q <= (fresh_q | ~lane_up) & ~(lane_overflow & lane_up);
    end
  end

  // POP

  always_comb begin
    case (state_q)
      FLUSH: begin
        pop = head_valid & ~fresh_q;
      end
      HUNT: begin
        if (hunt_take) begin
          pop = 4'hF;
        end else begin
          pop = head_valid & ~head_marker;
        end
      end
      default: begin
        if (step) begin
          pop = 4'hF;
        end else begin
          pop = 4'h0;
        end
      end
    endcase
  end

  // STATE

  always_comb begin
    state_next = state_q;
    case (state_q)
      FLUSH: begin
        if (!drop_q && (head_valid & ~fresh_q) == 4'h0) begin
          state_next = HUNT;
        end
      end
      HUNT: begin
        if (drop_q) begin
          state_next = FLUSH;
        end else if (hunt_take) begin
          state_next = VERIFY;
        end
      end
      VERIFY: begin
        if (drop_q) begin
          state_next = FLUSH;
        end else if (step && position_zero_q) begin
          state_next = ALIGNED;
        end else if (missing) begin
          state_next = HUNT;
        end
      end
      default: begin
        if (drop_q || missing) begin
          state_next = FLUSH;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= FLUSH;
      aligned_q <= 1'b0;
      align_lost_q <= 1'b0;
    end else begin
      state_q <= state_next;
      aligned_q <= (state_next == ALIGNED);
      align_lost_q <= (state_q == ALIGNED) && (state_next != ALIGNED);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      position_q <= '0;
      position_zero_q <= 1'b1;
    end else if (state_q == HUNT) begin
      position_q <= 6'd1;
      position_zero_q <= 1'b0;
    end else if (state_q[1] && step) begin
      position_q <= position_q + 6'd1;
      position_zero_q <= (position_q == 6'd63);
    end
  end

  // Dropped words
  // Words discarded in hunt and popped in flush are counted. Hunt markers are
  // counted too when a drop condition ends the hunt in the same cycle.
  assign count_drops = (state_q == FLUSH) || ((state_q == HUNT) && !(hunt_take && !drop_q));

  always_ff @(posedge clk) begin
    if (rst || !count_drops) begin
      dropped_q <= '0;
    end else begin
      dropped_q <= {2'b00, pop[0]} + {2'b00, pop[1]} + {2'b00, pop[2]} + {2'b00, pop[3]};
    end
  end

  // LINK WORD

  always_ff @(posedge clk) begin
    if (rst) begin
      link_valid_q <= 1'b0;
    end else begin
      link_valid_q <= (state_q == ALIGNED) && step && !position_zero_q;
    end
  end

  always_ff @(posedge clk) begin
    link_first_q <= (position_q == 6'd1);
  end

  // The word register has no load enable to keep the pop decision off its
  // 128 flops. It is read only with link_valid.
  always_ff @(posedge clk) begin
    link_data_q <= head_data;
  end

  assign link_valid = link_valid_q;
  assign link_data = link_data_q;
  assign link_first = link_first_q;
  assign aligned = aligned_q;
  assign align_lost = align_lost_q;
  assign dropped_words = dropped_q;

endmodule
