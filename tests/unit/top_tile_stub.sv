// =============================================================================
// top_tile_stub.sv : tile stand-in answering merges with child 0
// =============================================================================

module qrd_tile
  import qrd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,
  input  logic [2:0]               tile_id,

  input  logic                     load_in_valid,
  input  logic                     load_in_first,
  input  logic                     load_in_start,
  input  logic                     load_in_tag,
  input  logic [LOAD_W-1:0]        load_in_data,
  output logic                     load_out_valid,
  output logic                     load_out_first,
  output logic                     load_out_start,
  output logic                     load_out_tag,
  output logic [LOAD_W-1:0]        load_out_data,

  input  logic                     refl_in_valid,
  input  logic                     refl_in_head,
  input  logic                     refl_in_tag,
  input  logic [REFL_INDEX_W-1:0]  refl_in_index,
  input  logic [REFL_W-1:0]        refl_in_data,
  output logic                     refl_out_valid,
  output logic                     refl_out_head,
  output logic                     refl_out_tag,
  output logic [REFL_INDEX_W-1:0]  refl_out_index,
  output logic [REFL_W-1:0]        refl_out_data,

  input  logic                     unload_in_valid,
  input  logic [UNLOAD_ADDR_W-1:0] unload_in_addr,
  input  logic [UNLOAD_W-1:0]      unload_in_data,
  input  logic                     unload_in_sat,
  output logic                     unload_out_valid,
  output logic [UNLOAD_ADDR_W-1:0] unload_out_addr,
  output logic [UNLOAD_W-1:0]      unload_out_data,
  output logic                     unload_out_sat,

  input  logic                     ret_in_valid,
  input  logic                     ret_in_head,
  input  logic                     ret_in_tag,
  input  logic [REFL_INDEX_W-1:0]  ret_in_index,
  input  logic [REFL_W-1:0]        ret_in_data,
  output logic                     ret_out_valid,
  output logic                     ret_out_head,
  output logic                     ret_out_tag,
  output logic [REFL_INDEX_W-1:0]  ret_out_index,
  output logic [REFL_W-1:0]        ret_out_data
);

  localparam int COMPUTE_CYCLES = 400;

  assign scan_out = 4'd0;

  // ---------------------------------------------------------------------------
  // Feedthrough registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_out_valid <= 1'b0;
      refl_out_valid <= 1'b0;
      ret_out_valid  <= 1'b0;
    end else begin
      load_out_valid <= load_in_valid;
      refl_out_valid <= refl_in_valid;
      ret_out_valid  <= ret_in_valid;
    end
    load_out_first <= load_in_first;
    load_out_start <= load_in_start;
    load_out_tag   <= load_in_tag;
    load_out_data  <= load_in_data;
    refl_out_head  <= refl_in_head;
    refl_out_tag   <= refl_in_tag;
    refl_out_index <= refl_in_index;
    refl_out_data  <= refl_in_data;
    ret_out_head   <= ret_in_head;
    ret_out_tag    <= ret_in_tag;
    ret_out_index  <= ret_in_index;
    ret_out_data   <= ret_in_data;
  end

  // ---------------------------------------------------------------------------
  // Problem store of the last tile
  // ---------------------------------------------------------------------------
  logic [LOAD_W-1:0] bank [2][STREAM_BEATS];
  int                beat [2];
  int                low_entry [RESULT_WORDS];
  int                high_entry [RESULT_WORDS];

  // Result word layout: entry numbers of each word's halves
  initial begin
    int w;
    w = 0;
    for (int j = 0; j < ORDER; j++) begin
      for (int r = 0; r <= j; r += 2) begin
        low_entry[w]  = j * (j + 1) / 2 + r;
        high_entry[w] = (r + 1 <= j) ? j * (j + 1) / 2 + r + 1 : -1;
        w++;
      end
    end
    for (int m = 0; m < VECTORS; m++) begin
      for (int r = 0; r < ORDER; r += 2) begin
        low_entry[w]  = 136 + 16 * m + r;
        high_entry[w] = 136 + 16 * m + r + 1;
        w++;
      end
    end
  end

  function automatic logic [31:0] child0_entry(input int tag, input int n);
    if (n < 0) begin
      return 32'd0;
    end
    return bank[tag][n / 2][32 * (n % 2) +: 32];
  endfunction

  always_ff @(posedge clk) begin
    if (tile_id == 3'd7 && load_in_valid && !load_in_start) begin
      if (load_in_first) begin
        bank[load_in_tag][0] <= load_in_data;
        beat[load_in_tag]    <= 1;
      end else begin
        bank[load_in_tag][beat[load_in_tag]] <= load_in_data;
        beat[load_in_tag]                    <= beat[load_in_tag] + 1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Merge answers
  // ---------------------------------------------------------------------------
  // Like the tiles, words 0 to 2 of a merge leave when its computation begins,
  // which is when the previous merge's remaining words leave, and go first.
  typedef struct {
    longint due;
    int     tag;
    int     first;
    int     last;
  } job_t;

  longint cycle;
  longint compute_free;
  job_t   jobs [$];
  int     word;
  int     stop_word;
  int     active_tag;
  logic   sending;
  logic   active_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle        <= 0;
      compute_free <= 0;
      sending      <= 1'b0;
      word         <= 0;
      jobs.delete();
    end else begin
      cycle <= cycle + 1;
      if (tile_id == 3'd7 && load_in_valid && load_in_start) begin
        longint begin_at;
        begin_at = (compute_free > cycle) ? compute_free : cycle;
        compute_free <= begin_at + COMPUTE_CYCLES;
        jobs.push_back('{due: begin_at, tag: int'(load_in_tag), first: 2, last: 0});
        jobs.push_back('{due: begin_at + COMPUTE_CYCLES, tag: int'(load_in_tag), first: RESULT_WORDS - 1, last: 3});
      end
      if (!sending) begin
        int pick;
        pick = -1;
        for (int j = 0; j < jobs.size(); j++) begin
          if (jobs[j].due <= cycle && (pick < 0 || jobs[j].due < jobs[pick].due ||
              (jobs[j].due == jobs[pick].due && jobs[j].first < jobs[pick].first))) begin
            pick = j;
          end
        end
        if (pick >= 0) begin
          active_tag <= jobs[pick].tag;
          active_sat <= (bank[jobs[pick].tag][0][65:64] == 2'b11);
          word       <= jobs[pick].first;
          stop_word  <= jobs[pick].last;
          sending    <= 1'b1;
          jobs.delete(pick);
        end
      end else if (word == stop_word) begin
        sending <= 1'b0;
      end else begin
        word <= word - 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_out_valid <= 1'b0;
    end else if (tile_id == 3'd7) begin
      unload_out_valid <= sending;
    end else begin
      unload_out_valid <= unload_in_valid;
    end
    if (tile_id == 3'd7) begin
      unload_out_addr <= UNLOAD_ADDR_W'(word);
      unload_out_data <= {child0_entry(active_tag, high_entry[word]),
                          child0_entry(active_tag, low_entry[word])};
      unload_out_sat  <= active_sat;
    end else begin
      unload_out_addr <= unload_in_addr;
      unload_out_data <= unload_in_data;
      unload_out_sat  <= unload_in_sat;
    end
  end

endmodule
