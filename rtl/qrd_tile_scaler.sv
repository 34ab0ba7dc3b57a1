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
  input  logic [ACC_W-1:0]   sum_real,
  input  logic [ACC_W-1:0]   sum_imag,

  // s = tau p + gq c0, 18-bit parts at 2^-sigma
  output logic               done,
  output logic [1:0]         done_column,
  output logic [35:0]        scale,
  output logic [4:0]         shift,

  // c0' = h s - q c0
  output logic               upper_write,
  output logic               upper_bank,
  output logic [1:0]         upper_column,
  output logic [3:0]         upper_row,
  output logic [ENTRY_W-1:0] upper_data,
  output logic               upper_saturated
);

  // Signed rounding, ties away from zero, by a positive amount. The
  // quotient is taken first and then rounded up by one where needed, which
  // keeps a variable shift ahead of a single short increment.
  function automatic logic signed [47:0] round_signed(input logic signed [47:0] value,
                                                     input logic [5:0] amount);
    logic signed [47:0] quotient;
    logic [47:0]        below;
    logic               round;
    logic               sticky;
    if (amount == 6'd0) begin
      return value;
    end
    quotient = value >>> amount;
    below    = 48'(value) & ((48'd1 << amount) - 48'd1);
    round    = below[amount - 6'd1];
    sticky   = |(below & ((48'd1 << (amount - 6'd1)) - 48'd1));
    return quotient + ((round && (value >= 0 || sticky)) ? 48'sd1 : 48'sd0);
  endfunction

  function automatic logic signed [47:0] saturate(input logic signed [47:0] value,
                                                 input int width);
    logic signed [47:0] top;
    top = (48'sd1 <<< (width - 1)) - 48'sd1;
    if (value > top) begin
      return top;
    end else if (value < -top - 48'sd1) begin
      return -top - 48'sd1;
    end
    return value;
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
  logic signed [39:0]  p_real_1;
  logic signed [39:0]  p_imag_1;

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
    p_real_1       <= sum_real;
    p_imag_1       <= sum_imag;
  end

  // ---------------------------------------------------------------------------
  // Stage 2: short p and the c0 products
  // ---------------------------------------------------------------------------
  logic signed [5:0]   p_shift;
  logic signed [47:0]  p_real_round;
  logic signed [47:0]  p_imag_round;

  assign p_shift = $signed({1'b0, sigma_1}) - 6'sd3;

  always_comb begin
    if (p_shift < 0) begin
      p_real_round = 48'(p_real_1) <<< (-p_shift);
      p_imag_round = 48'(p_imag_1) <<< (-p_shift);
    end else begin
      p_real_round = round_signed(48'(p_real_1), 6'(p_shift));
      p_imag_round = round_signed(48'(p_imag_1), 6'(p_shift));
    end
  end

  logic                valid_2;
  logic [1:0]          column_2;
  logic                bank_2;
  logic [3:0]          row_2;
  logic [17:0]         tau_2;
  logic [1:0]          tau_exponent_2;
  logic [4:0]          sigma_2;
  logic [16:0]         h_2;
  logic signed [19:0]  p_real_2;
  logic signed [19:0]  p_imag_2;
  logic signed [33:0]  gain_rr_2;
  logic signed [33:0]  gain_ii_2;
  logic signed [33:0]  gain_ri_2;
  logic signed [33:0]  gain_ir_2;
  logic signed [33:0]  phase_rr_2;
  logic signed [33:0]  phase_ii_2;
  logic signed [33:0]  phase_ri_2;
  logic signed [33:0]  phase_ir_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    column_2       <= column_1;
    bank_2         <= bank_1;
    row_2          <= row_1;
    tau_2          <= tau_1;
    tau_exponent_2 <= tau_exponent_1;
    sigma_2        <= sigma_1;
    h_2            <= h_1;
    p_real_2       <= 20'(saturate(p_real_round, 20));
    p_imag_2       <= 20'(saturate(p_imag_round, 20));
    gain_rr_2      <= gain_real_1 * c0_real_1;
    gain_ii_2      <= gain_imag_1 * c0_imag_1;
    gain_ri_2      <= gain_real_1 * c0_imag_1;
    gain_ir_2      <= gain_imag_1 * c0_real_1;
    phase_rr_2     <= phase_real_1 * c0_real_1;
    phase_ii_2     <= phase_imag_1 * c0_imag_1;
    phase_ri_2     <= phase_real_1 * c0_imag_1;
    phase_ir_2     <= phase_imag_1 * c0_real_1;
  end

  // ---------------------------------------------------------------------------
  // Stage 3: tau p and the complex c0 products
  // ---------------------------------------------------------------------------
  logic                valid_3;
  logic [1:0]          column_3;
  logic                bank_3;
  logic [3:0]          row_3;
  logic [1:0]          tau_exponent_3;
  logic [4:0]          sigma_3;
  logic [16:0]         h_3;
  logic signed [38:0]  tau_p_real_3;
  logic signed [38:0]  tau_p_imag_3;
  logic signed [34:0]  gain_c0_real_3;
  logic signed [34:0]  gain_c0_imag_3;
  logic signed [34:0]  phase_c0_real_3;
  logic signed [34:0]  phase_c0_imag_3;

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
    tau_exponent_3  <= tau_exponent_2;
    sigma_3         <= sigma_2;
    h_3             <= h_2;
    tau_p_real_3    <= $signed({1'b0, tau_2}) * p_real_2;
    tau_p_imag_3    <= $signed({1'b0, tau_2}) * p_imag_2;
    gain_c0_real_3  <= 35'(gain_rr_2) - 35'(gain_ii_2);
    gain_c0_imag_3  <= 35'(gain_ri_2) + 35'(gain_ir_2);
    phase_c0_real_3 <= 35'(phase_rr_2) - 35'(phase_ii_2);
    phase_c0_imag_3 <= 35'(phase_ri_2) + 35'(phase_ir_2);
  end

  // ---------------------------------------------------------------------------
  // Stage 4: s
  // ---------------------------------------------------------------------------
  logic [2:0]          align;
  logic signed [47:0]  s_real_sum;
  logic signed [47:0]  s_imag_sum;

  assign align      = 3'd3 + 3'(tau_exponent_3);
  assign s_real_sum = 48'(tau_p_real_3) + (48'(gain_c0_real_3) <<< align);
  assign s_imag_sum = 48'(tau_p_imag_3) + (48'(gain_c0_imag_3) <<< align);

  logic                valid_4;
  logic [1:0]          column_4;
  logic                bank_4;
  logic [3:0]          row_4;
  logic [4:0]          sigma_4;
  logic [16:0]         h_4;
  logic signed [17:0]  s_real_4;
  logic signed [17:0]  s_imag_4;
  logic signed [34:0]  phase_c0_real_4;
  logic signed [34:0]  phase_c0_imag_4;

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
    sigma_4         <= sigma_3;
    h_4             <= h_3;
    s_real_4        <= 18'(saturate(round_signed(s_real_sum, 6'd19 + 6'(tau_exponent_3)), 18));
    s_imag_4        <= 18'(saturate(round_signed(s_imag_sum, 6'd19 + 6'(tau_exponent_3)), 18));
    phase_c0_real_4 <= phase_c0_real_3;
    phase_c0_imag_4 <= phase_c0_imag_3;
  end

  assign done        = valid_4;
  assign done_column = column_4;
  assign scale       = {s_imag_4, s_real_4};
  assign shift       = sigma_4;

  // ---------------------------------------------------------------------------
  // Stage 5: h s, then c0'
  // ---------------------------------------------------------------------------
  logic                valid_5;
  logic [1:0]          column_5;
  logic                bank_5;
  logic [3:0]          row_5;
  logic signed [35:0]  h_s_real_5;
  logic signed [35:0]  h_s_imag_5;
  logic signed [34:0]  phase_c0_real_5;
  logic signed [34:0]  phase_c0_imag_5;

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
    h_s_real_5      <= $signed({1'b0, h_4}) * s_real_4;
    h_s_imag_5      <= $signed({1'b0, h_4}) * s_imag_4;
    phase_c0_real_5 <= phase_c0_real_4;
    phase_c0_imag_5 <= phase_c0_imag_4;
  end

  logic signed [47:0] c0_real_round;
  logic signed [47:0] c0_imag_round;
  logic signed [47:0] c0_real_new;
  logic signed [47:0] c0_imag_new;

  assign c0_real_round = round_signed(48'(h_s_real_5) - 48'(phase_c0_real_5), 6'd16);
  assign c0_imag_round = round_signed(48'(h_s_imag_5) - 48'(phase_c0_imag_5), 6'd16);
  assign c0_real_new   = saturate(c0_real_round, 16);
  assign c0_imag_new   = saturate(c0_imag_round, 16);

  // ---------------------------------------------------------------------------
  // Stage 6: c0' to the store
  // ---------------------------------------------------------------------------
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
    upper_saturated <= (c0_real_new != c0_real_round) | (c0_imag_new != c0_imag_round);
  end

endmodule
