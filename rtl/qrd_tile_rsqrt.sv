// =============================================================================
// qrd_tile_rsqrt.sv : reciprocal square root, seed table and Newton step
// =============================================================================

module qrd_tile_rsqrt (
  input  logic        clk,

  input  logic [35:0] value,

  // Four stages later: 1/sqrt(value) = root * 2^-(16 + exponent). The copy
  // of root feeds only the square of RS(D), to share out the fan-out.
  output logic [15:0] root,
  output logic [15:0] root_copy,
  output logic [4:0]  exponent,
  output logic [17:0] mantissa
);

  // ---------------------------------------------------------------------------
  // Seed table
  // ---------------------------------------------------------------------------
  // Integer square root of a 140-bit value, bit by bit
  function automatic logic [69:0] integer_root(input logic [139:0] radicand);
    logic [139:0] rest;
    logic [139:0] result;
    logic [139:0] probe;
    rest   = radicand;
    result = '0;
    probe  = 140'd1 << 138;
    for (int i = 0; i < 70; i++) begin
      if (rest >= result + probe) begin
        rest   = rest - (result + probe);
        result = (result >> 1) + probe;
      end else begin
        result = result >> 1;
      end
      probe = probe >> 2;
    end
    return result[69:0];
  endfunction

  // Seed of segment [a, b) is 2 / (sqrt(a) + sqrt(b)) in Q0.16, rounded.
  // Roots are taken at 2^64 scale so that the rounding is exact.
  function automatic logic [15:0] seed_value(input int index);
    logic [139:0] step;
    logic [139:0] low;
    logic [139:0] root_step;
    logic [139:0] root_sum;
    logic [139:0] numerator;
    logic [139:0] quotient;
    step      = (index < 128) ? 140'd128 : 140'd64;
    low       = 140'd128 + 140'(index % 128);
    root_step = 140'(integer_root(step << 128));
    root_sum  = 140'(integer_root(low << 128)) + 140'(integer_root((low + 140'd1) << 128));
    numerator = root_step << 17;
    quotient  = (2 * numerator + root_sum) / (2 * root_sum);
    return quotient[15:0];
  endfunction

  // The table also holds the Newton step's terms that depend on the seed
  // alone: the rounded square q = rnd(y0^2, 15) and 2^33 - mh q, where mh is
  // the mantissa with its bits below the index cleared. The step then needs
  // only the short product of q and the cleared bits.
  typedef struct packed {
    logic [15:0] seed;
    logic [17:0] square;
    logic [24:0] excess;
  } entry_t;

  function automatic entry_t entry_value(input int index);
    entry_t      result;
    logic [31:0] square;
    logic [35:0] high;
    logic [36:0] excess;
    result.seed   = seed_value(index);
    square        = result.seed * result.seed;
    result.square = 18'((33'(square) + 33'd16384) >> 15);
    high          = (index < 128) ? 36'(128 + index) << 9 : 36'(index) << 10;
    excess        = (37'd1 << 33) - 37'(high) * 37'(result.square);
    result.excess = excess[24:0];
    return result;
  endfunction

  entry_t seed_table [256];

  for (genvar i = 0; i < 256; i++) begin : g_seed
    localparam entry_t ENTRY = entry_value(i);
    assign seed_table[i] = ENTRY;
  end

  // ---------------------------------------------------------------------------
  // Normalize to m * 4^j with m in [2^16, 2^18)
  // ---------------------------------------------------------------------------
  logic [4:0]  half_length;
  logic [17:0] normalized;
  logic [17:0] mantissa_1;
  logic [4:0]  exponent_1;

  always_comb begin
    half_length = '0;
    for (int b = 0; b < 36; b++) begin
      if (value[b]) begin
        half_length = 5'(b / 2);
      end
    end
    if (half_length >= 5'd8) begin
      normalized = 18'(value >> (2 * (half_length - 5'd8)));
    end else begin
      normalized = 18'(value << (2 * (5'd8 - half_length)));
    end
  end

  always_ff @(posedge clk) begin
    mantissa_1 <= normalized;
    exponent_1 <= half_length;
  end

  // ---------------------------------------------------------------------------
  // Seed
  // ---------------------------------------------------------------------------
  logic [7:0]  index;
  entry_t      entry_2;
  logic [9:0]  below_2;
  logic [17:0] mantissa_2;
  logic [4:0]  exponent_2;

  assign index = mantissa_1[17] ? {1'b1, mantissa_1[16:10]} : {1'b0, mantissa_1[15:9]};

  always_ff @(posedge clk) begin
    entry_2    <= seed_table[index];
    below_2    <= mantissa_1[17] ? mantissa_1[9:0] : {1'b0, mantissa_1[8:0]};
    mantissa_2 <= mantissa_1;
    exponent_2 <= exponent_1;
  end

  // ---------------------------------------------------------------------------
  // Newton step y1 = y0 + y0 (1 - f y0^2) / 2
  // ---------------------------------------------------------------------------
  // The error excess - below square is reduced to a carry-save pair: the
  // rows of below square enter inverted, and their +1 terms are the
  // constant 10. rnd(error, 10) is then floor((error + 512 - n) / 1024), where
  // n is 1 for a negative error. The upper part of the pair is added with 0,
  // 1 and 2 at once, and the low ten bits pick one, so that no adder
  // follows another.
  typedef logic [36:0] error_word_t;

  typedef struct packed {
    error_word_t carry;
    error_word_t sum;
  } error_pair_t;

  function automatic error_pair_t compress(input error_word_t a, input error_word_t b,
                                           input error_word_t d);
    error_pair_t result;
    result.sum   = a ^ b ^ d;
    result.carry = ((a & b) | (a & d) | (b & d)) << 1;
    return result;
  endfunction

  function automatic error_pair_t error_terms(input logic [24:0] excess, input logic [17:0] square,
                                              input logic [9:0] below);
    error_word_t operands [12];
    error_pair_t level_a [4];
    error_pair_t level_b [2];
    error_pair_t level_c [2];
    error_pair_t level_d;
    operands[0] = 37'(excess);
    operands[1] = 37'd10;
    for (int i = 0; i < 10; i++) begin
      operands[2 + i] = ~(37'(below[i] ? square : 18'd0) << i);
    end
    for (int g = 0; g < 4; g++) begin
      level_a[g] = compress(operands[3 * g], operands[3 * g + 1], operands[3 * g + 2]);
    end
    level_b[0] = compress(level_a[0].sum, level_a[0].carry, level_a[1].sum);
    level_b[1] = compress(level_a[1].carry, level_a[2].sum, level_a[2].carry);
    level_c[0] = compress(level_b[0].sum, level_b[0].carry, level_b[1].sum);
    level_c[1] = compress(level_b[1].carry, level_a[3].sum, level_a[3].carry);
    level_d    = compress(level_c[0].sum, level_c[0].carry, level_c[1].sum);
    return compress(level_d.sum, level_d.carry, level_c[1].carry);
  endfunction

  error_pair_t        error_pair;
  logic [10:0]        error_low;
  logic [26:0]        quotient_0;
  logic [26:0]        quotient_1;
  logic [16:0]        quotient_2;
  logic               error_negative;
  logic               round_up;
  logic [1:0]         quotient_pick;
  logic signed [16:0] error_3;
  logic [15:0]        seed_3;
  logic [17:0]        mantissa_3;
  logic [4:0]         exponent_3;

  assign error_pair     = error_terms(entry_2.excess, entry_2.square, below_2);
  assign error_low      = {1'b0, error_pair.sum[9:0]} + {1'b0, error_pair.carry[9:0]};
  assign quotient_0     = error_pair.sum[36:10] + error_pair.carry[36:10];
  assign quotient_1     = error_pair.sum[36:10] + error_pair.carry[36:10] + 27'd1;
  assign quotient_2     = error_pair.sum[26:10] + error_pair.carry[26:10] + 17'd2;
  assign error_negative = error_low[10] ? quotient_1[26] : quotient_0[26];
  assign round_up       = error_low[9] & (~error_negative | (error_low[8:0] != '0));
  assign quotient_pick  = 2'(error_low[10]) + 2'(round_up);

  always_ff @(posedge clk) begin
    case (quotient_pick)
      2'd0:    error_3 <= quotient_0[16:0];
      2'd1:    error_3 <= quotient_1[16:0];
      default: error_3 <= quotient_2;
    endcase
    seed_3     <= entry_2.seed;
    mantissa_3 <= mantissa_2;
    exponent_3 <= exponent_2;
  end

  // y1 = y0 + rnd(y0 error17, 24) as one sum. The seed is positive, so the
  // correction has the sign of error17 and its rounding constant is known
  // ahead of the sum.
  logic signed [42:0] refined_sum;
  logic signed [17:0] refined;

  assign refined_sum = $signed({3'b000, seed_3, 24'd0})
                     + $signed({1'b0, seed_3}) * error_3
                     + 43'sd8388607 + $signed(43'(!error_3[16]));
  assign refined     = 18'(refined_sum >>> 24);

  always_ff @(posedge clk) begin
    if (refined < 18'sd32768) begin
      root      <= 16'h8000;
      root_copy <= 16'h8000;
    end else if (refined > 18'sd65535) begin
      root      <= 16'hffff;
      root_copy <= 16'hffff;
    end else begin
      root      <= refined[15:0];
      root_copy <= refined[15:0];
    end
    exponent <= exponent_3;
    mantissa <= mantissa_3;
  end

endmodule
