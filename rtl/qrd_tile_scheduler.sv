// =============================================================================
// qrd_tile_scheduler.sv : column sequencing and lane issue
// =============================================================================

module qrd_tile_scheduler
  import qrd_pkg::*;
#(
  parameter int F_DEPTH = 4,
  parameter int R_DEPTH = 6
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic [2:0]                      tile_id,

  // Merge start, used by tile 0 alone
  input  logic                            start_valid,
  input  logic                            start_tag,
  input  logic                            chain_done,

  // Heads registered in the reflector link, for the budget checks
  input  logic                            head_seen,
  input  logic [REFL_INDEX_W-1:0]         head_seen_index,

  // Heads as they are registered, ahead of the buffers
  input  logic                            forward_arrival,
  input  logic                            forward_arrival_tag,
  input  logic [REFL_INDEX_W-1:0]         forward_arrival_index,
  input  logic [REFL_W-1:0]               forward_arrival_head,
  input  logic                            return_arrival,
  input  logic                            return_arrival_tag,
  input  logic [REFL_INDEX_W-1:0]         return_arrival_index,
  input  logic [REFL_W-1:0]               return_arrival_head,

  // Forward buffer, reader 0 for column A and reader 1 for column B
  input  logic [1:0][$clog2(F_DEPTH)-1:0] forward_slot,
  input  logic [1:0]                      forward_valid,
  input  logic [1:0]                      forward_tag,
  input  logic [1:0][REFL_INDEX_W-1:0]    forward_index,
  input  logic [1:0][4:0]                 forward_beats,
  input  logic [1:0]                      forward_head_valid,
  input  logic [1:0][REFL_W-1:0]          forward_head,
  output logic [1:0]                      forward_release,

  // Return buffer, read by the vector column
  input  logic [$clog2(R_DEPTH)-1:0]      return_slot,
  input  logic                            return_valid,
  input  logic                            return_tag,
  input  logic [REFL_INDEX_W-1:0]         return_index,
  input  logic [4:0]                      return_beats,
  input  logic                            return_head_valid,
  input  logic [REFL_W-1:0]               return_head,
  input  logic                            return_nearly_full,
  output logic                            return_release,

  // Issue, read in the same cycle
  output logic                            issue_valid,
  output logic [1:0]                      issue_kind,
  output logic [1:0]                      issue_column,
  output logic                            issue_bank,
  output logic [3:0]                      issue_beat,
  output logic [3:0]                      issue_row,
  output logic [LANES-1:0]                issue_mask,
  output logic [LANES-1:0]                issue_write_mask,
  output logic                            issue_from_return,
  output logic                            issue_from_hold,
  output logic [$clog2(F_DEPTH)-1:0]      issue_forward_slot,
  output logic [$clog2(R_DEPTH)-1:0]      issue_return_slot,
  output logic [4:0]                      issue_shift,
  output logic [35:0]                     stage_scale,
  input  logic [ENTRY_W-1:0]              read_upper,

  // Accumulator control, fourth stage
  output logic                            accumulate_valid,
  output logic                            accumulate_first,
  output logic [1:0]                      accumulate_column,

  // Lane write-back, third stage, and the energy of a column about to
  // generate its reflector
  output logic [LANES-1:0]                write_lane,
  output logic                            energy_valid,
  output logic                            energy_first,
  output logic [1:0]                      energy_column,
  output logic                            write_bank,
  output logic [1:0]                      write_column,
  output logic [3:0]                      write_beat,

  // Scaling multiplier
  output logic                            scale_valid,
  output logic [1:0]                      scale_column,
  output logic                            scale_bank,
  output logic [3:0]                      scale_row,
  output logic [REFL_W-1:0]               scale_head,
  output logic [ENTRY_W-1:0]              scale_upper,
  input  logic                            scale_early,
  input  logic [1:0]                      scale_early_column,
  input  logic [4:0]                      scale_shift,
  input  logic [35:0]                     scale_next,
  input  logic                            scale_done,
  input  logic [1:0]                      scale_done_column,
  input  logic [35:0]                     scale_result,

  // Reflector generator
  output logic                            generate_valid,
  output logic [1:0]                      generate_column,
  output logic                            generate_bank,
  output logic [3:0]                      generate_row,
  output logic [ENTRY_W-1:0]              generate_upper,
  output logic                            prepare_valid,
  output logic                            prepare_column,
  output logic [ENTRY_W-1:0]              prepare_upper,
  input  logic                            generate_done,

  // Own reflector beats, and the data of an own head
  input  logic [REFL_W-1:0]               own_data,
  output logic                            own_valid,
  output logic                            own_head,
  output logic                            own_tag,
  output logic [REFL_INDEX_W-1:0]         own_index,
  output logic                            own_from_write,
  output logic                            own_from_hold,
  output logic                            hold_body,
  output logic                            hold_head,

  // Finished columns
  output logic [2:0]                      final_valid,
  output logic [2:0]                      final_bank
);

  // A factor column is critical from two reflectors before the first one
  // its tile generates. Column 2t+1 must clear reflector 2t-2 early as well,
  // because column 2t takes the lanes for reflectors 2t-2 and 2t-1.
  localparam int CRITICAL_SPAN = 2;

  localparam int COLUMN_A = 0;
  localparam int COLUMN_B = 1;
  localparam int COLUMN_V = 2;

  localparam logic [1:0] KIND_INNER  = 2'd0;
  localparam logic [1:0] KIND_NORM   = 2'd1;
  localparam logic [1:0] KIND_UPDATE = 2'd2;

  // Accumulators take a beat from the fourth stage after issue and hold its
  // sum after it. The scaler reads p a cycle after its request, so a column
  // may request while its last beat is in the fourth stage. The store takes
  // an updated entry from the third stage, and the energy of the updated
  // entries is summed in the fifth.
  localparam int STAGES           = 5;
  localparam int WRITE_STAGE      = 3;
  localparam int ACCUMULATE_STAGE = 4;

  typedef enum logic [3:0] {
    S_IDLE,
    S_INNER,
    S_WAIT_P,
    S_SCALE,
    S_WAIT_S,
    S_UPDATE,
    S_DRAIN,
    S_NORM,
    S_WAIT_N,
    S_WAIT_E,
    S_GENERATE,
    S_HOLD,
    S_SEND_BODY,
    S_SEND_HEAD
  } state_t;

  // ---------------------------------------------------------------------------
  // Column state
  // ---------------------------------------------------------------------------
  state_t                 state      [3];
  logic                   bank       [3];
  logic [3:0]             reflector  [3];
  logic [3:0]             beat       [3];
  logic [4:0]             next_index [3];
  logic [ENTRY_W-1:0]     upper      [3];
  logic [35:0]            scale      [3];
  logic [4:0]             shift      [3];

  logic [4:0]             own_column_index [3];
  logic                   precompute;
  logic                   own_arrival;
  logic [2:0]             hold_inner;
  logic                   front_valid      [3];
  logic                   front_tag        [3];
  logic [3:0]             front_index      [3];
  logic [4:0]             front_beats      [3];
  logic                   front_head_valid [3];
  logic [REFL_W-1:0]      front_head       [3];

  always_comb begin
    own_column_index[COLUMN_A] = {1'b0, tile_id, 1'b0};
    own_column_index[COLUMN_B] = {1'b0, tile_id, 1'b1};
    own_column_index[COLUMN_V] = 5'd16;
    for (int c = 0; c < 2; c++) begin
      front_valid[c]      = forward_valid[c];
      front_tag[c]        = forward_tag[c];
      front_index[c]      = forward_index[c];
      front_beats[c]      = forward_beats[c];
      front_head_valid[c] = forward_head_valid[c];
      front_head[c]       = forward_head[c];
    end
    front_valid[COLUMN_V]      = return_valid;
    front_tag[COLUMN_V]        = return_tag;
    front_index[COLUMN_V]      = return_index;
    front_beats[COLUMN_V]      = return_beats;
    front_head_valid[COLUMN_V] = return_head_valid;
    front_head[COLUMN_V]       = return_head;
  end

  // ---------------------------------------------------------------------------
  // Control pipeline behind the issue
  // ---------------------------------------------------------------------------
  logic                   stage_valid  [1:STAGES];
  logic [1:0]             stage_kind   [1:STAGES];
  logic [1:0]             stage_column [1:STAGES];
  logic                   stage_bank   [1:STAGES];
  logic [3:0]             stage_beat   [1:STAGES];
  logic [LANES-1:0]       stage_mask   [1:STAGES];
  logic                   stage_first  [1:STAGES];
  logic                   stage_energy [1:STAGES];

  logic [2:0]             inner_busy;
  logic [2:0]             inner_open;
  logic [2:0]             update_busy;
  logic [2:0]             energy_busy;
  logic [2:0]             write_hazard;

  always_comb begin
    inner_busy   = '0;
    inner_open   = '0;
    update_busy  = '0;
    energy_busy  = '0;
    write_hazard = '0;
    for (int s = 1; s <= STAGES; s++) begin
      for (int c = 0; c < 3; c++) begin
        if (stage_valid[s] && stage_column[s] == 2'(c)) begin
          if (stage_kind[s] == KIND_UPDATE) begin
            if (s <= WRITE_STAGE) begin
              update_busy[c] = 1'b1;
              if (stage_beat[s] == beat[c]) begin
                write_hazard[c] = 1'b1;
              end
            end
            if (stage_energy[s]) begin
              energy_busy[c] = 1'b1;
            end
          end else if (s <= ACCUMULATE_STAGE) begin
            inner_busy[c] = 1'b1;
            if (s < ACCUMULATE_STAGE) begin
              inner_open[c] = 1'b1;
            end
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Chain start at tile 0
  // ---------------------------------------------------------------------------
  logic start_pending;
  logic pending_tag;
  logic chain_free;
  logic start_ok;
  logic start_take;
  logic chain_take;

  // Tile 0 generates the first reflector of a merge as soon as the merge is
  // loaded, and holds it until the last merge's chain has come back.
  assign start_ok = start_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
      chain_free    <= 1'b1;
    end else begin
      if (start_valid) begin
        start_pending <= 1'b1;
      end else if (start_take) begin
        start_pending <= 1'b0;
      end
      if (chain_take) begin
        chain_free <= 1'b0;
      end else if (chain_done) begin
        chain_free <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid) begin
      pending_tag <= start_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Requests and grants
  // ---------------------------------------------------------------------------
  logic [2:0] lane_request;
  logic [2:0] lane_grant;
  logic [2:0] last_beat;
  logic [2:0] scale_request;
  logic [2:0] scale_grant;
  logic [2:0] scale_ready;
  logic [2:0] in_update;
  logic [2:0] before_generate;
  logic [2:0] head_arrival;
  logic [2:0] critical;
  logic [4:0] row_limit [3];

  // The update before a column generates its own reflector also streams
  // its untouched next row through the lanes, so that the whole body of the
  // new reflector leaves the write-back in order.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      scale_ready[c]     = scale_early & (scale_early_column == 2'(c));
      in_update[c]       = (state[c] == S_UPDATE) | ((state[c] == S_WAIT_S) & scale_ready[c]);
      before_generate[c] = (c != COLUMN_V) & (5'(reflector[c]) + 5'd1 == own_column_index[c]);
      row_limit[c]       = 5'(reflector[c]) + 5'(in_update[c] & before_generate[c]);
      last_beat[c]       = (7'(beat[c]) + 7'd1) * 7'(LANES) >= 7'(row_limit[c]) + 7'd1;
      case (state[c])
        S_INNER:  lane_request[c] = (hold_inner[c] | (front_beats[c] > 5'(beat[c])))
                                  & ~write_hazard[c];
        S_WAIT_S: lane_request[c] = scale_ready[c];
        S_UPDATE: lane_request[c] = 1'b1;
        S_NORM:   lane_request[c] = 1'b1;
        default:  lane_request[c] = 1'b0;
      endcase
    end
    head_arrival[COLUMN_A] = forward_arrival & (forward_arrival_index == reflector[COLUMN_A])
                           & (forward_arrival_tag == bank[COLUMN_A]);
    head_arrival[COLUMN_B] = (forward_arrival & (forward_arrival_index == reflector[COLUMN_B])
                              & (forward_arrival_tag == bank[COLUMN_B]))
                           | own_arrival;
    head_arrival[COLUMN_V] = return_arrival & (return_arrival_index == reflector[COLUMN_V])
                           & (return_arrival_tag == bank[COLUMN_V]);
    for (int c = 0; c < 3; c++) begin
      scale_request[c] = ((state[c] == S_SCALE) | ((state[c] == S_WAIT_P) & ~inner_open[c]))
                       & ((front_valid[c] & front_head_valid[c]) | head_arrival[c]);
      critical[c]      = (c != COLUMN_V)
                       & (own_column_index[COLUMN_A] <= 5'(reflector[c]) + 5'(CRITICAL_SPAN));
    end
    // Factor columns go ahead of the vector column. When the return buffer
    // is down to its last free slot, the vector column goes first, but never
    // ahead of a critical factor column, which the chain waits for.
    if (return_nearly_full && lane_request[COLUMN_V]
        && !(|(lane_request[1:0] & critical[1:0]))) begin
      lane_grant = 3'b100;
    end else begin
      lane_grant[0] = lane_request[0];
      lane_grant[1] = lane_request[1] & ~lane_request[0];
      lane_grant[2] = lane_request[2] & ~lane_request[1] & ~lane_request[0];
    end
    scale_grant[0] = scale_request[0];
    scale_grant[1] = scale_request[1] & ~scale_request[0];
    scale_grant[2] = scale_request[2] & ~scale_request[1] & ~scale_request[0];
  end

  // ---------------------------------------------------------------------------
  // Column state machines
  // ---------------------------------------------------------------------------
  logic [2:0] generate_start;
  logic [2:0] release_front;
  logic [2:0] finished;
  logic [2:0] hold_take;
  logic [2:0] update_end;
  logic [2:0] drain_needed;
  logic       generate_busy;
  logic [1:0] generate_owner;

  // Column 1 of tile 0 forms its inner product with reflector 0 from the
  // held body while the head waits for the chain, so that only the head's
  // arrival is left in its turnaround.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      hold_take[c]    = (c == COLUMN_B) & precompute & (next_index[c] == 5'd0)
                      & (state[COLUMN_A] == S_HOLD);
      update_end[c]   = in_update[c] & lane_grant[c] & last_beat[c];
      drain_needed[c] = before_generate[c] | ((c == COLUMN_V) & (reflector[c] == 4'd15));
    end
  end

  // A column takes its next reflector while its last update beats are still
  // in the lanes, and each inner product beat waits for the write of its
  // rows. Only the update before a generation and the last update of the
  // vector column drain the lanes first.
  always_comb begin
    start_take = 1'b0;
    for (int c = 0; c < 3; c++) begin
      generate_start[c] = 1'b0;
      release_front[c]  = 1'b0;
      finished[c]       = 1'b0;
      if (state[c] == S_IDLE) begin
        if (c == COLUMN_V && next_index[c] == 5'd16) begin
          finished[c] = 1'b1;
        end else if (c != COLUMN_V && next_index[c] == own_column_index[c]
                     && (own_column_index[c] != 5'd0 || start_ok)) begin
          start_take = start_take | (own_column_index[c] == 5'd0);
        end else if (!hold_take[c] && front_valid[c]
                     && 5'(front_index[c]) >= own_column_index[c]) begin
          release_front[c] = 1'b1;
        end
      end
      if (state[c] == S_DRAIN && !update_busy[c]) begin
        release_front[c] = 1'b1;
      end
      if (update_end[c] && !drain_needed[c]) begin
        release_front[c] = 1'b1;
      end
      if (state[c] == S_WAIT_N && !inner_busy[c] && !generate_busy) begin
        generate_start[c] = 1'b1;
      end
      if (state[c] == S_WAIT_E && !energy_busy[c] && !generate_busy) begin
        generate_start[c] = 1'b1;
      end
      if (state[c] == S_GENERATE && generate_done && generate_owner == 2'(c)
          && own_column_index[c] != 5'd0) begin
        finished[c] = 1'b1;
      end
      if (state[c] == S_SEND_HEAD) begin
        finished[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < 3; c++) begin
        state[c]      <= S_IDLE;
        next_index[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 3; c++) begin
        case (state[c])
          S_IDLE: begin
            if (c == COLUMN_V && next_index[c] == 5'd16) begin
              next_index[c] <= '0;
            end else if (c != COLUMN_V && next_index[c] == own_column_index[c]
                         && (own_column_index[c] != 5'd0 || start_ok)) begin
              state[c] <= S_NORM;
            end else if (hold_take[c]
                         || (front_valid[c] && 5'(front_index[c]) < own_column_index[c])) begin
              state[c] <= S_INNER;
            end
          end
          S_INNER: begin
            if (lane_grant[c] && last_beat[c]) begin
              state[c] <= S_WAIT_P;
            end
          end
          S_WAIT_P: begin
            if (scale_grant[c]) begin
              state[c] <= S_WAIT_S;
            end else if (!inner_open[c]) begin
              state[c] <= S_SCALE;
            end
          end
          S_SCALE: begin
            if (scale_grant[c]) begin
              state[c] <= S_WAIT_S;
            end
          end
          S_WAIT_S, S_UPDATE: begin
            if (update_end[c]) begin
              if (drain_needed[c]) begin
                state[c] <= S_DRAIN;
              end else begin
                state[c]      <= S_IDLE;
                next_index[c] <= 5'(reflector[c]) + 5'd1;
              end
            end else if (scale_ready[c]) begin
              state[c] <= S_UPDATE;
            end
          end
          S_DRAIN: begin
            if (!update_busy[c]) begin
              state[c]      <= before_generate[c] ? S_WAIT_E : S_IDLE;
              next_index[c] <= 5'(reflector[c]) + 5'd1;
            end
          end
          S_NORM: begin
            if (lane_grant[c] && last_beat[c]) begin
              state[c] <= S_WAIT_N;
            end
          end
          S_WAIT_N: begin
            if (generate_start[c]) begin
              state[c] <= S_GENERATE;
            end
          end
          S_WAIT_E: begin
            if (generate_start[c]) begin
              state[c] <= S_GENERATE;
            end
          end
          S_GENERATE: begin
            if (generate_done && generate_owner == 2'(c)) begin
              if (own_column_index[c] == 5'd0) begin
                state[c] <= S_HOLD;
              end else begin
                state[c]      <= S_IDLE;
                next_index[c] <= '0;
              end
            end
          end
          S_HOLD: begin
            if (chain_take) begin
              state[c] <= S_SEND_BODY;
            end
          end
          S_SEND_BODY: begin
            state[c] <= S_SEND_HEAD;
          end
          S_SEND_HEAD: begin
            state[c]      <= S_IDLE;
            next_index[c] <= '0;
          end
          default: begin
            state[c] <= S_IDLE;
          end
        endcase
      end
    end
  end

  // The upper entry is read a cycle after the issue, from a registered
  // address, so that the lane grant does not reach the store's row select.
  logic [2:0] upper_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upper_load <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        upper_load[c] <= lane_grant[c] && beat[c] == 4'd0 && (!in_update[c] || before_generate[c]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_inner <= '0;
    end else begin
      for (int c = 0; c < 3; c++) begin
        if (state[c] == S_IDLE) begin
          hold_inner[c] <= hold_take[c];
        end else if (state[c] != S_INNER) begin
          hold_inner[c] <= 1'b0;
        end
      end
    end
  end

  // Job registers
  always_ff @(posedge clk) begin
    for (int c = 0; c < 3; c++) begin
      if (state[c] == S_IDLE) begin
        beat[c] <= '0;
        if (c != COLUMN_V && next_index[c] == own_column_index[c]) begin
          reflector[c] <= own_column_index[c][3:0];
          if (own_column_index[c] == 5'd0) begin
            bank[c] <= pending_tag;
          end
        end else if (hold_take[c]) begin
          reflector[c] <= '0;
          bank[c]      <= bank[COLUMN_A];
        end else begin
          reflector[c] <= front_index[c];
          bank[c]      <= front_tag[c];
        end
      end else if (lane_grant[c]) begin
        beat[c] <= last_beat[c] ? 4'd0 : beat[c] + 4'd1;
      end
      if (upper_load[c]) begin
        upper[c] <= read_upper;
      end
      if (state[c] == S_DRAIN && !update_busy[c] && before_generate[c]) begin
        reflector[c] <= reflector[c] + 4'd1;
      end
      if (scale_ready[c]) begin
        shift[c] <= scale_shift;
      end
      if (scale_done && scale_done_column == 2'(c)) begin
        scale[c] <= scale_result;
      end
    end
  end

  assign forward_release = release_front[1:0];
  assign return_release  = release_front[COLUMN_V];

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  int unsigned winner;

  always_comb begin
    winner = 0;
    for (int c = 2; c >= 0; c--) begin
      if (lane_grant[c]) begin
        winner = c;
      end
    end
  end

  always_comb begin
    issue_valid        = |lane_grant;
    issue_column       = 2'(winner);
    issue_bank         = bank[winner];
    issue_beat         = beat[winner];
    issue_row          = 4'(row_limit[winner]);
    issue_from_return  = winner == COLUMN_V;
    issue_from_hold    = hold_inner[winner];
    issue_forward_slot = forward_slot[winner == COLUMN_B];
    issue_return_slot  = return_slot;
    issue_shift        = (state[winner] == S_WAIT_S) ? scale_shift : shift[winner];
    if (in_update[winner]) begin
      issue_kind = KIND_UPDATE;
    end else if (state[winner] == S_NORM) begin
      issue_kind = KIND_NORM;
    end else begin
      issue_kind = KIND_INNER;
    end
    for (int l = 0; l < LANES; l++) begin
      issue_mask[l]       = issue_valid
                          && (7'(beat[winner]) * 7'(LANES) + 7'(l) <= 7'(reflector[winner]));
      issue_write_mask[l] = issue_valid
                          && (7'(beat[winner]) * 7'(LANES) + 7'(l) <= 7'(row_limit[winner]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 1; s <= STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= issue_valid;
      for (int s = 2; s <= STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_kind[1]   <= issue_kind;
    stage_column[1] <= issue_column;
    stage_bank[1]   <= issue_bank;
    stage_beat[1]   <= issue_beat;
    stage_mask[1]   <= issue_write_mask;
    stage_first[1]  <= issue_beat == 4'd0;
    stage_energy[1] <= in_update[winner] & before_generate[winner];
    for (int s = 2; s <= STAGES; s++) begin
      stage_kind[s]   <= stage_kind[s-1];
      stage_column[s] <= stage_column[s-1];
      stage_bank[s]   <= stage_bank[s-1];
      stage_beat[s]   <= stage_beat[s-1];
      stage_mask[s]   <= stage_mask[s-1];
      stage_first[s]  <= stage_first[s-1];
      stage_energy[s] <= stage_energy[s-1];
    end
  end

  // The first update beat is issued two cycles before s is registered, and
  // its lanes register s as the scaler does. Later beats take s from the
  // scaler in the cycle the column's copy is loaded, and the copy after.
  logic stage_early;

  always_ff @(posedge clk) begin
    stage_early <= state[winner] == S_WAIT_S;
  end

  always_comb begin
    if (stage_early) begin
      stage_scale = scale_next;
    end else if (scale_done && scale_done_column == stage_column[1]) begin
      stage_scale = scale_result;
    end else begin
      stage_scale = scale[stage_column[1]];
    end
  end

  assign accumulate_valid  = stage_valid[ACCUMULATE_STAGE] & (stage_kind[ACCUMULATE_STAGE] != KIND_UPDATE);
  assign accumulate_first  = stage_first[ACCUMULATE_STAGE];
  assign accumulate_column = stage_column[ACCUMULATE_STAGE];

  assign write_lane   = (stage_valid[WRITE_STAGE] && stage_kind[WRITE_STAGE] == KIND_UPDATE)
                      ? stage_mask[WRITE_STAGE] : '0;
  assign write_bank   = stage_bank[WRITE_STAGE];
  assign write_column = stage_column[WRITE_STAGE];
  assign write_beat   = stage_beat[WRITE_STAGE];

  assign energy_valid  = stage_valid[WRITE_STAGE] & (stage_kind[WRITE_STAGE] == KIND_UPDATE)
                       & stage_energy[WRITE_STAGE];
  assign energy_first  = stage_first[WRITE_STAGE];
  assign energy_column = stage_column[WRITE_STAGE];

  // ---------------------------------------------------------------------------
  // Scaling multiplier request
  // ---------------------------------------------------------------------------
  int unsigned scale_winner;

  always_comb begin
    scale_winner = 0;
    for (int c = 2; c >= 0; c--) begin
      if (scale_grant[c]) begin
        scale_winner = c;
      end
    end
    scale_valid  = |scale_grant;
    scale_column = 2'(scale_winner);
    scale_bank   = bank[scale_winner];
    scale_row    = reflector[scale_winner];
    if (scale_winner == COLUMN_B && own_arrival) begin
      scale_head = own_data;
    end else if (head_arrival[scale_winner] && !front_head_valid[scale_winner]) begin
      scale_head = (scale_winner == COLUMN_V) ? return_arrival_head : forward_arrival_head;
    end else begin
      scale_head = front_head[scale_winner];
    end
    scale_upper  = upper[scale_winner];
  end

  // ---------------------------------------------------------------------------
  // Reflector generator
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generate_busy <= 1'b0;
    end else if (|generate_start) begin
      generate_busy <= 1'b1;
    end else if (generate_done) begin
      generate_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (|generate_start) begin
      generate_owner <= generate_start[COLUMN_B] ? 2'(COLUMN_B) : 2'(COLUMN_A);
    end
  end

  // x0 of a column is taken two cycles after its norm or its last update
  // starts, once its upper entry is loaded.
  logic prepare_next;
  logic prepare_next_column;
  logic prepare_wait;
  logic prepare_wait_column;

  always_comb begin
    prepare_next        = 1'b0;
    prepare_next_column = 1'b0;
    for (int c = 0; c < 2; c++) begin
      if (lane_grant[c] && beat[c] == 4'd0
          && (state[c] == S_NORM || (in_update[c] && before_generate[c]))) begin
        prepare_next        = 1'b1;
        prepare_next_column = 1'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prepare_wait  <= 1'b0;
      prepare_valid <= 1'b0;
    end else begin
      prepare_wait  <= prepare_next;
      prepare_valid <= prepare_wait;
    end
  end

  always_ff @(posedge clk) begin
    prepare_wait_column <= prepare_next_column;
    prepare_column      <= prepare_wait_column;
  end

  assign prepare_upper = prepare_column ? upper[COLUMN_B] : upper[COLUMN_A];

  always_comb begin
    generate_valid  = |generate_start;
    generate_column = generate_start[COLUMN_B] ? 2'(COLUMN_B) : 2'(COLUMN_A);
    generate_bank   = bank[generate_column];
    generate_row    = reflector[generate_column];
    generate_upper  = upper[generate_column];
  end

  // ---------------------------------------------------------------------------
  // Own reflector beats: body a stage after a norm beat or after the update
  // write-back, head when generated
  // ---------------------------------------------------------------------------
  logic written_valid;

  // Body beats of the update leave a stage after the store write, from a
  // register that keeps the lane adders off the link.
  assign written_valid = stage_valid[WRITE_STAGE+1] & (stage_kind[WRITE_STAGE+1] == KIND_UPDATE)
                       & stage_energy[WRITE_STAGE+1];

  assign precompute = own_column_index[COLUMN_A] == 5'd0;
  // Reflector 0 leaves once the last chain is back and column 1 holds its
  // inner product, which matters only for the first merge after reset.
  assign chain_take = state[COLUMN_A] == S_HOLD && (chain_free || chain_done)
                    && state[COLUMN_B] == S_SCALE && reflector[COLUMN_B] == 4'd0
                    && bank[COLUMN_B] == bank[COLUMN_A];

  // Column 1 takes the head of reflector 2t from the generator or the hold
  // register, a cycle before the link register holds it.
  assign own_arrival = own_valid & own_head & (own_index == reflector[COLUMN_B])
                     & (own_tag == bank[COLUMN_B]);
  assign hold_body  = stage_valid[1] && stage_kind[1] == KIND_NORM && precompute;
  assign hold_head  = generate_done && generate_owner == 2'(COLUMN_A) && precompute;

  always_comb begin
    own_valid      = 1'b0;
    own_head       = 1'b0;
    own_from_write = 1'b0;
    own_from_hold  = 1'b0;
    own_tag        = bank[generate_owner];
    own_index      = reflector[generate_owner];
    if (state[COLUMN_A] == S_SEND_BODY || state[COLUMN_A] == S_SEND_HEAD) begin
      own_valid     = 1'b1;
      own_from_hold = 1'b1;
      own_head      = state[COLUMN_A] == S_SEND_HEAD;
      own_tag       = bank[COLUMN_A];
      own_index     = reflector[COLUMN_A];
    end else if (stage_valid[1] && stage_kind[1] == KIND_NORM && !precompute) begin
      own_valid = 1'b1;
      own_tag   = stage_bank[1];
      own_index = reflector[COLUMN_A];
      if (stage_column[1] == 2'(COLUMN_B)) begin
        own_index = reflector[COLUMN_B];
      end
    end else if (written_valid) begin
      own_valid      = 1'b1;
      own_from_write = 1'b1;
      own_tag        = stage_bank[WRITE_STAGE+1];
      own_index      = reflector[COLUMN_A] + 4'd1;
      if (stage_column[WRITE_STAGE+1] == 2'(COLUMN_B)) begin
        own_index = reflector[COLUMN_B] + 4'd1;
      end
    end else if (generate_done && !hold_head) begin
      own_valid = 1'b1;
      own_head  = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Finished columns
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      final_valid[c] = finished[c];
      final_bank[c]  = bank[c];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // From a random start the four registers between the block's reset pin
  // and this logic can give up to three spurious reset cycles ahead of the
  // real reset. The checks therefore wait for four reset cycles in a row.
  // Both flags start through their initializers, which both simulators keep
  // in a random start.
  logic [3:0] reset_history = '1;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n};
    if (reset_history == '0) begin
      reset_seen <= 1'b1;
    end
  end

  // Cycles from the last update of a column, and from the head of the
  // reflector before, to the register edge that takes the column's own head
  localparam int G_BUDGET = 19;
  localparam int P_BUDGET = 4;

  logic [7:0] since_update [2];
  logic [7:0] since_head   [2];
  logic [7:0] turnaround_budget [2];

  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (state[c] == S_DRAIN && !update_busy[c] && 5'(reflector[c]) + 5'd1 == own_column_index[c]) begin
        since_update[c] <= 8'd1;
      end else if (since_update[c] != 8'hff) begin
        since_update[c] <= since_update[c] + 8'd1;
      end
      if (head_seen && own_column_index[c] != 5'd0
          && 5'(head_seen_index) + 5'd1 == own_column_index[c]) begin
        since_head[c] <= 8'd1;
      end else if (since_head[c] != 8'hff) begin
        since_head[c] <= since_head[c] + 8'd1;
      end
    end
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      turnaround_budget[c] = 8'(P_BUDGET + G_BUDGET)
                           + (8'(own_column_index[c]) + 8'(LANES)) / 8'(LANES);
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_check
    head_within_update_budget : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      (reset_seen && generate_done && generate_owner == 2'(c) && own_column_index[c] != 5'd0)
        |-> since_update[c] <= 8'(G_BUDGET)
    ) else $error("column %0d head %0d cycles after its last update", c, since_update[c]);

    turnaround_within_budget : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      (reset_seen && generate_done && generate_owner == 2'(c) && own_column_index[c] != 5'd0)
        |-> since_head[c] <= turnaround_budget[c]
    ) else $error("column %0d turnaround of %0d cycles over %0d", c, since_head[c],
                  turnaround_budget[c]);
  end

  for (genvar c = 0; c < 3; c++) begin : g_order
    reflectors_in_order : assert property (
      @(posedge clk) disable iff (rst_n !== 1'b1)
      (reset_seen && state[c] == S_IDLE && front_valid[c] && 5'(front_index[c]) < own_column_index[c]
       && !(c != COLUMN_V && next_index[c] == own_column_index[c])
       && !(c == COLUMN_V && next_index[c] == 5'd16))
        |-> 5'(front_index[c]) == next_index[c]
    ) else $error("column %0d took reflector %0d, expected %0d", c, front_index[c],
                  next_index[c]);
  end

endmodule
