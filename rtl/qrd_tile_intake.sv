// =============================================================================
// qrd_tile_intake.sv : picks the tile's entries from the load stream
// =============================================================================

module qrd_tile_intake
  import qrd_pkg::*;
(
  input  logic                         clk,
  input  logic [2:0]                   tile_id,

  // Registered load beat
  input  logic                         beat_valid,
  input  logic                         beat_first,
  input  logic                         beat_start,
  input  logic                         beat_tag,
  input  logic [LOAD_W-1:0]            beat_data,

  // Store writes
  output logic                         write_valid,
  output logic                         write_bank,
  output logic [2:0][ORDER-1:0]        write_mask,
  output logic [2:0][ENTRY_W-1:0]      upper_even,
  output logic [2:0][ENTRY_W-1:0]      upper_odd,
  output logic [2:0][ENTRY_W-1:0]      lower_even,
  output logic [2:0][ENTRY_W-1:0]      lower_odd,

  // Commands
  output logic                         problem_begin,
  output logic                         start_valid,
  output logic                         start_tag
);

  // ---------------------------------------------------------------------------
  // Column ranges in the stream order, registered from the strap
  // ---------------------------------------------------------------------------
  // Offsets of each column's first entry from the stream start, negated
  logic [8:0] first_entry   [3];
  logic [4:0] column_length [3];

  always_ff @(posedge clk) begin
    first_entry[0]   <= 9'd0 - 9'(tile_id) * (2 * 9'(tile_id) + 9'd1);
    first_entry[1]   <= 9'd0 - (2 * 9'(tile_id) + 9'd1) * (9'(tile_id) + 9'd1);
    first_entry[2]   <= 9'd0 - (9'd136 + 9'd16 * 9'(tile_id));
    column_length[0] <= 5'(2 * tile_id) + 5'd1;
    column_length[1] <= 5'(2 * tile_id) + 5'd2;
    column_length[2] <= 5'd16;
  end

  // ---------------------------------------------------------------------------
  // Row of the beat's first entry in each column
  // ---------------------------------------------------------------------------
  // The offset of a following beat is kept ready in a register, so that the
  // write enables of the store come from a short path.
  logic       data_beat;
  logic       problem_bank;
  logic [8:0] next_offset  [3];
  logic [8:0] entry_offset [3];

  assign data_beat = beat_valid & ~beat_start;

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      entry_offset[c] = beat_first ? first_entry[c] : next_offset[c];
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat) begin
      for (int c = 0; c < 3; c++) begin
        next_offset[c] <= entry_offset[c] + 9'd2;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_beat && beat_first) begin
      problem_bank <= beat_tag;
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      write_mask[c] = '0;
      for (int r = 0; r < ORDER; r++) begin
        if (entry_offset[c] == 9'(r) && 5'(r) < column_length[c]) begin
          write_mask[c][r] = 1'b1;
        end
        if (entry_offset[c] + 9'd1 == 9'(r) && 5'(r) < column_length[c]) begin
          write_mask[c][r] = 1'b1;
        end
      end
      if (!data_beat) begin
        write_mask[c] = '0;
      end
    end
  end

  // The first entry of the beat lands on an even row exactly when the
  // column starts on an even entry number, so the select is a strap constant.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      if (first_entry[c][0]) begin
        upper_even[c] = beat_data[63:32];
        upper_odd[c]  = beat_data[31:0];
        lower_even[c] = beat_data[127:96];
        lower_odd[c]  = beat_data[95:64];
      end else begin
        upper_even[c] = beat_data[31:0];
        upper_odd[c]  = beat_data[63:32];
        lower_even[c] = beat_data[95:64];
        lower_odd[c]  = beat_data[127:96];
      end
    end
  end

  assign write_valid   = data_beat;
  assign write_bank    = beat_first ? beat_tag : problem_bank;
  assign problem_begin = data_beat & beat_first;
  assign start_valid   = beat_valid & beat_start;
  assign start_tag     = beat_tag;

endmodule
