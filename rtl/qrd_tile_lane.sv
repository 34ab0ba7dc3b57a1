// =============================================================================
// qrd_tile_lane.sv : complex multiply-accumulate lane
// =============================================================================

module qrd_tile_lane
  import qrd_pkg::*;
(
  input  logic               clk,

  // Operands at issue
  input  logic               update,
  input  logic [ENTRY_W-1:0] x,
  input  logic [35:0]        y,
  input  logic [ENTRY_W-1:0] c,
  input  logic [4:0]         shift,

  // s of an update, a stage after issue
  input  logic [35:0]        scale,

  // Fourth stage: conj(x) y
  output logic [ACC_W-1:0]   product_real,
  output logic [ACC_W-1:0]   product_imag,

  // Third stage on an update: rnd(c 2^sigma - x s, sigma), saturated
  output logic [ENTRY_W-1:0] write_data,
  output logic               write_saturated
);

  localparam int SUM_W = 37;

  typedef logic [SUM_W-1:0] word_t;

  typedef struct packed {
    word_t carry;
    word_t sum;
  } pair_t;

  function automatic pair_t compress(input word_t a, input word_t b, input word_t d);
    pair_t result;
    result.sum   = a ^ b ^ d;
    result.carry = ((a & b) | (a & d) | (b & d)) << 1;
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------
  // An update scales x by 2^(16 - sigma) here, so that the product is
  // rounded at a fixed 2^-16 instead of behind a variable shift. The body
  // is below 2^sigma in magnitude and sigma is at most 16, so this is exact.
  // The amount is kept one-hot to keep the shift shallow.
  logic               update_1;
  logic signed [15:0] x_real_1;
  logic signed [15:0] x_imag_1;
  logic signed [17:0] y_real_1;
  logic signed [17:0] y_imag_1;
  logic signed [15:0] c_real_1;
  logic signed [15:0] c_imag_1;
  logic [16:0]        amount_1;

  always_ff @(posedge clk) begin
    update_1 <= update;
    x_real_1 <= x[15:0];
    x_imag_1 <= x[31:16];
    y_real_1 <= y[17:0];
    y_imag_1 <= y[35:18];
    c_real_1 <= c[15:0];
    c_imag_1 <= c[31:16];
    amount_1 <= (update && shift <= 5'd16) ? 17'd1 << (5'd16 - shift) : 17'd1;
  end

  // ---------------------------------------------------------------------------
  // Scaled x and the y of the beat
  // ---------------------------------------------------------------------------
  logic               update_2;
  logic signed [16:0] x_real_2;
  logic signed [16:0] x_imag_2;
  logic signed [17:0] y_real_2;
  logic signed [17:0] y_imag_2;
  logic signed [15:0] c_real_2;
  logic signed [15:0] c_imag_2;

  always_ff @(posedge clk) begin
    logic signed [16:0] x_real_wide;
    logic signed [16:0] x_imag_wide;
    x_real_wide = '0;
    x_imag_wide = '0;
    for (int a = 0; a <= 16; a++) begin
      x_real_wide |= amount_1[a] ? 17'(x_real_1) << a : '0;
      x_imag_wide |= amount_1[a] ? 17'(x_imag_1) << a : '0;
    end
    update_2 <= update_1;
    x_real_2 <= x_real_wide;
    x_imag_2 <= x_imag_wide;
    y_real_2 <= update_1 ? scale[17:0] : y_real_1;
    y_imag_2 <= update_1 ? scale[35:18] : y_imag_1;
    c_real_2 <= c_real_1;
    c_imag_2 <= c_imag_1;
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each product is split on y into three 6-bit digits, which are reduced
  // to a carry-save pair before the register. A product that enters the sum
  // negated has its digits inverted, and their +1 terms join the constant
  // of the sum.
  function automatic pair_t multiply(input logic signed [16:0] a, input logic signed [17:0] b,
                                     input logic negate);
    logic signed [23:0] high;
    logic signed [23:0] middle;
    logic signed [23:0] low;
    word_t              mask;
    high   = 24'(a * $signed(b[17:12]));
    middle = 24'(a * $signed({1'b0, b[11:6]}));
    low    = 24'(a * $signed({1'b0, b[5:0]}));
    mask   = negate ? '1 : '0;
    return compress((word_t'(SUM_W'(high)) << 12) ^ mask,
                    (word_t'(SUM_W'(middle)) << 6) ^ mask,
                    word_t'(SUM_W'(low)) ^ mask);
  endfunction

  logic               update_3;
  pair_t              real_real_3;
  pair_t              imag_imag_3;
  pair_t              real_imag_3;
  pair_t              imag_real_3;
  logic signed [15:0] c_real_3;
  logic signed [15:0] c_imag_3;

  // Update real c 2^16 - rr + ii, imaginary c 2^16 - ri - ir.
  // Inner real rr + ii, imaginary ri - ir.
  always_ff @(posedge clk) begin
    update_3    <= update_2;
    real_real_3 <= multiply(x_real_2, y_real_2, update_2);
    imag_imag_3 <= multiply(x_imag_2, y_imag_2, 1'b0);
    real_imag_3 <= multiply(x_real_2, y_imag_2, update_2);
    imag_real_3 <= multiply(x_imag_2, y_real_2, 1'b1);
    c_real_3    <= c_real_2;
    c_imag_3    <= c_imag_2;
  end

  // ---------------------------------------------------------------------------
  // Carry-save sum
  // ---------------------------------------------------------------------------
  // The constant holds 2^15 - 1 for the rounding of an update and a +1 for
  // each of the three inverted digits of a negated product. It stays below
  // 2^16, so it shares one operand with c 2^16.
  localparam logic [15:0] NEGATED = 16'd3;
  localparam logic [15:0] HALF    = 16'(32767);

  function automatic pair_t add_five(input pair_t first, input pair_t second, input word_t base);
    pair_t level_a;
    pair_t level_b;
    level_a = compress(first.sum, first.carry, second.sum);
    level_b = compress(level_a.sum, level_a.carry, second.carry);
    return compress(level_b.sum, level_b.carry, base);
  endfunction

  word_t base_real;
  word_t base_imag;
  pair_t pair_real;
  pair_t pair_imag;

  always_comb begin
    if (update_3) begin
      base_real = word_t'({{(SUM_W-32){c_real_3[15]}}, c_real_3, 16'(HALF + NEGATED)});
      base_imag = word_t'({{(SUM_W-32){c_imag_3[15]}}, c_imag_3, 16'(HALF + 2 * NEGATED)});
    end else begin
      base_real = '0;
      base_imag = word_t'(NEGATED);
    end
    pair_real = add_five(real_real_3, imag_imag_3, base_real);
    pair_imag = add_five(real_imag_3, imag_real_3, base_imag);
  end

  // ---------------------------------------------------------------------------
  // One adder, rounding and saturation
  // ---------------------------------------------------------------------------
  // The upper part is added twice, with a carry-in of 0 and of 1, while the
  // lower 16 bits give the carry and the rounding. The sum already holds
  // 2^15 - 1, so a negative value takes the quotient as it is, and a
  // positive one on a tie (lower bits all ones) takes one more.
  typedef struct packed {
    logic [SUM_W-1:0] total;
    logic [15:0]      entry;
    logic             saturated;
  } finish_t;

  function automatic logic [16:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd32767) begin
      return {1'b1, 16'h7fff};
    end else if (value < -21'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, value[15:0]};
  endfunction

  function automatic finish_t finish(input pair_t operands);
    logic [16:0]        low;
    logic               all_ones;
    logic [21:0]        upper_0;
    logic [21:0]        upper_1;
    logic signed [20:0] quotient_0;
    logic signed [20:0] quotient_1;
    logic               carry_in;
    logic               round_up;
    logic [16:0]        entry_0;
    logic [16:0]        entry_1;
    finish_t            result;
    low        = {1'b0, operands.sum[15:0]} + {1'b0, operands.carry[15:0]};
    all_ones   = &(operands.sum[15:0] ^ operands.carry[15:0]);
    upper_0    = {operands.sum[SUM_W-1:16], 1'b0} + {operands.carry[SUM_W-1:16], 1'b0};
    upper_1    = {operands.sum[SUM_W-1:16], 1'b1} + {operands.carry[SUM_W-1:16], 1'b1};
    quotient_0 = upper_0[21:1];
    quotient_1 = upper_1[21:1];
    carry_in   = low[16];
    round_up   = all_ones ? ~quotient_0[20] : carry_in;
    entry_0    = saturate(quotient_0);
    entry_1    = saturate(quotient_1);
    result.total     = {carry_in ? quotient_1 : quotient_0, low[15:0]};
    result.entry     = round_up ? entry_1[15:0] : entry_0[15:0];
    result.saturated = round_up ? entry_1[16] : entry_0[16];
    return result;
  endfunction

  finish_t finish_real;
  finish_t finish_imag;

  assign finish_real = finish(pair_real);
  assign finish_imag = finish(pair_imag);

  always_comb begin
    write_data      = {finish_imag.entry, finish_real.entry};
    write_saturated = finish_real.saturated | finish_imag.saturated;
  end

  logic signed [34:0] real_4;
  logic signed [34:0] imag_4;

  always_ff @(posedge clk) begin
    real_4 <= 35'(finish_real.total);
    imag_4 <= 35'(finish_imag.total);
  end

  assign product_real = ACC_W'(real_4);
  assign product_imag = ACC_W'(imag_4);

endmodule
