// =============================================================================
// qrd_tile_generator.sv : reflector head and diagonal from a column
// =============================================================================

module qrd_tile_generator
  import qrd_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // x0 of a column about to generate, taken ahead of the request
  input  logic               prepare_valid,
  input  logic               prepare_column,
  input  logic [ENTRY_W-1:0] prepare_upper,

  input  logic               request_valid,
  input  logic [1:0]         request_column,
  input  logic               request_bank,
  input  logic [3:0]         request_row,
  input  logic [ENTRY_W-1:0] upper,
  input  logic [ACC_W-1:0]   lower_energy,

  output logic               done,
  output logic [REFL_W-1:0]  head,
  output logic               diagonal_write,
  output logic               diagonal_bank,
  output logic [1:0]         diagonal_column,
  output logic [3:0]         diagonal_row,
  output logic [ENTRY_W-1:0] diagonal_data,
  output logic               diagonal_saturated
);

  // Steps at which each group of registers is loaded
  localparam logic [4:0] STEP_HEAD_IN    = 5'd2;
  localparam logic [4:0] STEP_NORM_ROOT  = 5'd5;
  localparam logic [4:0] STEP_HEAD_ROOT  = 5'd6;
  localparam logic [4:0] STEP_MAGNITUDE  = 5'd7;
  localparam logic [4:0] STEP_SUMS       = 5'd8;
  localparam logic [4:0] STEP_DENOM      = 5'd9;
  localparam logic [4:0] STEP_DENOM_IN   = 5'd10;
  localparam logic [4:0] STEP_TAU_DIGITS = 5'd14;
  localparam logic [4:0] STEP_TAU        = 5'd15;
  localparam logic [4:0] STEP_DONE       = 5'd16;

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------
  logic       active;
  logic [4:0] step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step   <= '0;
    end else if (request_valid) begin
      active <= 1'b1;
      step   <= 5'd1;
    end else if (active) begin
      step <= step + 5'd1;
      if (step == STEP_DONE) begin
        active <= 1'b0;
      end
    end
  end

  logic                      column_bank;
  logic [1:0]                column;
  logic [3:0]                row;
  logic signed [15:0]        x0_real;
  logic signed [15:0]        x0_imag;

  // ---------------------------------------------------------------------------
  // Energies A = |x0|^2, ahead of the request, and N
  // ---------------------------------------------------------------------------
  logic signed [15:0] prepare_real;
  logic signed [15:0] prepare_imag;
  logic [35:0]        prepared_energy [2];
  logic [35:0]        request_energy;
  logic [35:0]        head_energy;
  logic [35:0]        energy;

  assign prepare_real = prepare_upper[15:0];
  assign prepare_imag = prepare_upper[31:16];

  // The squares and their sum take a stage each. A column requests its
  // reflector at least five cycles after x0 is taken, so they are ready.
  logic               prepare_valid_1;
  logic               prepare_column_1;
  logic signed [15:0] prepare_real_1;
  logic signed [15:0] prepare_imag_1;
  logic               prepare_valid_2;
  logic               prepare_column_2;
  logic [31:0]        square_real_2;
  logic [31:0]        square_imag_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_valid_1 <= 1'b0;
      prepare_valid_2 <= 1'b0;
    end else begin
      prepare_valid_1 <= prepare_valid;
      prepare_valid_2 <= prepare_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    prepare_column_1 <= prepare_column;
    prepare_real_1   <= prepare_real;
    prepare_imag_1   <= prepare_imag;
    prepare_column_2 <= prepare_column_1;
    square_real_2    <= 32'(prepare_real_1 * prepare_real_1);
    square_imag_2    <= 32'(prepare_imag_1 * prepare_imag_1);
    if (prepare_valid_2) begin
      prepared_energy[prepare_column_2] <= 36'(square_real_2) + 36'(square_imag_2);
    end
  end

  assign request_energy = request_column[0] ? prepared_energy[1] : prepared_energy[0];

  always_ff @(posedge clk) begin
    if (request_valid) begin
      column_bank <= request_bank;
      column      <= request_column;
      row         <= request_row;
      x0_real     <= upper[15:0];
      x0_imag     <= upper[31:16];
      head_energy <= request_energy;
      energy      <= request_energy + lower_energy[35:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Roots of N, A and D, one after the other on one unit
  // ---------------------------------------------------------------------------
  logic [35:0] denominator;
  logic [35:0] root_value;
  logic [15:0] root;
  logic [4:0]  root_exponent;
  logic [17:0] root_mantissa;

  always_comb begin
    if (step == STEP_HEAD_IN) begin
      root_value = head_energy;
    end else if (step == STEP_DENOM_IN) begin
      root_value = denominator;
    end else begin
      root_value = energy;
    end
  end

  qrd_tile_rsqrt u_rsqrt (
    .clk      (clk),
    .value    (root_value),
    .root     (root),
    .exponent (root_exponent),
    .mantissa (root_mantissa)
  );

  // ---------------------------------------------------------------------------
  // Products of the roots
  // ---------------------------------------------------------------------------
  logic [15:0]        norm_root;
  logic [4:0]         norm_exponent;
  logic [17:0]        norm_mantissa;
  logic [4:0]         phase_exponent;
  logic [5:0]         magnitude_shift;
  logic [33:0]        norm_product;
  logic [33:0]        head_product;
  logic signed [32:0] phase_real_product;
  logic signed [32:0] phase_imag_product;

  always_ff @(posedge clk) begin
    if (active && step == STEP_NORM_ROOT) begin
      norm_root     <= root;
      norm_exponent <= root_exponent;
      norm_mantissa <= root_mantissa;
      norm_product  <= root_mantissa * root;
    end
    if (active && step == STEP_HEAD_ROOT) begin
      phase_exponent     <= root_exponent;
      magnitude_shift    <= 6'd17 + 6'(norm_exponent) - 6'(root_exponent);
      head_product       <= root_mantissa * root;
      phase_real_product <= x0_real * $signed({1'b0, root});
      phase_imag_product <= -(x0_imag * $signed({1'b0, root}));
    end
  end

  // ---------------------------------------------------------------------------
  // norm, a0 and the conjugate phase q
  // ---------------------------------------------------------------------------
  // The shift goes ahead of a short increment, not behind a wide add
  function automatic logic [33:0] round_unsigned(input logic [33:0] value, input logic [5:0] amount);
    logic [34:0] halves;
    if (amount == 6'd0) begin
      return value;
    end
    halves = 35'(value >> (amount - 6'd1)) + 35'd1;
    return 34'(halves >> 1);
  endfunction

  function automatic logic signed [32:0] round_signed(input logic signed [32:0] value,
                                                     input logic [4:0] amount);
    logic signed [33:0] biased;
    if (amount == 5'd0) begin
      return value;
    end
    biased = 34'(value) + (34'sd1 <<< (amount - 5'd1)) - ((value < 0) ? 34'sd1 : 34'sd0);
    return 33'(biased >>> amount);
  endfunction

  logic [33:0]        norm_wide;
  logic [33:0]        magnitude_wide;
  logic [15:0]        norm;
  logic [15:0]        magnitude;
  logic signed [17:0] phase_real;
  logic signed [17:0] phase_imag;
  logic               head_zero;

  assign head_zero      = head_energy == '0;
  assign norm_wide      = round_unsigned(norm_product, 6'd17);
  assign magnitude_wide = round_unsigned(head_product, magnitude_shift);

  always_ff @(posedge clk) begin
    if (active && step == STEP_MAGNITUDE) begin
      norm <= (norm_wide > 34'hffff) ? 16'hffff : norm_wide[15:0];
      if (head_zero) begin
        magnitude  <= '0;
        phase_real <= 18'sd65536;
        phase_imag <= '0;
      end else begin
        magnitude  <= (magnitude_wide > 34'hffff) ? 16'hffff : magnitude_wide[15:0];
        phase_real <= 18'(round_signed(phase_real_product, phase_exponent));
        phase_imag <= 18'(round_signed(phase_imag_product, phase_exponent));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // h, a0 norm, tau conj(v0) and the diagonal
  // ---------------------------------------------------------------------------
  logic [16:0]        reflector_h;
  logic [31:0]        cross_product;
  logic signed [33:0] gain_real_product;
  logic signed [33:0] gain_imag_product;
  logic signed [25:0] gain_real_high;
  logic signed [25:0] gain_imag_high;
  logic signed [25:0] gain_real_low;
  logic signed [25:0] gain_imag_low;
  logic [18:0]        diagonal_wide;

  always_ff @(posedge clk) begin
    if (active && step == STEP_SUMS) begin
      reflector_h       <= 17'(magnitude) + 17'(norm);
      cross_product     <= magnitude * norm;
      gain_real_high    <= phase_real * $signed({1'b0, norm_root[15:8]});
      gain_imag_high    <= phase_imag * $signed({1'b0, norm_root[15:8]});
      gain_real_low     <= phase_real * $signed({1'b0, norm_root[7:0]});
      gain_imag_low     <= phase_imag * $signed({1'b0, norm_root[7:0]});
      if (norm_exponent > 5'd15) begin
        diagonal_wide <= 19'(norm) << (norm_exponent - 5'd15);
      end else begin
        diagonal_wide <= 19'(round_unsigned(34'(norm), 6'd15 - 6'(norm_exponent)));
      end
    end
  end

  function automatic logic signed [33:0] round_wide(input logic signed [33:0] value,
                                                   input logic [4:0] amount);
    logic signed [34:0] biased;
    biased = 35'(value) + (35'sd1 <<< (amount - 5'd1)) - ((value < 0) ? 35'sd1 : 35'sd0);
    return 34'(biased >>> amount);
  endfunction

  function automatic logic signed [17:0] saturate18(input logic signed [33:0] value);
    if (value > 34'sd131071) begin
      return 18'sd131071;
    end else if (value < -34'sd131072) begin
      return -18'sd131072;
    end
    return 18'(value);
  endfunction

  logic signed [17:0] gain_real;
  logic signed [17:0] gain_imag;

  always_ff @(posedge clk) begin
    // gq is off the serial path, so its product and its rounding take a
    // step each
    if (active && step == STEP_DENOM) begin
      denominator       <= 36'(norm_mantissa) * 36'd16384 + 36'(cross_product);
      gain_real_product <= (34'(gain_real_high) <<< 8) + 34'(gain_real_low);
      gain_imag_product <= (34'(gain_imag_high) <<< 8) + 34'(gain_imag_low);
    end
    if (active && step == STEP_DENOM_IN) begin
      gain_real   <= saturate18(round_wide(gain_real_product, 5'd15));
      gain_imag   <= saturate18(round_wide(gain_imag_product, 5'd15));
    end
  end

  // ---------------------------------------------------------------------------
  // tau = RS(D)^2
  // ---------------------------------------------------------------------------
  // The square is split on its second factor over two steps
  logic [23:0] tau_high;
  logic [23:0] tau_low;
  logic [31:0] tau_square;
  logic [4:0]  tau_root_exponent;

  always_ff @(posedge clk) begin
    if (active && step == STEP_TAU_DIGITS) begin
      tau_high          <= root * root[15:8];
      tau_low           <= root * root[7:0];
      tau_root_exponent <= root_exponent;
    end
    if (active && step == STEP_TAU) begin
      tau_square <= (32'(tau_high) << 8) + 32'(tau_low);
    end
  end

  logic        tau_upper;
  logic [18:0] tau_wide;
  logic [17:0] tau;
  logic [1:0]  tau_exponent;
  logic [5:0]  tau_exponent_wide;

  assign tau_upper         = tau_square[31];
  assign tau_wide          = 19'(round_unsigned(34'(tau_square), tau_upper ? 6'd14 : 6'd13));
  assign tau               = (tau_wide > 19'h3ffff) ? 18'h3ffff : tau_wide[17:0];
  assign tau_exponent_wide = 6'(2 * tau_root_exponent) - 6'd29 - 6'(tau_upper);
  assign tau_exponent      = tau_exponent_wide[1:0];

  // ---------------------------------------------------------------------------
  // Head and diagonal
  // ---------------------------------------------------------------------------
  logic zero_column;

  assign zero_column = energy == '0;

  always_comb begin
    head = '0;
    if (zero_column) begin
      head[25]      = 1'b1;
      head[102:85]  = -18'sd65536;
    end else begin
      head[17:0]    = tau;
      head[19:18]   = tau_exponent;
      head[24:20]   = norm_exponent + 5'd1;
      head[49:32]   = gain_real;
      head[67:50]   = gain_imag;
      head[84:68]   = reflector_h;
      head[102:85]  = phase_real;
      head[120:103] = phase_imag;
    end
  end

  logic diagonal_overflow;

  assign diagonal_overflow = diagonal_wide > 19'd32767;

  assign done               = active & (step == STEP_DONE);
  assign diagonal_write     = done;
  assign diagonal_bank      = column_bank;
  assign diagonal_column    = column;
  assign diagonal_row       = row;
  assign diagonal_data      = zero_column ? '0
                            : {16'd0, diagonal_overflow ? 16'h7fff : diagonal_wide[15:0]};
  assign diagonal_saturated = ~zero_column & diagonal_overflow;

endmodule
