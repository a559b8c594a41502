// Half-band tap sum of one component, built as a carry-save tree of CSD terms.
module hb_mac (
  input  logic         clk,
  input  logic [383:0] window,   // w[j] in 16j+15:16j
  output logic [15:0]  result    // comb from the last stage
);

  localparam int TAPS = 12;
  localparam int POSITIONS = 19;
  localparam int SPLIT = 5;      // tree levels ahead of the middle register

  // CSD digit (-1, 0 or +1) of a value at one bit position
  function automatic int csd_digit(input int value, input int position);
    int rest;
    int digit;
    rest = value;
    digit = 0;
    for (int b = 0; b <= position; b++) begin
      digit = 0;
      if ((rest & 1) != 0) digit = ((rest & 3) == 1) ? 1 : -1;
      rest = (rest - digit) >>> 1;
    end
    return digit;
  endfunction

  function automatic int coef(input int k);
    return int'(duc_coeffs_pkg::hb_coef(k));
  endfunction

  // Terms are numbered by position, then by tap, so that neighbours in the tree overlap.
  function automatic int term_count();
    int count;
    count = 0;
    for (int b = 0; b < POSITIONS; b++)
      for (int k = 0; k < TAPS; k++)
        if (csd_digit(coef(k), b) != 0) count++;
    return count;
  endfunction

  function automatic int term_tap(input int index);
    int count;
    int tap;
    count = 0;
    tap = 0;
    for (int b = 0; b < POSITIONS; b++)
      for (int k = 0; k < TAPS; k++)
        if (csd_digit(coef(k), b) != 0) begin
          if (count == index) tap = k;
          count++;
        end
    return tap;
  endfunction

  function automatic int term_position(input int index);
    int count;
    int position;
    count = 0;
    position = 0;
    for (int b = 0; b < POSITIONS; b++)
      for (int k = 0; k < TAPS; k++)
        if (csd_digit(coef(k), b) != 0) begin
          if (count == index) position = b;
          count++;
        end
    return position;
  endfunction

  // Largest |acc + 65536| sets the width, with one sign bit.
  function automatic int sum_width();
    longint bound;
    int magnitude;
    int width;
    bound = 65536;
    for (int k = 0; k < TAPS; k++) begin
      magnitude = (coef(k) < 0) ? -coef(k) : coef(k);
      bound += 65536 * longint'(magnitude);
    end
    width = 1;
    while ((longint'(1) << (width - 1)) <= bound) width++;
    return width;
  endfunction

  // Each pre-sum p enters as u = p + 2^16, and a negative digit as the complement of u.
  // This constant takes back both offsets and adds the rounding half.
  function automatic longint offset_constant();
    longint total;
    int digit;
    total = 65536;
    for (int b = 0; b < POSITIONS; b++)
      for (int k = 0; k < TAPS; k++) begin
        digit = csd_digit(coef(k), b);
        if (digit > 0) total -= longint'(1) << (b + 16);
        if (digit < 0) total += (longint'(1) << (b + 16)) - (longint'(131071) << b);
      end
    return total;
  endfunction

  function automatic int level_size(input int level);
    int size;
    size = term_count() + 1;
    for (int l = 0; l < level; l++) size -= size / 3;
    return size;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (level_size(level) > 2) level++;
    return level;
  endfunction

  localparam int TERMS = term_count();
  localparam int WIDTH = sum_width();
  localparam int LEVELS = level_count();
  localparam int MIDDLE = level_size(SPLIT);
  localparam logic [WIDTH-1:0] OFFSET = WIDTH'(offset_constant());

  // PRE-ADD
  logic [17*TAPS-1:0] presum_q;   // tap k in 17k+16:17k

  for (genvar k = 0; k < TAPS; k++) begin : g_presum
    logic [15:0] near_offset;
    logic [15:0] far_offset;

    assign near_offset = window[16*(11-k) +: 16] ^ 16'h8000;
    assign far_offset = window[16*(12+k) +: 16] ^ 16'h8000;

    always_ff @(posedge clk) begin
      presum_q[17*k +: 17] <= near_offset + far_offset;
    end
  end

  // TERMS
  logic [WIDTH-1:0] early [SPLIT+1][TERMS+1];

  for (genvar t = 0; t < TERMS; t++) begin : g_term
    localparam int TAP = term_tap(t);
    localparam int POSITION = term_position(t);
    localparam bit NEGATIVE = csd_digit(coef(TAP), POSITION) < 0;

    logic [16:0] value;

    assign value = NEGATIVE ? ~presum_q[17*TAP +: 17] : presum_q[17*TAP +: 17];
    assign early[0][t] = WIDTH'(value) << POSITION;
  end

  assign early[0][TERMS] = OFFSET;

  // CARRY-SAVE TREE
  for (genvar l = 0; l < SPLIT; l++) begin : g_early
    localparam int SIZE = level_size(l);
    localparam int GROUPS = SIZE / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = early[l][3*g];
      assign b = early[l][3*g+1];
      assign c = early[l][3*g+2];
      assign early[l+1][2*g] = a ^ b ^ c;
      assign early[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar i = 3 * GROUPS; i < SIZE; i++) begin : g_pass
      assign early[l+1][i-GROUPS] = early[l][i];
    end
  end

  logic [WIDTH*MIDDLE-1:0] middle_q;
  logic [WIDTH-1:0] late [LEVELS-SPLIT+1][MIDDLE];

  always_ff @(posedge clk) begin
    for (int i = 0; i < MIDDLE; i++) middle_q[WIDTH*i +: WIDTH] <= early[SPLIT][i];
  end

  for (genvar i = 0; i < MIDDLE; i++) begin : g_middle
    assign late[0][i] = middle_q[WIDTH*i +: WIDTH];
  end

  for (genvar l = 0; l < LEVELS - SPLIT; l++) begin : g_late
    localparam int SIZE = level_size(SPLIT + l);
    localparam int GROUPS = SIZE / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_csa
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = late[l][3*g];
      assign b = late[l][3*g+1];
      assign c = late[l][3*g+2];
      assign late[l+1][2*g] = a ^ b ^ c;
      assign late[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar i = 3 * GROUPS; i < SIZE; i++) begin : g_pass
      assign late[l+1][i-GROUPS] = late[l][i];
    end
  end

  // CARRY SPLIT
  // Only bits 17 and up are kept, so the low half is reduced to its carry a stage early.
  logic [WIDTH-1:0] sum_vector;
  logic [WIDTH-1:0] carry_vector;
  logic [17:0] low_total;
  logic [WIDTH-18:0] sum_high_q;
  logic [WIDTH-18:0] carry_high_q;
  logic low_carry_q;

  assign sum_vector = late[LEVELS-SPLIT][0];
  assign carry_vector = late[LEVELS-SPLIT][1];
  assign low_total = sum_vector[16:0] + carry_vector[16:0];

  always_ff @(posedge clk) begin
    sum_high_q <= sum_vector[WIDTH-1:17];
    carry_high_q <= carry_vector[WIDTH-1:17];
    low_carry_q <= low_total[17];
  end

  // ROUND AND SATURATE
  logic [WIDTH-18:0] rounded_q;   // (acc + 65536) >>> 17
  logic overflow;

  always_ff @(posedge clk) begin
    rounded_q <= sum_high_q + carry_high_q + (WIDTH-17)'(low_carry_q);
  end

  assign overflow = (rounded_q[WIDTH-18:15] != {(WIDTH-32){rounded_q[15]}});
  assign result = overflow ? {rounded_q[WIDTH-18], {15{~rounded_q[WIDTH-18]}}} : rounded_q[15:0];

endmodule
