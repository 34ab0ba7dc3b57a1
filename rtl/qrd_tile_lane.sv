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

  // Third stage: conj(x) y
  output logic [ACC_W-1:0]   product_real,
  output logic [ACC_W-1:0]   product_imag,

  // Fifth stage on an update: rnd(c 2^sigma - x y, sigma), saturated
  output logic [ENTRY_W-1:0] write_data,
  output logic               write_saturated
);

  // ---------------------------------------------------------------------------
  // Operands
  // ---------------------------------------------------------------------------
  logic               update_1;
  logic signed [15:0] x_real_1;
  logic signed [15:0] x_imag_1;
  logic signed [17:0] y_real_1;
  logic signed [17:0] y_imag_1;
  logic signed [15:0] c_real_1;
  logic signed [15:0] c_imag_1;
  logic [4:0]         shift_1;

  always_ff @(posedge clk) begin
    update_1 <= update;
    x_real_1 <= x[15:0];
    x_imag_1 <= x[31:16];
    y_real_1 <= y[17:0];
    y_imag_1 <= y[35:18];
    c_real_1 <= c[15:0];
    c_imag_1 <= c[31:16];
    shift_1  <= shift;
  end

  // ---------------------------------------------------------------------------
  // Partial products
  // ---------------------------------------------------------------------------
  // Each product is split on y into three 6-bit digits, so that one cycle
  // holds a 16x6 multiply and the next the sum of all digits of the complex
  // product; a whole 16x18 multiply does not fit a cycle at the slow corner.
  typedef struct packed {
    logic signed [21:0] high;
    logic signed [22:0] middle;
    logic signed [22:0] low;
  } digits_t;

  function automatic digits_t multiply(input logic signed [15:0] a, input logic signed [17:0] b);
    digits_t result;
    result.high   = a * $signed(b[17:12]);
    result.middle = a * $signed({1'b0, b[11:6]});
    result.low    = a * $signed({1'b0, b[5:0]});
    return result;
  endfunction

  function automatic logic signed [34:0] digits_value(input digits_t d);
    return (35'(d.high) <<< 12) + (35'(d.middle) <<< 6) + 35'(d.low);
  endfunction

  logic               update_2;
  digits_t            real_real_2;
  digits_t            imag_imag_2;
  digits_t            real_imag_2;
  digits_t            imag_real_2;
  logic signed [15:0] c_real_2;
  logic signed [15:0] c_imag_2;
  logic [4:0]         shift_2;

  always_ff @(posedge clk) begin
    update_2    <= update_1;
    real_real_2 <= multiply(x_real_1, y_real_1);
    imag_imag_2 <= multiply(x_imag_1, y_imag_1);
    real_imag_2 <= multiply(x_real_1, y_imag_1);
    imag_real_2 <= multiply(x_imag_1, y_real_1);
    c_real_2    <= c_real_1;
    c_imag_2    <= c_imag_1;
    shift_2     <= shift_1;
  end

  // ---------------------------------------------------------------------------
  // Complex product
  // ---------------------------------------------------------------------------
  logic signed [34:0] real_3;
  logic signed [34:0] imag_3;
  logic signed [15:0] c_real_3;
  logic signed [15:0] c_imag_3;
  logic [4:0]         shift_3;

  always_ff @(posedge clk) begin
    if (update_2) begin
      real_3 <= digits_value(real_real_2) - digits_value(imag_imag_2);
      imag_3 <= digits_value(real_imag_2) + digits_value(imag_real_2);
    end else begin
      real_3 <= digits_value(real_real_2) + digits_value(imag_imag_2);
      imag_3 <= digits_value(real_imag_2) - digits_value(imag_real_2);
    end
    c_real_3 <= c_real_2;
    c_imag_3 <= c_imag_2;
    shift_3  <= shift_2;
  end

  assign product_real = ACC_W'(real_3);
  assign product_imag = ACC_W'(imag_3);

  // ---------------------------------------------------------------------------
  // Quotient, round bit and sticky bit of the product at 2^-sigma
  // ---------------------------------------------------------------------------
  // rnd(c 2^sigma - p, sigma) is built as c - floor(p / 2^sigma) - 1 plus a
  // round-up, which avoids a variable shift after a wide subtraction. The
  // quotient is clamped to 18 bits, where the result saturates either way.
  typedef struct packed {
    logic signed [17:0] quotient;
    logic               round;
    logic               sticky;
  } split_t;

  function automatic split_t split(input logic signed [34:0] value, input logic [4:0] amount);
    split_t             result;
    logic signed [34:0] shifted;
    logic [34:0]        below;
    shifted = value >>> amount;
    below   = 35'(value) & ((35'd1 << amount) - 35'd1);
    if (shifted > 35'sd131071) begin
      result.quotient = 18'sd131071;
    end else if (shifted < -35'sd131072) begin
      result.quotient = -18'sd131072;
    end else begin
      result.quotient = 18'(shifted);
    end
    if (amount == 5'd0) begin
      result.round  = 1'b0;
      result.sticky = 1'b0;
    end else begin
      result.round  = below[6'(amount) - 6'd1];
      result.sticky = |(below & ((35'd1 << (amount - 5'd1)) - 35'd1));
    end
    return result;
  endfunction

  split_t             real_4;
  split_t             imag_4;
  logic signed [15:0] c_real_4;
  logic signed [15:0] c_imag_4;

  always_ff @(posedge clk) begin
    real_4   <= split(real_3, shift_3);
    imag_4   <= split(imag_3, shift_3);
    c_real_4 <= c_real_3;
    c_imag_4 <= c_imag_3;
  end

  // ---------------------------------------------------------------------------
  // Difference, rounding and saturation
  // ---------------------------------------------------------------------------
  // Ties go up where the result is not negative, so the sign of
  // c - quotient - 1 decides them.
  function automatic logic [16:0] finish(input logic signed [15:0] entry, input split_t part);
    logic signed [19:0] low;
    logic signed [19:0] value;
    logic               up;
    low   = 20'(entry) - 20'(part.quotient) - 20'sd1;
    up    = ~part.round | (~part.sticky & ~low[19]);
    value = low + (up ? 20'sd1 : 20'sd0);
    if (value > 20'sd32767) begin
      return {1'b1, 16'h7fff};
    end else if (value < -20'sd32768) begin
      return {1'b1, 16'h8000};
    end
    return {1'b0, value[15:0]};
  endfunction

  logic [16:0] new_real;
  logic [16:0] new_imag;

  always_comb begin
    new_real        = finish(c_real_4, real_4);
    new_imag        = finish(c_imag_4, imag_4);
    write_data      = {new_imag[15:0], new_real[15:0]};
    write_saturated = new_real[16] | new_imag[16];
  end

endmodule
