// =============================================================================
// qrd_shifter.sv : part shift with rounding and saturation
// =============================================================================

module qrd_shifter
  import qrd_pkg::*;
(
  input  logic                clk,
  input  logic [PART_W-1:0]   part_in,
  input  logic [5:0]          amount,
  output logic [PART_W-1:0]   part_out
);

  // amount = 15 + right shift, so 0 is a left shift by 15 and 32 a right shift by 17

  // ---------------------------------------------------------------------------
  // Stage 1: shift with one guard bit
  // ---------------------------------------------------------------------------
  logic signed [33:0] widened;
  logic        [33:0] below_mask;
  logic signed [33:0] shifted;
  logic               sticky;
  logic               negative;

  assign widened    = {{2{part_in[PART_W-1]}}, part_in, 16'd0};
  assign below_mask = (34'd1 << amount) - 34'd1;

  always_ff @(posedge clk) begin
    shifted  <= widened >>> amount;
    sticky   <= |(widened & below_mask);
    negative <= part_in[PART_W-1];
  end

  // ---------------------------------------------------------------------------
  // Stage 2: round half away from zero and saturate
  // ---------------------------------------------------------------------------
  logic               increment;
  logic signed [33:0] rounded;

  // A negative exact tie keeps the floor, which rounds it away from zero
  assign increment = ~(negative & shifted[0] & ~sticky);
  assign rounded   = $signed(shifted + {33'd0, increment}) >>> 1;

  always_ff @(posedge clk) begin
    if (rounded > 34'sd32767) begin
      part_out <= 16'h7FFF;
    end else if (rounded < -34'sd32768) begin
      part_out <= 16'h8000;
    end else begin
      part_out <= rounded[PART_W-1:0];
    end
  end

endmodule
