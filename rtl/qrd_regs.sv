// =============================================================================
// qrd_regs.sv : AHB-Lite register file and interrupt
// =============================================================================

module qrd_regs
  import qrd_pkg::*;
(
  input  logic          hclk,
  input  logic          hresetn,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,
  output logic          irq,

  // Compute side
  input  logic          compute_reset_in_hclk,
  output logic          ctrl_enable,
  output logic          clear_request,
  input  logic [3:0]    event_seen,
  input  logic [31:0]   merge_count,
  input  logic [31:0]   drop_count,
  input  logic [31:0]   frame_count,
  input  logic [31:0]   sat_count,
  input  logic [31:0]   last_merge,
  input  logic [4:1]    status_copy,
  input  logic          status_valid
);

  // ---------------------------------------------------------------------------
  // Register offsets
  // ---------------------------------------------------------------------------
  localparam logic [9:0] ID_WORD          = 10'h000;
  localparam logic [9:0] CTRL_WORD        = 10'h001;
  localparam logic [9:0] STATUS_WORD      = 10'h002;
  localparam logic [9:0] IRQ_STATUS_WORD  = 10'h003;
  localparam logic [9:0] IRQ_ENABLE_WORD  = 10'h004;
  localparam logic [9:0] CLEAR_WORD       = 10'h005;
  localparam logic [9:0] MERGE_COUNT_WORD = 10'h008;
  localparam logic [9:0] DROP_COUNT_WORD  = 10'h009;
  localparam logic [9:0] FRAME_COUNT_WORD = 10'h00A;
  localparam logic [9:0] SAT_COUNT_WORD   = 10'h00B;
  localparam logic [9:0] LAST_MERGE_WORD  = 10'h00C;

  localparam logic [31:0] BLOCK_ID = 32'h5152_4401;

  // ---------------------------------------------------------------------------
  // Compute reset status
  // ---------------------------------------------------------------------------
  logic compute_reset;

  // Not cleared by hresetn, so a CLEAR in the first cycle after it is refused
  // while the compute domain is still in reset
  always_ff @(posedge hclk) begin
    compute_reset <= compute_reset_in_hclk;
  end

  // ---------------------------------------------------------------------------
  // Address phase
  // ---------------------------------------------------------------------------
  logic       selected;
  logic       misaligned;
  logic       clear_refused;
  logic       take_error;
  logic       take_write;
  logic       take_read;
  logic [9:0] address_word;

  assign selected      = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign address_word  = ahb_haddr[11:2];
  assign misaligned    = (ahb_hsize != 3'd2) | (ahb_haddr[1:0] != 2'd0);
  assign clear_refused = ahb_hwrite & (address_word == CLEAR_WORD) & compute_reset;
  assign take_error    = selected & (misaligned | clear_refused);
  assign take_write    = selected & ~take_error & ahb_hwrite;
  assign take_read     = selected & ~take_error & ~ahb_hwrite;

  // ---------------------------------------------------------------------------
  // Data phase
  // ---------------------------------------------------------------------------
  logic       write_pending;
  logic [9:0] write_word;
  logic       error_first;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      write_pending <= 1'b0;
      error_first   <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
    end else begin
      write_pending <= take_write;
      error_first   <= take_error;
      if (take_error) begin
        ahb_hreadyout <= 1'b0;
        ahb_hresp     <= 1'b1;
      end else if (error_first) begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b1;
      end else begin
        ahb_hreadyout <= 1'b1;
        ahb_hresp     <= 1'b0;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (take_write) begin
      write_word <= address_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Writable registers
  // ---------------------------------------------------------------------------
  logic [3:0] irq_status;
  logic [3:0] irq_enable;
  logic       ctrl_next;
  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;
  logic       write_ctrl;
  logic       write_irq_status;
  logic       write_irq_enable;

  assign write_ctrl       = write_pending & (write_word == CTRL_WORD);
  assign write_irq_status = write_pending & (write_word == IRQ_STATUS_WORD);
  assign write_irq_enable = write_pending & (write_word == IRQ_ENABLE_WORD);

  assign ctrl_next       = write_ctrl ? ahb_hwdata[0] : ctrl_enable;
  assign irq_enable_next = write_irq_enable ? ahb_hwdata[3:0] : irq_enable;
  assign irq_status_next = (irq_status & ~(write_irq_status ? ahb_hwdata[3:0] : 4'd0)) | event_seen;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_enable   <= 1'b0;
      irq_enable    <= 4'd0;
      irq_status    <= 4'd0;
      irq           <= 1'b0;
      clear_request <= 1'b0;
    end else begin
      ctrl_enable   <= ctrl_next;
      irq_enable    <= irq_enable_next;
      irq_status    <= irq_status_next;
      irq           <= |(irq_status & irq_enable);
      clear_request <= write_pending & (write_word == CLEAR_WORD) & ahb_hwdata[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, registered in the address phase
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;
  logic [4:1]  status_shown;

  // Bits 1 to 4 stay 0 from a compute reset until the first copy after it
  assign status_shown = (status_valid & ~compute_reset) ? status_copy : 4'd0;

  // Written registers are read through their next values, so a read right
  // after a write returns the new contents
  always_comb begin
    case (address_word)
      ID_WORD:          read_value = BLOCK_ID;
      CTRL_WORD:        read_value = {31'd0, ctrl_next};
      STATUS_WORD:      read_value = {27'd0, status_shown, compute_reset};
      IRQ_STATUS_WORD:  read_value = {28'd0, irq_status_next};
      IRQ_ENABLE_WORD:  read_value = {28'd0, irq_enable_next};
      MERGE_COUNT_WORD: read_value = merge_count;
      DROP_COUNT_WORD:  read_value = drop_count;
      FRAME_COUNT_WORD: read_value = frame_count;
      SAT_COUNT_WORD:   read_value = sat_count;
      LAST_MERGE_WORD:  read_value = last_merge;
      default:          read_value = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ahb_hrdata <= 32'd0;
    end else begin
      ahb_hrdata <= take_read ? read_value : 32'd0;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  error_first_cycle: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1)
    !ahb_hreadyout |-> ahb_hresp);
  error_second_cycle: assert property (@(posedge hclk) disable iff (hresetn !== 1'b1)
    !ahb_hreadyout |=> ahb_hreadyout && ahb_hresp);

endmodule
