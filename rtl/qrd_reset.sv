// =============================================================================
// qrd_reset.sv : reset synchronizers and distribution
// =============================================================================

module qrd_reset
  import qrd_pkg::*;
(
  input  logic               clk,
  input  logic               hclk,
  input  logic               rst_n,
  input  logic               hresetn,
  input  logic               test_mode,

  output logic               compute_rst_n,
  output logic [TILES-1:0]   tile_rst_n,
  output logic               ahb_reset_in_clk,
  output logic               compute_reset_in_hclk
);

  // ---------------------------------------------------------------------------
  // Compute reset into clk
  // ---------------------------------------------------------------------------
  logic compute_sync;

  qrd_sync #(.WIDTH(1)) u_compute_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (compute_sync)
  );

  assign compute_rst_n = test_mode ? rst_n : compute_sync;

  // ---------------------------------------------------------------------------
  // One reset register per tile
  // ---------------------------------------------------------------------------
  logic [TILES-1:0] tile_reset_q;

  always_ff @(posedge clk) begin
    tile_reset_q <= {TILES{compute_rst_n}};
  end

  assign tile_rst_n = test_mode ? {TILES{rst_n}} : tile_reset_q;

  // ---------------------------------------------------------------------------
  // Each reset seen from the other domain
  // ---------------------------------------------------------------------------
  logic ahb_reset_q;
  logic ahb_sync;
  logic compute_in_hclk_sync;

  // Registered on hclk first, so that the crossing starts at a flop and not
  // at the port with its 1.14 ns input budget
  always_ff @(posedge hclk) begin
    ahb_reset_q <= hresetn;
  end

  qrd_sync #(.WIDTH(1)) u_ahb_to_clk (
    .clk (clk),
    .d   (ahb_reset_q),
    .q   (ahb_sync)
  );

  qrd_sync #(.WIDTH(1)) u_compute_to_hclk (
    .clk (hclk),
    .d   (rst_n),
    .q   (compute_in_hclk_sync)
  );

  assign ahb_reset_in_clk      = test_mode ? ~hresetn : ~ahb_sync;
  assign compute_reset_in_hclk = test_mode ? ~rst_n : ~compute_in_hclk_sync;

endmodule
