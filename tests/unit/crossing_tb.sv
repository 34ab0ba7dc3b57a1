// =============================================================================
// crossing_tb.sv : clear, events and resets between clk and hclk
// =============================================================================

`timescale 1ns / 1ps

module crossing_tb;

  import qrd_pkg::*;

  localparam int STATUS_W = 5 * 32 + 4;
  localparam int BINS     = 20;

  // ---------------------------------------------------------------------------
  // Options
  // ---------------------------------------------------------------------------
  real clk_period_ns  = 0.709;
  real hclk_period_ns = 2.857;
  int  trials         = 200;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic clk     = 1'b0;
  logic hclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic hresetn = 1'b0;

  real clk_rise_ns   = 0.0;
  real hclk_rise_ns  = 0.0;
  real hclk_stretch  = 0.0;

  initial begin
    forever begin
      #(clk_period_ns / 2.0);
      clk = 1'b1;
      clk_rise_ns = $realtime;
      #(clk_period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // The low phase of one hclk cycle may be stretched, which moves every
  // later edge against clk
  initial begin
    #(0.3);
    forever begin
      hclk = 1'b1;
      hclk_rise_ns = $realtime;
      #(hclk_period_ns / 2.0);
      hclk = 1'b0;
      #(hclk_period_ns / 2.0 + hclk_stretch);
      hclk_stretch = 0.0;
    end
  end

  // ---------------------------------------------------------------------------
  // Design: resets and crossings of the top
  // ---------------------------------------------------------------------------
  logic                compute_rst_n;
  logic [TILES-1:0]    tile_rst_n;
  logic                ahb_reset_in_clk;
  logic                compute_reset_in_hclk;
  logic                clear_request = 1'b0;
  logic                enabled;
  logic                clear;
  logic [3:0]          event_pulse = 4'd0;
  logic [3:0]          event_seen;
  logic [STATUS_W-1:0] status_data = '0;
  logic [STATUS_W-1:0] status_copy;
  logic                status_valid;

  qrd_reset u_reset (
    .clk                   (clk),
    .hclk                  (hclk),
    .rst_n                 (rst_n),
    .hresetn               (hresetn),
    .test_mode             (1'b0),
    .compute_rst_n         (compute_rst_n),
    .tile_rst_n            (tile_rst_n),
    .ahb_reset_in_clk      (ahb_reset_in_clk),
    .compute_reset_in_hclk (compute_reset_in_hclk)
  );

  qrd_crossing u_crossing (
    .test_mode             (1'b0),
    .clk                   (clk),
    .compute_rst_n         (compute_rst_n),
    .ahb_reset_in_clk      (ahb_reset_in_clk),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .compute_reset_in_hclk (compute_reset_in_hclk),
    .ctrl_enable           (1'b1),
    .clear_request         (clear_request),
    .enabled               (enabled),
    .clear                 (clear),
    .event_pulse           (event_pulse),
    .event_seen            (event_seen),
    .status_data           (status_data),
    .status_copy           (status_copy),
    .status_valid          (status_valid)
  );

  always @(posedge clk) status_data <= status_data + 1'b1;

  // ---------------------------------------------------------------------------
  // Monitors
  // ---------------------------------------------------------------------------
  // Values are read as they stood before the edge, as the next register reads
  // them. A flag is set at the hclk edge that reads an event.
  int  clear_count = 0;
  int  seen_count [4];
  real event_ns [4][$];
  real last_event_ns [4] = '{-1000.0, -1000.0, -1000.0, -1000.0};
  real worst_delay_ns = 0.0;
  real worst_held_ns = 0.0;
  int  late_count = 0;

  always @(posedge clk) begin
    if (clear === 1'b1) clear_count++;
  end

  always @(posedge hclk) begin
    for (int kind = 0; kind < 4; kind++) begin
      if (event_seen[kind] === 1'b1) begin
        seen_count[kind]++;
        if ($realtime - last_event_ns[kind] > worst_held_ns) worst_held_ns = $realtime - last_event_ns[kind];
        if ($realtime - last_event_ns[kind] > held_event_ns()) late_count++;
        while (event_ns[kind].size() > 0 && event_ns[kind][0] < $realtime) begin
          if ($realtime - event_ns[kind][0] > worst_delay_ns) worst_delay_ns = $realtime - event_ns[kind][0];
          if ($realtime - event_ns[kind][0] > event_flag_ns()) late_count++;
          void'(event_ns[kind].pop_front());
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bounds
  // ---------------------------------------------------------------------------
  // Longest delay from an event to its flag, and from an event held behind
  // an earlier one to its own change at hclk. A CLEAR whose write ends earlier
  // than clear_safe_ns before hresetn is first read low is not lost. Each is
  // given in the interface specification, sections 4.5 and 5.2.
  function automatic real event_flag_ns();
    return 5.0 * hclk_period_ns + 6.0 * clk_period_ns;
  endfunction

  function automatic real held_event_ns();
    return 9.0 * hclk_period_ns + 7.0 * clk_period_ns;
  endfunction

  function automatic real clear_safe_ns();
    return 4.0 * hclk_period_ns + 13.0 * clk_period_ns;
  endfunction

  function automatic real longer(real first, real second);
    return first > second ? first : second;
  endfunction

  // ---------------------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------------------
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // Returns just after a rising hclk edge, with the next rising edge placed
  // in the given bin of the clk period, counted from a rising clk edge
  task automatic align_hclk(int bin);
    real offset;
    real target;
    @(posedge hclk);
    offset = $realtime + hclk_period_ns - clk_rise_ns;
    offset = offset - clk_period_ns * $floor(offset / clk_period_ns);
    target = (real'(bin) + 0.5) * clk_period_ns / real'(BINS);
    hclk_stretch = target - offset;
    if (hclk_stretch < 0.0) hclk_stretch = hclk_stretch + clk_period_ns;
    #(0.05);
  endtask

  // A CLEAR of the register file: clear_request high for one hclk cycle per
  // write, from the edge that ends the write
  task automatic request_clear(int writes);
    clear_request = 1'b1;
    repeat (writes) @(posedge hclk);
    #(0.05);
    clear_request = 1'b0;
  endtask

  task automatic wait_clear(int start_count, int limit_ns, string what);
    real start;
    start = $realtime;
    while (clear_count == start_count && $realtime < start + limit_ns) @(negedge clk);
    if (clear_count == start_count) fail($sformatf("%s: CLEAR not carried", what));
  endtask

  // One event pulse, high for one clk cycle from a rising edge
  task automatic raise_event(int kind);
    @(posedge clk);
    event_ns[kind].push_back($realtime);
    last_event_ns[kind] = $realtime;
    #(0.05);
    event_pulse[kind] = 1'b1;
    @(posedge clk);
    #(0.05);
    event_pulse[kind] = 1'b0;
  endtask

  // Held for 16 cycles of the slower clock, from the edge that first reads it
  real reset_edge_ns = 0.0;

  task automatic ahb_reset_pulse();
    real length;
    length = longer(16.0 * hclk_period_ns, 16.0 * clk_period_ns);
    hresetn = 1'b0;
    @(posedge hclk);
    reset_edge_ns = $realtime;
    while ($realtime < reset_edge_ns + length - hclk_period_ns - 0.01) @(posedge hclk);
    #(0.05);
    hresetn = 1'b1;
  endtask

  task automatic settle();
    #(30.0 * clk_period_ns + 10.0 * hclk_period_ns);
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  // An AHB reset alone, with the CLEAR toggle at one, starting in each bin of
  // the clk period: no clear may reach the compute side
  task automatic run_ahb_reset();
    int false_clears [BINS];
    int start_count;
    foreach (false_clears[bin]) false_clears[bin] = 0;

    for (int trial = 0; trial < trials; trial++) begin
      if (u_crossing.u_clear.toggle !== 1'b1) begin
        start_count = clear_count;
        @(posedge hclk);
        #(0.05);
        request_clear(1);
        wait_clear(start_count, 200, $sformatf("AHB reset %0d, CLEAR ahead of it", trial));
        settle();
      end

      start_count = clear_count;
      align_hclk(trial % BINS);
      ahb_reset_pulse();
      settle();
      if (clear_count != start_count) false_clears[trial % BINS]++;
    end

    foreach (false_clears[bin]) begin
      if (false_clears[bin] > 0)
        fail($sformatf("AHB reset in bin %0d of %0d: %0d clears raised", bin, BINS, false_clears[bin]));
    end
    $display("AHB reset alone: %0d resets, %0d clears raised", trials, false_clears.sum());
  endtask

  // A burst of one or two CLEAR writes, the last ending from one hclk cycle
  // to a little beyond clear_safe_ns before the edge that first reads hresetn
  // low. Every write is carried where the burst ends early enough, and none
  // is carried twice.
  task automatic run_clear_before_reset();
    int  lost = 0;
    int  lost_in_time = 0;
    int  extra = 0;
    int  start_count;
    real length;
    real write_end_ns;
    real lead_ns;
    real carried_ns = 0.0;
    int  leads;
    length = longer(16.0 * hclk_period_ns, 16.0 * clk_period_ns);
    leads  = $rtoi(clear_safe_ns() / hclk_period_ns) + 3;

    for (int trial = 0; trial < trials; trial++) begin
      int writes;
      int lead;
      writes = 1 + trial % 2;
      lead   = 1 + (trial / 2) % leads;

      // write n ends at edge n - 1 and is taken by the toggle at edge n
      start_count = clear_count;
      align_hclk((trial * 7) % BINS);
      clear_request = 1'b1;
      write_end_ns  = hclk_rise_ns;
      if (writes + lead == 2) hresetn = 1'b0;
      for (int step = 1; ; step++) begin
        @(posedge hclk);
        if (step < writes) write_end_ns = $realtime;
        if (step == writes + lead - 1) reset_edge_ns = $realtime;
        #(0.05);
        if (step == writes) clear_request = 1'b0;
        if (step == writes + lead - 2) hresetn = 1'b0;
        if (step >= writes + lead - 1 && $realtime - 0.05 >= reset_edge_ns + length - hclk_period_ns - 0.01) begin
          hresetn = 1'b1;
          break;
        end
      end
      settle();

      lead_ns = reset_edge_ns - write_end_ns;
      if (clear_count - start_count > writes) extra++;
      if (clear_count - start_count < writes) begin
        lost++;
        if (lead_ns >= clear_safe_ns()) lost_in_time++;
        if (lead_ns > carried_ns) carried_ns = lead_ns;
      end
    end

    if (lost_in_time > 0)
      fail($sformatf("CLEAR before hresetn: %0d lost although written %0.3f ns or more ahead", lost_in_time,
                     clear_safe_ns()));
    if (extra > 0) fail($sformatf("CLEAR before hresetn: %0d bursts raised more clears than writes", extra));
    $display("CLEAR before hresetn: %0d bursts, %0d with a write lost, the last %0.3f ns ahead (bound %0.3f ns)",
             trials, lost, carried_ns, clear_safe_ns());
  endtask

  // Bursts of two to four CLEAR writes in consecutive hclk cycles
  task automatic run_clear_bursts();
    int lost = 0;
    int extra = 0;
    int start_count;
    for (int trial = 0; trial < trials; trial++) begin
      int writes;
      writes = 2 + trial % 3;
      start_count = clear_count;
      align_hclk((trial * 3) % BINS);
      request_clear(writes);
      settle();
      settle();
      if (clear_count == start_count) lost++;
      if (clear_count - start_count > writes) extra++;
    end
    if (lost > 0) fail($sformatf("CLEAR bursts: %0d of %0d lost", lost, trials));
    if (extra > 0) fail($sformatf("CLEAR bursts: %0d raised more clears than writes", extra));
    $display("CLEAR bursts: %0d bursts, %0d lost", trials, lost);
  endtask

  // Bursts of two to four events of one kind, one to twelve clk cycles apart
  task automatic run_event_bursts();
    int events = 0;
    int seen = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int kind;
      int count;
      int spacing;
      kind    = trial % 4;
      count   = 2 + trial % 3;
      spacing = 1 + (trial / 3) % 12;
      seen    = seen - seen_count[kind];
      align_hclk((trial * 11) % BINS);
      for (int pulse = 0; pulse < count; pulse++) begin
        raise_event(kind);
        repeat (spacing - 1) @(posedge clk);
      end
      #(held_event_ns() + hclk_period_ns);
      events = events + count;
      seen   = seen + seen_count[kind];
      if (event_ns[kind].size() > 0) begin
        fail($sformatf("event bursts: %0d events of kind %0d, %0d apart, lost", event_ns[kind].size(), kind,
                       spacing));
        event_ns[kind].delete();
      end
    end
    if (seen > events) fail($sformatf("event bursts: %0d flags raised for %0d events", seen, events));
    $display("event bursts: %0d events, longest delay to the flag %0.3f ns (bound %0.3f ns)", events,
             worst_delay_ns, event_flag_ns());
    $display("event bursts: longest delay from the last event of a burst to a change %0.3f ns (bound %0.3f ns)",
             worst_held_ns, held_event_ns());
  endtask

  // A compute reset alone, with every event toggle at one: no event may reach
  // hclk
  task automatic run_compute_reset();
    int false_events = 0;
    int start_count;
    for (int trial = 0; trial < trials / 2; trial++) begin
      if (u_crossing.g_event[0].u_event.toggle !== 1'b1) raise_event(0);
      if (u_crossing.g_event[1].u_event.toggle !== 1'b1) raise_event(1);
      if (u_crossing.g_event[2].u_event.toggle !== 1'b1) raise_event(2);
      if (u_crossing.g_event[3].u_event.toggle !== 1'b1) raise_event(3);
      settle();
      start_count = seen_count.sum();
      #(real'(trial % 37) * 0.077);
      rst_n = 1'b0;
      #(longer(64.0 * clk_period_ns, 16.0 * hclk_period_ns) + 0.002);
      rst_n = 1'b1;
      settle();
      if (seen_count.sum() != start_count) false_events++;
    end
    if (false_events > 0) fail($sformatf("compute reset alone: %0d resets raised an event", false_events));
    $display("compute reset alone: %0d resets, %0d raised an event", trials / 2, false_events);
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------
  initial begin
    void'($value$plusargs("clk_period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    void'($value$plusargs("trials=%d", trials));
    foreach (seen_count[kind]) seen_count[kind] = 0;
    $display("clk %0.3f ns, hclk %0.3f ns, %0d trials", clk_period_ns, hclk_period_ns, trials);

    #(longer(64.0 * clk_period_ns, 16.0 * hclk_period_ns) + 1.0);
    rst_n = 1'b1;
    @(posedge hclk);
    #(0.05);
    hresetn = 1'b1;
    settle();

    run_ahb_reset();
    run_clear_before_reset();
    run_clear_bursts();
    run_event_bursts();
    run_compute_reset();

    foreach (event_ns[kind]) begin
      if (event_ns[kind].size() > 0)
        fail($sformatf("%0d events of kind %0d never reached hclk", event_ns[kind].size(), kind));
    end
    if (late_count > 0) fail($sformatf("%0d flags or changes reached hclk too late", late_count));

    if (errors == 0) $display("CROSSING PASS");
    else $display("CROSSING FAIL");
    $finish;
  end

endmodule
