// =============================================================================
// qrd_toggle_sync.sv : event pulse carried between clocks by a toggle
// =============================================================================

module qrd_toggle_sync (
  input  logic source_clk,
  input  logic source_rst_n,
  input  logic source_pulse,

  input  logic target_clk,
  input  logic target_rst_n,
  input  logic source_in_reset,
  output logic target_pulse
);

  // ---------------------------------------------------------------------------
  // Sending side
  // ---------------------------------------------------------------------------
  logic toggle;

  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      toggle <= 1'b0;
    end else if (source_pulse) begin
      toggle <= ~toggle;
    end
  end

  // ---------------------------------------------------------------------------
  // Receiving side
  // ---------------------------------------------------------------------------
  logic synced;
  logic history;

  qrd_sync #(.WIDTH(1)) u_sync (
    .clk (target_clk),
    .d   (toggle),
    .q   (synced)
  );

  // The history follows the synchronized toggle at all times, and no pulse is
  // raised while either side is in reset, so a toggle cleared by the sending
  // side's reset is absorbed without an event.
  always_ff @(posedge target_clk) begin
    history <= synced;
    if (!target_rst_n) begin
      target_pulse <= 1'b0;
    end else begin
      target_pulse <= ~source_in_reset & (synced ^ history);
    end
  end

endmodule
