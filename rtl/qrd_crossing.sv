// =============================================================================
// qrd_crossing.sv : control, status and events between clk and hclk
// =============================================================================

module qrd_crossing
  import qrd_pkg::*;
#(
  localparam int STATUS_W = 5 * 32 + 4
) (
  input  logic                 test_mode,

  input  logic                 clk,
  input  logic                 compute_rst_n,
  input  logic                 ahb_reset_in_clk,

  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 compute_reset_in_hclk,

  // Control from hclk
  input  logic                 ctrl_enable,
  input  logic                 clear_request,
  output logic                 enabled,
  output logic                 clear,

  // Events to hclk
  input  logic [3:0]           event_pulse,
  output logic [3:0]           event_seen,

  // Status to hclk
  input  logic [STATUS_W-1:0]  status_data,
  output logic [STATUS_W-1:0]  status_copy,
  output logic                 status_valid
);

  // ---------------------------------------------------------------------------
  // Enable
  // ---------------------------------------------------------------------------
  logic enable_sync;

  qrd_sync #(.WIDTH(1)) u_enable_sync (
    .clk (clk),
    .d   (ctrl_enable),
    .q   (enable_sync)
  );

  always_ff @(posedge clk) begin
    if (!compute_rst_n) begin
      enabled <= 1'b0;
    end else begin
      enabled <= enable_sync & ~ahb_reset_in_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Clear command
  // ---------------------------------------------------------------------------
  // hresetn clears the toggle on the edge that also takes it into the reset
  // register, so the change is held back until the reset is seen in clk.
  qrd_toggle_sync #(
    .DELAYED (1'b1)
  ) u_clear (
    .source_clk      (hclk),
    .source_rst_n    (hresetn),
    .source_pulse    (clear_request),
    .target_clk      (clk),
    .target_rst_n    (compute_rst_n),
    .source_in_reset (ahb_reset_in_clk),
    .target_pulse    (clear)
  );

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  for (genvar e = 0; e < 4; e++) begin : g_event
    qrd_toggle_sync u_event (
      .source_clk      (clk),
      .source_rst_n    (compute_rst_n),
      .source_pulse    (event_pulse[e]),
      .target_clk      (hclk),
      .target_rst_n    (hresetn),
      .source_in_reset (compute_reset_in_hclk),
      .target_pulse    (event_seen[e])
    );
  end

  // ---------------------------------------------------------------------------
  // Status copy, sending side
  // ---------------------------------------------------------------------------
  logic                request;
  logic                acknowledge;
  logic                acknowledge_sync;
  logic [STATUS_W-1:0] status_held;

  qrd_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk (clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // The held copy is never reset, so a copy taken during a compute reset
  // shows the values from before it. The request is cleared by the AHB reset
  // too, so that it matches the acknowledge that hresetn clears and the first
  // copy after the reset is one taken after it.
  always_ff @(posedge clk) begin
    if (!compute_rst_n || ahb_reset_in_clk) begin
      request <= 1'b0;
    end else if (request == acknowledge_sync) begin
      request <= ~request;
    end
  end

  logic hold_enable;
  logic hold_clk;

  assign hold_enable = compute_rst_n & ~ahb_reset_in_clk & (request == acknowledge_sync);

  qrd_clock_gate u_hold_gate (
    .clk         (clk),
    .rst_n       (compute_rst_n),
    .enable      (hold_enable),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (hold_enable) begin
      status_held <= status_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Status copy, receiving side
  // ---------------------------------------------------------------------------
  logic request_sync;

  qrd_sync #(.WIDTH(1)) u_request_sync (
    .clk (hclk),
    .d   (request),
    .q   (request_sync)
  );

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      acknowledge  <= 1'b0;
      status_valid <= 1'b0;
    end else if (compute_reset_in_hclk) begin
      acknowledge  <= request_sync;
      status_valid <= 1'b0;
    end else if (request_sync != acknowledge) begin
      acknowledge  <= request_sync;
      status_valid <= 1'b1;
    end
  end

  logic copy_enable;
  logic copy_clk;

  assign copy_enable = ~compute_reset_in_hclk & (request_sync != acknowledge);

  qrd_clock_gate u_copy_gate (
    .clk         (hclk),
    .rst_n       (hresetn),
    .enable      (copy_enable),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!hresetn) begin
      status_copy <= '0;
    end else if (copy_enable) begin
      status_copy <= status_held;
    end
  end

endmodule
