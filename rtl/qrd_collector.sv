// =============================================================================
// qrd_collector.sv : result buffers, renormalization and parent port
// =============================================================================

module qrd_collector
  import qrd_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_mode,

  // Unload link from tile 7
  input  logic                     unload_valid,
  input  logic [UNLOAD_ADDR_W-1:0] unload_addr,
  input  logic [UNLOAD_W-1:0]      unload_data,
  input  logic                     unload_sat,

  // Merge parameters, written when the merge starts
  input  logic                     context_write,
  input  logic                     context_buffer,
  input  logic [INDEX_W-1:0]       context_index,
  input  logic [7:0]               context_exponent,
  input  logic [1:0]               context_headroom,

  // Buffer events
  output logic                     unload_done,
  output logic                     send_done,

  // Parent port
  output logic                     parent_valid,
  input  logic                     parent_ready,
  output logic [63:0]              parent_data,
  output logic                     parent_last,

  // Merge sent
  output logic                     merge_sent,
  output logic                     merge_saturated,
  output logic                     merge_overflow,
  output logic [INDEX_W-1:0]       merge_index,
  output logic [EXP_W-1:0]         merge_exponent,
  output logic [1:0]               merge_headroom,

  // SRAM pair
  output logic [1:0]               ram_chip_enable,
  output logic [1:0]               ram_write_enable,
  output logic [1:0][7:0]          ram_address,
  output logic [63:0]              ram_write_data,
  input  logic [1:0][63:0]         ram_read_data,

  output logic                     busy
);

  localparam int LAST_WORD    = RESULT_WORDS - 1;
  localparam int ENTRY_SLOTS  = 16;
  localparam int QUEUE_SLOTS  = 4;

  // ---------------------------------------------------------------------------
  // Unload register
  // ---------------------------------------------------------------------------
  logic                     arrive_valid;
  logic [7:0]               arrive_addr;
  logic [63:0]              arrive_data;
  logic                     arrive_sat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= unload_valid;
    end
    arrive_addr <= unload_addr;
    arrive_data <= unload_data;
    arrive_sat  <= unload_sat;
  end

  // ---------------------------------------------------------------------------
  // Words sorted by merge
  // ---------------------------------------------------------------------------
  // The unload link carries no tag, and the next merge's first columns can arrive
  // before this merge's last ones. A word whose address this merge already holds
  // goes to the next merge's buffer, which is reserved when that merge starts.
  logic [1:0][RESULT_WORDS-1:0] received;
  logic [1:0][7:0]              word_count;
  logic [1:0][14:0]             magnitude_bits;
  logic [1:0]                   nonzero_bits;
  logic [1:0]                   sat_bits;
  logic                         write_select;
  logic                         word_buffer;
  logic                         last_word;
  logic [14:0]                  magnitude_next;

  // The address is looked up in both buffers one cycle ahead. The word ahead
  // of it updates the buffers only at the end of that cycle, so its own mark
  // (or the clearing of its buffer on the last word) is applied here.
  logic                         word_valid;
  logic [7:0]                   word_addr;
  logic [63:0]                  word_data;
  logic                         word_sat;
  logic [1:0]                   word_held;
  logic                         word_same;
  logic                         ahead_buffer;
  logic                         ahead_last;
  logic [1:0]                   held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= arrive_valid;
    end
    word_addr    <= arrive_addr;
    word_data    <= arrive_data;
    word_sat     <= arrive_sat;
    word_held[0] <= received[0][arrive_addr];
    word_held[1] <= received[1][arrive_addr];
    word_same    <= word_valid & (arrive_addr == word_addr);
    ahead_buffer <= word_buffer;
    ahead_last   <= last_word;
  end

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (ahead_last && (ahead_buffer == 1'(b))) begin
        held[b] = 1'b0;
      end else begin
        held[b] = word_held[b] | (word_same & (ahead_buffer == 1'(b)));
      end
    end
  end

  assign word_buffer = write_select ^ held[write_select];
  assign last_word   = word_valid & (word_count[word_buffer] == 8'(LAST_WORD));

  always_comb begin
    magnitude_next = 15'd0;
    for (int p = 0; p < 4; p++) begin
      magnitude_next = magnitude_next | (word_data[16*p +: 15] ^ {15{word_data[16*p+15]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      received       <= '0;
      word_count     <= '0;
      magnitude_bits <= '0;
      nonzero_bits   <= '0;
      sat_bits       <= '0;
      write_select   <= 1'b0;
      unload_done    <= 1'b0;
    end else begin
      unload_done <= last_word;
      if (last_word) begin
        received[word_buffer]       <= '0;
        word_count[word_buffer]     <= 8'd0;
        magnitude_bits[word_buffer] <= 15'd0;
        nonzero_bits[word_buffer]   <= 1'b0;
        sat_bits[word_buffer]       <= 1'b0;
        write_select                <= ~write_select;
      end else if (word_valid) begin
        received[word_buffer][word_addr] <= 1'b1;
        word_count[word_buffer]          <= word_count[word_buffer] + 8'd1;
        magnitude_bits[word_buffer]      <= magnitude_bits[word_buffer] | magnitude_next;
        nonzero_bits[word_buffer]        <= nonzero_bits[word_buffer] | (|word_data);
        sat_bits[word_buffer]            <= sat_bits[word_buffer] | word_sat;
      end
    end
  end

  // Statistics of a finished merge
  logic        stats_done;
  logic        stats_buffer;
  logic [14:0] done_magnitude;
  logic        done_nonzero;
  logic        done_sat;
  logic [3:0]  sign_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stats_done <= 1'b0;
    end else begin
      stats_done <= last_word;
    end
    stats_buffer   <= word_buffer;
    done_magnitude <= magnitude_bits[word_buffer] | magnitude_next;
    done_nonzero   <= nonzero_bits[word_buffer] | (|word_data);
    done_sat       <= sat_bits[word_buffer] | word_sat;
  end

  always_comb begin
    sign_bits = 4'd15;
    for (int b = 0; b < 15; b++) begin
      if (done_magnitude[b]) begin
        sign_bits = 4'(14 - b);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result buffers
  // ---------------------------------------------------------------------------
  logic [1:0]               ready;
  logic [1:0][INDEX_W-1:0]  buffer_index;
  logic [1:0][7:0]          buffer_exponent;
  logic [1:0][1:0]          buffer_headroom;
  logic [1:0][3:0]          buffer_sign_bits;
  logic [1:0]               buffer_zero;
  logic [1:0]               buffer_sat;
  logic                     read_select;

  always_ff @(posedge clk) begin
    if (context_write) begin
      buffer_index[context_buffer]    <= context_index;
      buffer_exponent[context_buffer] <= context_exponent;
      buffer_headroom[context_buffer] <= context_headroom;
    end
    if (stats_done) begin
      buffer_sign_bits[stats_buffer] <= sign_bits;
      buffer_zero[stats_buffer]      <= ~done_nonzero;
      buffer_sat[stats_buffer]       <= done_sat;
    end
  end

  // ---------------------------------------------------------------------------
  // Send control
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    RANGE  = 3'd1,
    SCALE  = 3'd2,
    HEADER = 3'd3,
    STREAM = 3'd4,
    FINISH = 3'd5
  } state_t;

  state_t            state;
  logic signed [7:0] exponent;
  logic signed [7:0] lowered;
  logic signed [7:0] shift;
  logic [EXP_W-1:0]  header_exponent;
  logic              overflow;
  logic              saturated;
  logic [5:0]        amount;
  logic              last_sent;
  logic              header_push;

  assign exponent = $signed(buffer_exponent[read_select]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (ready[read_select]) begin
            state <= RANGE;
          end
        end
        RANGE: begin
          state <= SCALE;
        end
        SCALE: begin
          state <= HEADER;
        end
        HEADER: begin
          if (header_push) begin
            state <= STREAM;
          end
        end
        STREAM: begin
          if (last_sent) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Renormalization: exponent, shift and flags
  always_ff @(posedge clk) begin
    if (state == RANGE) begin
      lowered <= exponent - 8'(buffer_sign_bits[read_select]);
    end
    if (state == SCALE) begin
      if (buffer_zero[read_select]) begin
        shift           <= 8'sd0;
        overflow        <= 1'b0;
        saturated       <= buffer_sat[read_select];
        header_exponent <= (exponent < -8'sd32) ? 6'h20 : (exponent > 8'sd31) ? 6'h1F : exponent[5:0];
      end else if (lowered < -8'sd32) begin
        shift           <= exponent + 8'sd32;
        overflow        <= (exponent < -8'sd32);
        saturated       <= buffer_sat[read_select];
        header_exponent <= 6'h20;
      end else if (lowered > 8'sd31) begin
        shift           <= exponent - 8'sd31;
        overflow        <= 1'b1;
        saturated       <= 1'b1;
        header_exponent <= 6'h1F;
      end else begin
        shift           <= 8'(buffer_sign_bits[read_select]);
        overflow        <= 1'b0;
        saturated       <= buffer_sat[read_select];
        header_exponent <= lowered[5:0];
      end
    end
  end

  assign amount = 6'(8'sd15 - shift);

  // ---------------------------------------------------------------------------
  // Result reads in stream order
  // ---------------------------------------------------------------------------
  logic [4:0]  read_column;
  logic [2:0]  read_pair;
  logic [7:0]  read_word;
  logic        reads_left;
  logic        read_issue;
  logic        read_single;
  logic        column_end;
  logic [5:0]  entry_credit;
  logic        push_single;

  assign read_single = ~read_column[4] & ~read_column[0] & (read_pair == read_column[3:1]);
  assign column_end  = read_column[4] ? (read_pair == 3'd7) : (read_pair == read_column[3:1]);
  assign read_issue  = (state == STREAM) & reads_left & (entry_credit >= 6'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_left <= 1'b0;
    end else if (state == HEADER) begin
      reads_left <= 1'b1;
    end else if (read_issue && (read_word == 8'(LAST_WORD))) begin
      reads_left <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == HEADER) begin
      read_column <= 5'd0;
      read_pair   <= 3'd0;
      read_word   <= 8'd0;
    end else if (read_issue) begin
      read_word <= read_word + 8'd1;
      if (column_end) begin
        read_column <= read_column + 5'd1;
        read_pair   <= 3'd0;
      end else begin
        read_pair <= read_pair + 3'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // SRAM port registers
  // ---------------------------------------------------------------------------
  logic write_hit [2];
  logic read_hit [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      write_hit[b] = word_valid & (word_buffer == 1'(b));
      read_hit[b]  = read_issue & (read_select == 1'(b));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_chip_enable  <= 2'b00;
      ram_write_enable <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ram_chip_enable[b]  <= write_hit[b] | read_hit[b];
        ram_write_enable[b] <= write_hit[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 2; b++) begin
      ram_address[b] <= write_hit[b] ? word_addr : read_word;
    end
    ram_write_data <= word_data;
  end

  // ---------------------------------------------------------------------------
  // Read data register
  // ---------------------------------------------------------------------------
  logic [1:0]  data_pipe_valid;
  logic [1:0]  data_pipe_single;
  logic        data_valid;
  logic        data_single;
  logic [63:0] data_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_pipe_valid <= 2'b00;
      data_valid      <= 1'b0;
    end else begin
      data_pipe_valid <= {data_pipe_valid[0], read_issue};
      data_valid      <= data_pipe_valid[1];
    end
    data_pipe_single <= {data_pipe_single[0], read_single};
    data_single      <= data_pipe_single[1];
    data_word        <= ram_read_data[read_select];
  end

  // ---------------------------------------------------------------------------
  // Entry queue
  // ---------------------------------------------------------------------------
  logic [ENTRY_SLOTS-1:0][ENTRY_W-1:0] entry_slot;
  logic [3:0]  entry_write;
  logic [3:0]  entry_read;
  logic [4:0]  entry_count;
  logic        entry_pop;
  logic [5:0]  queue_credit;
  logic [4:0]  entry_count_next;

  assign push_single = data_valid & data_single;
  assign entry_pop   = (entry_count >= 5'd2) & (queue_credit != 6'd0);

  always_comb begin
    entry_count_next = entry_count;
    if (data_valid) begin
      entry_count_next = entry_count_next + (data_single ? 5'd1 : 5'd2);
    end
    if (entry_pop) begin
      entry_count_next = entry_count_next - 5'd2;
    end
  end

  logic entry_clk;

  qrd_clock_gate u_entry_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (data_valid),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    if (data_valid) begin
      entry_slot[entry_write] <= data_word[31:0];
      if (!data_single) begin
        entry_slot[entry_write + 4'd1] <= data_word[63:32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_write  <= 4'd0;
      entry_read   <= 4'd0;
      entry_count  <= 5'd0;
      entry_credit <= 6'(ENTRY_SLOTS);
    end else begin
      if (data_valid) begin
        entry_write <= entry_write + (data_single ? 4'd1 : 4'd2);
      end
      if (entry_pop) begin
        entry_read <= entry_read + 4'd2;
      end
      entry_count  <= entry_count_next;
      entry_credit <= entry_credit - (read_issue ? 6'd2 : 6'd0)
                                   + (push_single ? 6'd1 : 6'd0)
                                   + (entry_pop ? 6'd2 : 6'd0);
    end
  end

  // ---------------------------------------------------------------------------
  // Renormalization shift
  // ---------------------------------------------------------------------------
  logic [63:0] pair_data;
  logic [63:0] shifted_data;
  logic [1:0]  shift_valid;
  logic [7:0]  beat_count;
  logic [1:0]  shift_last;

  assign pair_data = {entry_slot[entry_read + 4'd1], entry_slot[entry_read]};

  for (genvar p = 0; p < 4; p++) begin : g_part
    qrd_shifter u_shifter (
      .clk      (clk),
      .part_in  (pair_data[16*p +: 16]),
      .amount   (amount),
      .part_out (shifted_data[16*p +: 16])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_valid <= 2'b00;
      beat_count  <= 8'd0;
    end else begin
      shift_valid <= {shift_valid[0], entry_pop};
      if (state == HEADER) begin
        beat_count <= 8'd0;
      end else if (entry_pop) begin
        beat_count <= beat_count + 8'd1;
      end
    end
    shift_last <= {shift_last[0], beat_count == 8'(STREAM_BEATS - 1)};
  end

  // ---------------------------------------------------------------------------
  // Beat queue and parent port
  // ---------------------------------------------------------------------------
  logic [QUEUE_SLOTS-1:0][64:0] queue_slot;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic [64:0] queue_in;
  logic        queue_pop;
  logic        transfer;
  logic        skid_valid;
  logic [64:0] skid_beat;
  logic        port_free;

  assign header_push = (state == HEADER) & (queue_credit != 6'd0);
  assign queue_push  = header_push | shift_valid[1];
  assign queue_in    = header_push ? {1'b0, 32'd0, buffer_index[read_select], 10'd0, header_exponent}
                                   : {shift_last[1], shifted_data};
  assign transfer    = parent_valid & parent_ready;
  assign queue_pop   = (queue_count != 3'd0) & ~skid_valid;

  logic queue_clk;

  qrd_clock_gate u_queue_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (queue_push),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push) begin
      queue_slot[queue_write] <= queue_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write  <= 2'd0;
      queue_read   <= 2'd0;
      queue_count  <= 3'd0;
      queue_credit <= 6'(QUEUE_SLOTS);
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count  <= queue_count + (queue_push ? 3'd1 : 3'd0) - (queue_pop ? 3'd1 : 3'd0);
      queue_credit <= queue_credit - ((header_push | entry_pop) ? 6'd1 : 6'd0)
                                   + (queue_pop ? 6'd1 : 6'd0);
    end
  end

  // parent_ready reaches only the port and skid registers. The queue pops
  // into whichever is free, so a beat that the port cannot take waits in the
  // skid register.
  assign port_free = ~parent_valid | parent_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parent_valid <= 1'b0;
      parent_last  <= 1'b0;
      skid_valid   <= 1'b0;
    end else if (port_free) begin
      parent_valid <= skid_valid | queue_pop;
      skid_valid   <= 1'b0;
      // last stays low without a beat, since an empty queue slot holds no
      // value after reset
      if (skid_valid) begin
        parent_last <= skid_beat[64];
      end else if (queue_pop) begin
        parent_last <= queue_slot[queue_read][64];
      end else begin
        parent_last <= 1'b0;
      end
    end else if (queue_pop) begin
      skid_valid   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      parent_data <= skid_valid ? skid_beat[63:0] : queue_slot[queue_read][63:0];
    end
    if (!port_free && queue_pop) begin
      skid_beat <= queue_slot[queue_read];
    end
  end

  // The end of a problem is acted on one cycle after its last beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sent <= 1'b0;
    end else begin
      last_sent <= transfer & parent_last;
    end
  end

  // ---------------------------------------------------------------------------
  // Merge sent
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready       <= 2'b00;
      read_select <= 1'b0;
      send_done   <= 1'b0;
      merge_sent  <= 1'b0;
    end else begin
      send_done  <= last_sent;
      merge_sent <= last_sent;
      for (int b = 0; b < 2; b++) begin
        if (stats_done && (stats_buffer == 1'(b))) begin
          ready[b] <= 1'b1;
        end else if (last_sent && (read_select == 1'(b))) begin
          ready[b] <= 1'b0;
        end
      end
      if (last_sent) begin
        read_select <= ~read_select;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (last_sent) begin
      merge_saturated <= saturated;
      merge_overflow  <= overflow;
      merge_index     <= buffer_index[read_select];
      merge_exponent  <= header_exponent;
      merge_headroom  <= buffer_headroom[read_select];
    end
  end

  // Status only, so the wide OR over the buffers is registered
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else begin
      busy <= (|ready) | (|received) | (state != IDLE) | arrive_valid | word_valid;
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

  no_beat_in_reset: assert property (@(posedge clk) !rst_n |=> !parent_valid);
  unload_into_free_buffer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen && word_valid |-> !ready[word_buffer]);
  merges_finish_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen && last_word |-> (word_buffer == write_select));
  no_read_write_clash: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen |-> !(word_valid && read_issue && (word_buffer == read_select)));
  // The bound is checked as its reset value and its step, which together hold
  // it on every cycle after reset but say nothing about a start before it.
  entry_queue_empty_at_reset: assert property (@(posedge clk) rst_n === 1'b0 |=> entry_count == '0);
  entry_queue_bounded: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen && (entry_count <= 5'(ENTRY_SLOTS)) |=> entry_count <= 5'(ENTRY_SLOTS));
  parent_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    reset_seen && parent_valid && !parent_ready |=> parent_valid && $stable(parent_data) && $stable(parent_last));

endmodule
