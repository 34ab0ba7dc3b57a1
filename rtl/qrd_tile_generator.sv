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
  localparam int STEP_ENERGY     = 1;
  localparam int STEP_HEAD_IN    = 2;
  localparam int STEP_NORM_ROOT  = 5;
  localparam int STEP_HEAD_ROOT  = 6;
  localparam int STEP_MAGNITUDE  = 7;
  localparam int STEP_CROSS      = 8;
  localparam int STEP_DENOM      = 9;
  localparam int STEP_DENOM_IN   = 10;
  localparam int STEP_Q_DIGITS   = 7;
  localparam int STEP_Q_SUM      = 8;
  localparam int STEP_Q          = 9;
  localparam int STEP_GQ_DIGITS  = 10;
  localparam int STEP_GQ_SUM     = 11;
  localparam int STEP_GQ         = 12;
  localparam int STEP_TAU_DIGITS = 14;
  localparam int STEP_TAU        = 15;
  localparam int STEP_DONE       = 16;

  // ---------------------------------------------------------------------------
  // Sequencing
  // ---------------------------------------------------------------------------
  // One flag per step, so that every load enable is a register output
  logic [STEP_DONE:1] at_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      at_step <= '0;
    end else if (request_valid) begin
      at_step <= STEP_DONE'(1);
    end else begin
      at_step <= at_step << 1;
    end
  end

  logic                      column_bank;
  logic [1:0]                column;
  logic [3:0]                row;
  logic signed [15:0]        x0_real;
  logic signed [16:0]        x0_imag_negated;

  // ---------------------------------------------------------------------------
  // Energies A = |x0|^2, ahead of the request, and N
  // ---------------------------------------------------------------------------
  logic signed [15:0] prepare_real;
  logic signed [15:0] prepare_imag;
  logic [35:0]        prepared_energy [2];
  logic [35:0]        request_energy;
  logic [35:0]        head_energy;
  logic [35:0]        energy;
  logic               head_zero;
  logic               zero_column;

  assign prepare_real = prepare_upper[15:0];
  assign prepare_imag = prepare_upper[31:16];

  // x0 comes from a register of the scheduler. Each square is formed on the
  // halves of one factor, and the four halves are summed a stage later. A
  // column requests its reflector at least two cycles after x0 is taken,
  // so the energies are ready.
  logic               prepare_valid_1;
  logic               prepare_column_1;
  logic signed [23:0] square_real_high_1;
  logic signed [23:0] square_real_low_1;
  logic signed [23:0] square_imag_high_1;
  logic signed [23:0] square_imag_low_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_valid_1 <= 1'b0;
    end else begin
      prepare_valid_1 <= prepare_valid;
    end
  end

  always_ff @(posedge clk) begin
    prepare_column_1   <= prepare_column;
    square_real_high_1 <= prepare_real * $signed(prepare_real[15:8]);
    square_real_low_1  <= prepare_real * $signed({1'b0, prepare_real[7:0]});
    square_imag_high_1 <= prepare_imag * $signed(prepare_imag[15:8]);
    square_imag_low_1  <= prepare_imag * $signed({1'b0, prepare_imag[7:0]});
    if (prepare_valid_1) begin
      prepared_energy[prepare_column_1] <= 36'((36'(square_real_high_1) <<< 8) + 36'(square_real_low_1)
                                             + (36'(square_imag_high_1) <<< 8) + 36'(square_imag_low_1));
    end
  end

  assign request_energy = request_column[0] ? prepared_energy[1] : prepared_energy[0];

  // The imaginary part of x0 is kept negated, for the conjugate phase
  always_ff @(posedge clk) begin
    if (request_valid) begin
      column_bank     <= request_bank;
      column          <= request_column;
      row             <= request_row;
      x0_real         <= upper[15:0];
      x0_imag_negated <= -17'($signed(upper[31:16]));
      head_energy     <= request_energy;
      energy          <= request_energy + lower_energy[35:0];
    end
    if (at_step[STEP_ENERGY]) begin
      head_zero   <= head_energy == '0;
      zero_column <= energy == '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Roots of N, A and D, one after the other on one unit
  // ---------------------------------------------------------------------------
  logic [35:0] denominator;
  logic [35:0] root_value;
  logic [15:0] root;
  logic [15:0] root_copy;
  logic [4:0]  root_exponent;
  logic [17:0] root_mantissa;

  always_comb begin
    if (at_step[STEP_HEAD_IN]) begin
      root_value = head_energy;
    end else if (at_step[STEP_DENOM_IN]) begin
      root_value = denominator;
    end else begin
      root_value = energy;
    end
  end

  qrd_tile_rsqrt u_rsqrt (
    .clk       (clk),
    .value     (root_value),
    .root      (root),
    .root_copy (root_copy),
    .exponent  (root_exponent),
    .mantissa  (root_mantissa)
  );

  // ---------------------------------------------------------------------------
  // Products of the roots, on the two bytes of the root
  // ---------------------------------------------------------------------------
  logic [15:0]        norm_root;
  logic [4:0]         norm_exponent;
  logic [17:0]        norm_mantissa;
  logic [25:0]        norm_high;
  logic [25:0]        norm_low;
  logic [4:0]         phase_exponent;
  logic [5:0]         magnitude_shift;
  logic [25:0]        head_high;
  logic [25:0]        head_low;
  logic [15:0]        phase_root;
  logic signed [23:0] phase_real_high;
  logic signed [23:0] phase_real_low;
  logic signed [24:0] phase_imag_high;
  logic signed [24:0] phase_imag_low;

  always_ff @(posedge clk) begin
    if (at_step[STEP_NORM_ROOT]) begin
      norm_root     <= root;
      norm_exponent <= root_exponent;
      norm_mantissa <= root_mantissa;
      norm_high     <= root_mantissa * root[15:8];
      norm_low      <= root_mantissa * root[7:0];
    end
    if (at_step[STEP_HEAD_ROOT]) begin
      phase_exponent  <= root_exponent;
      magnitude_shift <= 6'd17 + 6'(norm_exponent) - 6'(root_exponent);
      head_high       <= root_mantissa * root[15:8];
      head_low        <= root_mantissa * root[7:0];
      phase_root      <= root;
    end
    // q is needed two steps later than a0, so its products start from a copy
    // of the root, which keeps them off the root's fan-out
    if (at_step[STEP_Q_DIGITS]) begin
      phase_real_high <= x0_real * $signed({1'b0, phase_root[15:8]});
      phase_real_low  <= x0_real * $signed({1'b0, phase_root[7:0]});
      phase_imag_high <= x0_imag_negated * $signed({1'b0, phase_root[15:8]});
      phase_imag_low  <= x0_imag_negated * $signed({1'b0, phase_root[7:0]});
    end
  end

  // ---------------------------------------------------------------------------
  // norm, a0 and the conjugate phase q
  // ---------------------------------------------------------------------------
  // The rounding constant joins the sum of the two byte products, so that
  // only a shift follows the adder.
  function automatic logic [34:0] half_unit(input logic [5:0] amount);
    return (amount == 6'd0) ? '0 : 35'(1) << (amount - 6'd1);
  endfunction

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

  logic [34:0]        norm_sum;
  logic [34:0]        magnitude_sum;
  logic [34:0]        magnitude_wide;
  logic [15:0]        norm;
  logic [15:0]        magnitude;
  logic signed [32:0] phase_real_product;
  logic signed [32:0] phase_imag_product;
  logic signed [17:0] phase_real;
  logic signed [17:0] phase_imag;
  logic [18:0]        diagonal_wide;

  assign norm_sum       = (35'(norm_high) << 8) + 35'(norm_low) + 35'(1 << 16);
  assign magnitude_sum  = (35'(head_high) << 8) + 35'(head_low) + half_unit(magnitude_shift);
  assign magnitude_wide = magnitude_sum >> magnitude_shift;

  always_ff @(posedge clk) begin
    if (at_step[STEP_HEAD_ROOT]) begin
      norm <= (norm_sum[34:33] != '0) ? 16'hffff : 16'(norm_sum >> 17);
    end
    if (at_step[STEP_MAGNITUDE]) begin
      if (head_zero) begin
        magnitude <= '0;
      end else begin
        magnitude <= (magnitude_wide > 35'hffff) ? 16'hffff : magnitude_wide[15:0];
      end
      if (norm_exponent > 5'd15) begin
        diagonal_wide <= 19'(norm) << (norm_exponent - 5'd15);
      end else begin
        diagonal_wide <= 19'(round_unsigned(34'(norm), 6'd15 - 6'(norm_exponent)));
      end
    end
    if (at_step[STEP_Q_SUM]) begin
      phase_real_product <= (33'(phase_real_high) <<< 8) + 33'(phase_real_low);
      phase_imag_product <= (33'(phase_imag_high) <<< 8) + 33'(phase_imag_low);
    end
    if (at_step[STEP_Q]) begin
      if (head_zero) begin
        phase_real <= 18'sd65536;
        phase_imag <= '0;
      end else begin
        phase_real <= 18'(round_signed(phase_real_product, phase_exponent));
        phase_imag <= 18'(round_signed(phase_imag_product, phase_exponent));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // h, a0 norm and tau conj(v0)
  // ---------------------------------------------------------------------------
  logic [16:0]        reflector_h;
  logic [23:0]        cross_high;
  logic [23:0]        cross_low;
  logic signed [3:0][22:0] gain_real_digits;
  logic signed [3:0][22:0] gain_imag_digits;
  logic signed [33:0] gain_real_product;
  logic signed [33:0] gain_imag_product;

  always_ff @(posedge clk) begin
    if (at_step[STEP_CROSS]) begin
      reflector_h <= 17'(magnitude) + 17'(norm);
      cross_high  <= magnitude * norm[15:8];
      cross_low   <= magnitude * norm[7:0];
    end
    if (at_step[STEP_DENOM]) begin
      denominator <= 36'(norm_mantissa) * 36'd16384 + (36'(cross_high) << 8) + 36'(cross_low);
    end
    if (at_step[STEP_GQ_DIGITS]) begin
      for (int d = 0; d < 4; d++) begin
        gain_real_digits[d] <= 23'(phase_real * $signed({1'b0, norm_root[4 * d +: 4]}));
        gain_imag_digits[d] <= 23'(phase_imag * $signed({1'b0, norm_root[4 * d +: 4]}));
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

  // gq is off the serial path, so its products on the 4-bit digits of the
  // root, their sum and the rounding take a step each
  always_ff @(posedge clk) begin
    if (at_step[STEP_GQ_SUM]) begin
      gain_real_product <= (34'($signed(gain_real_digits[3])) <<< 12)
                         + (34'($signed(gain_real_digits[2])) <<< 8)
                         + (34'($signed(gain_real_digits[1])) <<< 4)
                         + 34'($signed(gain_real_digits[0]));
      gain_imag_product <= (34'($signed(gain_imag_digits[3])) <<< 12)
                         + (34'($signed(gain_imag_digits[2])) <<< 8)
                         + (34'($signed(gain_imag_digits[1])) <<< 4)
                         + 34'($signed(gain_imag_digits[0]));
    end
    if (at_step[STEP_GQ]) begin
      gain_real <= saturate18(round_wide(gain_real_product, 5'd15));
      gain_imag <= saturate18(round_wide(gain_imag_product, 5'd15));
    end
  end

  // ---------------------------------------------------------------------------
  // tau = RS(D)^2
  // ---------------------------------------------------------------------------
  // The root is at least 2^15, so its square reaches 2^31 exactly when the
  // root reaches 46341. That bit picks the rounding ahead of the sum.
  logic [23:0] tau_high;
  logic [23:0] tau_low;
  logic        tau_upper;
  logic [4:0]  tau_root_exponent;
  logic [32:0] tau_sum;
  logic [18:0] tau_wide;
  logic [17:0] tau;
  logic [1:0]  tau_exponent;
  logic [5:0]  tau_exponent_wide;

  assign tau_sum           = (33'(tau_high) << 8) + 33'(tau_low) + (tau_upper ? 33'd8192 : 33'd4096);
  assign tau_wide          = tau_upper ? 19'(tau_sum >> 14) : 19'(tau_sum >> 13);
  assign tau_exponent_wide = 6'(2 * tau_root_exponent) - 6'd29 - 6'(tau_upper);

  always_ff @(posedge clk) begin
    if (at_step[STEP_TAU_DIGITS]) begin
      tau_high          <= root_copy * root_copy[15:8];
      tau_low           <= root_copy * root_copy[7:0];
      tau_upper         <= root_copy >= 16'd46341;
      tau_root_exponent <= root_exponent;
    end
    if (at_step[STEP_TAU]) begin
      tau          <= (tau_wide > 19'h3ffff) ? 18'h3ffff : tau_wide[17:0];
      tau_exponent <= tau_exponent_wide[1:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Head and diagonal
  // ---------------------------------------------------------------------------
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

  assign done               = at_step[STEP_DONE];
  assign diagonal_write     = done;
  assign diagonal_bank      = column_bank;
  assign diagonal_column    = column;
  assign diagonal_row       = row;
  assign diagonal_data      = zero_column ? '0
                            : {16'd0, diagonal_overflow ? 16'h7fff : diagonal_wide[15:0]};
  assign diagonal_saturated = ~zero_column & diagonal_overflow;

endmodule
