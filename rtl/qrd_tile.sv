// =============================================================================
// qrd_tile.sv : hardened tile of the merge array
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

  // Load link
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

  // Reflector link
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

  // Unload link
  input  logic                     unload_in_valid,
  input  logic [UNLOAD_ADDR_W-1:0] unload_in_addr,
  input  logic [UNLOAD_W-1:0]      unload_in_data,
  input  logic                     unload_in_sat,
  output logic                     unload_out_valid,
  output logic [UNLOAD_ADDR_W-1:0] unload_out_addr,
  output logic [UNLOAD_W-1:0]      unload_out_data,
  output logic                     unload_out_sat,

  // Return link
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

  localparam int F_DEPTH = 4;
  // The seventh return slot lets the vector column of tile 7 yield to
  // column 15 while that column works on reflectors 12 to 14.
  localparam int R_DEPTH = 7;

  // ===========================================================================
  // Tile reset register
  // ===========================================================================
  // The reset pin feeds this one register and nothing else. Gated clocks are
  // forced open by the reset, so a pin that reached them would gate every
  // register clock from outside the tile.
  logic local_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
  end

  // Chains are stitched after placement
  assign scan_out = '0;

  logic last_tile;

  assign last_tile = tile_id == 3'd7;

  // ===========================================================================
  // Load link
  // ===========================================================================
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      load_out_valid <= 1'b0;
    end else begin
      load_out_valid <= load_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_out_first <= load_in_first;
    load_out_start <= load_in_start;
    load_out_tag   <= load_in_tag;
    load_out_data  <= load_in_data;
  end

  logic                      intake_valid;
  logic                      intake_bank;
  logic [2:0][ORDER-1:0]     intake_mask;
  logic [2:0][ENTRY_W-1:0]   intake_upper_even;
  logic [2:0][ENTRY_W-1:0]   intake_upper_odd;
  logic [2:0][ENTRY_W-1:0]   intake_lower_even;
  logic [2:0][ENTRY_W-1:0]   intake_lower_odd;
  logic                      problem_begin;
  logic                      start_valid;
  logic                      start_tag;

  qrd_tile_intake u_intake (
    .clk           (clk),
    .tile_id       (tile_id),
    .beat_valid    (load_out_valid),
    .beat_first    (load_out_first),
    .beat_start    (load_out_start),
    .beat_tag      (load_out_tag),
    .beat_data     (load_out_data),
    .write_valid   (intake_valid),
    .write_bank    (intake_bank),
    .write_mask    (intake_mask),
    .upper_even    (intake_upper_even),
    .upper_odd     (intake_upper_odd),
    .lower_even    (intake_lower_even),
    .lower_odd     (intake_lower_odd),
    .problem_begin (problem_begin),
    .start_valid   (start_valid),
    .start_tag     (start_tag)
  );

  // ===========================================================================
  // Reflector and return links
  // ===========================================================================
  logic                    own_valid;
  logic                    own_head;
  logic                    own_tag;
  logic [REFL_INDEX_W-1:0] own_index;
  logic [REFL_W-1:0]       own_data;

  logic                    refl_next_valid;
  logic                    refl_next_head;
  logic                    refl_next_tag;
  logic [REFL_INDEX_W-1:0] refl_next_index;
  logic [REFL_W-1:0]       refl_next_data;

  // Own beats share the register with traffic from the left
  always_comb begin
    if (own_valid) begin
      refl_next_valid = 1'b1;
      refl_next_head  = own_head;
      refl_next_tag   = own_tag;
      refl_next_index = own_index;
      refl_next_data  = own_data;
    end else begin
      refl_next_valid = refl_in_valid;
      refl_next_head  = refl_in_head;
      refl_next_tag   = refl_in_tag;
      refl_next_index = refl_in_index;
      refl_next_data  = refl_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      refl_out_valid <= 1'b0;
      ret_out_valid  <= 1'b0;
    end else begin
      refl_out_valid <= refl_next_valid;
      ret_out_valid  <= last_tile ? refl_next_valid : ret_in_valid;
    end
  end

  // Tile 7 turns every reflector around onto the return link
  always_ff @(posedge clk) begin
    refl_out_head  <= refl_next_head;
    refl_out_tag   <= refl_next_tag;
    refl_out_index <= refl_next_index;
    refl_out_data  <= refl_next_data;
    if (last_tile) begin
      ret_out_head  <= refl_next_head;
      ret_out_tag   <= refl_next_tag;
      ret_out_index <= refl_next_index;
      ret_out_data  <= refl_next_data;
    end else begin
      ret_out_head  <= ret_in_head;
      ret_out_tag   <= ret_in_tag;
      ret_out_index <= ret_in_index;
      ret_out_data  <= ret_in_data;
    end
  end

  // ===========================================================================
  // Scheduler signals
  // ===========================================================================
  logic                          issue_valid;
  logic [1:0]                    issue_kind;
  logic [1:0]                    issue_column;
  logic                          issue_bank;
  logic [3:0]                    issue_beat;
  logic [3:0]                    issue_row;
  logic [LANES-1:0]              issue_mask;
  logic [LANES-1:0]              issue_write_mask;
  logic                          issue_from_return;
  logic                          issue_from_hold;
  logic [4:0]                    issue_shift;
  logic [35:0]                   stage_scale;
  logic [ENTRY_W-1:0]            read_upper;
  logic [LANES-1:0][ENTRY_W-1:0] read_lower;

  logic                          accumulate_valid;
  logic                          accumulate_first;
  logic [1:0]                    accumulate_column;
  logic [LANES-1:0]              write_lane;
  logic                          write_bank;
  logic [1:0]                    write_column;
  logic [3:0]                    write_beat;
  logic                          energy_valid;
  logic                          energy_first;
  logic [1:0]                    energy_column;
  logic                          own_from_write;
  logic                          own_from_hold;
  logic                          hold_body;
  logic                          hold_head;

  logic                          scale_valid;
  logic [1:0]                    scale_column;
  logic                          scale_bank;
  logic [3:0]                    scale_row;
  logic [REFL_W-1:0]             scale_head;
  logic [ENTRY_W-1:0]            scale_upper;
  logic                          scale_early;
  logic [1:0]                    scale_early_column;
  logic [35:0]                   scale_next;
  logic                          scale_done;
  logic [1:0]                    scale_done_column;
  logic [35:0]                   scale_result;
  logic [4:0]                    scale_shift;

  logic                          generate_valid;
  logic [1:0]                    generate_column;
  logic                          generate_bank;
  logic [3:0]                    generate_row;
  logic [ENTRY_W-1:0]            generate_upper;
  logic                          prepare_valid;
  logic                          prepare_column;
  logic [ENTRY_W-1:0]            prepare_upper;
  logic                          generate_done;
  logic [REFL_W-1:0]             generate_head;

  logic [2:0]                    final_valid;
  logic [2:0]                    final_bank;

  // ===========================================================================
  // Reflector buffers
  // ===========================================================================
  logic                                forward_keep;
  logic [1:0][$clog2(F_DEPTH)-1:0]     forward_slot;
  logic [1:0]                          forward_valid;
  logic [1:0]                          forward_tag;
  logic [1:0][REFL_INDEX_W-1:0]        forward_index;
  logic [1:0][4:0]                     forward_beats;
  logic [1:0]                          forward_head_valid;
  logic [1:0][REFL_W-1:0]              forward_head;
  logic [1:0]                          forward_release;
  logic [$clog2(F_DEPTH)-1:0]          forward_read_slot;
  logic [LANES-1:0][ENTRY_W-1:0]       forward_body;
  logic                                forward_overflow;

  // Reflector 2t+1 is needed by no factor column of this tile
  assign forward_keep = refl_out_valid & (refl_out_index != {tile_id, 1'b1});

  qrd_tile_buffer #(
    .DEPTH   (F_DEPTH),
    .READERS (2)
  ) u_forward_buffer (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (forward_keep),
    .beat_head        (refl_out_head),
    .beat_tag         (refl_out_tag),
    .beat_index       (refl_out_index),
    .beat_data        (refl_out_data),
    .front_slot       (forward_slot),
    .front_valid      (forward_valid),
    .front_tag        (forward_tag),
    .front_index      (forward_index),
    .front_beats      (forward_beats),
    .front_head_valid (forward_head_valid),
    .front_head       (forward_head),
    .release_slot     (forward_release),
    .read_slot        (forward_read_slot),
    .read_beat        (issue_beat),
    .read_body        (forward_body),
    .nearly_full      (),
    .overflow         (forward_overflow)
  );

  logic [$clog2(R_DEPTH)-1:0]          return_slot;
  logic                                return_valid;
  logic                                return_tag;
  logic [REFL_INDEX_W-1:0]             return_index;
  logic [4:0]                          return_beats;
  logic                                return_head_valid;
  logic [REFL_W-1:0]                   return_head;
  logic                                return_release;
  logic [$clog2(R_DEPTH)-1:0]          return_read_slot;
  logic [LANES-1:0][ENTRY_W-1:0]       return_body;
  logic                                return_nearly_full;
  logic                                return_overflow;
  logic                                chain_done;

  qrd_tile_buffer #(
    .DEPTH   (R_DEPTH),
    .READERS (1)
  ) u_return_buffer (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .scan_en          (scan_en),
    .beat_valid       (ret_out_valid),
    .beat_head        (ret_out_head),
    .beat_tag         (ret_out_tag),
    .beat_index       (ret_out_index),
    .beat_data        (ret_out_data),
    .front_slot       (return_slot),
    .front_valid      (return_valid),
    .front_tag        (return_tag),
    .front_index      (return_index),
    .front_beats      (return_beats),
    .front_head_valid (return_head_valid),
    .front_head       (return_head),
    .release_slot     (return_release),
    .read_slot        (return_read_slot),
    .read_beat        (issue_beat),
    .read_body        (return_body),
    .nearly_full      (return_nearly_full),
    .overflow         (return_overflow)
  );

  // The last head of a merge back at tile 0 frees the chain for the next one
  assign chain_done = ret_out_valid & ret_out_head & (ret_out_index == 4'd15);

  // ===========================================================================
  // Scheduler
  // ===========================================================================
  qrd_tile_scheduler #(
    .F_DEPTH (F_DEPTH),
    .R_DEPTH (R_DEPTH)
  ) u_scheduler (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .tile_id            (tile_id),
    .start_valid        (start_valid & (tile_id == 3'd0)),
    .start_tag          (start_tag),
    .chain_done         (chain_done),
    .head_seen          (refl_out_valid & refl_out_head),
    .head_seen_index    (refl_out_index),
    .forward_arrival       (forward_keep & refl_out_head),
    .forward_arrival_tag   (refl_out_tag),
    .forward_arrival_index (refl_out_index),
    .forward_arrival_head  (refl_out_data),
    .return_arrival        (ret_out_valid & ret_out_head),
    .return_arrival_tag    (ret_out_tag),
    .return_arrival_index  (ret_out_index),
    .return_arrival_head   (ret_out_data),
    .forward_slot       (forward_slot),
    .forward_valid      (forward_valid),
    .forward_tag        (forward_tag),
    .forward_index      (forward_index),
    .forward_beats      (forward_beats),
    .forward_head_valid (forward_head_valid),
    .forward_head       (forward_head),
    .forward_release    (forward_release),
    .return_slot        (return_slot),
    .return_valid       (return_valid),
    .return_tag         (return_tag),
    .return_index       (return_index),
    .return_beats       (return_beats),
    .return_head_valid  (return_head_valid),
    .return_head        (return_head),
    .return_nearly_full (return_nearly_full),
    .return_release     (return_release),
    .issue_valid        (issue_valid),
    .issue_kind         (issue_kind),
    .issue_column       (issue_column),
    .issue_bank         (issue_bank),
    .issue_beat         (issue_beat),
    .issue_row          (issue_row),
    .issue_mask         (issue_mask),
    .issue_write_mask   (issue_write_mask),
    .issue_from_return  (issue_from_return),
    .issue_from_hold    (issue_from_hold),
    .issue_forward_slot (forward_read_slot),
    .issue_return_slot  (return_read_slot),
    .issue_shift        (issue_shift),
    .stage_scale        (stage_scale),
    .read_upper         (read_upper),
    .accumulate_valid   (accumulate_valid),
    .accumulate_first   (accumulate_first),
    .accumulate_column  (accumulate_column),
    .write_lane         (write_lane),
    .write_bank         (write_bank),
    .write_column       (write_column),
    .write_beat         (write_beat),
    .energy_valid       (energy_valid),
    .energy_first       (energy_first),
    .energy_column      (energy_column),
    .scale_valid        (scale_valid),
    .scale_column       (scale_column),
    .scale_bank         (scale_bank),
    .scale_row          (scale_row),
    .scale_head         (scale_head),
    .scale_upper        (scale_upper),
    .scale_early        (scale_early),
    .scale_early_column (scale_early_column),
    .scale_shift        (scale_shift),
    .scale_next         (scale_next),
    .scale_done         (scale_done),
    .scale_done_column  (scale_done_column),
    .scale_result       (scale_result),
    .generate_valid     (generate_valid),
    .generate_column    (generate_column),
    .generate_bank      (generate_bank),
    .generate_row       (generate_row),
    .generate_upper     (generate_upper),
    .prepare_valid      (prepare_valid),
    .prepare_column     (prepare_column),
    .prepare_upper      (prepare_upper),
    .generate_done      (generate_done),
    .own_data           (own_data),
    .own_valid          (own_valid),
    .own_head           (own_head),
    .own_tag            (own_tag),
    .own_index          (own_index),
    .own_from_write     (own_from_write),
    .own_from_hold      (own_from_hold),
    .hold_body          (hold_body),
    .hold_head          (hold_head),
    .final_valid        (final_valid),
    .final_bank         (final_bank)
  );

  // ===========================================================================
  // Operands and lanes
  // ===========================================================================
  localparam logic [1:0] KIND_NORM   = 2'd1;
  localparam logic [1:0] KIND_UPDATE = 2'd2;

  logic [ENTRY_W-1:0]            held_body;
  logic [REFL_W-1:0]             held_head;
  logic [LANES-1:0][ENTRY_W-1:0] body;
  logic [LANES-1:0][ENTRY_W-1:0] lower;
  logic [LANES-1:0][ENTRY_W-1:0] operand_x;
  logic [LANES-1:0][35:0]        operand_y;
  logic [LANES-1:0][ACC_W-1:0]   product_real;
  logic [LANES-1:0][ACC_W-1:0]   product_imag;
  logic [LANES-1:0][ENTRY_W-1:0] lane_data;
  logic [LANES-1:0]              lane_saturated;

  // Rows beyond the reflector are zeroed so that unused entries never reach
  // the products.
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      if (!issue_mask[l]) begin
        body[l] = '0;
      end else if (issue_from_hold) begin
        body[l] = (l == 0) ? held_body : '0;
      end else begin
        body[l] = issue_from_return ? return_body[l] : forward_body[l];
      end
      lower[l] = issue_write_mask[l] ? read_lower[l] : '0;
      operand_x[l] = (issue_kind == KIND_NORM) ? lower[l] : body[l];
      if (issue_kind == KIND_UPDATE) begin
        operand_y[l] = '0;
      end else begin
        operand_y[l] = {{2{lower[l][31]}}, lower[l][31:16], {2{lower[l][15]}}, lower[l][15:0]};
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    qrd_tile_lane u_lane (
      .clk             (clk),
      .update          (issue_kind == KIND_UPDATE),
      .x               (operand_x[l]),
      .y               (operand_y[l]),
      .scale           (stage_scale),
      .c               (lower[l]),
      .shift           (issue_shift),
      .product_real    (product_real[l]),
      .product_imag    (product_imag[l]),
      .write_data      (lane_data[l]),
      .write_saturated (lane_saturated[l])
    );
  end

  logic [2:0][ACC_W-1:0] sum_real;
  logic [2:0][ACC_W-1:0] sum_imag;

  qrd_tile_accumulator u_accumulator (
    .clk               (clk),
    .rst_n             (local_rst_n),
    .energy_valid      (energy_valid),
    .energy_first      (energy_first),
    .energy_column     (energy_column),
    .energy_mask       (write_lane),
    .energy_entry      (lane_data),
    .accumulate_valid  (accumulate_valid),
    .accumulate_first  (accumulate_first),
    .accumulate_column (accumulate_column),
    .product_real      (product_real),
    .product_imag      (product_imag),
    .sum_real          (sum_real),
    .sum_imag          (sum_imag)
  );

  // ===========================================================================
  // Column store
  // ===========================================================================
  logic                   upper_write;
  logic                   upper_bank;
  logic [1:0]             upper_column;
  logic [3:0]             upper_row;
  logic [ENTRY_W-1:0]     upper_data;
  logic                   upper_saturated;
  logic                   diagonal_write;
  logic                   diagonal_bank;
  logic [1:0]             diagonal_column;
  logic [3:0]             diagonal_row;
  logic [ENTRY_W-1:0]     diagonal_data;
  logic                   diagonal_saturated;
  logic                   unload_bank;
  logic [1:0]             unload_column;
  logic [2:0]             unload_word;
  logic [2*ENTRY_W-1:0]   unload_data;

  logic       upper_read_bank;
  logic [1:0] upper_read_column;
  logic [3:0] upper_read_row;

  always_ff @(posedge clk) begin
    upper_read_bank   <= issue_bank;
    upper_read_column <= issue_column;
    upper_read_row    <= issue_row;
  end

  qrd_tile_store u_store (
    .clk             (clk),
    .rst_n           (local_rst_n),
    .scan_en         (scan_en),
    .load_valid      (intake_valid),
    .load_bank       (intake_bank),
    .load_mask       (intake_mask),
    .load_upper_even (intake_upper_even),
    .load_upper_odd  (intake_upper_odd),
    .load_lower_even (intake_lower_even),
    .load_lower_odd  (intake_lower_odd),
    .lane_write      (write_lane),
    .lane_bank       (write_bank),
    .lane_column     (write_column),
    .lane_beat       (write_beat),
    .lane_data       (lane_data),
    .upper_write     (upper_write),
    .upper_bank      (upper_bank),
    .upper_column    (upper_column),
    .upper_row       (upper_row),
    .upper_data      (upper_data),
    .diagonal_write  (diagonal_write),
    .diagonal_bank   (diagonal_bank),
    .diagonal_column (diagonal_column),
    .diagonal_row    (diagonal_row),
    .diagonal_data   (diagonal_data),
    .read_bank       (issue_bank),
    .read_column     (issue_column),
    .read_beat       (issue_beat),
    .read_lower      (read_lower),
    .upper_read_bank   (upper_read_bank),
    .upper_read_column (upper_read_column),
    .upper_read_row    (upper_read_row),
    .read_upper      (read_upper),
    .unload_bank     (unload_bank),
    .unload_column   (unload_column),
    .unload_word     (unload_word),
    .unload_data     (unload_data)
  );

  logic [LANES-1:0][ENTRY_W-1:0] norm_body;
  logic [LANES-1:0][ENTRY_W-1:0] written_body;

  // First reflector of a merge at tile 0, generated ahead of its turn
  always_ff @(posedge clk) begin
    if (hold_body) begin
      held_body <= norm_body[0];
    end
    if (hold_head) begin
      held_head <= generate_head;
    end
  end

  // Own body beats are the rows read for the norm, or the rows written by
  // the update just before the column generates its reflector
  always_comb begin
    own_data = '0;
    if (own_from_hold) begin
      if (own_head) begin
        own_data = held_head;
      end else begin
        own_data[ENTRY_W-1:0] = held_body;
      end
    end else if (own_head) begin
      own_data = generate_head;
    end else if (own_from_write) begin
      own_data[LANES*ENTRY_W-1:0] = written_body;
    end else begin
      own_data[LANES*ENTRY_W-1:0] = norm_body;
    end
  end

  always_ff @(posedge clk) begin
    norm_body <= lower;
    for (int l = 0; l < LANES; l++) begin
      written_body[l] <= write_lane[l] ? lane_data[l] : '0;
    end
  end

  // ===========================================================================
  // Scaling multiplier and reflector generator
  // ===========================================================================
  logic [1:0]       scale_sum_column;
  logic [ACC_W-1:0] scale_sum_real;
  logic [ACC_W-1:0] scale_sum_imag;
  logic [ACC_W-1:0] generate_energy;

  always_comb begin
    scale_sum_real  = sum_real[0];
    scale_sum_imag  = sum_imag[0];
    generate_energy = sum_real[0];
    for (int c = 1; c < 3; c++) begin
      if (scale_sum_column == 2'(c)) begin
        scale_sum_real = sum_real[c];
        scale_sum_imag = sum_imag[c];
      end
      if (generate_column == 2'(c)) begin
        generate_energy = sum_real[c];
      end
    end
  end

  qrd_tile_scaler u_scaler (
    .clk              (clk),
    .rst_n            (local_rst_n),
    .request_valid    (scale_valid),
    .request_column   (scale_column),
    .request_bank     (scale_bank),
    .request_row      (scale_row),
    .head             (scale_head),
    .upper            (scale_upper),
    .sum_column       (scale_sum_column),
    .sum_real         (scale_sum_real),
    .sum_imag         (scale_sum_imag),
    .early            (scale_early),
    .early_column     (scale_early_column),
    .shift            (scale_shift),
    .next             (scale_next),
    .done             (scale_done),
    .done_column      (scale_done_column),
    .scale            (scale_result),
    .upper_write      (upper_write),
    .upper_bank       (upper_bank),
    .upper_column     (upper_column),
    .upper_row        (upper_row),
    .upper_data       (upper_data),
    .upper_saturated  (upper_saturated)
  );

  qrd_tile_generator u_generator (
    .clk                (clk),
    .rst_n              (local_rst_n),
    .prepare_valid      (prepare_valid),
    .prepare_column     (prepare_column),
    .prepare_upper      (prepare_upper),
    .request_valid      (generate_valid),
    .request_column     (generate_column),
    .request_bank       (generate_bank),
    .request_row        (generate_row),
    .upper              (generate_upper),
    .lower_energy       (generate_energy),
    .done               (generate_done),
    .head               (generate_head),
    .diagonal_write     (diagonal_write),
    .diagonal_bank      (diagonal_bank),
    .diagonal_column    (diagonal_column),
    .diagonal_row       (diagonal_row),
    .diagonal_data      (diagonal_data),
    .diagonal_saturated (diagonal_saturated)
  );

  // ===========================================================================
  // Saturation per bank
  // ===========================================================================
  logic [1:0] saturated;
  logic       lane_write_saturated;

  assign lane_write_saturated = |(write_lane & lane_saturated);

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      saturated <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (problem_begin && intake_bank == 1'(b)) begin
          saturated[b] <= 1'b0;
        end else if ((lane_write_saturated && write_bank == 1'(b))
                     || (upper_write && upper_saturated && upper_bank == 1'(b))
                     || (diagonal_write && diagonal_saturated && diagonal_bank == 1'(b))) begin
          saturated[b] <= 1'b1;
        end
      end
    end
  end

  // ===========================================================================
  // Unload link
  // ===========================================================================
  logic                     word_valid;
  logic                     word_bank;
  logic [UNLOAD_ADDR_W-1:0] word_addr;
  logic [UNLOAD_W-1:0]      word_data;

  qrd_tile_unload u_unload (
    .clk         (clk),
    .rst_n       (local_rst_n),
    .tile_id     (tile_id),
    .final_valid (final_valid),
    .final_bank  (final_bank),
    .slot_busy   (unload_in_valid),
    .read_bank   (unload_bank),
    .read_column (unload_column),
    .read_word   (unload_word),
    .read_data   (unload_data),
    .word_valid  (word_valid),
    .word_bank   (word_bank),
    .word_addr   (word_addr),
    .word_data   (word_data)
  );

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      unload_out_valid <= 1'b0;
    end else begin
      unload_out_valid <= unload_in_valid | word_valid;
    end
  end

  // The select is the own word, a register inside the tile, so that the
  // pin's budget is not spent on the select's fanout. Both are never valid
  // together (unload_hop_one_cycle).
  always_ff @(posedge clk) begin
    if (word_valid) begin
      unload_out_addr <= word_addr;
      unload_out_data <= word_data;
      unload_out_sat  <= saturated[word_bank];
    end else begin
      unload_out_addr <= unload_in_addr;
      unload_out_data <= unload_in_data;
      unload_out_sat  <= unload_in_sat;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================
  // From a random start the four registers between the block's reset pin
  // and this logic can give up to three spurious reset cycles ahead of the
  // real reset. The checks therefore wait for four reset cycles in a row.
  // Both flags start through their initializers, which both simulators keep
  // in a random start.
  logic [3:0] reset_history = '1;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], local_rst_n};
    if (reset_history == '0) begin
      reset_seen <= 1'b1;
    end
  end

  // Every link is a single register, so a hop takes one cycle as long as
  // no own beat or word displaces traffic from the left.
  reflector_hop_one_cycle : assert property (
    @(posedge clk) disable iff (local_rst_n !== 1'b1) reset_seen |-> !(own_valid && refl_in_valid)
  ) else $error("own reflector %0d met traffic from the left", own_index);

  unload_hop_one_cycle : assert property (
    @(posedge clk) disable iff (local_rst_n !== 1'b1) reset_seen |-> !(word_valid && unload_in_valid)
  ) else $error("own result word met traffic from the left");

endmodule
