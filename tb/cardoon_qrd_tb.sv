// =============================================================================
// cardoon_qrd_tb.sv : self-checking top-level testbench of the merge node
// =============================================================================

module cardoon_qrd_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int  BEATS       = 133;
  localparam int  CASE_LINES  = 3 * BEATS;
  localparam int  MAX_CASES   = 512;
  localparam real SAMPLE_NS   = 0.010;
  localparam int  ERROR_LIMIT = 40;
  localparam real STOP_AFTER_ERROR_NS = 500.0;

  // Parent timing in clk cycles, with parent_ready high
  localparam int LONE_MERGE_CYCLES  = 721;
  localparam int FIRST_MERGE_CYCLES = 733;
  localparam int SECOND_HEADER_GAP  = 468;
  localparam int THIRD_HEADER_GAP   = 441;
  localparam int HEADER_PERIOD      = 440;
  localparam int PARENT_SPAN_CYCLES = 142;
  localparam int MERGE_BUDGET_CYCLES = 448;   // sustained rate at LANES = 2
  localparam int DROP_SETTLE_CYCLES = 20;

  localparam logic [11:0] ID_ADDR          = 12'h000;
  localparam logic [11:0] CTRL_ADDR        = 12'h004;
  localparam logic [11:0] STATUS_ADDR      = 12'h008;
  localparam logic [11:0] IRQ_STATUS_ADDR  = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE_ADDR  = 12'h010;
  localparam logic [11:0] CLEAR_ADDR       = 12'h014;
  localparam logic [11:0] MERGE_COUNT_ADDR = 12'h020;
  localparam logic [11:0] DROP_COUNT_ADDR  = 12'h024;
  localparam logic [11:0] FRAME_COUNT_ADDR = 12'h028;
  localparam logic [11:0] SAT_COUNT_ADDR   = 12'h02C;
  localparam logic [11:0] LAST_MERGE_ADDR  = 12'h030;

  localparam logic [31:0] ID_VALUE = 32'h5152_4401;

  localparam logic [31:0] STATUS_COMPUTE_RESET = 32'h01;
  localparam logic [31:0] STATUS_ENABLED       = 32'h02;
  localparam logic [31:0] STATUS_BUSY          = 32'h04;
  localparam logic [31:0] STATUS_SATURATED     = 32'h08;
  localparam logic [31:0] STATUS_EXP_OVERFLOW  = 32'h10;

  localparam logic [3:0] EVENT_MERGE_DONE = 4'h1;
  localparam logic [3:0] EVENT_DROP       = 4'h2;
  localparam logic [3:0] EVENT_FRAMING    = 4'h4;
  localparam logic [3:0] EVENT_SATURATED  = 4'h8;

  localparam int FRAME_GOOD  = 0;
  localparam int FRAME_EARLY = 1;
  localparam int FRAME_LATE  = 2;

  // ---------------------------------------------------------------------------
  // Run options
  // ---------------------------------------------------------------------------
  string test_name      = "workload";
  string cases_dir      = "tests/cases";
  string extra_dir      = "tests/cases/extra";
  int    seed           = 1;
  real   clk_period_ns  = 0.709;
  real   hclk_period_ns = 2.857;
  real   hclk_phase_ns  = 0.3;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------
  logic        clk     = 1'b0;
  logic        hclk    = 1'b0;
  logic        rst_n   = 1'b0;
  logic        hresetn = 1'b0;
  int unsigned clk_cycle = 0;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------
  logic [1:0]  child_valid = 2'b00;
  logic [63:0] child_data [2];
  logic [1:0]  child_last  = 2'b00;
  wire  [1:0]  child_ready;

  wire         parent_valid;
  logic        parent_ready = 1'b0;
  wire  [63:0] parent_data;
  wire         parent_last;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = 12'h000;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = 32'h0;
  wire         ahb_hready;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;
  wire  [35:0] scan_out;

  cardoon_qrd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .child0_valid  (child_valid[0]),
    .child0_ready  (child_ready[0]),
    .child0_data   (child_data[0]),
    .child0_last   (child_last[0]),
    .child1_valid  (child_valid[1]),
    .child1_ready  (child_ready[1]),
    .child1_data   (child_data[1]),
    .child1_last   (child_last[1]),
    .parent_valid  (parent_valid),
    .parent_ready  (parent_ready),
    .parent_data   (parent_data),
    .parent_last   (parent_last),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'h0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Reference cases
  // ---------------------------------------------------------------------------
  logic [64:0] case_words [MAX_CASES * CASE_LINES];
  logic [7:0]  case_flags [MAX_CASES];
  logic [31:0] case_count_word [1];
  int          case_count = 0;
  int          extra_count = 0;

  function automatic logic [64:0] case_beat(int number, int stream, int beat);
    return case_words[number * CASE_LINES + stream * BEATS + beat];
  endfunction

  function automatic int case_of(logic [15:0] index);
    return int'(index) % case_count;
  endfunction

  function automatic logic [63:0] parent_header(int number, logic [15:0] index);
    logic [63:0] header;
    header        = case_beat(number, 2, 0)[63:0];
    header[31:16] = index;
    return header;
  endfunction

  // ---------------------------------------------------------------------------
  // Failure reporting
  // ---------------------------------------------------------------------------
  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= ERROR_LIMIT)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Clock generation
  // ---------------------------------------------------------------------------
  real clk_high_ns;
  real hclk_high_ns;

  task automatic run_clocks();
    clk_high_ns  = $floor(clk_period_ns * 500.0) / 1000.0;
    hclk_high_ns = $floor(hclk_period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(clk_period_ns - clk_high_ns);
        clk = 1'b1;
        #(clk_high_ns);
        clk = 1'b0;
      end
      begin
        #(hclk_phase_ns);
        forever begin
          #(hclk_period_ns - hclk_high_ns);
          hclk = 1'b1;
          #(hclk_high_ns);
          hclk = 1'b0;
        end
      end
    join_none
  endtask

  always @(posedge clk) clk_cycle <= clk_cycle + 1;

  real hclk_rise_ns = 0.0;

  always @(posedge hclk) hclk_rise_ns = $realtime;

  task automatic wait_clk(int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_hclk(int cycles);
    repeat (cycles) @(negedge hclk);
  endtask

  // Longest age of the hclk copy of the compute-side state, with margin
  task automatic wait_copy();
    wait_clk(44);
    wait_hclk(10);
  endtask

  // ===========================================================================
  // Reference state
  // ===========================================================================
  typedef struct {
    int          number;
    logic [15:0] index;
    int unsigned arrival_cycle;
    bit          idle_start;
  } problem_t;

  typedef struct {
    int unsigned arrival_cycle;
    int unsigned header_cycle;
    int unsigned last_cycle;
  } merge_timing_t;

  problem_t    pair_queue [2][$];
  problem_t    parent_expected [$];
  int unsigned model_merges = 0;
  int unsigned model_drops  = 0;
  int unsigned model_frames [2];
  int unsigned model_sats   = 0;
  logic [31:0] model_last_merge = 32'h0;
  bit          model_saturated  = 1'b0;
  bit          model_overflow   = 1'b0;
  logic [3:0]  model_events     = 4'h0;
  logic [31:0] model_ctrl       = 32'h0;
  logic [3:0]  model_irq_enable = 4'h0;

  int unsigned   parent_done_cycle [$];
  int unsigned   parent_done_total = 0;
  merge_timing_t parent_timing [$];
  int unsigned   parent_header_cycle = 0;
  bit            parent_lone         = 1'b0;
  int unsigned   parent_ready_low_cycle = 0;
  int unsigned   last_drop_cycle        = 0;

  // Pairing by index
  function automatic void pair_model();
    logic [15:0] difference;
    problem_t    merged;
    while (pair_queue[0].size() > 0 && pair_queue[1].size() > 0) begin
      difference = pair_queue[0][0].index - pair_queue[1][0].index;
      if (difference == 16'h0) begin
        if (pair_queue[0][0].number != pair_queue[1][0].number)
          fail($sformatf("bench fault: index %0d carries cases %0d and %0d", pair_queue[0][0].index,
                         pair_queue[0][0].number, pair_queue[1][0].number));
        merged = pair_queue[0][0];
        if (pair_queue[1][0].arrival_cycle > merged.arrival_cycle)
          merged.arrival_cycle = pair_queue[1][0].arrival_cycle;

        // A drop just before holds the sequencer for a few cycles, so such a merge is not timed
        merged.idle_start = parent_expected.size() == 0 && clk_cycle - last_drop_cycle > DROP_SETTLE_CYCLES;
        parent_expected.push_back(merged);
        void'(pair_queue[0].pop_front());
        void'(pair_queue[1].pop_front());
      end else begin
        if (difference[15])
          void'(pair_queue[0].pop_front());
        else
          void'(pair_queue[1].pop_front());
        if (model_drops != 32'hFFFF_FFFF) model_drops++;
        last_drop_cycle = clk_cycle;
        if (hresetn) model_events |= EVENT_DROP;
      end
    end
  endfunction

  function automatic bit model_busy();
    return pair_queue[0].size() > 0 || pair_queue[1].size() > 0 || parent_expected.size() > 0;
  endfunction

  function automatic logic [31:0] model_status();
    logic [31:0] status;
    status = 32'h0;
    if (model_ctrl[0])   status |= STATUS_ENABLED;
    if (model_busy())    status |= STATUS_BUSY;
    if (model_saturated) status |= STATUS_SATURATED;
    if (model_overflow)  status |= STATUS_EXP_OVERFLOW;
    return status;
  endfunction

  // ===========================================================================
  // Child sources
  // ===========================================================================
  typedef struct {
    int          number;
    logic [15:0] index;
    int          mode;
    int          cut;
  } item_t;

  item_t source_queue [2][$];
  bit [1:0] source_busy  = 2'b00;
  bit [1:0] source_abort = 2'b00;
  int       source_gap_percent = 0;
  int       source_gap_max     = 0;
  bit       source_junk        = 1'b0;

  // Case of the header on the wire, for the child monitors
  int wire_number [2];

  function automatic void queue_problem(int ch, logic [15:0] index, int mode = FRAME_GOOD, int cut = 0,
                                       int number = -1);
    item_t item;
    item.number = number < 0 ? case_of(index) : number;
    item.index  = index;
    item.mode   = mode;
    item.cut    = cut;
    source_queue[ch].push_back(item);
  endfunction

  function automatic void queue_pairs(logic [15:0] first, int count);
    for (int n = 0; n < count; n++) begin
      queue_problem(0, first + 16'(n));
      queue_problem(1, first + 16'(n));
    end
  endfunction

  task automatic send_beat(input int ch, input logic [63:0] data, input logic last, output bit aborted);
    bit taken;
    aborted = 1'b0;
    if (source_gap_percent > 0 && ($urandom % 100) < source_gap_percent) begin
      child_valid[ch] = 1'b0;
      repeat (1 + $urandom % source_gap_max) begin
        @(negedge clk);
        if (source_abort[ch]) begin
          aborted = 1'b1;
          return;
        end
      end
    end
    child_valid[ch] = 1'b1;
    child_data[ch]  = data;
    child_last[ch]  = last;
    taken = 1'b0;
    while (!taken) begin
      #(SAMPLE_NS);
      taken = child_ready[ch] === 1'b1;
      @(negedge clk);
      if (source_abort[ch]) begin
        child_valid[ch] = 1'b0;
        aborted = 1'b1;
        return;
      end
    end
  endtask

  task automatic send_item(input int ch, input item_t item);
    logic [63:0] header;
    logic [64:0] word;
    int          beats;
    bit          aborted;

    header        = case_beat(item.number, ch, 0)[63:0];
    header[31:16] = item.index;
    if (source_junk) begin
      header[15:6]  = 10'($urandom);
      header[63:32] = $urandom;
    end
    wire_number[ch] = item.number;

    // header
    send_beat(ch, header, item.mode == FRAME_EARLY && item.cut < 0, aborted);
    if (aborted || (item.mode == FRAME_EARLY && item.cut < 0)) return;

    // data beats, cut short for an early last
    beats = item.mode == FRAME_EARLY ? item.cut + 1 : BEATS - 1;
    for (int beat = 0; beat < beats; beat++) begin
      word = case_beat(item.number, ch, beat + 1);
      if (item.mode == FRAME_EARLY)
        word[64] = beat == item.cut;
      if (item.mode == FRAME_LATE)
        word[64] = 1'b0;
      send_beat(ch, word[63:0], word[64], aborted);
      if (aborted) return;
    end

    // beats discarded after a late last
    if (item.mode == FRAME_LATE) begin
      for (int extra = 0; extra < item.cut; extra++) begin
        send_beat(ch, {$urandom, $urandom}, extra == item.cut - 1, aborted);
        if (aborted) return;
      end
    end
  endtask

  task automatic source_process(int ch);
    item_t item;
    @(negedge clk);
    forever begin
      if (!source_abort[ch] && rst_n && source_queue[ch].size() > 0) begin
        item = source_queue[ch].pop_front();
        source_busy[ch] = 1'b1;
        send_item(ch, item);
        source_busy[ch] = 1'b0;
      end else begin
        child_valid[ch] = 1'b0;
        child_last[ch]  = 1'b0;
        @(negedge clk);
      end
    end
  endtask

  function automatic bit sources_idle();
    return source_queue[0].size() == 0 && source_queue[1].size() == 0 && source_busy == 2'b00;
  endfunction

  // ===========================================================================
  // Parent sink
  // ===========================================================================
  int parent_ready_percent = 100;
  bit parent_stall         = 1'b0;
  bit parent_hold_mode     = 1'b0;
  bit parent_hold          = 1'b0;

  always @(negedge clk) begin
    if (parent_stall || parent_hold)
      parent_ready <= 1'b0;
    else if (parent_ready_percent >= 100)
      parent_ready <= 1'b1;
    else
      parent_ready <= ($urandom % 100) < parent_ready_percent;
  end

  // ===========================================================================
  // Stream monitors
  // ===========================================================================
  bit checks_on = 1'b0;

  // framing state of each intake: 0 header, 1 data, 2 discard
  int          frame_state [2];
  int          frame_beat  [2];
  logic [63:0] frame_header [2];
  int          frame_number [2];

  int          parent_beat     = 0;
  bit          parent_mismatch = 1'b0;
  problem_t    parent_current;
  bit          parent_unexpected = 1'b0;

  bit          prev_parent_valid = 1'b0;
  bit          prev_parent_taken = 1'b0;
  logic [63:0] prev_parent_data;
  logic        prev_parent_last;

  // compute reset tracking
  int  rst_edges_low    = 0;
  int  rst_edges_high   = 1000;
  real rst_rise_ns      = -1000.0;
  bit  model_reset_done = 1'b1;

  always @(posedge clk) begin
    if (!rst_n) rst_edges_low = rst_edges_low + 1;
    else if (rst_edges_high < 1000) rst_edges_high = rst_edges_high + 1;
  end

  always @(negedge rst_n) begin
    rst_edges_low    = 0;
    model_reset_done = 1'b0;
    source_abort     = 2'b11;
  end

  always @(posedge rst_n) begin
    rst_rise_ns    = $realtime;
    rst_edges_high = 0;
    source_abort = 2'b00;
  end

  // first cycle of ready after a compute reset, where a waiting header must be taken
  bit [1:0] ready_awaited = 2'b00;
  bit       header_waiting_required = 1'b0;

  function automatic void model_compute_reset();
    ready_awaited = 2'b11;
    for (int ch = 0; ch < 2; ch++) begin
      pair_queue[ch].delete();
      frame_state[ch]  = 0;
      frame_beat[ch]   = 0;
      model_frames[ch] = 0;
    end
    parent_expected.delete();
    parent_beat       = 0;
    parent_mismatch   = 1'b0;
    parent_unexpected = 1'b0;
    model_merges      = 0;
    model_drops       = 0;
    model_sats        = 0;
    model_last_merge  = 32'h0;
    model_saturated   = 1'b0;
    model_overflow    = 1'b0;
  endfunction

  // Rising edge and clk cycle of each framing error, for the burst runs
  real         frame_error_ns [$];
  int unsigned frame_error_cycle [$];

  function automatic void frame_error(int ch, int next_state);
    frame_error_ns.push_back($realtime - SAMPLE_NS + clk_period_ns - clk_high_ns);
    frame_error_cycle.push_back(clk_cycle);
    if (model_frames[ch] != 32'hFFFF) model_frames[ch]++;
    if (hresetn) model_events |= EVENT_FRAMING;
    frame_state[ch] = next_state;
  endfunction

  function automatic void child_beat(int ch, logic [63:0] data, logic last);
    problem_t done;
    case (frame_state[ch])
      0: begin
        frame_header[ch] = data;
        frame_number[ch] = wire_number[ch];
        if (last) begin
          frame_error(ch, 0);
        end else begin
          frame_state[ch] = 1;
          frame_beat[ch]  = 0;
        end
      end
      1: begin
        if (frame_beat[ch] < BEATS - 2) begin
          if (last) frame_error(ch, 0);
          else frame_beat[ch]++;
        end else if (last) begin
          done.number = frame_number[ch];
          done.index  = frame_header[ch][31:16];
          done.arrival_cycle = clk_cycle;
          frame_state[ch] = 0;
          pair_queue[ch].push_back(done);
          pair_model();
        end else begin
          frame_error(ch, 2);
        end
      end
      default: begin
        if (last) frame_state[ch] = 0;
      end
    endcase
  endfunction

  function automatic void parent_complete();
    logic [7:0] flags;
    void'(parent_expected.pop_front());
    flags = case_flags[parent_current.number];
    if (model_merges != 32'hFFFF_FFFF) model_merges++;
    if (flags[2] && model_sats != 32'hFFFF_FFFF) model_sats++;
    model_saturated  |= flags[2];
    model_overflow   |= flags[3];
    if (hresetn) model_events |= EVENT_MERGE_DONE | (flags[2] ? EVENT_SATURATED : 4'h0);
    model_last_merge  = {6'h0, flags[1:0], 2'b00, parent_header(parent_current.number, 16'h0)[5:0],
                         parent_current.index};
    parent_done_cycle.push_back(clk_cycle);
    parent_timing.push_back('{parent_current.arrival_cycle, parent_header_cycle, clk_cycle});
    check_parent_timing();
    parent_done_total++;
    if (parent_hold_mode) parent_hold = 1'b1;
  endfunction

  // Span of every parent problem and latency of a lone merge, where parent_ready stayed high
  function automatic void check_parent_timing();
    merge_timing_t timing;
    timing = parent_timing[$];
    if (parent_ready_low_cycle >= timing.arrival_cycle) return;

    if (timing.last_cycle - timing.header_cycle != PARENT_SPAN_CYCLES)
      fail($sformatf("merge %0d (index %0d): last parent beat %0d cycles after the header, expected %0d",
                     parent_done_total, parent_current.index, timing.last_cycle - timing.header_cycle,
                     PARENT_SPAN_CYCLES));
    if (parent_current.idle_start && parent_lone &&
        timing.header_cycle - timing.arrival_cycle != LONE_MERGE_CYCLES)
      fail($sformatf("lone merge %0d (index %0d): parent header %0d cycles after its child problems, expected %0d",
                     parent_done_total, parent_current.index, timing.header_cycle - timing.arrival_cycle,
                     LONE_MERGE_CYCLES));
  endfunction

  function automatic void parent_beat_in(logic [63:0] data, logic last);
    logic [64:0] expected;
    if (parent_beat == 0) begin
      parent_mismatch   = 1'b0;
      parent_unexpected = parent_expected.size() == 0;
      if (parent_unexpected)
        fail($sformatf("parent problem with header %h where no merge is due", data));
      else
        parent_current = parent_expected[0];
      parent_header_cycle = clk_cycle;
      parent_lone         = parent_expected.size() == 1;
    end
    if (!parent_unexpected) begin
      if (parent_beat == 0)
        expected = {1'b0, parent_header(parent_current.number, parent_current.index)};
      else
        expected = case_beat(parent_current.number, 2, parent_beat);
      if ({last, data} !== expected && !parent_mismatch) begin
        parent_mismatch = 1'b1;
        fail($sformatf("parent mismatch in merge %0d (index %0d, case %0d) beat %0d: got %h last %b, expected %h last %b",
                       parent_done_total, parent_current.index, parent_current.number, parent_beat,
                       data, last, expected[63:0], expected[64]));
      end
    end
    parent_beat++;
    if (parent_beat == BEATS || (last && parent_unexpected)) begin
      parent_beat = 0;
      if (!parent_unexpected) parent_complete();
    end
  endfunction

  function automatic string reset_position();
    if (!rst_n) return $sformatf("%0d rising edges after rst_n fell", rst_edges_low);
    return $sformatf("%0d rising edges after rst_n rose", rst_edges_high);
  endfunction

  // Ready and valid may rise at the fourth rising edge after rst_n rises, not before
  function automatic bit reset_quiet_window();
    if (!rst_n) return rst_edges_low >= 3;
    return rst_edges_high < 4;
  endfunction

  always @(negedge clk) begin
    #(SAMPLE_NS);

    // Model reset once the compute reset has reached every register
    if (!rst_n && rst_edges_low >= 4 && !model_reset_done) begin
      model_reset_done = 1'b1;
      model_compute_reset();
    end

    if (parent_ready !== 1'b1) parent_ready_low_cycle = clk_cycle;

    if (checks_on) begin
      // ready and valid in compute reset
      if (reset_quiet_window()) begin
        if (child_ready !== 2'b00)
          fail($sformatf("child ready %b during compute reset (%s)", child_ready, reset_position()));
        if (parent_valid !== 1'b0)
          fail($sformatf("parent_valid high during compute reset (%s)", reset_position()));
      end

      if ($isunknown(child_ready) || $isunknown(parent_valid))
        fail("unknown ready or valid on a stream port");

      // parent valid held until taken
      if (prev_parent_valid && !prev_parent_taken && rst_n && $realtime > rst_rise_ns + 8.0 * clk_period_ns) begin
        if (parent_valid !== 1'b1)
          fail("parent_valid fell before its beat was taken");
        else if (parent_data !== prev_parent_data || parent_last !== prev_parent_last)
          fail("parent beat changed before it was taken");
      end

      for (int ch = 0; ch < 2; ch++)
        if (ready_awaited[ch] && rst_n && child_ready[ch] === 1'b1) begin
          ready_awaited[ch] = 1'b0;
          if (header_waiting_required && !child_valid[ch])
            fail($sformatf("bench fault: no header waiting on child %0d when ready rose", ch));
          else if (child_valid[ch])
            $display("child %0d header taken in the first cycle of ready, %0.3f ns after rst_n rose",
                     ch, $realtime - rst_rise_ns);
        end

      // beats taken at the next rising edge
      for (int ch = 0; ch < 2; ch++)
        if (child_valid[ch] && child_ready[ch] === 1'b1)
          child_beat(ch, child_data[ch], child_last[ch]);

      if (parent_valid === 1'b1 && parent_ready) begin
        if ($isunknown({parent_data, parent_last}))
          fail("unknown parent beat");
        parent_beat_in(parent_data, parent_last);
      end

      prev_parent_valid = parent_valid === 1'b1;
      prev_parent_taken = parent_valid === 1'b1 && parent_ready;
      prev_parent_data  = parent_data;
      prev_parent_last  = parent_last;
    end
  end

  // ===========================================================================
  // AHB-Lite master
  // ===========================================================================
  typedef struct {
    bit          select;
    logic [1:0]  trans;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    int          other_wait;
  } ahb_op_t;

  ahb_op_t     ahb_ops [$];
  logic [31:0] ahb_read_data [$];
  bit          ahb_error [$];

  bit   dphase_ours  = 1'b0;
  bit   dphase_read  = 1'b0;
  logic other_ready  = 1'b1;
  int   irq_enable_age = 0;

  assign ahb_hready = dphase_ours ? ahb_hreadyout : other_ready;

  function automatic void ahb_push(bit select, logic [1:0] trans, bit write, logic [11:0] address,
                                   logic [2:0] size = 3'd2, logic [31:0] wdata = 32'h0, int other_wait = 0);
    ahb_op_t op;
    op.select     = select;
    op.trans      = trans;
    op.write      = write;
    op.address    = address;
    op.size       = size;
    op.wdata      = wdata;
    op.other_wait = other_wait;
    ahb_ops.push_back(op);
  endfunction

  // Queued transfers are run back to back by the master process, from the next falling edge
  bit ahb_start = 1'b0;

  task automatic ahb_execute();
    if (ahb_start) fail("bench fault: two processes on the AHB master");
    ahb_start = 1'b1;
    wait (ahb_start == 1'b0);
  endtask

  // Drives from just after the falling edge, so that a request made on the edge starts there
  initial begin
    forever begin
      @(negedge hclk);
      #(SAMPLE_NS / 4.0);
      if (ahb_start) begin
        ahb_engine();
        ahb_start = 1'b0;
      end
    end
  end

  task automatic ahb_engine();
    int  address_slot;
    int  data_slot;
    int  wait_left;
    int  stalls;
    bit  error_first;
    bit  moved;
    bit  first;

    ahb_read_data.delete();
    ahb_error.delete();
    foreach (ahb_ops[i]) begin
      ahb_read_data.push_back(32'h0);
      ahb_error.push_back(1'b0);
    end

    address_slot = 0;
    data_slot    = -1;
    wait_left    = 0;
    stalls       = 0;
    error_first  = 1'b0;
    moved        = 1'b1;
    first        = 1'b1;

    while (address_slot < ahb_ops.size() || data_slot >= 0) begin
      if (!first) begin
        @(negedge hclk);
        #(SAMPLE_NS / 4.0);
      end
      first = 1'b0;

      // address phase
      if (address_slot < ahb_ops.size()) begin
        ahb_hsel   = ahb_ops[address_slot].select;
        ahb_htrans = ahb_ops[address_slot].trans;
        ahb_hwrite = ahb_ops[address_slot].write;
        ahb_haddr  = ahb_ops[address_slot].address;
        ahb_hsize  = ahb_ops[address_slot].size;
      end else begin
        ahb_hsel   = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
        ahb_haddr  = 12'h000;
        ahb_hsize  = 3'd2;
      end

      // data phase
      if (data_slot >= 0) begin
        ahb_hwdata  = ahb_ops[data_slot].write ? ahb_ops[data_slot].wdata : 32'hA5A5_5A5A;
        dphase_ours = ahb_ops[data_slot].select;
        dphase_read = ahb_ops[data_slot].select && !ahb_ops[data_slot].write && ahb_ops[data_slot].trans[1];
        if (moved) wait_left = ahb_ops[data_slot].other_wait;
        other_ready = ahb_ops[data_slot].select || wait_left == 0;
      end else begin
        ahb_hwdata  = 32'h5A5A_A5A5;
        dphase_ours = 1'b0;
        dphase_read = 1'b0;
        other_ready = 1'b1;
      end

      #(SAMPLE_NS * 0.75);
      moved = 1'b0;
      if (data_slot >= 0 && ahb_ops[data_slot].select) begin
        if (ahb_hreadyout !== 1'b1) begin
          if (ahb_hresp === 1'b1) begin
            if (error_first) fail("ERROR response held its first cycle twice");
            error_first = 1'b1;
          end else begin
            stalls++;
            if (stalls == 1)
              fail($sformatf("wait state on a transfer to %h", ahb_ops[data_slot].address));
            if (stalls > 16) begin
              fail("slave stalled for 16 cycles, transfer abandoned");
              break;
            end
          end
        end else if (ahb_hresp === 1'b1) begin
          if (!error_first) fail($sformatf("one-cycle ERROR response at %h", ahb_ops[data_slot].address));
          ahb_error[data_slot] = 1'b1;
        end else begin
          if (error_first) fail("ERROR response not completed in its second cycle");
          if (dphase_read) ahb_read_data[data_slot] = ahb_hrdata;
          if (ahb_ops[data_slot].write && ahb_ops[data_slot].trans[1] &&
              ahb_ops[data_slot].address == IRQ_ENABLE_ADDR && ahb_ops[data_slot].size == 3'd2) begin
            model_irq_enable = ahb_ops[data_slot].wdata[3:0];
            irq_enable_age   = 0;
          end
          if (ahb_ops[data_slot].write && ahb_ops[data_slot].trans[1] &&
              ahb_ops[data_slot].address == CTRL_ADDR && ahb_ops[data_slot].size == 3'd2)
            model_ctrl = {31'h0, ahb_ops[data_slot].wdata[0]};
        end
      end else if (data_slot >= 0) begin
        if (wait_left > 0) wait_left--;
      end

      if (ahb_hready === 1'b1) begin
        if (address_slot < ahb_ops.size()) begin
          data_slot = address_slot;
          address_slot++;
        end else begin
          data_slot = -1;
        end
        error_first = 1'b0;
        stalls      = 0;
        moved       = 1'b1;
      end
    end

    dphase_ours = 1'b0;
    dphase_read = 1'b0;
    other_ready = 1'b1;
    ahb_ops.delete();
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] value, bit expect_error = 1'b0);
    ahb_push(1'b1, 2'b10, 1'b1, address, 3'd2, value);
    ahb_execute();
    if (ahb_error[0] != expect_error)
      fail($sformatf("write of %h to %h: response %s, expected %s", value, address,
                     ahb_error[0] ? "ERROR" : "OKAY", expect_error ? "ERROR" : "OKAY"));
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    ahb_push(1'b1, 2'b10, 1'b0, address);
    ahb_execute();
    value = ahb_read_data[0];
    if (ahb_error[0])
      fail($sformatf("read of %h answered with ERROR", address));
  endtask

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what,
                            logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    ahb_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, value, address, expected, mask));
  endtask

  function automatic string register_name(logic [11:0] address);
    case (address)
      ID_ADDR:          return "ID";
      CTRL_ADDR:        return "CTRL";
      STATUS_ADDR:      return "STATUS";
      IRQ_STATUS_ADDR:  return "IRQ_STATUS";
      IRQ_ENABLE_ADDR:  return "IRQ_ENABLE";
      CLEAR_ADDR:       return "CLEAR";
      MERGE_COUNT_ADDR: return "MERGE_COUNT";
      DROP_COUNT_ADDR:  return "DROP_COUNT";
      FRAME_COUNT_ADDR: return "FRAME_COUNT";
      SAT_COUNT_ADDR:   return "SAT_COUNT";
      LAST_MERGE_ADDR:  return "LAST_MERGE";
      default:          return $sformatf("%h", address);
    endcase
  endfunction

  // Write-one-to-clear of event flags, mirrored in the model
  task automatic clear_events(logic [3:0] flags);
    ahb_write(IRQ_STATUS_ADDR, {28'h0, flags});
    model_events &= ~flags;
  endtask

  // ---------------------------------------------------------------------------
  // Bus monitor
  // ---------------------------------------------------------------------------
  int hreset_edges_low = 0;
  int hreset_edges_high = 0;

  always @(posedge hclk) begin
    if (!hresetn) begin
      hreset_edges_low  <= hreset_edges_low + 1;
      hreset_edges_high <= 0;
    end else begin
      hreset_edges_low  <= 0;
      hreset_edges_high <= hreset_edges_high + 1;
    end
    if (irq_enable_age < 1000) irq_enable_age = irq_enable_age + 1;
  end

  // Sampled ahead of the master, which may end its transfer in the same step
  always @(negedge hclk) begin
    #(SAMPLE_NS / 2.0);
    if (checks_on) begin
      if (!hresetn && hreset_edges_low >= 1) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail("hreadyout low or hresp high during AHB reset");
        if (ahb_hrdata !== 32'h0)
          fail($sformatf("hrdata %h during AHB reset", ahb_hrdata));
        if (hreset_edges_low >= 2 && irq !== 1'b0)
          fail("irq high during AHB reset");
      end
      if (hresetn && hreset_edges_high >= 1) begin
        if (!dphase_ours && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("hreadyout low or hresp high outside a data phase of the slave");
        if (!(dphase_read && ahb_hreadyout === 1'b1) && ahb_hresp !== 1'b1 && ahb_hrdata !== 32'h0)
          fail($sformatf("hrdata %h outside the end of a read", ahb_hrdata));
        if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
          fail("unknown hreadyout, hresp or irq");
        if (model_irq_enable == 4'h0 && irq_enable_age >= 2 && irq !== 1'b0)
          fail("irq high with every event disabled");
      end
    end
  end

  // ===========================================================================
  // Resets
  // ===========================================================================
  real reset_min_ns;

  // Compute reset held from now on for the given time, at any phase
  task automatic compute_reset_pulse(real length_ns);
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
  endtask

  function automatic void model_ahb_reset();
    model_ctrl       = 32'h0;
    model_irq_enable = 4'h0;
    model_events     = 4'h0;
    irq_enable_age   = 0;
  endfunction

  // AHB reset asserted just after a falling hclk edge
  task automatic ahb_reset_assert();
    @(negedge hclk);
    hresetn = 1'b0;
    model_ahb_reset();
  endtask

  // Released at the next falling edge, together with the address phase the master drives there
  task automatic ahb_reset_release();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  // Both resets from the start, at the minimum length, compute side released first
  task automatic initial_reset();
    rst_n   = 1'b0;
    hresetn = 1'b0;
    #(reset_min_ns);
    rst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    wait_hclk(2);
    checks_on = 1'b1;
    model_compute_reset();
    model_ahb_reset();
    wait_hclk(6);
  endtask

  // ===========================================================================
  // Common steps
  // ===========================================================================
  task automatic enable_node();
    ahb_write(CTRL_ADDR, 32'h1);
    wait_hclk(4);
  endtask

  task automatic wait_for(int merges, int limit_cycles, string what);
    int start;
    start = clk_cycle;
    while (parent_done_total < merges) begin
      @(negedge clk);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d of %0d merges after %0d cycles", what, parent_done_total, merges, limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_results(int limit_cycles, string what);
    int start;
    start = clk_cycle;
    while (parent_expected.size() > 0 || parent_beat != 0) begin
      @(negedge clk);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%s: %0d merges still due after %0d cycles", what, parent_expected.size(), limit_cycles));
        return;
      end
    end
  endtask

  task automatic wait_drain(int limit_cycles, string what);
    int start;
    start = clk_cycle;
    while (!sources_idle() || parent_expected.size() > 0 || parent_beat != 0) begin
      @(negedge clk);
      if (clk_cycle - start > limit_cycles) begin
        fail($sformatf("%s: traffic still pending after %0d cycles (%0d merges due, sources %b, queued %0d/%0d)",
                       what, limit_cycles, parent_expected.size(), source_busy,
                       source_queue[0].size(), source_queue[1].size()));
        return;
      end
    end
    wait_clk(8);
  endtask

  // Counters, status and last merge against the model, once the copy is fresh
  task automatic check_state(string what, bit check_busy = 1'b1);
    wait_copy();
    ahb_expect(MERGE_COUNT_ADDR, model_merges, {what, ": MERGE_COUNT"});
    ahb_expect(DROP_COUNT_ADDR, model_drops, {what, ": DROP_COUNT"});
    ahb_expect(FRAME_COUNT_ADDR, {model_frames[1][15:0], model_frames[0][15:0]}, {what, ": FRAME_COUNT"});
    ahb_expect(SAT_COUNT_ADDR, model_sats, {what, ": SAT_COUNT"});
    ahb_expect(LAST_MERGE_ADDR, model_last_merge, {what, ": LAST_MERGE"});
    ahb_expect(STATUS_ADDR, model_status(), {what, ": STATUS"}, check_busy ? 32'hFFFF_FFFF : ~STATUS_BUSY);
  endtask

  task automatic clear_counters();
    ahb_write(CLEAR_ADDR, 32'h1);
    model_merges    = 0;
    model_drops     = 0;
    model_frames[0] = 0;
    model_frames[1] = 0;
    model_sats      = 0;
    model_saturated = 1'b0;
    model_overflow  = 1'b0;
  endtask

  task automatic check_events(string what);
    ahb_expect(IRQ_STATUS_ADDR, {28'h0, model_events}, {what, ": IRQ_STATUS"});
    if (irq !== |(model_events & model_irq_enable))
      fail($sformatf("%s: irq %b with events %h and IRQ_ENABLE %h", what, irq, model_events, model_irq_enable));
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  // Sustained merges at full rate, parent timing and mean interval in steady state (DR-02, DR-07, DR-08)
  task automatic test_workload();
    int    merges;
    int    skip;
    int    budget;
    real   mean;
    merges = 10;
    void'($value$plusargs("merges=%d", merges));
    budget = MERGE_BUDGET_CYCLES;
    void'($value$plusargs("merge_budget=%d", budget));
    skip = 2;

    enable_node();
    queue_pairs(16'd100, merges);
    wait_for(merges, 2000 + merges * 900, "workload");
    wait_drain(2000, "workload");

    if (parent_done_cycle.size() >= merges && merges >= skip + 2) begin
      mean = real'(parent_done_cycle[merges - 1] - parent_done_cycle[skip]) / real'(merges - 1 - skip);
      $display("merge intervals from merge %0d to %0d: mean %0.2f cycles", skip, merges - 1, mean);
      $display("FIGURE merge_cycles %0d", $rtoi(mean + 0.5));
      if (mean > real'(budget))
        fail($sformatf("workload: mean merge interval %0.2f cycles over the budget of %0d", mean, budget));
    end else begin
      fail("too few merges to measure the interval");
    end
    check_workload_timing(merges);
    check_state("workload");
    check_events("workload");
  endtask

  // First header and header intervals of back-to-back merges. The last interval is left out, because
  // no load runs behind the last merge.
  task automatic check_workload_timing(int merges);
    int unsigned gap;
    int unsigned expected;
    if (parent_timing.size() < merges) return;

    if (parent_timing[0].header_cycle - parent_timing[0].arrival_cycle != FIRST_MERGE_CYCLES)
      fail($sformatf("workload: first parent header %0d cycles after its child problems, expected %0d",
                     parent_timing[0].header_cycle - parent_timing[0].arrival_cycle, FIRST_MERGE_CYCLES));

    for (int n = 1; n < merges - 1; n++) begin
      gap      = parent_timing[n].header_cycle - parent_timing[n - 1].header_cycle;
      expected = n == 1 ? SECOND_HEADER_GAP : n == 2 ? THIRD_HEADER_GAP : HEADER_PERIOD;
      if (gap != expected)
        fail($sformatf("workload: parent header %0d %0d cycles after the one before, expected %0d",
                       n, gap, expected));
    end
  endtask

  // Random gaps on the children and back-pressure on the parent
  task automatic test_backpressure();
    int          merges;
    logic [15:0] first;
    merges = 8;
    void'($value$plusargs("merges=%d", merges));

    source_gap_percent   = 10 + $urandom % 30;
    source_gap_max       = 1 + $urandom % 6;
    parent_ready_percent = 30 + $urandom % 50;
    source_junk          = 1'b1;
    $display("gaps %0d%% up to %0d cycles, parent ready %0d%%", source_gap_percent, source_gap_max,
             parent_ready_percent);

    enable_node();
    first = 16'($urandom);

    // child 0 starts well ahead of child 1
    for (int n = 0; n < merges; n++) queue_problem(0, first + 16'(n));
    wait_clk(300 + $urandom % 300);
    for (int n = 0; n < merges; n++) queue_problem(1, first + 16'(n));

    // long parent stall fills the result buffers
    wait_for(2, 6000, "backpressure start");
    parent_stall = 1'b1;
    wait_clk(2500);
    parent_stall = 1'b0;

    wait_for(merges, 4000 + merges * 2000, "backpressure");
    wait_drain(4000, "backpressure");
    check_state("backpressure");
    check_events("backpressure");
  endtask

  // Early and late last on each child, and recovery (DR-03)
  task automatic test_framing();
    int cut;
    enable_node();

    // child 0: early on the header, early in the data, late, early on beat 130
    queue_problem(0, 16'd200);
    queue_problem(0, 16'd201, FRAME_EARLY, -1);
    queue_problem(0, 16'd201);
    cut = $urandom % 131;
    queue_problem(0, 16'd202, FRAME_EARLY, cut);
    queue_problem(0, 16'd202);
    queue_problem(0, 16'd203, FRAME_LATE, 3);
    queue_problem(0, 16'd203);
    queue_problem(0, 16'd204, FRAME_EARLY, 130);
    queue_problem(0, 16'd204);
    queue_problem(0, 16'd205);

    // child 1: early on beat 0, late with last on the next beat
    queue_problem(1, 16'd200);
    queue_problem(1, 16'd201);
    queue_problem(1, 16'd202, FRAME_EARLY, 0);
    queue_problem(1, 16'd202);
    queue_problem(1, 16'd203);
    queue_problem(1, 16'd204, FRAME_LATE, 1);
    queue_problem(1, 16'd204);
    queue_problem(1, 16'd205);

    // a problem lost to framing is never paired: child 1 drops its 206
    queue_problem(0, 16'd206, FRAME_LATE, 2);
    queue_problem(0, 16'd207);
    queue_problem(1, 16'd206);
    queue_problem(1, 16'd207);

    wait_for(7, 16000, "framing");
    wait_drain(4000, "framing");
    if (model_frames[0] != 5 || model_frames[1] != 2 || model_drops != 1)
      fail($sformatf("bench fault: framing counts %0d/%0d and %0d drops", model_frames[0], model_frames[1], model_drops));
    check_state("framing");
    check_events("framing");
  endtask

  // Index mismatch, wrap of the index and a distance of 32768 (DR-03)
  task automatic test_pairing();
    enable_node();

    // child 1 misses 301, child 0 misses 303
    queue_problem(0, 16'd300);
    queue_problem(0, 16'd301);
    queue_problem(0, 16'd302);
    queue_problem(0, 16'd304);
    queue_problem(1, 16'd300);
    queue_problem(1, 16'd302);
    queue_problem(1, 16'd303);
    queue_problem(1, 16'd304);

    // child 1 misses 65535 at the wrap
    queue_problem(0, 16'd65534);
    queue_problem(0, 16'd65535);
    queue_problem(0, 16'd0);
    queue_problem(1, 16'd65534);
    queue_problem(1, 16'd0);

    // child 0 misses 65535 at the wrap
    queue_problem(0, 16'd65534);
    queue_problem(0, 16'd0);
    queue_problem(1, 16'd65534);
    queue_problem(1, 16'd65535);
    queue_problem(1, 16'd0);

    // 32768 apart either way: child 0 loses both times
    queue_problem(0, 16'd100);
    queue_problem(0, 16'd32868);
    queue_problem(1, 16'd32868);
    queue_problem(0, 16'd40000);
    queue_problem(0, 16'd7232);
    queue_problem(1, 16'd7232);

    // a gap of three on child 1, closed one drop at a time
    queue_problem(0, 16'd500);
    queue_problem(0, 16'd501);
    queue_problem(0, 16'd502);
    queue_problem(0, 16'd503);
    queue_problem(1, 16'd503);

    wait_for(10, 30000, "pairing");
    wait_drain(6000, "pairing");
    if (model_merges != 10 || model_drops != 9)
      fail($sformatf("bench fault: pairing gave %0d merges and %0d drops", model_merges, model_drops));
    check_state("pairing");
    check_events("pairing");
  endtask

  // Compute reset alone in mid-traffic, child 0 one problem ahead (DR-03, DR-04)
  task automatic test_compute_reset();
    logic [31:0] value;
    enable_node();

    // child 0 leads by one problem
    for (int n = 0; n < 5; n++) begin
      queue_problem(0, 16'(1000 + n));
      if (n < 4) queue_problem(1, 16'(1000 + n));
    end

    // reset while a result is on the parent port
    wait_for(1, 4000, "compute reset, first merge");
    while (parent_beat < 40) @(negedge clk);
    #(0.123);
    fork
      compute_reset_pulse(reset_min_ns);
      begin
        // inside the window of STATUS.COMPUTE_RESET
        wait_hclk(5);
        ahb_expect(STATUS_ADDR, STATUS_COMPUTE_RESET, "STATUS in compute reset");
        ahb_write(CLEAR_ADDR, 32'h1, 1'b1);
        ahb_expect(CTRL_ADDR, 32'h1, "CTRL in compute reset");
        clear_events(4'hF);
        ahb_expect(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS cleared in compute reset");
      end
    join

    // child 0 still one ahead after the reset: child 1 drops its oldest problem, then merges resume
    header_waiting_required = 1'b1;
    source_queue[0].delete();
    source_queue[1].delete();
    for (int n = 0; n < 4; n++) begin
      queue_problem(1, 16'(1010 + n));
      if (n < 3) queue_problem(0, 16'(1011 + n));
    end

    // no event from the reset, and the compute side back in service
    wait_hclk(6);
    ahb_expect(STATUS_ADDR, 32'h0, "STATUS after compute reset", STATUS_COMPUTE_RESET);
    ahb_expect(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after compute reset");
    ahb_read(IRQ_ENABLE_ADDR, value);
    if (value !== 32'h0) fail("IRQ_ENABLE changed by compute reset");

    wait_drain(30000, "compute reset");
    if (model_merges != 3 || model_drops != 1)
      fail($sformatf("%0d merges and %0d drops after compute reset, expected 3 and 1", model_merges, model_drops));
    check_state("compute reset");
    check_events("compute reset");
  endtask

  // AHB reset alone in mid-traffic, and transfers in the first cycle after it (DR-04, DR-05)
  task automatic test_ahb_reset();
    int unsigned merges_before;
    enable_node();
    ahb_write(IRQ_ENABLE_ADDR, 32'hF);
    queue_pairs(16'd2000, 8);

    // first pulse after a merge has raised irq
    wait_for(1, 4000, "AHB reset, first merge");
    wait_hclk(8);
    if (irq !== 1'b1) fail("irq low after MERGE_DONE with every event enabled");
    ahb_reset_assert();
    wait_hclk(15);

    // released with a read in the first cycle
    ahb_push(1'b1, 2'b10, 1'b0, CTRL_ADDR);
    ahb_push(1'b1, 2'b10, 1'b0, IRQ_ENABLE_ADDR);
    ahb_push(1'b1, 2'b10, 1'b0, IRQ_STATUS_ADDR);
    ahb_push(1'b1, 2'b10, 1'b0, ID_ADDR);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_execute();
    if (ahb_read_data[0] !== 32'h0) fail($sformatf("CTRL %h after AHB reset", ahb_read_data[0]));
    if (ahb_read_data[1] !== 32'h0) fail($sformatf("IRQ_ENABLE %h after AHB reset", ahb_read_data[1]));
    if (ahb_read_data[2] !== 32'h0) fail($sformatf("IRQ_STATUS %h after AHB reset", ahb_read_data[2]));
    if (ahb_read_data[3] !== ID_VALUE) fail($sformatf("ID %h in the first cycle after AHB reset", ahb_read_data[3]));
    foreach (ahb_error[n])
      if (ahb_error[n]) fail($sformatf("read %0d after AHB reset answered with ERROR", n));

    // the compute side sends what it holds and stops
    wait_clk(400);
    wait_results(6000, "AHB reset, results held");
    wait_clk(200);
    for (int n = 0; n < 50; n++) begin
      @(negedge clk);
      #(SAMPLE_NS);
      if (child_ready !== 2'b00) fail("child ready high with ENABLE low after AHB reset");
    end
    merges_before = model_merges;
    check_state("AHB reset, counters kept", 1'b0);

    // second pulse released with a write in the first cycle
    ahb_reset_assert();
    wait_hclk(15);
    ahb_push(1'b1, 2'b10, 1'b1, CTRL_ADDR, 3'd2, 32'h1);
    ahb_push(1'b1, 2'b10, 1'b0, ID_ADDR);
    @(negedge hclk);
    hresetn = 1'b1;
    ahb_execute();
    model_ctrl = 32'h1;
    if (ahb_error[0] || ahb_error[1]) fail("ERROR in the first cycles after AHB reset");
    if (ahb_read_data[1] !== ID_VALUE) fail($sformatf("ID %h after AHB reset", ahb_read_data[1]));
    ahb_expect(CTRL_ADDR, 32'h1, "CTRL written in the first cycle after AHB reset");

    wait_drain(20000, "AHB reset");
    if (model_merges <= merges_before) fail("no merge after the AHB reset");
    check_state("AHB reset");
    check_events("AHB reset");

    ahb_reset_copy();
  endtask

  // A merge sent while hresetn is held alone, then the copied state read from the first cycle after
  // the release. Each read returns 0 until the first copy, and that copy is already newer than the
  // merge. The reset starts at eight points of the status handshake.
  localparam int COPY_READS = 24;

  task automatic ahb_reset_copy();
    logic [31:0] expected;
    bit          copied;

    enable_node();
    queue_pairs(16'd5000, 1);
    wait_drain(4000, "AHB reset copy, first merge");

    for (int step = 0; step < 8; step++) begin
      string what;
      what = $sformatf("AHB reset copy, step %0d", step);
      if (step > 0) enable_node();
      queue_pairs(16'(5001 + step), 1);
      while (!sources_idle()) @(negedge clk);
      wait_clk(100);
      wait_hclk(step);
      ahb_reset_assert();

      wait_results(2000, what);
      wait_hclk(30 + 8 * step);
      for (int n = 0; n < COPY_READS; n++)
        ahb_push(1'b1, 2'b10, 1'b0, n % 2 ? LAST_MERGE_ADDR : MERGE_COUNT_ADDR);
      @(negedge hclk);
      hresetn = 1'b1;
      ahb_execute();

      copied = 1'b0;
      for (int n = 0; n < COPY_READS; n++) begin
        expected = n % 2 ? model_last_merge : model_merges;
        if (ahb_error[n]) fail($sformatf("%s: read %0d answered with ERROR", what, n));
        if (ahb_read_data[n] === expected)
          copied = 1'b1;
        else if (copied || ahb_read_data[n] !== 32'h0)
          fail($sformatf("%s: read %0d of %s gave %h, expected %s%h", what, n,
                         register_name(n % 2 ? LAST_MERGE_ADDR : MERGE_COUNT_ADDR), ahb_read_data[n],
                         copied ? "" : "0 or ", expected));
      end
      if (!copied) fail($sformatf("%s: no copy in %0d hclk cycles after the release", what, COPY_READS));
    end

    check_state("AHB reset copy", 1'b0);
    check_events("AHB reset copy");
  endtask

  // Both resets at the minimum length, released in either order, from a random start (DR-04, DR-06)
  task automatic test_both_resets();
    enable_node();
    queue_pairs(16'd3000, 3);
    wait_for(1, 4000, "both resets, first merge");
    while (parent_beat < 20) @(negedge clk);

    // compute side asserted and released first
    #(0.211);
    fork
      compute_reset_pulse(reset_min_ns);
      begin
        wait_hclk(4);
        hresetn = 1'b0;
        model_ahb_reset();
        wait_hclk(15);

        // Counts read back to back from the first cycle after the release. The copy holds its reset
        // value until one taken after both resets, and never shows the counts from before them.
        for (int n = 0; n < 4; n++) begin
          ahb_push(1'b1, 2'b10, 1'b0, MERGE_COUNT_ADDR);
          ahb_push(1'b1, 2'b10, 1'b0, LAST_MERGE_ADDR);
        end
        @(negedge hclk);
        hresetn = 1'b1;
        ahb_execute();
        foreach (ahb_read_data[n])
          if (ahb_error[n] || ahb_read_data[n] !== 32'h0)
            fail($sformatf("stale copy: read %0d after both resets, %s, gave %h", n,
                           register_name(n % 2 == 0 ? MERGE_COUNT_ADDR : LAST_MERGE_ADDR), ahb_read_data[n]));
      end
    join
    wait_hclk(2);
    ahb_expect(CTRL_ADDR, 32'h0, "CTRL after both resets");
    ahb_expect(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after both resets");
    check_state("both resets, compute side released first");

    enable_node();
    queue_pairs(16'd3100, 3);
    wait_for(parent_done_total + 1, 4000, "both resets, merge");
    while (parent_beat < 70) @(negedge clk);

    // AHB side asserted and released first, then read while the compute side is still in reset
    ahb_reset_assert();
    wait_hclk(6);
    #(0.05);
    fork
      compute_reset_pulse(reset_min_ns);
      begin
        wait_hclk(9);
        ahb_reset_release();
        wait_hclk(1);
        ahb_expect(STATUS_ADDR, STATUS_COMPUTE_RESET, "STATUS with only the compute side in reset");
        ahb_write(CLEAR_ADDR, 32'h1, 1'b1);
        ahb_expect(MERGE_COUNT_ADDR, 32'h0, "MERGE_COUNT with only the compute side in reset");
        ahb_expect(LAST_MERGE_ADDR, 32'h0, "LAST_MERGE with only the compute side in reset");
        ahb_expect(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS with only the compute side in reset");
      end
    join
    wait_hclk(8);
    ahb_expect(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after both resets");
    check_state("both resets, AHB side released first");

    enable_node();
    queue_pairs(16'd3200, 3);
    wait_drain(12000, "both resets");
    check_state("both resets");
    check_events("both resets");
  endtask

  // Compute reset started in each cycle of a crossing transfer (DR-04)
  task automatic test_reset_sweep();
    int          window;
    int          ch;
    int unsigned start;
    logic [31:0] value;
    logic [31:0] one_frame;
    real         offset_ns;
    logic [11:0] addresses [7];
    addresses = '{STATUS_ADDR, IRQ_STATUS_ADDR, FRAME_COUNT_ADDR, MERGE_COUNT_ADDR, DROP_COUNT_ADDR,
                  SAT_COUNT_ADDR, LAST_MERGE_ADDR};
    window = 80;
    void'($value$plusargs("window=%d", window));

    // one merge and one drop first, so that those event toggles stand at one when the sweep starts
    enable_node();
    queue_problem(0, 16'd10);
    queue_problem(1, 16'd9);
    queue_problem(1, 16'd10);
    wait_drain(4000, "reset sweep, first merge");
    wait_copy();
    clear_events(4'hF);
    ahb_write(IRQ_ENABLE_ADDR, 32'hF);

    for (int step = 0; step < window; step++) begin
      ch        = step % 2;
      one_frame = ch == 0 ? 32'h0000_0001 : 32'h0001_0000;

      // one framing error: a counter change and an event to cross
      queue_problem(ch, 16'(step), FRAME_EARLY, -1);
      while (source_queue[ch].size() > 0 || source_busy[ch]) @(negedge clk);
      start     = clk_cycle;
      offset_ns = real'((step * 97) % 600) / 1000.0 + 0.05;

      fork
        begin
          while (clk_cycle - start < step) @(negedge clk);
          #(offset_ns);
          compute_reset_pulse(reset_min_ns);
        end
        begin
          // where the reset starts late, the event is taken first so that a second one shows
          if (step >= 60) begin
            value = 32'h0;
            for (int poll = 0; poll < 4 && value[2] !== 1'b1; poll++)
              ahb_read(IRQ_STATUS_ADDR, value);
            if (value !== 32'(EVENT_FRAMING))
              fail($sformatf("sweep %0d: IRQ_STATUS %h after a framing error", step, value));
            clear_events(4'hF);
          end
          wait (rst_n == 1'b0);
          wait_hclk(10);
          ahb_read(IRQ_STATUS_ADDR, value);
          if (step >= 60 ? value !== 32'h0 : (value & ~32'(EVENT_FRAMING)) !== 32'h0)
            fail($sformatf("sweep %0d: false event, IRQ_STATUS %h in compute reset", step, value));
          clear_events(4'hF);
          ahb_expect(STATUS_ADDR, STATUS_COMPUTE_RESET, $sformatf("sweep %0d: STATUS in compute reset", step));
          ahb_read(FRAME_COUNT_ADDR, value);
          if (value !== 32'h0 && value !== one_frame)
            fail($sformatf("sweep %0d: FRAME_COUNT %h in compute reset", step, value));
        end
      join

      // no event, no stale copy once both sides are out of reset
      wait_copy();
      foreach (addresses[n]) ahb_push(1'b1, 2'b10, 1'b0, addresses[n]);
      ahb_execute();
      if (ahb_read_data[0] !== STATUS_ENABLED)
        fail($sformatf("sweep %0d: STATUS %h after compute reset", step, ahb_read_data[0]));
      if (ahb_read_data[1] !== 32'h0)
        fail($sformatf("sweep %0d: false event, IRQ_STATUS %h after compute reset", step, ahb_read_data[1]));
      for (int n = 2; n < 7; n++)
        if (ahb_read_data[n] !== 32'h0)
          fail($sformatf("sweep %0d: stale copy, %s reads %h", step, register_name(addresses[n]), ahb_read_data[n]));
      if (irq !== 1'b0)
        fail($sformatf("sweep %0d: irq high after compute reset", step));
    end

    // merges still correct
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);
    queue_pairs(16'd4000, 2);
    wait_drain(6000, "reset sweep");
    check_state("reset sweep");
    check_events("reset sweep");
  endtask

  // Register access, W1C, interrupt and error responses (DR-05)
  task automatic test_registers();
    logic [31:0] value;
    logic [11:0] unmapped [6];

    // reset values
    ahb_expect(ID_ADDR, ID_VALUE, "ID");
    ahb_expect(CTRL_ADDR, 32'h0, "CTRL reset value");
    ahb_expect(STATUS_ADDR, 32'h0, "STATUS reset value");
    ahb_expect(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS reset value");
    ahb_expect(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE reset value");
    ahb_expect(CLEAR_ADDR, 32'h0, "CLEAR reads 0");
    ahb_expect(MERGE_COUNT_ADDR, 32'h0, "MERGE_COUNT reset value");
    ahb_expect(DROP_COUNT_ADDR, 32'h0, "DROP_COUNT reset value");
    ahb_expect(FRAME_COUNT_ADDR, 32'h0, "FRAME_COUNT reset value");
    ahb_expect(SAT_COUNT_ADDR, 32'h0, "SAT_COUNT reset value");
    ahb_expect(LAST_MERGE_ADDR, 32'h0, "LAST_MERGE reset value");

    // read-only and unnamed bits
    ahb_write(ID_ADDR, 32'hFFFF_FFFF);
    ahb_write(STATUS_ADDR, 32'hFFFF_FFFF);
    ahb_write(MERGE_COUNT_ADDR, 32'hFFFF_FFFF);
    ahb_write(DROP_COUNT_ADDR, 32'hFFFF_FFFF);
    ahb_write(FRAME_COUNT_ADDR, 32'hFFFF_FFFF);
    ahb_write(SAT_COUNT_ADDR, 32'hFFFF_FFFF);
    ahb_write(LAST_MERGE_ADDR, 32'hFFFF_FFFF);
    ahb_write(IRQ_STATUS_ADDR, 32'hFFFF_FFFF);
    ahb_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFF0);
    ahb_write(CTRL_ADDR, 32'hFFFF_FFFE);
    ahb_expect(ID_ADDR, ID_VALUE, "ID after write");
    ahb_expect(CTRL_ADDR, 32'h0, "CTRL unnamed bits");
    ahb_expect(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE unnamed bits");
    ahb_expect(IRQ_STATUS_ADDR, 32'h0, "IRQ_STATUS after write of ones");
    wait_copy();
    ahb_expect(STATUS_ADDR, 32'h0, "STATUS after write");
    ahb_expect(MERGE_COUNT_ADDR, 32'h0, "MERGE_COUNT after write");
    ahb_expect(LAST_MERGE_ADDR, 32'h0, "LAST_MERGE after write");
    ahb_write(IRQ_ENABLE_ADDR, 32'hFFFF_FFFF);
    ahb_expect(IRQ_ENABLE_ADDR, 32'h0000_000F, "IRQ_ENABLE read back");
    ahb_write(IRQ_ENABLE_ADDR, 32'h0000_0005);
    ahb_expect(IRQ_ENABLE_ADDR, 32'h0000_0005, "IRQ_ENABLE read back");
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);

    // unmapped addresses
    unmapped = '{12'h018, 12'h01C, 12'h034, 12'h040, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hFFFF_FFFF);
      ahb_expect(unmapped[i], 32'h0, "unmapped address");
    end

    // size and alignment errors, nothing written
    ahb_push(1'b1, 2'b10, 1'b1, IRQ_ENABLE_ADDR, 3'd0, 32'hF);
    ahb_push(1'b1, 2'b10, 1'b1, IRQ_ENABLE_ADDR, 3'd1, 32'hF);
    ahb_push(1'b1, 2'b10, 1'b1, IRQ_ENABLE_ADDR, 3'd3, 32'hF);
    ahb_push(1'b1, 2'b10, 1'b1, IRQ_ENABLE_ADDR | 12'h1, 3'd2, 32'hF);
    ahb_push(1'b1, 2'b10, 1'b1, IRQ_ENABLE_ADDR | 12'h2, 3'd2, 32'hF);
    ahb_push(1'b1, 2'b10, 1'b0, ID_ADDR, 3'd1);
    ahb_push(1'b1, 2'b10, 1'b0, ID_ADDR | 12'h3, 3'd2);
    ahb_push(1'b1, 2'b10, 1'b0, ID_ADDR, 3'd2);
    ahb_execute();
    for (int n = 0; n < 7; n++)
      if (!ahb_error[n]) fail($sformatf("bad transfer %0d answered OKAY", n));
    if (ahb_error[7] || ahb_read_data[7] !== ID_VALUE)
      fail("read after ERROR responses");
    ahb_expect(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE after refused writes");

    // IDLE and BUSY transfers are ignored
    ahb_push(1'b1, 2'b00, 1'b1, IRQ_ENABLE_ADDR, 3'd2, 32'hF);
    ahb_push(1'b1, 2'b01, 1'b1, IRQ_ENABLE_ADDR, 3'd2, 32'hF);
    ahb_push(1'b1, 2'b00, 1'b1, IRQ_ENABLE_ADDR, 3'd0, 32'hF);
    ahb_execute();
    if (ahb_error[0] || ahb_error[1] || ahb_error[2]) fail("ERROR on an idle transfer");
    ahb_expect(IRQ_ENABLE_ADDR, 32'h0, "IRQ_ENABLE after idle transfers");

    // back-to-back writes and reads, a read right after a write to the same register
    ahb_push(1'b1, 2'b10, 1'b1, IRQ_ENABLE_ADDR, 3'd2, 32'h3);
    ahb_push(1'b1, 2'b10, 1'b0, IRQ_ENABLE_ADDR);
    ahb_push(1'b1, 2'b10, 1'b1, IRQ_ENABLE_ADDR, 3'd2, 32'hC);
    ahb_push(1'b1, 2'b11, 1'b0, ID_ADDR);
    ahb_push(1'b1, 2'b10, 1'b0, IRQ_ENABLE_ADDR);
    ahb_push(1'b1, 2'b10, 1'b0, CTRL_ADDR);
    ahb_execute();
    if (ahb_read_data[1] !== 32'h3) fail($sformatf("read right after a write gave %h", ahb_read_data[1]));
    if (ahb_read_data[3] !== ID_VALUE) fail("back-to-back read of ID");
    if (ahb_read_data[4] !== 32'hC) fail($sformatf("back-to-back read of IRQ_ENABLE gave %h", ahb_read_data[4]));
    if (ahb_read_data[5] !== 32'h0) fail("back-to-back read of CTRL");

    // address phase held while another slave stretches its data phase
    ahb_push(1'b0, 2'b10, 1'b1, 12'h010, 3'd2, 32'h0, 3);
    ahb_push(1'b1, 2'b10, 1'b1, IRQ_ENABLE_ADDR, 3'd2, 32'h6);
    ahb_push(1'b0, 2'b10, 1'b0, 12'h020, 3'd2, 32'h0, 2);
    ahb_push(1'b1, 2'b10, 1'b0, IRQ_ENABLE_ADDR);
    ahb_execute();
    if (ahb_read_data[3] !== 32'h6) fail($sformatf("write behind a stalled slave gave %h", ahb_read_data[3]));
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);

    // events: a merge, a framing error, a drop
    enable_node();
    wait_copy();
    ahb_expect(STATUS_ADDR, STATUS_ENABLED, "STATUS enabled");
    queue_problem(0, 16'd7, FRAME_EARLY, 5);
    queue_problem(0, 16'd8);
    queue_problem(1, 16'd7);
    queue_problem(1, 16'd8);
    wait_drain(6000, "registers");
    wait_copy();
    if (model_events !== (EVENT_MERGE_DONE | EVENT_DROP | EVENT_FRAMING | (model_sats > 0 ? EVENT_SATURATED : 4'h0)))
      fail("bench fault: events not raised");
    check_events("events");
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");

    // irq follows IRQ_ENABLE and W1C
    ahb_write(IRQ_ENABLE_ADDR, 32'h2);
    wait_hclk(2);
    if (irq !== 1'b1) fail("irq low with DROP set and enabled");
    clear_events(4'h1);
    check_events("W1C of MERGE_DONE");
    if (irq !== 1'b1) fail("irq fell after clearing another flag");
    ahb_write(IRQ_STATUS_ADDR, 32'h0);
    check_events("write of zero to IRQ_STATUS");
    clear_events(4'h2);
    wait_hclk(2);
    if (irq !== 1'b0) fail("irq high after its flag was cleared");
    ahb_write(IRQ_ENABLE_ADDR, 32'h4);
    wait_hclk(2);
    if (irq !== 1'b1) fail("irq low with FRAMING set and enabled");
    ahb_write(IRQ_ENABLE_ADDR, 32'h0);
    wait_hclk(2);
    if (irq !== 1'b0) fail("irq high after IRQ_ENABLE was cleared");
    clear_events(4'hF);
    check_events("W1C of every flag");

    // CLEAR: counters and sticky bits, not LAST_MERGE
    check_state("before CLEAR");
    clear_counters();
    check_state("after CLEAR");
    ahb_write(CLEAR_ADDR, 32'h0);
    ahb_expect(CLEAR_ADDR, 32'h0, "CLEAR reads 0");

    // CLEAR refused in compute reset
    fork
      compute_reset_pulse(reset_min_ns);
      begin
        wait_hclk(6);
        ahb_write(CLEAR_ADDR, 32'h1, 1'b1);
        ahb_expect(STATUS_ADDR, STATUS_COMPUTE_RESET, "STATUS in compute reset");
      end
    join
    wait_hclk(6);
    ahb_write(CLEAR_ADDR, 32'h1);
    ahb_expect(STATUS_ADDR, 32'h0, "STATUS after compute reset", STATUS_COMPUTE_RESET);
    check_state("registers");
  endtask

  // Both halves of FRAME_COUNT stop at 0xFFFF, and CLEAR starts them again
  task automatic test_frame_limit();
    enable_node();

    // a header with last high is one framing error, so each child makes one a cycle; child 1 makes
    // one fewer, so that each half reaches the limit while the other is below it
    for (int n = 0; n < 65534; n++) begin
      queue_problem(0, 16'(n), FRAME_EARLY, -1);
      if (n < 65533) queue_problem(1, 16'(n), FRAME_EARLY, -1);
    end
    wait_drain(70000, "frame limit, first errors");
    check_state("FRAME_COUNT one and two short of its limit");

    for (int n = 0; n < 6; n++) begin
      queue_problem(0, 16'(n), FRAME_EARLY, -1);
      queue_problem(1, 16'(n), FRAME_EARLY, -1);
    end
    wait_drain(1000, "frame limit");
    if (model_frames[0] != 32'hFFFF || model_frames[1] != 32'hFFFF)
      fail($sformatf("bench fault: framing counts %0d/%0d at the limit", model_frames[0], model_frames[1]));
    check_state("FRAME_COUNT at its limit");
    check_events("frame limit");

    // a merge after the errors, then CLEAR
    queue_pairs(16'd9000, 1);
    wait_drain(4000, "frame limit, merge");
    clear_counters();
    check_state("frame limit, after CLEAR");

    // counting again from 0
    queue_problem(0, 16'd9001, FRAME_EARLY, -1);
    queue_problem(1, 16'd9001, FRAME_EARLY, -1);
    queue_problem(1, 16'd9002, FRAME_EARLY, -1);
    wait_drain(1000, "frame limit, after CLEAR");
    if (model_frames[0] != 1 || model_frames[1] != 2)
      fail($sformatf("bench fault: framing counts %0d/%0d after CLEAR", model_frames[0], model_frames[1]));
    check_state("FRAME_COUNT after CLEAR");
  endtask

  // ---------------------------------------------------------------------------
  // Event bursts
  // ---------------------------------------------------------------------------
  // Longest delay from an event to its flag, and from an event held behind an earlier one to its own
  // change at hclk (interface specification, section 4.5)
  function automatic real event_flag_ns();
    return 5.0 * hclk_period_ns + 6.0 * clk_period_ns;
  endfunction

  function automatic real held_event_ns();
    return 9.0 * hclk_period_ns + 7.0 * clk_period_ns;
  endfunction

  // Falling clk edge at a given time after a rising hclk edge, so that events fall at chosen phases
  // of hclk
  task automatic wait_hclk_phase(real phase_ns);
    real since;
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(negedge clk);
      since = $realtime - hclk_rise_ns;
      if (since >= phase_ns && since < phase_ns + clk_period_ns / 8.0) return;
    end
    $display("no falling clk edge %0.3f ns after a rising hclk edge in 2000 cycles", phase_ns);
  endtask

  // Waits for irq after an event at the given time and reports the delay to the flag, which irq
  // follows by one hclk cycle
  task automatic wait_flag(real event_ns, real limit_ns, string what);
    real flag_ns;
    while (irq !== 1'b1 && $realtime < event_ns + limit_ns + 2.0 * hclk_period_ns) @(negedge hclk);
    flag_ns = hclk_rise_ns - hclk_period_ns - event_ns;
    if (irq !== 1'b1)
      fail($sformatf("%s: irq still low %0.3f ns after the event", what, $realtime - event_ns));
    else if (flag_ns > limit_ns)
      fail($sformatf("%s: flag set %0.3f ns after the event, more than %0.3f ns", what, flag_ns, limit_ns));
    else
      $display("%s: flag set %0.3f ns after the event", what, flag_ns);
  endtask

  // Two framing errors in consecutive cycles, from header beats with last high
  task automatic framing_pair(int first, int second, logic [15:0] index, real phase_ns);
    string what;
    what = $sformatf("framing errors on child %0d and %0d at hclk phase %0.3f ns", first, second, phase_ns);
    frame_error_ns.delete();
    frame_error_cycle.delete();

    wait_hclk_phase(phase_ns);
    #(SAMPLE_NS);
    queue_problem(first, index, FRAME_EARLY, -1);
    if (second != first) begin
      @(negedge clk);
      #(SAMPLE_NS);
    end
    queue_problem(second, index + 16'd1, FRAME_EARLY, -1);

    for (int cycle = 0; cycle < 100 && frame_error_cycle.size() < 2; cycle++) @(negedge clk);
    if (frame_error_cycle.size() < 2) begin
      fail($sformatf("bench fault: %s not both taken", what));
      return;
    end
    if (frame_error_cycle[1] != frame_error_cycle[0] + 1)
      fail($sformatf("bench fault: %s %0d cycles apart", what, frame_error_cycle[1] - frame_error_cycle[0]));

    wait_flag(frame_error_ns[0], event_flag_ns(), what);
    check_events(what);

    // cleared once the second error can no longer set the flag
    while ($realtime < frame_error_ns[1] + held_event_ns()) @(negedge hclk);
    clear_events(4'hF);
  endtask

  // Two drops in a row: child 0 holds two problems, and a newer one on child 1 drops both, three
  // cycles apart
  task automatic drop_pair(logic [15:0] index, real phase_ns);
    string       what;
    real         last_ns;
    int unsigned drops;
    what = $sformatf("drops of %0d and %0d at hclk phase %0.3f ns", index, index + 16'd1, phase_ns);

    // child 1's problem from the pair before is dropped on its own when child 0's first one arrives
    queue_problem(0, index);
    queue_problem(0, index + 16'd1);
    for (int cycle = 0; cycle < 2000 && pair_queue[0].size() < 2; cycle++) @(negedge clk);
    #(held_event_ns() + 20.0 * clk_period_ns);
    clear_events(4'hF);
    check_events({what, ", before them"});

    drops = model_drops;
    wait_hclk_phase(phase_ns);
    queue_problem(1, index + 16'd2);
    for (int cycle = 0; cycle < 2000 && model_drops < drops + 2; cycle++) @(negedge clk);
    if (model_drops < drops + 2) begin
      fail($sformatf("bench fault: %s not made", what));
      return;
    end
    last_ns = $realtime;

    // measured from the last beat of child 1's problem, a few cycles ahead of the drops
    wait_flag(last_ns, event_flag_ns() + 20.0 * clk_period_ns, what);
    check_events(what);
  endtask

  // Bursts of framing errors and drops, each at several phases of hclk, set their flags
  task automatic test_event_bursts();
    enable_node();
    ahb_write(IRQ_ENABLE_ADDR, {28'h0, EVENT_FRAMING | EVENT_DROP});
    clear_events(4'hF);

    for (int step = 0; step < 4; step++)
      framing_pair(0, 0, 16'(800 + 2 * step), real'(step) * hclk_period_ns / 4.0);
    for (int step = 0; step < 4; step++)
      framing_pair(0, 1, 16'(810 + 2 * step), real'(step) * hclk_period_ns / 4.0);
    if (model_frames[0] != 12 || model_frames[1] != 4)
      fail($sformatf("bench fault: framing counts %0d/%0d", model_frames[0], model_frames[1]));

    for (int step = 0; step < 6; step++)
      drop_pair(16'(900 + 4 * step), real'(step) * hclk_period_ns / 6.0);
    if (model_drops != 17)
      fail($sformatf("bench fault: %0d drops", model_drops));

    check_state("event bursts");
    check_events("event bursts");
  endtask

  // Every model case, with LAST_MERGE and the flags per case (DR-01, DR-11)
  task automatic test_cases();
    logic [7:0]  flags;
    logic [31:0] events;
    bit          serial;
    serial = $test$plusargs("serial");
    enable_node();
    parent_hold_mode = 1'b1;
    if (!serial)
      for (int number = 0; number < case_count + extra_count; number++) begin
        queue_problem(0, 16'(number), FRAME_GOOD, 0, number);
        queue_problem(1, 16'(number), FRAME_GOOD, 0, number);
      end

    for (int number = 0; number < case_count + extra_count; number++) begin
      if (serial) begin
        queue_problem(0, 16'(number), FRAME_GOOD, 0, number);
        queue_problem(1, 16'(number), FRAME_GOOD, 0, number);
      end
      wait_for(number + 1, 6000, $sformatf("case %0d", number));
      if (parent_done_total < number + 1) break;
      flags = case_flags[number];
      wait_copy();
      ahb_push(1'b1, 2'b10, 1'b0, LAST_MERGE_ADDR);
      ahb_push(1'b1, 2'b10, 1'b0, SAT_COUNT_ADDR);
      ahb_push(1'b1, 2'b10, 1'b0, MERGE_COUNT_ADDR);
      ahb_push(1'b1, 2'b10, 1'b0, STATUS_ADDR);
      ahb_push(1'b1, 2'b10, 1'b0, IRQ_STATUS_ADDR);
      ahb_execute();
      if (ahb_read_data[0] !== model_last_merge)
        fail($sformatf("case %0d: LAST_MERGE %h, expected %h", number, ahb_read_data[0], model_last_merge));
      if (ahb_read_data[1] !== model_sats)
        fail($sformatf("case %0d: SAT_COUNT %0d, expected %0d", number, ahb_read_data[1], model_sats));
      if (ahb_read_data[2] !== model_merges)
        fail($sformatf("case %0d: MERGE_COUNT %0d, expected %0d", number, ahb_read_data[2], model_merges));
      if ((ahb_read_data[3] & ~STATUS_BUSY) !== (model_status() & ~STATUS_BUSY))
        fail($sformatf("case %0d: STATUS %h, expected %h", number, ahb_read_data[3], model_status()));
      events = ahb_read_data[4];
      if (events !== {28'h0, model_events} || events[3] !== flags[2])
        fail($sformatf("case %0d: IRQ_STATUS %h, expected %h", number, events, model_events));
      clear_events(4'hF);

      // sticky bits cleared after a flagged case, so that the next case shows its own
      if (flags[3:2] != 2'b00) begin
        clear_counters();
        wait_hclk(10);
      end
      parent_hold = 1'b0;
    end

    parent_hold_mode = 1'b0;
    parent_hold      = 1'b0;
    wait_drain(4000, "cases");
    check_state("cases");
  endtask

  // ===========================================================================
  // Case files
  // ===========================================================================
  // One folder of cases, stored from case number first on
  task automatic load_case_set(input string folder, input int first, output int count);
    int    handle;
    string path;
    count = 0;
    case_count_word[0] = 32'h0;

    path   = {folder, "/count.mem"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(handle);
    $readmemh(path, case_count_word);
    count = int'(case_count_word[0]);
    if (count < 1 || first + count > MAX_CASES) begin
      fail($sformatf("case count %0d of %s out of range", count, folder));
      count = 0;
      return;
    end
    $readmemh({folder, "/cases.mem"}, case_words, first * CASE_LINES, (first + count) * CASE_LINES - 1);
    $readmemh({folder, "/flags.mem"}, case_flags, first, first + count - 1);

    // framing of every stored stream
    for (int number = first; number < first + count; number++)
      for (int stream = 0; stream < 3; stream++)
        for (int beat = 0; beat < BEATS; beat++)
          if ($isunknown(case_beat(number, stream, beat)) ||
              case_beat(number, stream, beat)[64] !== (beat == BEATS - 1)) begin
            fail($sformatf("case file: case %0d stream %0d beat %0d of %s is malformed", number - first,
                           stream, beat, folder));
            count = 0;
            return;
          end
    $display("%0d cases from %s", count, folder);
  endtask

  // Reference cases first, so that the index of a problem picks among them alone
  task automatic load_cases();
    foreach (case_flags[i]) case_flags[i] = 8'h0;
    load_case_set(cases_dir, 0, case_count);
    if (case_count > 0 && extra_dir != "none") load_case_set(extra_dir, case_count, extra_count);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  task automatic finish_run();
    #1;
    $display("%0d merges checked, %0d drops and %0d/%0d framing errors since the last compute reset",
             parent_done_total, model_drops, model_frames[0], model_frames[1]);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in test %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin
    int  watchdog_us;
    real hclk_phase_arg;

    child_data[0]   = 64'h0;
    child_data[1]   = 64'h0;
    wire_number[0]  = 0;
    wire_number[1]  = 0;
    model_frames[0] = 0;
    model_frames[1] = 0;
    frame_state[0]  = 0;
    frame_state[1]  = 0;
    frame_beat[0]   = 0;
    frame_beat[1]   = 0;
    prev_parent_data = 64'h0;
    prev_parent_last = 1'b0;
    parent_current.number = 0;
    parent_current.index  = 16'h0;
    parent_current.arrival_cycle = 0;
    parent_current.idle_start    = 1'b0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("extra_cases=%s", extra_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("hclk_period_ns=%f", hclk_period_ns));
    void'($urandom(seed));
    hclk_phase_ns = real'($urandom % 1000) / 1000.0 * hclk_period_ns;
    if ($value$plusargs("hclk_phase_ns=%f", hclk_phase_arg)) hclk_phase_ns = hclk_phase_arg;
    reset_min_ns = (64.0 * clk_period_ns > 16.0 * hclk_period_ns ? 64.0 * clk_period_ns : 16.0 * hclk_period_ns) + 0.002;
    $display("test %s, seed %0d, clk %0.3f ns, hclk %0.3f ns at phase %0.3f ns", test_name, seed,
             clk_period_ns, hclk_period_ns, hclk_phase_ns);

    run_clocks();
    load_cases();
    if (case_count == 0) finish_run();

    watchdog_us = test_name == "frame_limit" ? 100 : 60;
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0d us", test_name, watchdog_us));
        finish_run();
      end
      // A run ends soon after its first error, unless +keep_going is given, so
      // that a fault which also stalls the node ends with the bench's verdict
      // rather than at the watchdog.
      begin
        if (!$test$plusargs("keep_going")) begin
          wait (error_count > 0);
          #(STOP_AFTER_ERROR_NS);
          finish_run();
        end
      end
      source_process(0);
      source_process(1);
    join_none

    initial_reset();

    case (test_name)
      "workload":      test_workload();
      "backpressure":  test_backpressure();
      "framing":       test_framing();
      "pairing":       test_pairing();
      "compute_reset": test_compute_reset();
      "ahb_reset":     test_ahb_reset();
      "both_resets":   test_both_resets();
      "reset_sweep":   test_reset_sweep();
      "registers":     test_registers();
      "frame_limit":   test_frame_limit();
      "cases":         test_cases();
      "event_bursts":  test_event_bursts();
      default:         fail($sformatf("no test named %s", test_name));
    endcase

    wait_hclk(4);
    finish_run();
  end

endmodule
