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

  // Test mode hands the reset to its port. Each leg is a kept net of its own,
  // so that case analysis on test_mode removes the port from the functional
  // reset. A plain multiplexer was built with a consensus term that kept it.
  (* keep *) logic compute_from_port;
  (* keep *) logic compute_from_sync;

  assign compute_from_port = test_mode & rst_n;
  assign compute_from_sync = ~test_mode & compute_sync;
  assign compute_rst_n     = compute_from_port | compute_from_sync;

  // ---------------------------------------------------------------------------
  // One reset register per tile
  // ---------------------------------------------------------------------------
  logic [TILES-1:0] tile_reset_q;

  always_ff @(posedge clk) begin
    tile_reset_q <= {TILES{compute_rst_n}};
  end

  (* keep *) logic [TILES-1:0] tile_from_port;
  (* keep *) logic [TILES-1:0] tile_from_register;

  assign tile_from_port     = {TILES{test_mode & rst_n}};
  assign tile_from_register = {TILES{~test_mode}} & tile_reset_q;
  assign tile_rst_n         = tile_from_port | tile_from_register;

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

  (* keep *) logic ahb_from_port;
  (* keep *) logic ahb_from_sync;
  (* keep *) logic compute_in_hclk_from_port;
  (* keep *) logic compute_in_hclk_from_sync;

  assign ahb_from_port             = test_mode & ~hresetn;
  assign ahb_from_sync             = ~test_mode & ~ahb_sync;
  assign ahb_reset_in_clk          = ahb_from_port | ahb_from_sync;
  assign compute_in_hclk_from_port = test_mode & ~rst_n;
  assign compute_in_hclk_from_sync = ~test_mode & ~compute_in_hclk_sync;
  assign compute_reset_in_hclk     = compute_in_hclk_from_port | compute_in_hclk_from_sync;

endmodule
