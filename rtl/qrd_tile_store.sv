// =============================================================================
// qrd_tile_store.sv : two-bank flop store of the tile's columns
// =============================================================================

module qrd_tile_store
  import qrd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Load
  input  logic                          load_valid,
  input  logic                          load_bank,
  input  logic [2:0][ORDER-1:0]         load_mask,
  input  logic [2:0][ENTRY_W-1:0]       load_upper_even,
  input  logic [2:0][ENTRY_W-1:0]       load_upper_odd,
  input  logic [2:0][ENTRY_W-1:0]       load_lower_even,
  input  logic [2:0][ENTRY_W-1:0]       load_lower_odd,

  // Lane write-back, lower rows
  input  logic [LANES-1:0]              lane_write,
  input  logic                          lane_bank,
  input  logic [1:0]                    lane_column,
  input  logic [3:0]                    lane_beat,
  input  logic [LANES-1:0][ENTRY_W-1:0] lane_data,

  // Upper row of an updated column
  input  logic                          upper_write,
  input  logic                          upper_bank,
  input  logic [1:0]                    upper_column,
  input  logic [3:0]                    upper_row,
  input  logic [ENTRY_W-1:0]            upper_data,

  // Diagonal from the generator
  input  logic                          diagonal_write,
  input  logic                          diagonal_bank,
  input  logic [1:0]                    diagonal_column,
  input  logic [3:0]                    diagonal_row,
  input  logic [ENTRY_W-1:0]            diagonal_data,

  // Operand reads
  input  logic                          read_bank,
  input  logic [1:0]                    read_column,
  input  logic [3:0]                    read_beat,
  output logic [LANES-1:0][ENTRY_W-1:0] read_lower,
  input  logic                          upper_read_bank,
  input  logic [1:0]                    upper_read_column,
  input  logic [3:0]                    upper_read_row,
  output logic [ENTRY_W-1:0]            read_upper,

  // Unload read
  input  logic                          unload_bank,
  input  logic [1:0]                    unload_column,
  input  logic [2:0]                    unload_word,
  output logic [2*ENTRY_W-1:0]          unload_data
);

  logic [ENTRY_W-1:0] upper [2][3][ORDER];
  logic [ENTRY_W-1:0] lower [2][3][ORDER];

  // ---------------------------------------------------------------------------
  // Entries, each behind its own clock gate
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar c = 0; c < 3; c++) begin : g_column
      for (genvar r = 0; r < ORDER; r++) begin : g_row
        logic [ENTRY_W-1:0] upper_entry;
        logic [ENTRY_W-1:0] lower_entry;
        logic               upper_load;
        logic               upper_port;
        logic               upper_diagonal;
        logic               upper_enable;
        logic               upper_clk;
        logic [ENTRY_W-1:0] upper_next;
        logic               lower_load;
        logic               lower_lane;
        logic               lower_enable;
        logic               lower_clk;
        logic [ENTRY_W-1:0] lower_next;

        // Upper row r
        assign upper_load     = load_valid & (load_bank == 1'(b)) & load_mask[c][r];
        assign upper_port     = upper_write & (upper_bank == 1'(b)) & (upper_column == 2'(c))
                              & (upper_row == 4'(r));
        assign upper_diagonal = diagonal_write & (diagonal_bank == 1'(b))
                              & (diagonal_column == 2'(c)) & (diagonal_row == 4'(r));
        assign upper_enable   = upper_load | upper_port | upper_diagonal;

        always_comb begin
          if (upper_load) begin
            upper_next = (r % 2 == 0) ? load_upper_even[c] : load_upper_odd[c];
          end else if (upper_diagonal) begin
            upper_next = diagonal_data;
          end else begin
            upper_next = upper_data;
          end
        end

        qrd_clock_gate u_upper_gate (
          .clk         (clk),
          .rst_n       (rst_n),
          .enable      (upper_enable),
          .test_enable (scan_en),
          .gated_clk   (upper_clk)
        );

        always_ff @(posedge upper_clk) begin
          upper_entry <= upper_next;
        end

        assign upper[b][c][r] = upper_entry;

        // Lower row r, written by lane r % LANES on beat r / LANES
        assign lower_load   = load_valid & (load_bank == 1'(b)) & load_mask[c][r];
        assign lower_lane   = lane_write[r % LANES] & (lane_bank == 1'(b))
                            & (lane_column == 2'(c)) & (lane_beat == 4'(r / LANES));
        assign lower_enable = lower_load | lower_lane;

        always_comb begin
          if (lower_load) begin
            lower_next = (r % 2 == 0) ? load_lower_even[c] : load_lower_odd[c];
          end else begin
            lower_next = lane_data[r % LANES];
          end
        end

        qrd_clock_gate u_lower_gate (
          .clk         (clk),
          .rst_n       (rst_n),
          .enable      (lower_enable),
          .test_enable (scan_en),
          .gated_clk   (lower_clk)
        );

        always_ff @(posedge lower_clk) begin
          lower_entry <= lower_next;
        end

        assign lower[b][c][r] = lower_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Operand reads
  // ---------------------------------------------------------------------------
  always_comb begin
    read_upper = '0;
    for (int l = 0; l < LANES; l++) begin
      read_lower[l] = '0;
    end
    for (int c = 0; c < 3; c++) begin
      if (upper_read_column == 2'(c)) begin
        read_upper = upper[upper_read_bank][c][upper_read_row];
      end
      if (read_column == 2'(c)) begin
        for (int l = 0; l < LANES; l++) begin
          for (int r = l; r < ORDER; r += LANES) begin
            if (read_beat == 4'(r / LANES)) begin
              read_lower[l] = lower[read_bank][c][r];
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Unload read
  // ---------------------------------------------------------------------------
  always_comb begin
    unload_data = '0;
    for (int c = 0; c < 3; c++) begin
      if (unload_column == 2'(c)) begin
        unload_data = {upper[unload_bank][c][{unload_word, 1'b1}],
                       upper[unload_bank][c][{unload_word, 1'b0}]};
      end
    end
  end

endmodule
