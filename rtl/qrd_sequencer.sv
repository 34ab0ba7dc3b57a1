// =============================================================================
// qrd_sequencer.sv : pairing, drops and bank ping-pong
// =============================================================================

module qrd_sequencer
  import qrd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // Child heads
  input  logic [1:0]           head_valid,
  input  logic [1:0][INDEX_W-1:0] head_index,
  output logic [1:0]           head_release,

  // Loader
  input  logic                 loader_idle,
  input  logic                 load_done,
  output logic                 load_request,
  output logic                 start_request,
  output logic                 tag,

  // Collector
  input  logic                 unload_done,
  input  logic                 send_done,
  output logic                 context_write,
  output logic [INDEX_W-1:0]   context_index,

  // Events
  output logic                 drop,
  output logic                 busy
);

  // ---------------------------------------------------------------------------
  // Merge control
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    PAIR   = 3'd0,
    SETTLE = 3'd1,
    LOAD   = 3'd2,
    START  = 3'd3,
    RENEW  = 3'd4
  } state_t;

  state_t              state;
  logic [1:0]          bank_busy;
  logic [1:0]          result_busy;
  logic                unload_tag;
  logic                send_tag;
  logic [INDEX_W-1:0]  difference;
  logic                both_valid;
  logic                start_now;
  logic                load_now;

  // The index difference is registered, so after a release the heads are
  // compared again only once it has been taken from the new heads (RENEW).
  always_ff @(posedge clk) begin
    difference <= head_index[0] - head_index[1];
  end

  assign both_valid = head_valid[0] & head_valid[1];
  assign load_now   = (state == PAIR) & both_valid & (difference == '0) & ~bank_busy[tag] & loader_idle;
  assign start_now  = (state == START) & ~result_busy[tag] & loader_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= PAIR;
      tag           <= 1'b0;
      head_release  <= 2'b00;
      load_request  <= 1'b0;
      start_request <= 1'b0;
      context_write <= 1'b0;
      drop          <= 1'b0;
    end else begin
      head_release  <= 2'b00;
      load_request  <= 1'b0;
      start_request <= 1'b0;
      context_write <= 1'b0;
      drop          <= 1'b0;
      case (state)

        // Drop the older head until both carry the same index
        PAIR: begin
          if (both_valid && (difference != '0)) begin
            head_release <= difference[INDEX_W-1] ? 2'b01 : 2'b10;
            drop         <= 1'b1;
            state        <= SETTLE;
          end else if (load_now) begin
            load_request <= 1'b1;
            state        <= LOAD;
          end
        end

        // The tag moves on after the start beat and the context have used it
        SETTLE: begin
          if (start_request) begin
            tag <= ~tag;
          end
          state <= RENEW;
        end

        RENEW: begin
          state <= PAIR;
        end

        LOAD: begin
          if (load_done) begin
            head_release <= 2'b11;
            state        <= START;
          end
        end

        START: begin
          if (start_now) begin
            start_request <= 1'b1;
            context_write <= 1'b1;
            state         <= SETTLE;
          end
        end

        default: begin
          state <= PAIR;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (load_now) begin
      context_index <= head_index[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Tile banks and result buffers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_busy   <= 2'b00;
      result_busy <= 2'b00;
      unload_tag  <= 1'b0;
      send_tag    <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (load_now && (tag == 1'(b))) begin
          bank_busy[b] <= 1'b1;
        end else if (unload_done && (unload_tag == 1'(b))) begin
          bank_busy[b] <= 1'b0;
        end
        if (start_now && (tag == 1'(b))) begin
          result_busy[b] <= 1'b1;
        end else if (send_done && (send_tag == 1'(b))) begin
          result_busy[b] <= 1'b0;
        end
      end
      if (unload_done) begin
        unload_tag <= ~unload_tag;
      end
      if (send_done) begin
        send_tag <= ~send_tag;
      end
    end
  end

  assign busy = (state != PAIR) | (|bank_busy) | (|result_busy);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  // From a random start the reset synchronizer can give spurious reset cycles
  // ahead of the real reset. The checks therefore wait for four reset cycles
  // in a row, which every real reset gives, and hold from then on. Both flags
  // start through their initializers, which both simulators keep in a random
  // start.
  logic [3:0] reset_history = '1;
  logic       reset_seen    = 1'b0;

  always_ff @(posedge clk) begin
    reset_history <= {reset_history[2:0], rst_n};
    if (reset_history == '0) begin
      reset_seen <= 1'b1;
    end
  end

  unload_of_started_merge: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen && unload_done |-> bank_busy[unload_tag] && result_busy[unload_tag]);
  send_of_started_merge: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen && send_done |-> result_busy[send_tag]);

endmodule
