// =============================================================================
// reset_x_tb.sv : resets from an unknown state, checked for X
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CLK_PERIOD  = 0.709;
  localparam realtime HCLK_PERIOD = 2.857;

  localparam int COMPUTE_RESET_CLKS  = 64;
  localparam int COMPUTE_RESET_HCLKS = 16;
  localparam int AHB_RESET_HCLKS     = 16;

  localparam int REPORT_LIMIT = 100;

  // ---------------------------------------------------------------------------
  // Block and clocks
  // ---------------------------------------------------------------------------
  logic        clk     = 1'b0;
  logic        hclk    = 1'b0;
  logic        rst_n   = 1'b1;
  logic        hresetn = 1'b1;

  logic        child0_valid = 1'b0;
  logic [63:0] child0_data  = '0;
  logic        child0_last  = 1'b0;
  logic        child1_valid = 1'b0;
  logic [63:0] child1_data  = '0;
  logic        child1_last  = 1'b0;
  logic        parent_ready = 1'b1;

  logic        ahb_hsel   = 1'b0;
  logic [11:0] ahb_haddr  = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize  = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;

  logic        scan_en   = 1'b0;
  logic        test_mode = 1'b0;
  logic [35:0] scan_in   = '0;

  wire         child0_ready;
  wire         child1_ready;
  wire         parent_valid;
  wire  [63:0] parent_data;
  wire         parent_last;
  wire         ahb_hreadyout;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hresp;
  wire         irq;
  wire  [35:0] scan_out;

  cardoon_qrd dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .child0_valid  (child0_valid),
    .child0_ready  (child0_ready),
    .child0_data   (child0_data),
    .child0_last   (child0_last),
    .child1_valid  (child1_valid),
    .child1_ready  (child1_ready),
    .child1_data   (child1_data),
    .child1_last   (child1_last),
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
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  // ---------------------------------------------------------------------------
  // X checks
  // ---------------------------------------------------------------------------
  string moment;
  int    unknown_count = 0;
  int    checked_count;

  function automatic void note_unknown(string name);
    if (unknown_count < REPORT_LIMIT) begin
      $display("RESET X: %s: %s is unknown", moment, name);
    end
    unknown_count++;
  endfunction

  `include "reset_probes.svh"

  task automatic check_clk_outputs();
    if ($isunknown(child0_ready)) note_unknown("child0_ready");
    if ($isunknown(child1_ready)) note_unknown("child1_ready");
    if ($isunknown(parent_valid)) note_unknown("parent_valid");
    if ($isunknown(parent_last))  note_unknown("parent_last");
    checked_count += 4;
  endtask

  task automatic check_hclk_outputs();
    if ($isunknown(ahb_hreadyout)) note_unknown("ahb_hreadyout");
    if ($isunknown(ahb_hresp))     note_unknown("ahb_hresp");
    if ($isunknown(irq))           note_unknown("irq");
    checked_count += 3;
  endtask

  task automatic check(string name, bit clk_domain, bit hclk_domain);
    int previous;
    previous = unknown_count;
    moment = name;
    checked_count = 0;
    if (clk_domain) begin
      check_clk_outputs();
      check_clk_state();
    end
    if (hclk_domain) begin
      check_hclk_outputs();
      check_hclk_state();
    end
    $display("%s: %0d signals checked, %0d unknown", name, checked_count,
             unknown_count - previous);
  endtask

  // ---------------------------------------------------------------------------
  // Resets at their minimum length
  // ---------------------------------------------------------------------------
  // rst_n falls away from either clock edge, as an asynchronous reset may.
  task automatic assert_compute_reset();
    @(posedge clk);
    #(CLK_PERIOD / 3);
    rst_n = 1'b0;
  endtask

  task automatic hold_compute_reset();
    fork
      repeat (COMPUTE_RESET_CLKS) @(posedge clk);
      repeat (COMPUTE_RESET_HCLKS) @(posedge hclk);
    join
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    @(posedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_haddr  <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    @(posedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= data;
    @(posedge hclk);
    ahb_hwdata <= '0;
  endtask

  // ---------------------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------------------
  // Each run starts from the unknown state of the simulator and applies one
  // case. A domain whose reset is not applied stays unknown, so its outputs
  // and registers are checked only in the cases that reset it.
  string reset_case;

  initial begin
    // The block's own assertions fail on the unknown state, so they are
    // switched on only once the compute reset has been applied.
    $assertoff(0);
    if (!$value$plusargs("reset=%s", reset_case)) begin
      reset_case = "both";
    end
    $display("reset case %s, from an unknown state", reset_case);
    repeat (4) @(posedge hclk);

    case (reset_case)
      "rst_n": begin
        assert_compute_reset();
        hold_compute_reset();
        #(CLK_PERIOD / 4);
        check("rst_n alone, end of minimum reset", 1'b1, 1'b0);
        $asserton(0);
        rst_n = 1'b1;
      end

      "hresetn": begin
        @(posedge hclk);
        hresetn <= 1'b0;
        repeat (AHB_RESET_HCLKS) @(posedge hclk);
        hresetn <= 1'b1;
        #(HCLK_PERIOD / 4);
        check("hresetn alone, end of minimum reset", 1'b0, 1'b1);
      end

      "both": begin
        fork
          begin
            @(posedge hclk);
            hresetn <= 1'b0;
            repeat (AHB_RESET_HCLKS) @(posedge hclk);
            hresetn <= 1'b1;
          end
          begin
            assert_compute_reset();
            hold_compute_reset();
          end
        join
        #(CLK_PERIOD / 4);
        check("both resets, end of minimum reset", 1'b1, 1'b1);
        $asserton(0);
        rst_n = 1'b1;

        repeat (200) @(posedge clk);
        check("both resets, 200 clk cycles after release", 1'b1, 1'b1);

        // Enable the merge node, so that the intakes leave their reset state
        ahb_write(12'h004, 32'd1);
        repeat (100) @(posedge clk);
        check("both resets, after CTRL.ENABLE is set", 1'b1, 1'b1);
      end

      default: begin
        $display("unknown reset case %s (rst_n, hresetn or both)", reset_case);
        unknown_count++;
      end
    endcase

    if (unknown_count > REPORT_LIMIT) begin
      $display("RESET X: %0d more unknown signals not listed", unknown_count - REPORT_LIMIT);
    end
    if (unknown_count == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
