// =============================================================================
// qrd_loader.sv : child alignment and load link into tile 0
// =============================================================================

module qrd_loader
  import qrd_pkg::*;
#(
  localparam int ENERGY_W = 36
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Commands
  input  logic                    load_request,
  input  logic                    start_request,
  input  logic                    tag,
  output logic                    idle,
  output logic                    load_done,

  // Child heads
  input  logic [1:0]              child_buffer,
  input  logic [1:0][EXP_W-1:0]   child_exponent,
  input  logic [1:0][3:0]         child_sign_bits,
  input  logic [1:0]              child_zero,
  input  logic [1:0][ENERGY_W-1:0] child_energy,

  // Merge parameters
  output logic [7:0]              merge_exponent,
  output logic [1:0]              merge_headroom,

  // Child SRAM reads
  output logic                    read_enable,
  output logic [7:0]              read_address,
  input  logic [1:0][63:0]        child0_read_data,
  input  logic [1:0][63:0]        child1_read_data,

  // Load link
  output logic                    load_valid,
  output logic                    load_first,
  output logic                    load_start,
  output logic                    load_tag,
  output logic [LOAD_W-1:0]       load_data
);

  localparam int LAST_WORD    = STREAM_BEATS - 1;
  localparam int READ_LATENCY = 5;
  localparam int BOUND_W      = ENERGY_W + 2;

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    ALIGN = 2'd1,
    READ  = 2'd2,
    DRAIN = 2'd3
  } state_t;

  state_t      state;
  logic [2:0]  step;
  logic [7:0]  word;
  logic        load_tag_q;
  logic [1:0]  buffer_q;
  logic        last_read;

  assign last_read = (state == READ) & (word == 8'(LAST_WORD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      step       <= 3'd0;
      word       <= 8'd0;
      load_tag_q <= 1'b0;
      buffer_q   <= 2'b00;
    end else begin
      case (state)
        IDLE: begin
          if (load_request) begin
            state      <= ALIGN;
            step       <= 3'd0;
            load_tag_q <= tag;
            buffer_q   <= child_buffer;
          end
        end
        ALIGN: begin
          step <= step + 3'd1;
          if (step == 3'd6) begin
            state <= READ;
            word  <= 8'd0;
          end
        end
        READ: begin
          word <= word + 8'd1;
          if (last_read) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (load_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign idle = (state == IDLE);

  // ---------------------------------------------------------------------------
  // Alignment, one step per cycle
  // ---------------------------------------------------------------------------
  logic signed [7:0]        exponent [2];
  logic        [1:0][3:0]   sign_bits;
  logic        [1:0]        zero;
  logic        [1:0][ENERGY_W-1:0] energy;
  logic signed [7:0]        effective [2];
  logic signed [7:0]        common;
  logic signed [7:0]        shift [2];
  logic        [1:0][BOUND_W-1:0] term;
  logic        [BOUND_W-1:0] bound;
  logic        [1:0]        headroom;
  logic        [1:0][5:0]   amount;

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      for (int c = 0; c < 2; c++) begin
        exponent[c]  <= 8'($signed(child_exponent[c]));
        sign_bits[c] <= child_sign_bits[c];
        zero[c]      <= child_zero[c];
        energy[c]    <= child_energy[c];
      end
    end
    if (state == ALIGN) begin
      case (step)

        // exponent less redundant sign bits
        3'd0: begin
          for (int c = 0; c < 2; c++) begin
            effective[c] <= exponent[c] - 8'(sign_bits[c]);
          end
        end

        // common exponent of the non-zero children
        3'd1: begin
          if (zero[0] && zero[1]) begin
            common <= -8'sd32;
          end else if (zero[0]) begin
            common <= effective[1];
          end else if (zero[1]) begin
            common <= effective[0];
          end else if (effective[0] > effective[1]) begin
            common <= effective[0];
          end else begin
            common <= effective[1];
          end
        end

        // net left shifts
        3'd2: begin
          for (int c = 0; c < 2; c++) begin
            shift[c] <= zero[c] ? 8'sd0 : exponent[c] - common;
          end
        end

        // column energy after the shift, rounded up where it shrinks
        3'd3: begin
          for (int c = 0; c < 2; c++) begin
            term[c] <= energy_term(energy[c], shift[c], zero[c]);
          end
        end

        3'd4: begin
          bound <= term[0] + term[1];
        end

        // headroom
        3'd5: begin
          if (bound[BOUND_W-1:30] == '0) begin
            headroom <= 2'd0;
          end else if (bound[BOUND_W-1:32] == '0) begin
            headroom <= 2'd1;
          end else if (bound[BOUND_W-1:34] == '0) begin
            headroom <= 2'd2;
          end else begin
            headroom <= 2'd3;
          end
        end

        // shifter amounts and merge exponent
        default: begin
          for (int c = 0; c < 2; c++) begin
            amount[c] <= shift_amount(shift[c], headroom);
          end
          merge_exponent <= (zero[0] && zero[1]) ? -8'sd32 : common + 8'(headroom);
          merge_headroom <= headroom;
        end
      endcase
    end
  end

  function automatic logic [BOUND_W-1:0] energy_term(
    input logic [ENERGY_W-1:0] value,
    input logic signed [7:0]   left,
    input logic                is_zero
  );
    logic [7:0]            drop;
    logic [ENERGY_W-1:0]   kept;
    logic [ENERGY_W-1:0]   lost_mask;
    if (is_zero) begin
      return '0;
    end
    if (left >= 0) begin
      return BOUND_W'(value) << (2 * left);
    end
    // Beyond 36 dropped bits every non-zero energy rounds up to 1
    drop      = (-left > 8'sd18) ? 8'd36 : 8'(-2 * left);
    kept      = value >> drop;
    lost_mask = (ENERGY_W'(1) << drop) - ENERGY_W'(1);
    return BOUND_W'(kept) + BOUND_W'(|(value & lost_mask));
  endfunction

  // Right shift g - left, limited to 17 where every part rounds to 0 or -1
  function automatic logic [5:0] shift_amount(
    input logic signed [7:0] left,
    input logic [1:0]        room
  );
    logic signed [7:0] right;
    right = 8'(room) - left;
    if (right > 8'sd17) begin
      return 6'd32;
    end
    return 6'(right + 8'sd15);
  endfunction

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  logic [READ_LATENCY-1:0] pipe_valid;
  logic [READ_LATENCY-1:0] pipe_first;
  logic [READ_LATENCY-1:0] pipe_last;
  logic [127:0]            read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
      pipe_valid  <= '0;
    end else begin
      read_enable <= (state == READ);
      pipe_valid  <= {pipe_valid[READ_LATENCY-2:0], state == READ};
    end
  end

  always_ff @(posedge clk) begin
    read_address <= word;
    pipe_first   <= {pipe_first[READ_LATENCY-2:0], word == 8'd0};
    pipe_last    <= {pipe_last[READ_LATENCY-2:0], last_read};
    read_word    <= {child1_read_data[buffer_q[1]], child0_read_data[buffer_q[0]]};
  end

  // ---------------------------------------------------------------------------
  // Alignment shift
  // ---------------------------------------------------------------------------
  for (genvar p = 0; p < 8; p++) begin : g_part
    qrd_shifter u_shifter (
      .clk      (clk),
      .part_in  (read_word[16*p +: 16]),
      .amount   (amount[p / 4]),
      .part_out (load_data[16*p +: 16])
    );
  end

  // ---------------------------------------------------------------------------
  // Link control
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_first <= 1'b0;
      load_start <= 1'b0;
      load_tag   <= 1'b0;
      load_done  <= 1'b0;
    end else begin
      load_valid <= pipe_valid[READ_LATENCY-1] | start_request;
      load_first <= pipe_valid[READ_LATENCY-1] & pipe_first[READ_LATENCY-1];
      load_start <= start_request;
      load_tag   <= start_request ? tag : load_tag_q;
      load_done  <= pipe_valid[READ_LATENCY-1] & pipe_last[READ_LATENCY-1];
    end
  end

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

  start_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen && start_request |-> (state == IDLE) && !load_request);
  load_when_idle: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen && load_request |-> (state == IDLE));

endmodule
