// =============================================================================
// qrd_tile_scaler.sv : scale factor s and head entry update
// =============================================================================

module qrd_tile_scaler
  import qrd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               request_valid,
  input  logic [1:0]         request_column,
  input  logic               request_bank,
  input  logic [3:0]         request_row,
  input  logic [REFL_W-1:0]  head,
  input  logic [ENTRY_W-1:0] upper,

  // p of the requesting column, read a cycle after the request
  output logic [1:0]         sum_column,
  input  logic [ACC_W-1:0]   sum_real,
  input  logic [ACC_W-1:0]   sum_imag,

  // sigma two cycles ahead of s, so that the first update beat can issue
  output logic               early,
  output logic [1:0]         early_column,
  output logic [4:0]         shift,

  // s = tau p + gq c0, 18-bit parts at 2^-sigma, and the value about to be
  // registered
  output logic [35:0]        next,
  output logic               done,
  output logic [1:0]         done_column,
  output logic [35:0]        scale,

  // c0' = h s - q c0
  output logic               upper_write,
  output logic               upper_bank,
  output logic [1:0]         upper_column,
  output logic [3:0]         upper_row,
  output logic [ENTRY_W-1:0] upper_data,
  output logic               upper_saturated
);

  localparam int W = 46;

  typedef logic [W-1:0] word_t;

  typedef struct packed {
    word_t carry;
    word_t sum;
  } pair_t;

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------
  function automatic pair_t compress(input word_t a, input word_t b, input word_t d);
    pair_t result;
    result.sum   = a ^ b ^ d;
    result.carry = ((a & b) | (a & d) | (b & d)) << 1;
    return result;
  endfunction

  function automatic word_t widen(input logic signed [31:0] value);
    return word_t'(W'(value));
  endfunction

  // Product split on b into three 6-bit digits, reduced to a carry-save pair
  function automatic pair_t multiply(input logic signed [23:0] a, input logic [17:0] b,
                                     input logic b_signed);
    logic signed [31:0] high;
    logic signed [31:0] middle;
    logic signed [31:0] low;
    high   = 32'(a * $signed({b_signed & b[17], b[17:12]}));
    middle = 32'(a * $signed({1'b0, b[11:6]}));
    low    = 32'(a * $signed({1'b0, b[5:0]}));
    return compress(widen(high) << 12, widen(middle) << 6, widen(low));
  endfunction

  // (a +/- b) 2^scale + constant from two pairs, as one word
  function automatic word_t combine(input pair_t a, input pair_t b, input logic negate,
                                    input int scale, input word_t constant);
    word_t mask;
    pair_t level_a;
    pair_t level_b;
    pair_t level_c;
    mask    = negate ? ~word_t'(0) : '0;
    level_a = compress(a.sum << scale, a.carry << scale, (b.sum << scale) ^ mask);
    level_b = compress(level_a.sum, level_a.carry, (b.carry << scale) ^ mask);
    level_c = compress(level_b.sum, level_b.carry, constant + (negate ? word_t'(2) : '0));
    return level_c.sum + level_c.carry;
  endfunction

  // Quotient of a pair at 2^-point with ties away from zero, where the pair
  // already holds 2^(point-1) - 1. The upper part is added with a carry-in
  // of 0 and of 1 at once, and the lower part picks one.
  typedef struct packed {
    logic signed [W-1:0] lower;
    logic signed [W-1:0] upper;
  } candidates_t;

  function automatic word_t extend(input word_t value, input int width);
    word_t mask;
    mask = (word_t'(1) << width) - word_t'(1);
    return value[width-1] ? (value | ~mask) : (value & mask);
  endfunction

  function automatic candidates_t quotients(input pair_t operands, input int point);
    word_t       upper_sum;
    word_t       upper_carry;
    candidates_t result;
    upper_sum    = operands.sum >> point;
    upper_carry  = operands.carry >> point;
    result.lower = extend(upper_sum + upper_carry, W - point);
    result.upper = extend(upper_sum + upper_carry + word_t'(1), W - point);
    return result;
  endfunction

  function automatic logic round_up(input pair_t operands, input int point,
                                    input logic signed [W-1:0] lower);
    word_t mask;
    word_t low_sum;
    logic  all_ones;
    logic  carry;
    mask     = (word_t'(1) << point) - word_t'(1);
    low_sum  = (operands.sum & mask) + (operands.carry & mask);
    all_ones = ((operands.sum ^ operands.carry) & mask) == mask;
    carry    = low_sum[point];
    return all_ones ? ~lower[W-1] : carry;
  endfunction

  // Flag in bit 20, value below
  function automatic logic [20:0] saturate(input logic signed [W-1:0] value, input int width);
    logic signed [W-1:0] top;
    top = (W'(1) <<< (width - 1)) - W'(1);
    if (value > top) begin
      return {1'b1, 20'(top)};
    end else if (value < -top - W'(1)) begin
      return {1'b1, 20'(-top - W'(1))};
    end
    return {1'b0, 20'(value)};
  endfunction

  // ---------------------------------------------------------------------------
  // Stage 1: request
  // ---------------------------------------------------------------------------
  logic                valid_1;
  logic [1:0]          column_1;
  logic                bank_1;
  logic [3:0]          row_1;
  logic [17:0]         tau_1;
  logic [1:0]          tau_exponent_1;
  logic [4:0]          sigma_1;
  logic signed [17:0]  gain_real_1;
  logic signed [17:0]  gain_imag_1;
  logic [16:0]         h_1;
  logic signed [17:0]  phase_real_1;
  logic signed [17:0]  phase_imag_1;
  logic signed [15:0]  c0_real_1;
  logic signed [15:0]  c0_imag_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    column_1       <= request_column;
    bank_1         <= request_bank;
    row_1          <= request_row;
    tau_1          <= head[17:0];
    tau_exponent_1 <= head[19:18];
    sigma_1        <= head[24:20];
    gain_real_1    <= head[49:32];
    gain_imag_1    <= head[67:50];
    h_1            <= head[84:68];
    phase_real_1   <= head[102:85];
    phase_imag_1   <= head[120:103];
    c0_real_1      <= upper[15:0];
    c0_imag_1      <= upper[31:16];
  end

  assign sum_column = column_1;

  // ---------------------------------------------------------------------------
  // Stage 2: short p and the digits of the c0 products
  // ---------------------------------------------------------------------------
  // p' = sat(rnd(p, sigma - 3), 20) is taken as sat(rnd(8 p, sigma), 20), one
  // right shift that keeps the bits shifted out for the round and sticky
  // bits. The quotient and the quotient plus one are formed side by side.
  function automatic logic signed [19:0] shorten(input logic signed [39:0] value,
                                                 input logic [4:0] amount);
    logic signed [73:0] shifted;
    logic signed [42:0] quotient;
    logic signed [42:0] next;
    logic               round;
    logic               sticky;
    logic               up;
    logic [20:0]        low;
    logic [20:0]        high;
    shifted  = $signed({43'(value) <<< 3, 31'd0}) >>> amount;
    quotient = shifted[73:31];
    next     = quotient + 43'sd1;
    round    = shifted[30];
    sticky   = |shifted[29:0];
    up       = round & (~quotient[42] | sticky);
    low      = saturate(W'(quotient), 20);
    high     = saturate(W'(next), 20);
    return up ? 20'(high) : 20'(low);
  endfunction

  logic                valid_2;
  logic [1:0]          column_2;
  logic                bank_2;
  logic [3:0]          row_2;
  logic [17:0]         tau_2;
  logic [4:0]          sigma_2;
  logic [16:0]         h_2;
  logic [1:0]          tau_exponent_2;
  logic signed [19:0]  p_real_2;
  logic signed [19:0]  p_imag_2;
  pair_t               gain_rr_2;
  pair_t               gain_ii_2;
  pair_t               gain_ri_2;
  pair_t               gain_ir_2;
  pair_t               phase_rr_2;
  pair_t               phase_ii_2;
  pair_t               phase_ri_2;
  pair_t               phase_ir_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    column_2   <= column_1;
    bank_2     <= bank_1;
    row_2      <= row_1;
    tau_2      <= tau_1;
    sigma_2    <= sigma_1;
    h_2        <= h_1;
    tau_exponent_2 <= tau_exponent_1;
    p_real_2   <= shorten(sum_real, sigma_1);
    p_imag_2   <= shorten(sum_imag, sigma_1);
    gain_rr_2  <= multiply(24'(c0_real_1), gain_real_1, 1'b1);
    gain_ii_2  <= multiply(24'(c0_imag_1), gain_imag_1, 1'b1);
    gain_ri_2  <= multiply(24'(c0_imag_1), gain_real_1, 1'b1);
    gain_ir_2  <= multiply(24'(c0_real_1), gain_imag_1, 1'b1);
    phase_rr_2 <= multiply(24'(c0_real_1), phase_real_1, 1'b1);
    phase_ii_2 <= multiply(24'(c0_imag_1), phase_imag_1, 1'b1);
    phase_ri_2 <= multiply(24'(c0_imag_1), phase_real_1, 1'b1);
    phase_ir_2 <= multiply(24'(c0_real_1), phase_imag_1, 1'b1);
  end

  // ---------------------------------------------------------------------------
  // Stage 3: digits of tau p', and the complex c0 products
  // ---------------------------------------------------------------------------
  // s is formed at 2^(3 - tau_exp) times the scale of the reference sum, so
  // that it is always rounded at bit 22. p' takes that factor here, and the
  // gq c0 term takes 2^6 and the rounding constant 2^21 - 1.
  localparam word_t S_HALF = (word_t'(1) << 21) - word_t'(1);

  logic                valid_3;
  logic [1:0]          column_3;
  logic                bank_3;
  logic [3:0]          row_3;
  logic [4:0]          sigma_3;
  logic [16:0]         h_3;
  pair_t               tau_p_real_3;
  pair_t               tau_p_imag_3;
  word_t               gain_c0_real_3;
  word_t               gain_c0_imag_3;
  word_t               phase_c0_real_3;
  word_t               phase_c0_imag_3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    column_3        <= column_2;
    bank_3          <= bank_2;
    row_3           <= row_2;
    sigma_3         <= sigma_2;
    h_3             <= h_2;
    tau_p_real_3    <= multiply(24'(p_real_2) <<< (2'd3 - tau_exponent_2), tau_2, 1'b0);
    tau_p_imag_3    <= multiply(24'(p_imag_2) <<< (2'd3 - tau_exponent_2), tau_2, 1'b0);
    gain_c0_real_3  <= combine(gain_rr_2, gain_ii_2, 1'b1, 6, S_HALF);
    gain_c0_imag_3  <= combine(gain_ri_2, gain_ir_2, 1'b0, 6, S_HALF);
    phase_c0_real_3 <= combine(phase_rr_2, phase_ii_2, 1'b1, 0, '0);
    phase_c0_imag_3 <= combine(phase_ri_2, phase_ir_2, 1'b0, 0, '0);
  end

  // ---------------------------------------------------------------------------
  // Stage 4: s
  // ---------------------------------------------------------------------------
  localparam int S_POINT = 22;

  function automatic logic [17:0] finish_scale(input pair_t tau_p, input word_t gain);
    pair_t       operands;
    candidates_t candidate;
    logic        up;
    logic [20:0] lower;
    logic [20:0] upper;
    operands  = compress(tau_p.sum, tau_p.carry, gain);
    candidate = quotients(operands, S_POINT);
    up        = round_up(operands, S_POINT, candidate.lower);
    lower     = saturate(candidate.lower, 18);
    upper     = saturate(candidate.upper, 18);
    return up ? upper[17:0] : lower[17:0];
  endfunction

  logic                valid_4;
  logic [1:0]          column_4;
  logic                bank_4;
  logic [3:0]          row_4;
  logic [16:0]         h_4;
  logic signed [17:0]  s_real_4;
  logic signed [17:0]  s_imag_4;
  logic [17:0]         s_real_next;
  logic [17:0]         s_imag_next;
  word_t               phase_c0_real_4;
  word_t               phase_c0_imag_4;

  assign s_real_next = finish_scale(tau_p_real_3, gain_c0_real_3);
  assign s_imag_next = finish_scale(tau_p_imag_3, gain_c0_imag_3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    column_4        <= column_3;
    bank_4          <= bank_3;
    row_4           <= row_3;
    h_4             <= h_3;
    s_real_4        <= s_real_next;
    s_imag_4        <= s_imag_next;
    phase_c0_real_4 <= phase_c0_real_3;
    phase_c0_imag_4 <= phase_c0_imag_3;
  end

  assign early        = valid_2;
  assign early_column = column_2;
  assign shift        = sigma_2;
  assign next         = {s_imag_next, s_real_next};
  assign done         = valid_4;
  assign done_column  = column_4;
  assign scale        = {s_imag_4, s_real_4};

  // ---------------------------------------------------------------------------
  // Stage 5: digits of h s
  // ---------------------------------------------------------------------------
  logic                valid_5;
  logic [1:0]          column_5;
  logic                bank_5;
  logic [3:0]          row_5;
  pair_t               h_s_real_5;
  pair_t               h_s_imag_5;
  word_t               phase_c0_real_5;
  word_t               phase_c0_imag_5;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
    end
  end

  always_ff @(posedge clk) begin
    column_5        <= column_4;
    bank_5          <= bank_4;
    row_5           <= row_4;
    h_s_real_5      <= multiply(24'(h_4), s_real_4, 1'b1);
    h_s_imag_5      <= multiply(24'(h_4), s_imag_4, 1'b1);
    phase_c0_real_5 <= phase_c0_real_4;
    phase_c0_imag_5 <= phase_c0_imag_4;
  end

  // ---------------------------------------------------------------------------
  // Stage 6: c0' = rnd(h s - q c0, 16) to the store
  // ---------------------------------------------------------------------------
  // The constant is 2^15 - 1 for the rounding and 1 for the inverted q c0.
  localparam int    C0_POINT = 16;
  localparam word_t C0_HALF  = word_t'(1) << 15;

  function automatic logic [16:0] finish_entry(input pair_t h_s, input word_t phase_c0);
    pair_t       operands;
    candidates_t candidate;
    logic        up;
    logic [20:0] lower;
    logic [20:0] upper;
    operands  = compress(h_s.sum, h_s.carry, ~phase_c0);
    operands  = compress(operands.sum, operands.carry, C0_HALF);
    candidate = quotients(operands, C0_POINT);
    up        = round_up(operands, C0_POINT, candidate.lower);
    lower     = saturate(candidate.lower, 16);
    upper     = saturate(candidate.upper, 16);
    return up ? {upper[20], upper[15:0]} : {lower[20], lower[15:0]};
  endfunction

  logic [16:0] c0_real_new;
  logic [16:0] c0_imag_new;

  assign c0_real_new = finish_entry(h_s_real_5, phase_c0_real_5);
  assign c0_imag_new = finish_entry(h_s_imag_5, phase_c0_imag_5);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_write <= 1'b0;
    end else begin
      upper_write <= valid_5;
    end
  end

  always_ff @(posedge clk) begin
    upper_bank      <= bank_5;
    upper_column    <= column_5;
    upper_row       <= row_5;
    upper_data      <= {c0_imag_new[15:0], c0_real_new[15:0]};
    upper_saturated <= c0_real_new[16] | c0_imag_new[16];
  end

endmodule
