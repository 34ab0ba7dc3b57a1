// =============================================================================
// qrd_intake.sv : child stream intake with problem statistics
// =============================================================================

module qrd_intake
  import qrd_pkg::*;
#(
  localparam int ENERGY_W = 36
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,

  // Child port
  input  logic                  child_valid,
  output logic                  child_ready,
  input  logic [63:0]           child_data,
  input  logic                  child_last,

  // Oldest buffered problem
  output logic                  head_valid,
  output logic                  head_buffer,
  output logic [EXP_W-1:0]      head_exponent,
  output logic [INDEX_W-1:0]    head_index,
  output logic [3:0]            head_sign_bits,
  output logic                  head_zero,
  output logic [ENERGY_W-1:0]   head_energy,
  input  logic                  head_release,

  // Loader reads from the head buffer
  input  logic                  read_enable,
  input  logic [7:0]            read_address,

  // SRAM pair
  output logic [1:0]            ram_chip_enable,
  output logic [1:0]            ram_write_enable,
  output logic [1:0][7:0]       ram_address,
  output logic [63:0]           ram_write_data,

  // Status
  output logic                  framing_error,
  output logic                  busy
);

  localparam int LAST_WORD = STREAM_BEATS - 1;

  // ---------------------------------------------------------------------------
  // Framing at the port
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    EXPECT_HEADER  = 2'd0,
    EXPECT_DATA    = 2'd1,
    DISCARD        = 2'd2
  } mode_t;

  mode_t       mode;
  mode_t       mode_next;
  logic [7:0]  word;
  logic [7:0]  word_next;
  logic        write_select;
  logic [1:0]  claimed;
  logic [1:0]  full;
  logic        read_select;
  logic        transfer;
  logic        complete_now;
  logic        error_now;
  logic        select_next;
  logic        ready_next;

  assign transfer = child_valid & child_ready;

  always_comb begin
    mode_next    = mode;
    word_next    = word;
    complete_now = 1'b0;
    error_now    = 1'b0;
    if (transfer) begin
      case (mode)
        EXPECT_HEADER: begin
          word_next = 8'd0;
          if (child_last) begin
            error_now = 1'b1;
          end else begin
            mode_next = EXPECT_DATA;
          end
        end
        EXPECT_DATA: begin
          word_next = word + 8'd1;
          if (child_last) begin
            mode_next    = EXPECT_HEADER;
            complete_now = (word == 8'(LAST_WORD));
            error_now    = (word != 8'(LAST_WORD));
          end else if (word == 8'(LAST_WORD)) begin
            mode_next = DISCARD;
            error_now = 1'b1;
          end
        end
        default: begin
          if (child_last) begin
            mode_next = EXPECT_HEADER;
          end
        end
      endcase
    end
  end

  assign select_next = write_select ^ complete_now;

  // A header is taken only with a free buffer for its data, so data beats never stall.
  // The ready is worked out for each outcome of the port's valid and last,
  // which arrive late in the cycle, and those two then pass one select only.
  // Without a beat the mode stays; a beat without last never ends in
  // EXPECT_HEADER; a beat with last always does, and completes a problem
  // only on the last data word.
  logic ready_idle;
  logic ready_on_last;

  assign ready_idle    = (mode != EXPECT_HEADER) | (enable & ~claimed[write_select]);
  assign ready_on_last = enable
                       & ~claimed[write_select ^ ((mode == EXPECT_DATA) & (word == 8'(LAST_WORD)))];

  always_comb begin
    if (!transfer) begin
      ready_next = ready_idle;
    end else if (child_last) begin
      ready_next = ready_on_last;
    end else begin
      ready_next = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode         <= EXPECT_HEADER;
      word         <= 8'd0;
      write_select <= 1'b0;
      child_ready  <= 1'b0;
    end else begin
      mode         <= mode_next;
      word         <= word_next;
      write_select <= select_next;
      child_ready  <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Beat register
  // ---------------------------------------------------------------------------
  logic [63:0] beat_data;
  logic        beat_header;
  logic        beat_write;
  logic        beat_complete;
  logic [7:0]  beat_word;
  logic        beat_buffer;

  always_ff @(posedge clk) begin
    beat_data   <= child_data;
    beat_word   <= word;
    beat_buffer <= write_select;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_header   <= 1'b0;
      beat_write    <= 1'b0;
      beat_complete <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      beat_header   <= transfer & (mode == EXPECT_HEADER);
      beat_write    <= transfer & (mode == EXPECT_DATA);
      beat_complete <= complete_now;
      framing_error <= error_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Header of the problem being received
  // ---------------------------------------------------------------------------
  logic [EXP_W-1:0]   header_exponent;
  logic [INDEX_W-1:0] header_index;

  always_ff @(posedge clk) begin
    if (beat_header) begin
      header_exponent <= beat_data[EXP_W-1:0];
      header_index    <= beat_data[31:16];
    end
  end

  // ---------------------------------------------------------------------------
  // Column ends within a beat
  // ---------------------------------------------------------------------------
  logic end_low;
  logic end_high;

  always_comb begin
    end_low  = 1'b0;
    end_high = 1'b0;
    case (beat_word)
      8'd0, 8'd1, 8'd7, 8'd10, 8'd22, 8'd27, 8'd45, 8'd52: end_low = 1'b1;
      8'd2, 8'd4, 8'd13, 8'd17, 8'd32, 8'd38, 8'd59, 8'd67: end_high = 1'b1;
      default: end_high = (beat_word >= 8'd75) & (beat_word[2:0] == 3'd3);
    endcase
  end

  // ---------------------------------------------------------------------------
  // Statistics stage 1: partial squares and sign-bit masks
  // ---------------------------------------------------------------------------
  logic [3:0][15:0]        part;
  logic [3:0][15:0]        square_high;
  logic [3:0][16:0]        square_cross;
  logic [3:0][15:0]        square_low;
  logic [14:0]             magnitude_bits;
  logic                    nonzero_bits;
  logic                    stage1_valid;
  logic                    stage1_first;
  logic                    stage1_end_low;
  logic                    stage1_end_high;
  logic                    stage1_complete;
  logic                    stage1_buffer;
  logic [14:0]             magnitude_next;

  assign part[0] = beat_data[15:0];
  assign part[1] = beat_data[31:16];
  assign part[2] = beat_data[47:32];
  assign part[3] = beat_data[63:48];

  // Redundant sign bits of a part are the leading zeros of its value XOR its sign.
  // The masks are read one cycle after the last beat, before the next problem's
  // first data beat can overwrite them.
  always_comb begin
    magnitude_next = 15'd0;
    for (int p = 0; p < 4; p++) begin
      magnitude_next = magnitude_next | (part[p][14:0] ^ {15{part[p][15]}});
    end
  end

  // Square of x = 256 xh + xl as three 8 x 8 products
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      square_high[p]  <= 16'($signed(part[p][15:8]) * $signed(part[p][15:8]));
      square_cross[p] <= 17'($signed(part[p][15:8]) * $signed({1'b0, part[p][7:0]}));
      square_low[p]   <= part[p][7:0] * part[p][7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_write) begin
      if (beat_word == 8'd0) begin
        magnitude_bits <= magnitude_next;
        nonzero_bits   <= |beat_data;
      end else begin
        magnitude_bits <= magnitude_bits | magnitude_next;
        nonzero_bits   <= nonzero_bits | (|beat_data);
      end
    end
  end

  always_ff @(posedge clk) begin
    stage1_first    <= (beat_word == 8'd0);
    stage1_end_low  <= end_low;
    stage1_end_high <= end_high;
    stage1_buffer   <= beat_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid    <= 1'b0;
      stage1_complete <= 1'b0;
    end else begin
      stage1_valid    <= beat_write;
      stage1_complete <= beat_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics stage 2: squares of the parts
  // ---------------------------------------------------------------------------
  logic [3:0][31:0] square;
  logic             stage2_valid;
  logic             stage2_first;
  logic             stage2_end_low;
  logic             stage2_end_high;
  logic             stage2_complete;
  logic             stage2_buffer;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      square[p] <= 32'($signed({square_high[p], 16'd0}))
                 + 32'($signed({square_cross[p], 9'd0}))
                 + 32'(square_low[p]);
    end
    stage2_first    <= stage1_first;
    stage2_end_low  <= stage1_end_low;
    stage2_end_high <= stage1_end_high;
    stage2_buffer   <= stage1_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid    <= 1'b0;
      stage2_complete <= 1'b0;
    end else begin
      stage2_valid    <= stage1_valid;
      stage2_complete <= stage1_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics stage 3: entry energies
  // ---------------------------------------------------------------------------
  logic [31:0]      energy_low;
  logic [31:0]      energy_high;
  logic             stage3_valid;
  logic             stage3_first;
  logic             stage3_end_low;
  logic             stage3_end_high;
  logic             stage3_complete;
  logic             stage3_buffer;

  always_ff @(posedge clk) begin
    energy_low      <= square[0] + square[1];
    energy_high     <= square[2] + square[3];
    stage3_first    <= stage2_first;
    stage3_end_low  <= stage2_end_low;
    stage3_end_high <= stage2_end_high;
    stage3_buffer   <= stage2_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid    <= 1'b0;
      stage3_complete <= 1'b0;
    end else begin
      stage3_valid    <= stage2_valid;
      stage3_complete <= stage2_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics stage 4: sum of the beat
  // ---------------------------------------------------------------------------
  logic [31:0]      pair_low;
  logic [31:0]      pair_high;
  logic [32:0]      pair_sum;
  logic             stage4_valid;
  logic             stage4_first;
  logic             stage4_end_low;
  logic             stage4_end_high;
  logic             stage4_complete;
  logic             stage4_buffer;

  always_ff @(posedge clk) begin
    pair_low        <= energy_low;
    pair_high       <= energy_high;
    pair_sum        <= 33'(energy_low) + 33'(energy_high);
    stage4_first    <= stage3_first;
    stage4_end_low  <= stage3_end_low;
    stage4_end_high <= stage3_end_high;
    stage4_buffer   <= stage3_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid    <= 1'b0;
      stage4_complete <= 1'b0;
    end else begin
      stage4_valid    <= stage3_valid;
      stage4_complete <= stage3_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics stage 5: column sums
  // ---------------------------------------------------------------------------
  logic [ENERGY_W-1:0] column_sum;
  logic [ENERGY_W-1:0] column_base;
  logic [ENERGY_W-1:0] column_added;
  logic [ENERGY_W-1:0] column_done;
  logic                column_done_valid;
  logic                stage5_first;
  logic                stage5_complete;
  logic                stage5_buffer;

  // A column that ends on the low entry takes only that entry's energy, and
  // the high entry starts the next column.
  assign column_base  = stage4_first ? '0 : column_sum;
  assign column_added = column_base + (stage4_end_low ? ENERGY_W'(pair_low) : ENERGY_W'(pair_sum));

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      if (stage4_end_low) begin
        column_done <= column_added;
        column_sum  <= ENERGY_W'(pair_high);
      end else if (stage4_end_high) begin
        column_done <= column_added;
        column_sum  <= '0;
      end else begin
        column_sum  <= column_added;
      end
    end
    stage5_first  <= stage4_first;
    stage5_buffer <= stage4_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_done_valid <= 1'b0;
      stage5_complete   <= 1'b0;
    end else begin
      column_done_valid <= stage4_valid & (stage4_end_low | stage4_end_high);
      stage5_complete   <= stage4_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Statistics stage 6: largest column energy
  // ---------------------------------------------------------------------------
  logic [ENERGY_W-1:0] energy_max;
  logic                stage6_complete;
  logic                stage6_buffer;

  always_ff @(posedge clk) begin
    if (column_done_valid) begin
      if (stage5_first || (column_done > energy_max)) begin
        energy_max <= column_done;
      end
    end
    stage6_buffer <= stage5_buffer;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_complete <= 1'b0;
    end else begin
      stage6_complete <= stage5_complete;
    end
  end

  // ---------------------------------------------------------------------------
  // Redundant sign bits of the whole problem
  // ---------------------------------------------------------------------------
  logic [3:0] sign_bits;

  always_comb begin
    sign_bits = 4'd15;
    for (int b = 0; b < 15; b++) begin
      if (magnitude_bits[b]) begin
        sign_bits = 4'(14 - b);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Buffered problems
  // ---------------------------------------------------------------------------
  logic [1:0][EXP_W-1:0]    buffer_exponent;
  logic [1:0][INDEX_W-1:0]  buffer_index;
  logic [1:0][3:0]          buffer_sign_bits;
  logic [1:0]               buffer_zero;
  logic [1:0][ENERGY_W-1:0] buffer_energy;

  always_ff @(posedge clk) begin
    if (beat_complete) begin
      buffer_exponent[beat_buffer] <= header_exponent;
      buffer_index[beat_buffer]    <= header_index;
    end
    if (stage1_complete) begin
      buffer_sign_bits[stage1_buffer] <= sign_bits;
      buffer_zero[stage1_buffer]      <= ~nonzero_bits;
    end
    if (stage6_complete) begin
      buffer_energy[stage6_buffer] <= energy_max;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claimed     <= 2'b00;
      full        <= 2'b00;
      read_select <= 1'b0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (head_release && (read_select == 1'(b))) begin
          claimed[b] <= 1'b0;
          full[b]    <= 1'b0;
        end else begin
          if (complete_now && (write_select == 1'(b))) begin
            claimed[b] <= 1'b1;
          end
          if (stage6_complete && (stage6_buffer == 1'(b))) begin
            full[b] <= 1'b1;
          end
        end
      end
      if (head_release) begin
        read_select <= ~read_select;
      end
    end
  end

  assign head_valid     = full[read_select];
  assign head_buffer    = read_select;
  assign head_exponent  = buffer_exponent[read_select];
  assign head_index     = buffer_index[read_select];
  assign head_sign_bits = buffer_sign_bits[read_select];
  assign head_zero      = buffer_zero[read_select];
  assign head_energy    = buffer_energy[read_select];

  assign busy = (mode != EXPECT_HEADER) | (|claimed);

  // ---------------------------------------------------------------------------
  // SRAM port registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_chip_enable  <= 2'b00;
      ram_write_enable <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ram_chip_enable[b]  <= (beat_write & (beat_buffer == 1'(b))) | (read_enable & (read_select == 1'(b)));
        ram_write_enable[b] <= beat_write & (beat_buffer == 1'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      ram_address[b] <= (beat_write & (beat_buffer == 1'(b))) ? beat_word : read_address;
    end
    ram_write_data <= beat_data;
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

  no_beat_in_reset: assert property (@(posedge clk) !rst_n |=> !child_ready);
  no_read_write_clash: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen |-> !(beat_write && read_enable && (beat_buffer == read_select)));
  release_only_full: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen && head_release |-> head_valid);

endmodule
