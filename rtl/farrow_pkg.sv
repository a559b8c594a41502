// Widths, recoding and pipeline depths of the resampler and output datapaths.
package farrow_pkg;

  import duc_coeffs_pkg::*;

  // PIPELINE SHAPE
  // A carry-save level is two XOR levels. The final adder of a tree has a
  // stage of its own, which synthesis maps for delay.
  localparam int LEVELS_PER_STAGE = 4;
  localparam int BRANCH_FIRST_LEVELS = 5;
  localparam int MULTIPLIER_FIRST_LEVELS = 5;
  localparam int ADDER_LATENCY = 1;

  localparam int COEF_SHIFT = 14;            // c_k = branch sum >>> 14
  localparam int MU_MAX = 65535;

  // INTEGER FUNCTIONS
  function automatic int ceil_log2(input int value);
    int bits;
    bits = 0;
    while ((1 << bits) < value) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic int signed_bits(input longint low, input longint high);
    int bits;
    bits = 2;
    while ((low < -(64'sd1 <<< (bits - 1))) || (high > (64'sd1 <<< (bits - 1)) - 1)) begin
      bits++;
    end
    return bits;
  endfunction

  function automatic longint floor_shift(input longint value, input int shift);
    return value >>> shift;
  endfunction

  // NON-ADJACENT FORM
  // Digit of the coefficient at the given bit, -1, 0 or +1. An 18-bit value
  // needs digits 0 to 18.
  function automatic int naf_digit(input longint value, input int position);
    longint rest;
    int digit;
    rest = value;
    digit = 0;
    for (int bit_index = 0; bit_index <= position; bit_index++) begin
      if (rest[0]) begin
        digit = rest[1] ? -1 : 1;
      end else begin
        digit = 0;
      end
      rest = (rest - longint'(digit)) >>> 1;
    end
    return digit;
  endfunction

  localparam int NAF_DIGITS = 19;

  // BRANCH SIZES
  function automatic longint branch_low(input int branch);
    longint total;
    longint coef;
    total = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      coef = longint'(farrow_coef(branch, tap));
      total += (coef > 0) ? coef * -32768 : coef * 32767;
    end
    return total;
  endfunction

  function automatic longint branch_high(input int branch);
    longint total;
    longint coef;
    total = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      coef = longint'(farrow_coef(branch, tap));
      total += (coef > 0) ? coef * 32767 : coef * -32768;
    end
    return total;
  endfunction

  // Width of the branch sum, kept two bits above the c_k shift.
  function automatic int branch_width(input int branch);
    int bits;
    bits = signed_bits(branch_low(branch), branch_high(branch));
    return (bits < COEF_SHIFT + 2) ? COEF_SHIFT + 2 : bits;
  endfunction

  function automatic int coef_width(input int branch);
    return branch_width(branch) - COEF_SHIFT;
  endfunction

  // One row per nonzero digit, then the row of constants.
  function automatic int branch_terms(input int branch);
    int count;
    count = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int position = 0; position < NAF_DIGITS; position++) begin
        if (naf_digit(longint'(farrow_coef(branch, tap)), position) != 0) begin
          count++;
        end
      end
    end
    return count;
  endfunction

  // Rows are ordered by bit position, so that the rows that share a full
  // adder overlap and few half adders are left.
  function automatic int branch_row(input int branch, input int tap, input int position);
    int count;
    count = 0;
    for (int p = 0; p < NAF_DIGITS; p++) begin
      for (int t = 0; t < TAPS; t++) begin
        if ((p < position) || ((p == position) && (t < tap))) begin
          if (naf_digit(longint'(farrow_coef(branch, t)), p) != 0) begin
            count++;
          end
        end
      end
    end
    return count;
  endfunction

  // A sample x enters a row as {~x[15], x[14:0]} (x + 32768) or, for a
  // negative digit, as {x[15], ~x[14:0]} (32767 - x), so the rows are
  // unsigned and the offsets gather in the constant row.
  function automatic longint branch_constant(input int branch);
    longint total;
    int digit;
    total = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      for (int position = 0; position < NAF_DIGITS; position++) begin
        digit = naf_digit(longint'(farrow_coef(branch, tap)), position);
        if (digit > 0) begin
          total -= 64'sd32768 <<< position;
        end else if (digit < 0) begin
          total -= 64'sd32767 <<< position;
        end
      end
    end
    return total;
  endfunction

  // CARRY-SAVE TREE
  function automatic int csa_rows_at(input int rows, input int level);
    int count;
    count = (rows < 2) ? 2 : rows;
    for (int step = 0; step < level; step++) begin
      count = count - count / 3;
    end
    return count;
  endfunction

  function automatic int csa_levels(input int rows);
    int count;
    int levels;
    count = (rows < 2) ? 2 : rows;
    levels = 0;
    while (count > 2) begin
      count = count - count / 3;
      levels++;
    end
    return levels;
  endfunction

  function automatic bit csa_registered(input int rows, input int first_levels, input int level);
    int levels;
    levels = csa_levels(rows);
    if (level == levels) begin
      return 1'b1;
    end
    if (level < first_levels) begin
      return 1'b0;
    end
    return ((level - first_levels) % LEVELS_PER_STAGE) == 0;
  endfunction

  function automatic int csa_latency(input int rows, input int first_levels);
    int levels;
    levels = csa_levels(rows);
    if (levels <= first_levels) begin
      return 1;
    end
    return 1 + (levels - first_levels + LEVELS_PER_STAGE - 1) / LEVELS_PER_STAGE;
  endfunction

  // MULTIPLIER
  // Radix-4 Booth digits of an unsigned multiplier, with a zero digit on top
  // so that the last digit is never negative.
  function automatic int booth_digits(input int b_bits);
    return b_bits / 2 + 1;
  endfunction

  function automatic int multiplier_rows(input int b_bits);
    return booth_digits(b_bits) + 2;
  endfunction

  function automatic int multiplier_latency(input int b_bits);
    return csa_latency(multiplier_rows(b_bits), MULTIPLIER_FIRST_LEVELS) + ADDER_LATENCY;
  endfunction

  function automatic int branch_latency(input int branch);
    return csa_latency(branch_terms(branch) + 1, BRANCH_FIRST_LEVELS) + ADDER_LATENCY;
  endfunction

  // HORNER RANGES
  // Bounds of a * mu + c_k * 2**16 (+ 2**17 in the last step) for any
  // history, taking each branch at its own extreme.
  function automatic longint horner_bound(input int branch, input bit high);
    longint low_value;
    longint high_value;
    longint next_low;
    longint next_high;
    low_value = floor_shift(branch_low(3), COEF_SHIFT);
    high_value = floor_shift(branch_high(3), COEF_SHIFT);
    for (int k = 2; k >= branch; k--) begin
      next_low = ((low_value < 0) ? low_value * MU_MAX : 0) + floor_shift(branch_low(k), COEF_SHIFT) * 65536;
      next_high = ((high_value > 0) ? high_value * MU_MAX : 0) + floor_shift(branch_high(k), COEF_SHIFT) * 65536;
      if (k == 0) begin
        next_low += 131072;
        next_high += 131072;
      end
      if (k == branch) begin
        return high ? next_high : next_low;
      end
      low_value = floor_shift(next_low, 16);
      high_value = floor_shift(next_high, 16);
    end
    return 0;
  endfunction

  function automatic int horner_width(input int branch);
    int bits;
    bits = signed_bits(horner_bound(branch, 1'b0), horner_bound(branch, 1'b1));
    return (bits < 20) ? 20 : bits;
  endfunction

  // Width of a entering the step that adds c_k.
  function automatic int horner_input_width(input int branch);
    return (branch == 2) ? coef_width(3) : horner_width(branch + 1) - 16;
  endfunction

  // SATURATION
  function automatic logic [15:0] saturate16(input logic signed [63:0] value);
    if (value > 64'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -64'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

endpackage
