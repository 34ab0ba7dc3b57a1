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
  logic                          energy_valid_1;
  logic                          energy_first_1;
  logic [1:0]                    energy_column_1;
  logic [LANES-1:0][ENTRY_W-1:0] energy_entry_1;
  logic                          energy_valid_2;
  logic                          energy_first_2;
  logic [1:0]                    energy_column_2;
  logic [ACC_W-1:0]              beat_energy;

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
    logic [ACC_W-1:0] squares;
    squares = '0;
    for (int l = 0; l < LANES; l++) begin
      squares = squares
              + ACC_W'(32'($signed(energy_entry_1[l][15:0]) * $signed(energy_entry_1[l][15:0])))
              + ACC_W'(32'($signed(energy_entry_1[l][31:16]) * $signed(energy_entry_1[l][31:16])));
    end
    energy_first_1  <= energy_first;
    energy_column_1 <= energy_column;
    energy_first_2  <= energy_first_1;
    energy_column_2 <= energy_column_1;
    beat_energy     <= squares;
    for (int l = 0; l < LANES; l++) begin
      energy_entry_1[l] <= energy_mask[l] ? energy_entry[l] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Accumulators
  // ---------------------------------------------------------------------------
  // The lane products of a beat join the sum in one carry-save step and one
  // adder.
  typedef logic [ACC_W-1:0] word_t;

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
