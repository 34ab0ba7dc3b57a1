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
  // Lane sum of one beat, a stage ahead of the accumulators
  // ---------------------------------------------------------------------------
  logic                          beat_valid;
  logic                          beat_first;
  logic [1:0]                    beat_column;
  logic [ACC_W-1:0]              beat_real;
  logic [ACC_W-1:0]              beat_imag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= accumulate_valid;
    end
  end

  always_ff @(posedge clk) begin
    logic [ACC_W-1:0] lane_real;
    logic [ACC_W-1:0] lane_imag;
    lane_real = '0;
    lane_imag = '0;
    for (int l = 0; l < LANES; l++) begin
      lane_real = lane_real + product_real[l];
      lane_imag = lane_imag + product_imag[l];
    end
    beat_first  <= accumulate_first;
    beat_column <= accumulate_column;
    beat_real   <= lane_real;
    beat_imag   <= lane_imag;
  end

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
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (energy_valid_2 && energy_column_2 == 2'(c)) begin
        sum_imag[c] <= '0;
        if (energy_first_2) begin
          sum_real[c] <= beat_energy;
        end else begin
          sum_real[c] <= sum_real[c] + beat_energy;
        end
      end else if (beat_valid && beat_column == 2'(c)) begin
        if (beat_first) begin
          sum_real[c] <= beat_real;
          sum_imag[c] <= beat_imag;
        end else begin
          sum_real[c] <= sum_real[c] + beat_real;
          sum_imag[c] <= sum_imag[c] + beat_imag;
        end
      end
    end
  end

endmodule
