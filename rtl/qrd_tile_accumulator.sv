// =============================================================================
// qrd_tile_accumulator.sv : per-column inner product accumulators
// =============================================================================

module qrd_tile_accumulator
  import qrd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          accumulate_valid,
  input  logic                          accumulate_first,
  input  logic [1:0]                    accumulate_column,
  input  logic [LANES-1:0][ACC_W-1:0]   product_real,
  input  logic [LANES-1:0][ACC_W-1:0]   product_imag,

  // Updated entries whose energy is summed, at write-back
  input  logic                          energy_valid,
  input  logic                          energy_first,
  input  logic [1:0]                    energy_column,
  input  logic [LANES-1:0]              energy_mask,
  input  logic [LANES-1:0][ENTRY_W-1:0] energy_entry,

  output logic [2:0][ACC_W-1:0]         sum_real,
  output logic [2:0][ACC_W-1:0]         sum_imag
);

  // ---------------------------------------------------------------------------
  // Energy of written entries, two stages behind the write
  // ---------------------------------------------------------------------------
  // Each part m = 2^8 h + l (h signed, l unsigned) squares as
  // 2^16 h^2 + l^2 + 2^9 h l. The two squares do not overlap, so they sit
  // side by side in one word, and the mixed product is a second word. The
  // four words of a lane are reduced to a carry-save pair, which the
  // accumulator adds in its own stage.
  typedef logic [ACC_W-1:0] word_t;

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

  function automatic pair_t part_energy(input logic signed [15:0] part);
    logic signed [7:0]  high;
    logic [7:0]         low;
    logic signed [16:0] mixed;
    pair_t              result;
    high         = part[15:8];
    low          = part[7:0];
    mixed        = high * $signed({1'b0, low});
    result.sum   = word_t'({16'(high * high), 16'(low * low)});
    result.carry = word_t'(mixed) << 9;
    return result;
  endfunction

  function automatic pair_t lane_energy(input logic [ENTRY_W-1:0] entry);
    pair_t real_part;
    pair_t imag_part;
    pair_t level;
    real_part = part_energy(entry[15:0]);
    imag_part = part_energy(entry[31:16]);
    level     = compress(real_part.sum, real_part.carry, imag_part.sum);
    return compress(level.sum, level.carry, imag_part.carry);
  endfunction

  logic                          energy_valid_1;
  logic                          energy_first_1;
  logic [1:0]                    energy_column_1;
  logic [LANES-1:0][ENTRY_W-1:0] energy_entry_1;
  logic                          energy_valid_2;
  logic                          energy_first_2;
  logic [1:0]                    energy_column_2;
  pair_t                         energy_pair_2 [LANES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      energy_valid_1 <= 1'b0;
      energy_valid_2 <= 1'b0;
    end else begin
      energy_valid_1 <= energy_valid;
      energy_valid_2 <= energy_valid_1;
    end
  end

  always_ff @(posedge clk) begin
    energy_first_1  <= energy_first;
    energy_column_1 <= energy_column;
    energy_first_2  <= energy_first_1;
    energy_column_2 <= energy_column_1;
    for (int l = 0; l < LANES; l++) begin
      energy_entry_1[l] <= energy_mask[l] ? energy_entry[l] : '0;
      energy_pair_2[l]  <= lane_energy(energy_entry_1[l]);
    end
  end

  word_t beat_energy;

  always_comb begin
    beat_energy = '0;
    for (int l = 0; l < LANES; l++) begin
      beat_energy = beat_energy + energy_pair_2[l].sum + energy_pair_2[l].carry;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------
  // The lane products of a beat join the sum in one carry-save step and one
  // adder.

  function automatic word_t add_beat(input word_t base, input logic [LANES-1:0][ACC_W-1:0] lanes);
    word_t sum;
    word_t carry;
    word_t next_sum;
    sum   = base;
    carry = '0;
    for (int l = 0; l < LANES; l++) begin
      next_sum = sum ^ carry ^ lanes[l];
      carry    = ((sum & carry) | (sum & lanes[l]) | (carry & lanes[l])) << 1;
      sum      = next_sum;
    end
    return sum + carry;
  endfunction

  logic [2:0] energy_hit;
  logic [2:0] beat_hit;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      energy_hit[c] = energy_valid_2 && energy_column_2 == 2'(c);
      beat_hit[c]   = accumulate_valid && accumulate_column == 2'(c);
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (energy_hit[c]) begin
        sum_imag[c] <= '0;
        sum_real[c] <= (energy_first_2 ? '0 : sum_real[c]) + beat_energy;
      end else if (beat_hit[c]) begin
        sum_real[c] <= add_beat(accumulate_first ? '0 : sum_real[c], product_real);
        sum_imag[c] <= add_beat(accumulate_first ? '0 : sum_imag[c], product_imag);
      end
    end
  end

endmodule
