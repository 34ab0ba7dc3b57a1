// =============================================================================
// qrd_toggle_sync.sv : event pulse carried between clocks by a toggle
// =============================================================================

module qrd_toggle_sync #(
  parameter bit DELAYED = 1'b0
) (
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
  logic pending;
  logic taken;
  logic history;

  qrd_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (source_clk),
    .d   (history),
    .q   (taken)
  );

  // The toggle changes again only once the receiving side has taken its last
  // change, so that two changes never fall between two samples of the
  // synchronizer. Pulses in the meantime are held as one.
  always_ff @(posedge source_clk) begin
    if (!source_rst_n) begin
      toggle  <= 1'b0;
      pending <= 1'b0;
    end else if (toggle == taken) begin
      toggle  <= toggle ^ (source_pulse | pending);
      pending <= 1'b0;
    end else begin
      pending <= pending | source_pulse;
    end
  end

  // ---------------------------------------------------------------------------
  // Receiving side
  // ---------------------------------------------------------------------------
  logic synced;
  logic arrived;

  qrd_sync #(.WIDTH(1)) u_sync (
    .clk (target_clk),
    .d   (toggle),
    .q   (synced)
  );

  // Where the sending side's reset crosses on a synchronizer of its own and
  // leaves on the same edge as the toggle's change, two more registers hold
  // the change back. The paths may differ by up to one target cycle and the
  // reset's first stage may resolve one cycle late, so the reset is then seen
  // no later than the change.
  if (DELAYED) begin : g_delayed
    logic delayed_1;
    logic delayed_2;

    always_ff @(posedge target_clk) begin
      delayed_1 <= synced;
      delayed_2 <= delayed_1;
    end

    assign arrived = delayed_2;
  end else begin : g_direct
    assign arrived = synced;
  end

  // The history follows the arriving toggle at all times, and no pulse is
  // raised while either side is in reset, so a toggle cleared by the sending
  // side's reset is absorbed without an event.
  always_ff @(posedge target_clk) begin
    history <= arrived;
    if (!target_rst_n) begin
      target_pulse <= 1'b0;
    end else begin
      target_pulse <= ~source_in_reset & (arrived ^ history);
    end
  end

endmodule
