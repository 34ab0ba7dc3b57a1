// =============================================================================
// qrd_tile_rsqrt.sv : reciprocal square root, seed table and Newton step
// =============================================================================

module qrd_tile_rsqrt (
  input  logic        clk,

  input  logic [35:0] value,

  // Four stages later: 1/sqrt(value) = root * 2^-(16 + exponent)
  output logic [15:0] root,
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
  logic signed [36:0] error;
  logic signed [36:0] error_biased;
  logic signed [16:0] error_3;
  logic [15:0]        seed_3;
  logic [17:0]        mantissa_3;
  logic [4:0]         exponent_3;

  assign error        = $signed(37'(entry_2.excess)) - $signed(37'(below_2 * entry_2.square));
  assign error_biased = error + 37'sd512 - ((error < 0) ? 37'sd1 : 37'sd0);

  always_ff @(posedge clk) begin
    error_3    <= 17'(error_biased >>> 10);
    seed_3     <= entry_2.seed;
    mantissa_3 <= mantissa_2;
    exponent_3 <= exponent_2;
  end

  logic signed [33:0] correction;
  logic signed [33:0] correction_biased;
  logic signed [17:0] refined;

  assign correction        = $signed({1'b0, seed_3}) * error_3;
  assign correction_biased = correction + 34'sd8388608 - ((correction < 0) ? 34'sd1 : 34'sd0);
  assign refined           = $signed({2'b00, seed_3}) + 18'(correction_biased >>> 24);

  always_ff @(posedge clk) begin
    if (refined < 18'sd32768) begin
      root <= 16'h8000;
    end else if (refined > 18'sd65535) begin
      root <= 16'hffff;
    end else begin
      root <= refined[15:0];
    end
    exponent <= exponent_3;
    mantissa <= mantissa_3;
  end

endmodule
