// =============================================================================
// qrd_counters.sv : compute-side counters, sticky bits and last merge
// =============================================================================

module qrd_counters
  import qrd_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,

  // Events
  input  logic                 merge_sent,
  input  logic                 merge_saturated,
  input  logic                 merge_overflow,
  input  logic [INDEX_W-1:0]   merge_index,
  input  logic [EXP_W-1:0]     merge_exponent,
  input  logic [1:0]           merge_headroom,
  input  logic                 drop,
  input  logic [1:0]           framing_error,

  // Status
  input  logic                 enabled,
  input  logic                 busy,

  output logic [31:0]          merge_count,
  output logic [31:0]          drop_count,
  output logic [31:0]          frame_count,
  output logic [31:0]          sat_count,
  output logic [31:0]          last_merge,
  output logic [4:1]           status
);

  // ---------------------------------------------------------------------------
  // Counters, held at all ones
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      merge_count <= 32'd0;
      drop_count  <= 32'd0;
      frame_count <= 32'd0;
      sat_count   <= 32'd0;
    end else begin
      if (merge_sent && (merge_count != '1)) begin
        merge_count <= merge_count + 32'd1;
      end
      if (drop && (drop_count != '1)) begin
        drop_count <= drop_count + 32'd1;
      end
      if (framing_error[0] && (frame_count[15:0] != '1)) begin
        frame_count[15:0] <= frame_count[15:0] + 16'd1;
      end
      if (framing_error[1] && (frame_count[31:16] != '1)) begin
        frame_count[31:16] <= frame_count[31:16] + 16'd1;
      end
      if (merge_sent && merge_saturated && (sat_count != '1)) begin
        sat_count <= sat_count + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sticky bits
  // ---------------------------------------------------------------------------
  logic saturated_sticky;
  logic overflow_sticky;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      saturated_sticky <= 1'b0;
      overflow_sticky  <= 1'b0;
    end else if (merge_sent) begin
      saturated_sticky <= saturated_sticky | merge_saturated;
      overflow_sticky  <= overflow_sticky | merge_overflow;
    end
  end

  // ---------------------------------------------------------------------------
  // Last parent header
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_merge <= 32'd0;
    end else if (merge_sent) begin
      last_merge <= {6'd0, merge_headroom, 2'd0, merge_exponent, merge_index};
    end
  end

  // ---------------------------------------------------------------------------
  // Status bits 1 to 4
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 4'd0;
    end else begin
      status <= {overflow_sticky, saturated_sticky, busy, enabled};
    end
  end

endmodule
