// =============================================================================
// qrd_tile_unload.sv : sends finished columns on the unload link
// =============================================================================

module qrd_tile_unload
  import qrd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [2:0]                tile_id,

  // Finished columns, one flag per column
  input  logic [2:0]                final_valid,
  input  logic [2:0]                final_bank,

  // Link slot taken by traffic from the left
  input  logic                      slot_busy,

  // Store read
  output logic                      read_bank,
  output logic [1:0]                read_column,
  output logic [2:0]                read_word,
  input  logic [2*ENTRY_W-1:0]      read_data,

  // Word for the link register
  output logic                      word_valid,
  output logic                      word_bank,
  output logic [UNLOAD_ADDR_W-1:0]  word_addr,
  output logic [UNLOAD_W-1:0]       word_data
);

  // ---------------------------------------------------------------------------
  // Columns waiting to be sent, by bank and column
  // ---------------------------------------------------------------------------
  logic [1:0][2:0] waiting;
  logic            active;
  logic            active_bank;
  logic [1:0]      active_column;
  logic [2:0]      word;
  logic [2:0]      word_count;
  logic [7:0]      word_base;
  logic            last_word;
  logic            pick_valid;
  logic            pick_bank;
  logic [1:0]      pick_column;

  always_comb begin
    pick_valid  = 1'b0;
    pick_bank   = 1'b0;
    pick_column = '0;
    for (int b = 1; b >= 0; b--) begin
      for (int c = 2; c >= 0; c--) begin
        if (waiting[b][c]) begin
          pick_valid  = 1'b1;
          pick_bank   = 1'(b);
          pick_column = 2'(c);
        end
      end
    end
  end

  // Word ranges of the result layout, registered from the strap
  logic [7:0] column_base [3];

  always_ff @(posedge clk) begin
    column_base[0] <= 8'(tile_id) * (8'(tile_id) + 8'd1);
    column_base[1] <= (8'(tile_id) + 8'd1) * (8'(tile_id) + 8'd1);
    column_base[2] <= 8'd72 + 8'd8 * 8'(tile_id);
  end

  always_comb begin
    case (active_column)
      2'd0: begin
        word_base  = column_base[0];
        word_count = tile_id;
      end
      2'd1: begin
        word_base  = column_base[1];
        word_count = tile_id;
      end
      default: begin
        word_base  = column_base[2];
        word_count = 3'd7;
      end
    endcase
  end

  assign last_word = word == word_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= '0;
      active  <= 1'b0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (final_valid[c]) begin
          waiting[final_bank[c]][c] <= 1'b1;
        end
      end
      if (!active && pick_valid) begin
        active                           <= 1'b1;
        waiting[pick_bank][pick_column]  <= 1'b0;
      end else if (active && !slot_busy && last_word) begin
        active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!active) begin
      active_bank   <= pick_bank;
      active_column <= pick_column;
      word          <= '0;
    end else if (!slot_busy) begin
      word <= word + 3'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Word out
  // ---------------------------------------------------------------------------
  assign read_bank   = active_bank;
  assign read_column = active_column;
  assign read_word   = word;

  always_comb begin
    word_valid = active & ~slot_busy;
    word_bank  = active_bank;
    word_addr  = word_base + 8'(word);
    word_data  = read_data;
    // Column A of a tile has an odd number of rows
    if (active_column == 2'd0 && last_word) begin
      word_data[2*ENTRY_W-1:ENTRY_W] = '0;
    end
  end

endmodule
