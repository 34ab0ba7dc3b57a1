// =============================================================================
// qrd_tile_buffer.sv : buffer of received reflectors
// =============================================================================

module qrd_tile_buffer
  import qrd_pkg::*;
#(
  parameter int DEPTH   = 4,
  parameter int READERS = 1
) (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Beat from the link register
  input  logic                                  beat_valid,
  input  logic                                  beat_head,
  input  logic                                  beat_tag,
  input  logic [REFL_INDEX_W-1:0]               beat_index,
  input  logic [REFL_W-1:0]                     beat_data,

  // Oldest slot not yet released by each reader
  output logic [READERS-1:0][$clog2(DEPTH)-1:0] front_slot,
  output logic [READERS-1:0]                    front_valid,
  output logic [READERS-1:0]                    front_tag,
  output logic [READERS-1:0][REFL_INDEX_W-1:0]  front_index,
  output logic [READERS-1:0][4:0]               front_beats,
  output logic [READERS-1:0]                    front_head_valid,
  output logic [READERS-1:0][REFL_W-1:0]        front_head,
  input  logic [READERS-1:0]                    release_slot,

  // Body read for the lanes
  input  logic [$clog2(DEPTH)-1:0]              read_slot,
  input  logic [3:0]                            read_beat,
  output logic [LANES-1:0][ENTRY_W-1:0]         read_body,

  output logic                                  nearly_full,
  output logic                                  overflow
);

  localparam int SLOT_W = $clog2(DEPTH);

  // ---------------------------------------------------------------------------
  // Slot state
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0][READERS-1:0]       pending;
  logic [DEPTH-1:0]                    slot_tag;
  logic [DEPTH-1:0][REFL_INDEX_W-1:0]  slot_index;
  logic [DEPTH-1:0][4:0]               slot_beats;
  logic [DEPTH-1:0]                    slot_head_valid;
  logic [REFL_W-1:0]                   slot_head [DEPTH];
  logic [ENTRY_W-1:0]                  slot_body [DEPTH][ORDER];
  logic [SLOT_W-1:0]                   tail;
  logic                                open;
  logic [READERS-1:0][SLOT_W-1:0]      pointer;

  logic                                body_beat;
  logic                                head_beat;
  logic                                allocate;
  logic [SLOT_W-1:0]                   next_tail;

  assign body_beat = beat_valid & ~beat_head;
  assign head_beat = beat_valid & beat_head & open;
  assign allocate  = body_beat & ~open;
  assign overflow  = allocate & (|pending[tail]);

  // One free slot or none
  always_comb begin
    int taken;
    taken = 0;
    for (int s = 0; s < DEPTH; s++) begin
      taken += int'(|pending[s]);
    end
    nearly_full = taken >= DEPTH - 1;
  end
  assign next_tail = (tail == SLOT_W'(DEPTH - 1)) ? '0 : tail + 1'b1;

  // ---------------------------------------------------------------------------
  // Fill
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail <= '0;
      open <= 1'b0;
    end else begin
      if (allocate) begin
        open <= 1'b1;
      end
      if (head_beat) begin
        open <= 1'b0;
        tail <= next_tail;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_beats      <= '0;
      slot_head_valid <= '0;
    end else begin
      if (allocate) begin
        slot_beats[tail]      <= 5'd1;
        slot_head_valid[tail] <= 1'b0;
      end else if (body_beat) begin
        slot_beats[tail] <= slot_beats[tail] + 5'd1;
      end
      if (head_beat) begin
        slot_head_valid[tail] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      slot_tag[tail]   <= beat_tag;
      slot_index[tail] <= beat_index;
    end
  end

  // Head and body storage
  for (genvar s = 0; s < DEPTH; s++) begin : g_slot
    logic head_enable;
    logic head_clk;

    assign head_enable = head_beat & (tail == SLOT_W'(s));

    qrd_clock_gate u_head_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (head_enable),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    logic [REFL_W-1:0] head_word;

    always_ff @(posedge head_clk) begin
      head_word <= beat_data;
    end

    assign slot_head[s] = head_word;

    for (genvar j = 0; j * LANES < ORDER; j++) begin : g_beat
      logic beat_enable;
      logic beat_clk;

      assign beat_enable = body_beat & (tail == SLOT_W'(s))
                         & ((allocate & (j == 0)) | (~allocate & (slot_beats[s] == 5'(j))));

      qrd_clock_gate u_body_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (beat_enable),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      for (genvar l = 0; l < LANES && j * LANES + l < ORDER; l++) begin : g_lane
        logic [ENTRY_W-1:0] body_entry;

        always_ff @(posedge beat_clk) begin
          body_entry <= beat_data[l * ENTRY_W +: ENTRY_W];
        end

        assign slot_body[s][j * LANES + l] = body_entry;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Readers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else begin
      for (int i = 0; i < READERS; i++) begin
        if (release_slot[i]) begin
          pointer[i] <= (pointer[i] == SLOT_W'(DEPTH - 1)) ? '0 : pointer[i] + 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      for (int s = 0; s < DEPTH; s++) begin
        for (int i = 0; i < READERS; i++) begin
          if (release_slot[i] && pointer[i] == SLOT_W'(s)) begin
            pending[s][i] <= 1'b0;
          end
        end
      end
      if (allocate) begin
        pending[tail] <= '1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < READERS; i++) begin
      front_slot[i]       = pointer[i];
      front_valid[i]      = pending[pointer[i]][i];
      front_tag[i]        = slot_tag[pointer[i]];
      front_index[i]      = slot_index[pointer[i]];
      front_beats[i]      = slot_beats[pointer[i]];
      front_head_valid[i] = slot_head_valid[pointer[i]];
      front_head[i]       = slot_head[pointer[i]];
    end
  end

  // ---------------------------------------------------------------------------
  // Body read
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      read_body[l] = '0;
      for (int r = l; r < ORDER; r += LANES) begin
        if (read_beat == 4'(r / LANES)) begin
          read_body[l] = slot_body[read_slot][r];
        end
      end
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

  buffer_never_overflows : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1) reset_seen |-> !overflow
  ) else $error("reflector %0d arrived with every slot taken", beat_index);

endmodule
