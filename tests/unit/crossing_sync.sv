// =============================================================================
// crossing_sync.sv : synchronizer model with wire delay and late resolution
// =============================================================================

`timescale 1ns / 1ps

module qrd_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  // ---------------------------------------------------------------------------
  // Wire delay
  // ---------------------------------------------------------------------------
  // Each reset synchronizer takes its own delay, so that a reset can reach its
  // first stage later than a toggle that changed on the same edge. The other
  // synchronizers share one.
  realtime          lag_ns     = 0.0;
  realtime          window_ns  = 0.0;
  realtime          changed_ns = -1000.0;
  logic [WIDTH-1:0] arrived;

  function automatic bit ends_with(string text, string tail);
    if (text.len() < tail.len()) return 1'b0;
    return text.substr(text.len() - tail.len(), text.len() - 1) == tail;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    void'($value$plusargs("wire_lag_ns=%f", lag_ns));
    if (ends_with(path, "u_reset.u_ahb_to_clk"))
      void'($value$plusargs("ahb_reset_lag_ns=%f", lag_ns));
    if (ends_with(path, "u_reset.u_compute_to_hclk"))
      void'($value$plusargs("compute_reset_lag_ns=%f", lag_ns));
    void'($value$plusargs("window_ns=%f", window_ns));
  end

  always begin
    arrived <= #(lag_ns) d;
    @(d);
  end

  always @(arrived) changed_ns = $realtime;

  // ---------------------------------------------------------------------------
  // Stages
  // ---------------------------------------------------------------------------
  // A change that arrives inside the window before the edge may be missed by
  // the first stage, which then takes it one edge later, as a metastable
  // first stage that resolves to the old value does.
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  always @(posedge clk) begin
    if ($realtime - changed_ns < window_ns && $urandom_range(1) == 1)
      stage1 <= stage1;
    else
      stage1 <= arrived;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
