// =============================================================================
// tile_chain_tb.sv : eight chained tiles against the reference model
// =============================================================================

`timescale 1ns / 1ps

module tile_chain_tb;
  import qrd_pkg::*;

  localparam int CASES      = 12;
  localparam int CASE_LINES = STREAM_BEATS + RESULT_WORDS + 1;
  localparam int WATCHDOG   = 40000;

  // ---------------------------------------------------------------------------
  // Clock, reset and cases
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n;
  int   cycle = 0;

  always #0.3545 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [127:0] case_lines [CASES * CASE_LINES];

  initial begin
    $readmemh("chain_cases.mem", case_lines);
  end

  // ---------------------------------------------------------------------------
  // Links, index t is the input of tile t
  // ---------------------------------------------------------------------------
  logic                     load_valid  [TILES+1];
  logic                     load_first  [TILES+1];
  logic                     load_start  [TILES+1];
  logic                     load_tag    [TILES+1];
  logic [LOAD_W-1:0]        load_data   [TILES+1];
  logic                     refl_valid  [TILES+1];
  logic                     refl_head   [TILES+1];
  logic                     refl_tag    [TILES+1];
  logic [REFL_INDEX_W-1:0]  refl_index  [TILES+1];
  logic [REFL_W-1:0]        refl_data   [TILES+1];
  logic                     unload_valid[TILES+1];
  logic [UNLOAD_ADDR_W-1:0] unload_addr [TILES+1];
  logic [UNLOAD_W-1:0]      unload_data [TILES+1];
  logic                     unload_sat  [TILES+1];

  // Return link, index t is the output of tile t
  logic                     ret_valid   [TILES+1];
  logic                     ret_head    [TILES+1];
  logic                     ret_tag     [TILES+1];
  logic [REFL_INDEX_W-1:0]  ret_index   [TILES+1];
  logic [REFL_W-1:0]        ret_data    [TILES+1];

  assign refl_valid[0]     = 1'b0;
  assign refl_head[0]      = 1'b0;
  assign refl_tag[0]       = 1'b0;
  assign refl_index[0]     = '0;
  assign refl_data[0]      = '0;
  assign unload_valid[0]   = 1'b0;
  assign unload_addr[0]    = '0;
  assign unload_data[0]    = '0;
  assign unload_sat[0]     = 1'b0;
  assign ret_valid[TILES]  = 1'b0;
  assign ret_head[TILES]   = 1'b0;
  assign ret_tag[TILES]    = 1'b0;
  assign ret_index[TILES]  = '0;
  assign ret_data[TILES]   = '0;

  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic [3:0] scan_out;

    qrd_tile u_tile (
      .clk              (clk),
      .rst_n            (rst_n),
      .scan_en          (1'b0),
      .test_mode        (1'b0),
      .scan_in          (4'd0),
      .scan_out         (scan_out),
      .tile_id          (3'(t)),
      .load_in_valid    (load_valid[t]),
      .load_in_first    (load_first[t]),
      .load_in_start    (load_start[t]),
      .load_in_tag      (load_tag[t]),
      .load_in_data     (load_data[t]),
      .load_out_valid   (load_valid[t+1]),
      .load_out_first   (load_first[t+1]),
      .load_out_start   (load_start[t+1]),
      .load_out_tag     (load_tag[t+1]),
      .load_out_data    (load_data[t+1]),
      .refl_in_valid    (refl_valid[t]),
      .refl_in_head     (refl_head[t]),
      .refl_in_tag      (refl_tag[t]),
      .refl_in_index    (refl_index[t]),
      .refl_in_data     (refl_data[t]),
      .refl_out_valid   (refl_valid[t+1]),
      .refl_out_head    (refl_head[t+1]),
      .refl_out_tag     (refl_tag[t+1]),
      .refl_out_index   (refl_index[t+1]),
      .refl_out_data    (refl_data[t+1]),
      .unload_in_valid  (unload_valid[t]),
      .unload_in_addr   (unload_addr[t]),
      .unload_in_data   (unload_data[t]),
      .unload_in_sat    (unload_sat[t]),
      .unload_out_valid (unload_valid[t+1]),
      .unload_out_addr  (unload_addr[t+1]),
      .unload_out_data  (unload_data[t+1]),
      .unload_out_sat   (unload_sat[t+1]),
      .ret_in_valid     (ret_valid[t+1]),
      .ret_in_head      (ret_head[t+1]),
      .ret_in_tag       (ret_tag[t+1]),
      .ret_in_index     (ret_index[t+1]),
      .ret_in_data      (ret_data[t+1]),
      .ret_out_valid    (ret_valid[t]),
      .ret_out_head     (ret_head[t]),
      .ret_out_tag      (ret_tag[t]),
      .ret_out_index    (ret_index[t]),
      .ret_out_data     (ret_data[t])
    );
  end

  // ---------------------------------------------------------------------------
  // Collector: the n-th word seen at an address belongs to merge n
  // ---------------------------------------------------------------------------
  int words_at    [RESULT_WORDS];
  int words_in    [CASES];
  int sat_seen    [CASES];
  int done_cycle  [CASES];
  int merges_done = 0;
  int mismatches  = 0;

  initial begin
    for (int a = 0; a < RESULT_WORDS; a++) begin
      words_at[a] = 0;
    end
    for (int n = 0; n < CASES; n++) begin
      words_in[n] = 0;
      sat_seen[n] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && unload_valid[TILES]) begin
      int address;
      int merge;
      logic [63:0] expected;
      address = int'(unload_addr[TILES]);
      if (address >= RESULT_WORDS) begin
        $error("unload address %0d out of range", address);
      end else begin
        merge = words_at[address];
        words_at[address] = merge + 1;
        if (merge >= CASES) begin
          $error("extra word at address %0d", address);
        end else begin
          expected = case_lines[merge * CASE_LINES + STREAM_BEATS + address][63:0];
          if (unload_data[TILES] !== expected) begin
            mismatches++;
            if (mismatches <= 10) begin
              $display("MISMATCH merge %0d word %0d: got %016x expected %016x",
                       merge, address, unload_data[TILES], expected);
            end
          end
          if (unload_sat[TILES]) begin
            sat_seen[merge] = 1;
          end
          words_in[merge]++;
          if (words_in[merge] == RESULT_WORDS) begin
            done_cycle[merge] = cycle;
            merges_done++;
            if (64'(sat_seen[merge]) !== case_lines[merge * CASE_LINES + CASE_LINES - 1][63:0]) begin
              mismatches++;
              $display("MISMATCH merge %0d saturation flag %0d", merge, sat_seen[merge]);
            end
            $display("merge %0d complete at cycle %0d", merge, cycle);
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Loader: a bank is loaded once its previous merge is complete
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge, away from the edge that samples them.
  task automatic drive_idle();
    load_valid[0] = 1'b0;
    load_first[0] = 1'b0;
    load_start[0] = 1'b0;
    load_tag[0]   = 1'b0;
    load_data[0]  = '0;
  endtask

  initial begin
    drive_idle();
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int n = 0; n < CASES; n++) begin
      while (n >= 2 && words_in[n-2] < RESULT_WORDS) begin
        @(negedge clk);
      end
      for (int b = 0; b < STREAM_BEATS; b++) begin
        load_valid[0] = 1'b1;
        load_first[0] = b == 0;
        load_start[0] = 1'b0;
        load_tag[0]   = 1'(n % 2);
        load_data[0]  = case_lines[n * CASE_LINES + b];
        @(negedge clk);
      end
      load_valid[0] = 1'b1;
      load_first[0] = 1'b0;
      load_start[0] = 1'b1;
      load_tag[0]   = 1'(n % 2);
      load_data[0]  = '0;
      @(negedge clk);
      drive_idle();
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------
  initial begin
    int period_sum;
    int period_count;
    wait (rst_n === 1'b1);
    while (merges_done < CASES && cycle < WATCHDOG) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);
    if (merges_done < CASES) begin
      $display("TIMEOUT: %0d of %0d merges complete", merges_done, CASES);
      for (int n = 0; n < CASES; n++) begin
        if (words_in[n] > 0) begin
          $display("  merge %0d: %0d words", n, words_in[n]);
        end
      end
      for (int a = 0; a < RESULT_WORDS; a++) begin
        if (words_at[a] < merges_done + 1) begin
          $display("  address %0d has %0d words", a, words_at[a]);
        end
      end
    end
    period_sum   = 0;
    period_count = 0;
    for (int n = 4; n < merges_done; n++) begin
      period_sum   += done_cycle[n] - done_cycle[n-1];
      period_count += 1;
    end
    if (period_count > 0) begin
      $display("merge period %0d cycles (mean of %0d back-to-back merges)",
               period_sum / period_count, period_count);
    end
    if (merges_done == CASES && mismatches == 0) begin
      $display("CHAIN PASS: %0d merges bit-exact", CASES);
    end else begin
      $display("CHAIN FAIL: %0d mismatches, %0d of %0d merges complete",
               mismatches, merges_done, CASES);
    end
    $finish;
  end

endmodule
