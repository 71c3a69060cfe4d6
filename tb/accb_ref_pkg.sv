// ============================================================================
// accb_ref_pkg.sv : bit-exact reference arithmetic of the buffer
// ============================================================================

package accb_ref_pkg;

  import accb_pkg::*;

  typedef logic [55:0]         word_t;
  typedef logic signed [127:0] wide_t;
  typedef logic [12:0][55:0]   classes_t;

  // ==========================================================================
  // Accumulation
  // ==========================================================================

  function automatic word_t add_sum(word_t word, logic [31:0] sum);
    return word + {{24{sum[31]}}, sum};
  endfunction

  // Folds classes 0 to base-1 upwards, then forms the combined value W of
  // the live classes base to base+3, the three newest remainders and the
  // sticky bit of the older ones.
  function automatic wide_t combine(classes_t classes, int base);
    word_t      words [0:15];
    logic [7:0] remainders [0:15];
    logic       sticky;
    wide_t      total;
    wide_t      term;

    for (int c = 0; c < 16; c++) begin
      words[c]      = (c < CLASSES) ? classes[c] : '0;
      remainders[c] = '0;
    end

    sticky = 1'b0;
    for (int k = 0; k < base; k++) begin
      if (k < 3) begin
        sticky = 1'b0;
      end else if (remainders[k - 3] != 0) begin
        sticky = 1'b1;
      end
      remainders[k] = words[k][7:0];
      words[k + 1]  = words[k + 1] + {{8{words[k][55]}}, words[k][55:8]};
    end

    total = '0;
    for (int i = 0; i < 4; i++) begin
      term  = {{72{words[base + i][55]}}, words[base + i]};
      total = total + (term <<< (24 + 8 * i));
    end
    for (int j = 1; j <= 3; j++) begin
      if (base - j >= 0) begin
        term  = {120'd0, remainders[base - j]};
        total = total + (term <<< (24 - 8 * j));
      end
    end
    total = total <<< 1;
    if (base >= 4 && sticky) begin
      total = total + 1;
    end
    return total;
  endfunction

  // ==========================================================================
  // FP64 conversion
  // ==========================================================================

  function automatic int scale_of(logic [10:0] row_exponent, logic [10:0] column_exponent, int base);
    int er;
    int ec;
    er = (row_exponent == 0) ? 1 : int'(row_exponent);
    ec = (column_exponent == 0) ? 1 : int'(column_exponent);
    return er + ec - 2151 + 8 * (base - 3);
  endfunction

  // Round to nearest even of value x 2^-shift; a negative shift is exact
  function automatic logic [127:0] round_shift(logic [127:0] value, int shift);
    logic [127:0] quotient;
    logic [127:0] rest;
    logic [127:0] half;
    if (shift <= 0) begin
      return value << (-shift);
    end
    if (shift > 120) begin
      return '0;
    end
    quotient = value >> shift;
    rest     = value & ((128'd1 << shift) - 128'd1);
    half     = 128'd1 << (shift - 1);
    if (rest > half || (rest == half && quotient[0])) begin
      quotient = quotient + 128'd1;
    end
    return quotient;
  endfunction

  function automatic logic [63:0] to_fp64(wide_t value, int scale);
    logic         sign;
    logic [127:0] magnitude;
    logic [127:0] rounded;
    int           top;
    int           exponent;

    sign      = value[127];
    magnitude = sign ? 128'(-value) : 128'(value);
    if (magnitude == '0) begin
      return 64'd0;
    end

    top = 0;
    for (int i = 0; i < 128; i++) begin
      if (magnitude[i]) begin
        top = i;
      end
    end
    exponent = top + scale;

    // Overflow
    if (exponent >= 1024) begin
      return {sign, 11'h7FF, 52'd0};
    end

    // Normal range
    if (exponent >= -1022) begin
      rounded = round_shift(magnitude, top - 52);
      if (rounded[53]) begin
        rounded  = rounded >> 1;
        exponent = exponent + 1;
      end
      if (exponent >= 1024) begin
        return {sign, 11'h7FF, 52'd0};
      end
      return {sign, 11'(exponent + 1023), rounded[51:0]};
    end

    // Gradual underflow: a carry into bit 52 gives the smallest normal
    rounded = round_shift(magnitude, -(scale + 1074));
    return {sign, rounded[62:0]};
  endfunction

  // ==========================================================================
  // Result order
  // ==========================================================================

  function automatic int row_of(int number);
    return number / 32;
  endfunction

  function automatic int column_of(int number);
    int lane;
    int bank;
    int group;
    lane  = number % DRAIN_LANES;
    bank  = (number / DRAIN_LANES) % 4;
    group = (number / (4 * DRAIN_LANES)) % GROUPS_PER_ROW;
    return 8 * bank + DRAIN_LANES * group + lane;
  endfunction

endpackage
