// =============================================================================
// top_tb.sv : directed test of the top with stub tiles
// =============================================================================

`timescale 1ps / 1ps

module top_tb;

  localparam int CLK_PS  = 709;
  localparam int HCLK_PS = 2857;
  localparam int MAX_BEATS = 8192;

  // ---------------------------------------------------------------------------
  // Design under test
  // ---------------------------------------------------------------------------
  logic        clk = 1'b0;
  logic        hclk = 1'b0;
  logic        rst_n;
  logic        hresetn;
  logic        child_valid [2];
  logic        child_ready [2];
  logic [63:0] child_data [2];
  logic        child_last [2];
  logic        parent_valid;
  logic        parent_ready;
  logic [63:0] parent_data;
  logic        parent_last;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [35:0] scan_out;

  always #(CLK_PS / 2) clk = ~clk;
  always #(HCLK_PS / 2) hclk = ~hclk;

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
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (36'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Vectors
  // ---------------------------------------------------------------------------
  logic [64:0] child0_words [MAX_BEATS];
  logic [64:0] child1_words [MAX_BEATS];
  logic [64:0] parent_words [MAX_BEATS];
  logic [31:0] counts [8];
  int          passed = 0;
  int          failed = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    if (seen === wanted) begin
      passed++;
    end else begin
      failed++;
      $display("MISMATCH %s: 0x%08x, expected 0x%08x", what, seen, wanted);
    end
  endtask

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  task automatic ahb_transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                              input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    // Driven on the falling edge, away from the sampling edge
    @(negedge hclk);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr  = address;
    ahb_hsize  = size;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = wdata;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic        error;
    ahb_transfer(1'b1, address, 3'd2, value, unused, error);
    check($sformatf("write 0x%03x response", address), {31'd0, error}, 32'd0);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] value);
    logic error;
    ahb_transfer(1'b0, address, 3'd2, 32'd0, value, error);
    check($sformatf("read 0x%03x response", address), {31'd0, error}, 32'd0);
  endtask

  // ---------------------------------------------------------------------------
  // Child drivers with random gaps
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < 2; c++) begin : g_child
    int position = 0;
    always @(posedge clk) begin
      if (!rst_n) begin
        child_valid[c] <= 1'b0;
      end else begin
        if (child_valid[c] && child_ready[c]) begin
          position++;
        end
        if (position < int'(counts[c]) && (child_valid[c] && !child_ready[c] || $urandom_range(0, 9) != 0)) begin
          child_valid[c] <= 1'b1;
          child_data[c]  <= (c == 0) ? child0_words[position][63:0] : child1_words[position][63:0];
          child_last[c]  <= (c == 0) ? child0_words[position][64] : child1_words[position][64];
        end else begin
          child_valid[c] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Parent monitor with random back-pressure
  // ---------------------------------------------------------------------------
  int   received = 0;
  int   stall_percent = 30;
  int   problem = 0;
  int   beat = 0;
  int   sent_after_reset = 0;
  longint clock_count = 0;
  longint finish_cycle [64];
  int     finished = 0;

  always @(posedge clk) begin
    clock_count++;
  end
  logic resync = 1'b0;

  // Beats before the reset has acted are not judged. After a compute reset the
  // next parent problem is looked up by its header, since problems are lost.
  always @(posedge clk) begin
    if (!rst_n) begin
      beat             = 0;
      resync           = 1'b1;
      sent_after_reset = 0;
    end else if (parent_valid && parent_ready) begin
      if (beat == 0 && resync) begin
        while (problem < int'(counts[2]) / 133 && parent_words[133 * problem] != {1'b0, parent_data}) begin
          problem++;
        end
      end
      if (problem < int'(counts[2]) / 133) begin
        check($sformatf("parent beat %0d low", 133 * problem + beat), parent_data[31:0], parent_words[133 * problem + beat][31:0]);
        check($sformatf("parent beat %0d high", 133 * problem + beat), parent_data[63:32], parent_words[133 * problem + beat][63:32]);
        check($sformatf("parent beat %0d last", 133 * problem + beat), {31'd0, parent_last}, {31'd0, parent_words[133 * problem + beat][64]});
      end else begin
        check("extra parent beat", 32'd1, 32'd0);
      end
      received++;
      beat++;
      if (beat == 133) begin
        finish_cycle[finished % 64] = clock_count;
        finished++;
        beat = 0;
        problem++;
        sent_after_reset++;
      end
    end
    parent_ready <= ($urandom_range(0, 99) >= stall_percent);
  end

  // Ports are quiet from the third edge of a compute reset to 4 cycles after it
  int edges_in_reset = 0;
  int edges_after_reset = 99;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_in_reset++;
      edges_after_reset = 0;
    end else begin
      edges_in_reset = 0;
      edges_after_reset++;
    end
    if ((edges_in_reset > 3) || (edges_after_reset > 0 && edges_after_reset <= 4)) begin
      if (child_ready[0] || child_ready[1] || parent_valid) begin
        check("ports quiet in compute reset", 32'd1, 32'd0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  string       folder;
  logic [31:0] value;
  logic        error;
  int          cycles;

  initial begin
    if (!$value$plusargs("stall=%d", stall_percent)) begin
      stall_percent = 30;
    end
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/top_rtl/vectors";
    end
    $readmemh({folder, "/counts.hex"}, counts);
    $readmemh({folder, "/child0.hex"}, child0_words);
    $readmemh({folder, "/child1.hex"}, child1_words);
    $readmemh({folder, "/parent.hex"}, parent_words);

    rst_n        = 1'b0;
    hresetn      = 1'b0;
    ahb_hsel     = 1'b0;
    ahb_htrans   = 2'b00;
    ahb_hwrite   = 1'b0;
    ahb_haddr    = 12'd0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = 32'd0;
    parent_ready = 1'b0;
    repeat (20) @(posedge hclk);
    hresetn <= 1'b1;
    repeat (100) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge hclk);

    // identity, status and errors
    ahb_read(12'h000, value);
    check("ID", value, 32'h5152_4401);
    ahb_read(12'h008, value);
    check("STATUS before enable", value, 32'd0);
    ahb_transfer(1'b0, 12'h002, 3'd2, 32'd0, value, error);
    check("misaligned read error", {31'd0, error}, 32'd1);
    ahb_transfer(1'b1, 12'h004, 3'd1, 32'd1, value, error);
    check("halfword write error", {31'd0, error}, 32'd1);
    ahb_read(12'h004, value);
    check("CTRL after refused write", value, 32'd0);
    ahb_read(12'h100, value);
    check("unmapped read", value, 32'd0);

    // run the traffic
    ahb_write(12'h010, 32'h0000_000F);
    ahb_write(12'h004, 32'h0000_0001);
    ahb_read(12'h004, value);
    check("CTRL", value, 32'd1);

    // compute reset in mid-traffic
    if ($test$plusargs("reset")) begin
      while (received < 3 * 133 + 40) begin
        @(posedge clk);
      end
      rst_n <= 1'b0;
      repeat (70) @(posedge clk);
      rst_n <= 1'b1;
      cycles = 0;
      while (cycles < 3000) begin
        @(posedge clk);
        cycles = (parent_valid || child_valid[0] || child_valid[1]) ? 0 : cycles + 1;
      end
      repeat (50) @(posedge hclk);
      ahb_read(12'h020, value);
      check("MERGE_COUNT after compute reset", value, sent_after_reset);
      check("merges after compute reset", {31'd0, sent_after_reset > 2}, 32'd1);
      $display("%0d problems after the compute reset", sent_after_reset);
      $display("%0d passed, %0d failed", passed, failed);
      if (failed == 0) begin
        $display("TEST PASS");
      end else begin
        $display("TEST FAIL");
      end
      $finish;
    end

    cycles = 0;
    while (received < int'(counts[2]) && cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    check("parent beats", received, counts[2]);
    if (finished > 8) begin
      $display("merge interval over the last 8 problems: %0d cycles",
               (finish_cycle[(finished - 1) % 64] - finish_cycle[(finished - 9) % 64]) / 8);
    end
    repeat (200) @(posedge hclk);

    ahb_read(12'h020, value);
    check("MERGE_COUNT", value, counts[3]);
    ahb_read(12'h024, value);
    check("DROP_COUNT", value, counts[4]);
    ahb_read(12'h028, value);
    check("FRAME_COUNT", value, counts[5]);
    ahb_read(12'h02C, value);
    check("SAT_COUNT", value, counts[6]);
    ahb_read(12'h030, value);
    check("LAST_MERGE", value, counts[7]);
    ahb_read(12'h00C, value);
    check("IRQ_STATUS", value, {28'd0, counts[6] != 0, 1'b1, counts[4] != 0, 1'b1});
    check("irq", {31'd0, irq}, 32'd1);
    ahb_read(12'h008, value);
    check("STATUS after traffic", value & 32'h7, 32'h2);

    // AHB reset alone, with a read in the first cycle after it
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (16) @(negedge hclk);
    hresetn    = 1'b1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_haddr  = 12'h000;
    ahb_hsize  = 3'd2;
    @(negedge hclk);
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    check("ID in the first cycle after hresetn", ahb_hrdata, 32'h5152_4401);
    check("irq after hresetn", {31'd0, irq}, 32'd0);
    ahb_read(12'h004, value);
    check("CTRL after hresetn", value, 32'd0);
    ahb_read(12'h00C, value);
    check("IRQ_STATUS after hresetn", value, 32'd0);
    repeat (20) @(posedge hclk);
    ahb_read(12'h020, value);
    check("MERGE_COUNT kept over hresetn", value, counts[3]);
    ahb_write(12'h010, 32'h0000_000F);
    ahb_write(12'h004, 32'h0000_0001);

    // clear and acknowledge
    ahb_write(12'h014, 32'd1);
    ahb_write(12'h00C, 32'hF);
    repeat (100) @(posedge hclk);
    ahb_read(12'h020, value);
    check("MERGE_COUNT after CLEAR", value, 32'd0);
    ahb_read(12'h028, value);
    check("FRAME_COUNT after CLEAR", value, 32'd0);
    ahb_read(12'h00C, value);
    check("IRQ_STATUS after W1C", value, 32'd0);
    check("irq after W1C", {31'd0, irq}, 32'd0);

    // compute reset alone
    rst_n <= 1'b0;
    repeat (8) @(posedge hclk);
    ahb_read(12'h008, value);
    check("STATUS in compute reset", value, 32'd1);
    ahb_transfer(1'b1, 12'h014, 3'd2, 32'd1, value, error);
    check("CLEAR in compute reset", {31'd0, error}, 32'd1);
    repeat (100) @(posedge clk);
    rst_n <= 1'b1;
    repeat (60) @(posedge hclk);
    ahb_read(12'h008, value);
    check("STATUS after compute reset", value, 32'h2);
    ahb_read(12'h00C, value);
    check("no event from reset", value, 32'd0);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL");
    end
    $finish;
  end

endmodule
