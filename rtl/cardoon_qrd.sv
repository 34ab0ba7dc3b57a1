// =============================================================================
// cardoon_qrd.sv : merge node top level
// =============================================================================

module cardoon_qrd
  import qrd_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Child streams
  input  logic          child0_valid,
  output logic          child0_ready,
  input  logic [63:0]   child0_data,
  input  logic          child0_last,
  input  logic          child1_valid,
  output logic          child1_ready,
  input  logic [63:0]   child1_data,
  input  logic          child1_last,

  // Parent stream
  output logic          parent_valid,
  input  logic          parent_ready,
  output logic [63:0]   parent_data,
  output logic          parent_last,

  // AHB-Lite slave
  input  logic          hclk,
  input  logic          hresetn,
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

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out
);

  localparam int ENERGY_W = 36;
  localparam int STATUS_W = 5 * 32 + 4;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic             compute_rst_n;
  logic [TILES-1:0] tile_rst_n;
  logic             ahb_reset_in_clk;
  logic             compute_reset_in_hclk;

  qrd_reset u_reset (
    .clk                   (clk),
    .hclk                  (hclk),
    .rst_n                 (rst_n),
    .hresetn               (hresetn),
    .test_mode             (test_mode),
    .compute_rst_n         (compute_rst_n),
    .tile_rst_n            (tile_rst_n),
    .ahb_reset_in_clk      (ahb_reset_in_clk),
    .compute_reset_in_hclk (compute_reset_in_hclk)
  );

  // ---------------------------------------------------------------------------
  // Child intakes
  // ---------------------------------------------------------------------------
  logic                       enabled;
  logic [1:0]                 head_valid;
  logic [1:0]                 head_buffer;
  logic [1:0][EXP_W-1:0]      head_exponent;
  logic [1:0][INDEX_W-1:0]    head_index;
  logic [1:0][3:0]            head_sign_bits;
  logic [1:0]                 head_zero;
  logic [1:0][ENERGY_W-1:0]   head_energy;
  logic [1:0]                 head_release;
  logic                       read_enable;
  logic [7:0]                 read_address;
  logic [1:0]                 framing_error;
  logic [1:0]                 intake_busy;

  logic [1:0]                 c0_chip_enable;
  logic [1:0]                 c0_write_enable;
  logic [1:0][7:0]            c0_address;
  logic [63:0]                c0_write_data;
  logic [1:0][63:0]           c0_read_data;
  logic [1:0]                 c1_chip_enable;
  logic [1:0]                 c1_write_enable;
  logic [1:0][7:0]            c1_address;
  logic [63:0]                c1_write_data;
  logic [1:0][63:0]           c1_read_data;

  qrd_intake u_intake0 (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .enable           (enabled),
    .child_valid      (child0_valid),
    .child_ready      (child0_ready),
    .child_data       (child0_data),
    .child_last       (child0_last),
    .head_valid       (head_valid[0]),
    .head_buffer      (head_buffer[0]),
    .head_exponent    (head_exponent[0]),
    .head_index       (head_index[0]),
    .head_sign_bits   (head_sign_bits[0]),
    .head_zero        (head_zero[0]),
    .head_energy      (head_energy[0]),
    .head_release     (head_release[0]),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .ram_chip_enable  (c0_chip_enable),
    .ram_write_enable (c0_write_enable),
    .ram_address      (c0_address),
    .ram_write_data   (c0_write_data),
    .framing_error    (framing_error[0]),
    .busy             (intake_busy[0])
  );

  qrd_intake u_intake1 (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .enable           (enabled),
    .child_valid      (child1_valid),
    .child_ready      (child1_ready),
    .child_data       (child1_data),
    .child_last       (child1_last),
    .head_valid       (head_valid[1]),
    .head_buffer      (head_buffer[1]),
    .head_exponent    (head_exponent[1]),
    .head_index       (head_index[1]),
    .head_sign_bits   (head_sign_bits[1]),
    .head_zero        (head_zero[1]),
    .head_energy      (head_energy[1]),
    .head_release     (head_release[1]),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .ram_chip_enable  (c1_chip_enable),
    .ram_write_enable (c1_write_enable),
    .ram_address      (c1_address),
    .ram_write_data   (c1_write_data),
    .framing_error    (framing_error[1]),
    .busy             (intake_busy[1])
  );

  // ---------------------------------------------------------------------------
  // Child SRAMs
  // ---------------------------------------------------------------------------
  qrd_sram_256x64 u_c0_ram0 (
    .clk          (clk),
    .chip_enable  (c0_chip_enable[0]),
    .write_enable (c0_write_enable[0]),
    .address      (c0_address[0]),
    .write_data   (c0_write_data),
    .read_data    (c0_read_data[0])
  );

  qrd_sram_256x64 u_c0_ram1 (
    .clk          (clk),
    .chip_enable  (c0_chip_enable[1]),
    .write_enable (c0_write_enable[1]),
    .address      (c0_address[1]),
    .write_data   (c0_write_data),
    .read_data    (c0_read_data[1])
  );

  qrd_sram_256x64 u_c1_ram0 (
    .clk          (clk),
    .chip_enable  (c1_chip_enable[0]),
    .write_enable (c1_write_enable[0]),
    .address      (c1_address[0]),
    .write_data   (c1_write_data),
    .read_data    (c1_read_data[0])
  );

  qrd_sram_256x64 u_c1_ram1 (
    .clk          (clk),
    .chip_enable  (c1_chip_enable[1]),
    .write_enable (c1_write_enable[1]),
    .address      (c1_address[1]),
    .write_data   (c1_write_data),
    .read_data    (c1_read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  logic               loader_idle;
  logic               load_done;
  logic               load_request;
  logic               start_request;
  logic               merge_tag;
  logic               unload_done;
  logic               send_done;
  logic               context_write;
  logic [INDEX_W-1:0] context_index;
  logic               drop;
  logic               sequencer_busy;

  qrd_sequencer u_sequencer (
    .clk           (clk),
    .rst_n         (compute_rst_n),
    .head_valid    (head_valid),
    .head_index    (head_index),
    .head_release  (head_release),
    .loader_idle   (loader_idle),
    .load_done     (load_done),
    .load_request  (load_request),
    .start_request (start_request),
    .tag           (merge_tag),
    .unload_done   (unload_done),
    .send_done     (send_done),
    .context_write (context_write),
    .context_index (context_index),
    .drop          (drop),
    .busy          (sequencer_busy)
  );

  // ---------------------------------------------------------------------------
  // Loader and tile links
  // ---------------------------------------------------------------------------
  logic [7:0]                     merge_exponent;
  logic [1:0]                     merge_headroom;

  logic [TILES-1:0]               load_valid;
  logic [TILES-1:0]               load_first;
  logic [TILES-1:0]               load_start;
  logic [TILES-1:0]               load_tag;
  logic [TILES-1:0][LOAD_W-1:0]   load_data;

  logic [TILES-1:0]               refl_valid;
  logic [TILES-1:0]               refl_head;
  logic [TILES-1:0]               refl_tag;
  logic [TILES-1:0][REFL_INDEX_W-1:0] refl_index;
  logic [TILES-1:0][REFL_W-1:0]   refl_data;

  logic [TILES:0]                 unload_valid;
  logic [TILES:0][UNLOAD_ADDR_W-1:0] unload_addr;
  logic [TILES:0][UNLOAD_W-1:0]   unload_data;
  logic [TILES:0]                 unload_sat;

  logic [TILES:1]                 ret_valid;
  logic [TILES:1]                 ret_head;
  logic [TILES:1]                 ret_tag;
  logic [TILES:1][REFL_INDEX_W-1:0] ret_index;
  logic [TILES:1][REFL_W-1:0]     ret_data;

  qrd_loader u_loader (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .load_request     (load_request),
    .start_request    (start_request),
    .tag              (merge_tag),
    .idle             (loader_idle),
    .load_done        (load_done),
    .child_buffer     (head_buffer),
    .child_exponent   (head_exponent),
    .child_sign_bits  (head_sign_bits),
    .child_zero       (head_zero),
    .child_energy     (head_energy),
    .merge_exponent   (merge_exponent),
    .merge_headroom   (merge_headroom),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .child0_read_data (c0_read_data),
    .child1_read_data (c1_read_data),
    .load_valid       (load_valid[0]),
    .load_first       (load_first[0]),
    .load_start       (load_start[0]),
    .load_tag         (load_tag[0]),
    .load_data        (load_data[0])
  );

  // Tile 0's left inputs and tile 7's right inputs
  assign refl_valid[0]      = 1'b0;
  assign refl_head[0]       = 1'b0;
  assign refl_tag[0]        = 1'b0;
  assign refl_index[0]      = '0;
  assign refl_data[0]       = '0;
  assign unload_valid[0]    = 1'b0;
  assign unload_addr[0]     = '0;
  assign unload_data[0]     = '0;
  assign unload_sat[0]      = 1'b0;
  assign ret_valid[TILES]   = 1'b0;
  assign ret_head[TILES]    = 1'b0;
  assign ret_tag[TILES]     = 1'b0;
  assign ret_index[TILES]   = '0;
  assign ret_data[TILES]    = '0;

  // ---------------------------------------------------------------------------
  // Tiles
  // ---------------------------------------------------------------------------
  qrd_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0]),
    .tile_id          (3'd0),
    .load_in_valid    (load_valid[0]),
    .load_in_first    (load_first[0]),
    .load_in_start    (load_start[0]),
    .load_in_tag      (load_tag[0]),
    .load_in_data     (load_data[0]),
    .load_out_valid   (load_valid[1]),
    .load_out_first   (load_first[1]),
    .load_out_start   (load_start[1]),
    .load_out_tag     (load_tag[1]),
    .load_out_data    (load_data[1]),
    .refl_in_valid    (refl_valid[0]),
    .refl_in_head     (refl_head[0]),
    .refl_in_tag      (refl_tag[0]),
    .refl_in_index    (refl_index[0]),
    .refl_in_data     (refl_data[0]),
    .refl_out_valid   (refl_valid[1]),
    .refl_out_head    (refl_head[1]),
    .refl_out_tag     (refl_tag[1]),
    .refl_out_index   (refl_index[1]),
    .refl_out_data    (refl_data[1]),
    .unload_in_valid  (unload_valid[0]),
    .unload_in_addr   (unload_addr[0]),
    .unload_in_data   (unload_data[0]),
    .unload_in_sat    (unload_sat[0]),
    .unload_out_valid (unload_valid[1]),
    .unload_out_addr  (unload_addr[1]),
    .unload_out_data  (unload_data[1]),
    .unload_out_sat   (unload_sat[1]),
    .ret_in_valid     (ret_valid[1]),
    .ret_in_head      (ret_head[1]),
    .ret_in_tag       (ret_tag[1]),
    .ret_in_index     (ret_index[1]),
    .ret_in_data      (ret_data[1]),
    .ret_out_valid    (),
    .ret_out_head     (),
    .ret_out_tag      (),
    .ret_out_index    (),
    .ret_out_data     ()
  );

  qrd_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4]),
    .tile_id          (3'd1),
    .load_in_valid    (load_valid[1]),
    .load_in_first    (load_first[1]),
    .load_in_start    (load_start[1]),
    .load_in_tag      (load_tag[1]),
    .load_in_data     (load_data[1]),
    .load_out_valid   (load_valid[2]),
    .load_out_first   (load_first[2]),
    .load_out_start   (load_start[2]),
    .load_out_tag     (load_tag[2]),
    .load_out_data    (load_data[2]),
    .refl_in_valid    (refl_valid[1]),
    .refl_in_head     (refl_head[1]),
    .refl_in_tag      (refl_tag[1]),
    .refl_in_index    (refl_index[1]),
    .refl_in_data     (refl_data[1]),
    .refl_out_valid   (refl_valid[2]),
    .refl_out_head    (refl_head[2]),
    .refl_out_tag     (refl_tag[2]),
    .refl_out_index   (refl_index[2]),
    .refl_out_data    (refl_data[2]),
    .unload_in_valid  (unload_valid[1]),
    .unload_in_addr   (unload_addr[1]),
    .unload_in_data   (unload_data[1]),
    .unload_in_sat    (unload_sat[1]),
    .unload_out_valid (unload_valid[2]),
    .unload_out_addr  (unload_addr[2]),
    .unload_out_data  (unload_data[2]),
    .unload_out_sat   (unload_sat[2]),
    .ret_in_valid     (ret_valid[2]),
    .ret_in_head      (ret_head[2]),
    .ret_in_tag       (ret_tag[2]),
    .ret_in_index     (ret_index[2]),
    .ret_in_data      (ret_data[2]),
    .ret_out_valid    (ret_valid[1]),
    .ret_out_head     (ret_head[1]),
    .ret_out_tag      (ret_tag[1]),
    .ret_out_index    (ret_index[1]),
    .ret_out_data     (ret_data[1])
  );

  qrd_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8]),
    .tile_id          (3'd2),
    .load_in_valid    (load_valid[2]),
    .load_in_first    (load_first[2]),
    .load_in_start    (load_start[2]),
    .load_in_tag      (load_tag[2]),
    .load_in_data     (load_data[2]),
    .load_out_valid   (load_valid[3]),
    .load_out_first   (load_first[3]),
    .load_out_start   (load_start[3]),
    .load_out_tag     (load_tag[3]),
    .load_out_data    (load_data[3]),
    .refl_in_valid    (refl_valid[2]),
    .refl_in_head     (refl_head[2]),
    .refl_in_tag      (refl_tag[2]),
    .refl_in_index    (refl_index[2]),
    .refl_in_data     (refl_data[2]),
    .refl_out_valid   (refl_valid[3]),
    .refl_out_head    (refl_head[3]),
    .refl_out_tag     (refl_tag[3]),
    .refl_out_index   (refl_index[3]),
    .refl_out_data    (refl_data[3]),
    .unload_in_valid  (unload_valid[2]),
    .unload_in_addr   (unload_addr[2]),
    .unload_in_data   (unload_data[2]),
    .unload_in_sat    (unload_sat[2]),
    .unload_out_valid (unload_valid[3]),
    .unload_out_addr  (unload_addr[3]),
    .unload_out_data  (unload_data[3]),
    .unload_out_sat   (unload_sat[3]),
    .ret_in_valid     (ret_valid[3]),
    .ret_in_head      (ret_head[3]),
    .ret_in_tag       (ret_tag[3]),
    .ret_in_index     (ret_index[3]),
    .ret_in_data      (ret_data[3]),
    .ret_out_valid    (ret_valid[2]),
    .ret_out_head     (ret_head[2]),
    .ret_out_tag      (ret_tag[2]),
    .ret_out_index    (ret_index[2]),
    .ret_out_data     (ret_data[2])
  );

  qrd_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12]),
    .tile_id          (3'd3),
    .load_in_valid    (load_valid[3]),
    .load_in_first    (load_first[3]),
    .load_in_start    (load_start[3]),
    .load_in_tag      (load_tag[3]),
    .load_in_data     (load_data[3]),
    .load_out_valid   (load_valid[4]),
    .load_out_first   (load_first[4]),
    .load_out_start   (load_start[4]),
    .load_out_tag     (load_tag[4]),
    .load_out_data    (load_data[4]),
    .refl_in_valid    (refl_valid[3]),
    .refl_in_head     (refl_head[3]),
    .refl_in_tag      (refl_tag[3]),
    .refl_in_index    (refl_index[3]),
    .refl_in_data     (refl_data[3]),
    .refl_out_valid   (refl_valid[4]),
    .refl_out_head    (refl_head[4]),
    .refl_out_tag     (refl_tag[4]),
    .refl_out_index   (refl_index[4]),
    .refl_out_data    (refl_data[4]),
    .unload_in_valid  (unload_valid[3]),
    .unload_in_addr   (unload_addr[3]),
    .unload_in_data   (unload_data[3]),
    .unload_in_sat    (unload_sat[3]),
    .unload_out_valid (unload_valid[4]),
    .unload_out_addr  (unload_addr[4]),
    .unload_out_data  (unload_data[4]),
    .unload_out_sat   (unload_sat[4]),
    .ret_in_valid     (ret_valid[4]),
    .ret_in_head      (ret_head[4]),
    .ret_in_tag       (ret_tag[4]),
    .ret_in_index     (ret_index[4]),
    .ret_in_data      (ret_data[4]),
    .ret_out_valid    (ret_valid[3]),
    .ret_out_head     (ret_head[3]),
    .ret_out_tag      (ret_tag[3]),
    .ret_out_index    (ret_index[3]),
    .ret_out_data     (ret_data[3])
  );

  qrd_tile u_tile4 (
    .clk              (clk),
    .rst_n            (tile_rst_n[4]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[19:16]),
    .scan_out         (scan_out[19:16]),
    .tile_id          (3'd4),
    .load_in_valid    (load_valid[4]),
    .load_in_first    (load_first[4]),
    .load_in_start    (load_start[4]),
    .load_in_tag      (load_tag[4]),
    .load_in_data     (load_data[4]),
    .load_out_valid   (load_valid[5]),
    .load_out_first   (load_first[5]),
    .load_out_start   (load_start[5]),
    .load_out_tag     (load_tag[5]),
    .load_out_data    (load_data[5]),
    .refl_in_valid    (refl_valid[4]),
    .refl_in_head     (refl_head[4]),
    .refl_in_tag      (refl_tag[4]),
    .refl_in_index    (refl_index[4]),
    .refl_in_data     (refl_data[4]),
    .refl_out_valid   (refl_valid[5]),
    .refl_out_head    (refl_head[5]),
    .refl_out_tag     (refl_tag[5]),
    .refl_out_index   (refl_index[5]),
    .refl_out_data    (refl_data[5]),
    .unload_in_valid  (unload_valid[4]),
    .unload_in_addr   (unload_addr[4]),
    .unload_in_data   (unload_data[4]),
    .unload_in_sat    (unload_sat[4]),
    .unload_out_valid (unload_valid[5]),
    .unload_out_addr  (unload_addr[5]),
    .unload_out_data  (unload_data[5]),
    .unload_out_sat   (unload_sat[5]),
    .ret_in_valid     (ret_valid[5]),
    .ret_in_head      (ret_head[5]),
    .ret_in_tag       (ret_tag[5]),
    .ret_in_index     (ret_index[5]),
    .ret_in_data      (ret_data[5]),
    .ret_out_valid    (ret_valid[4]),
    .ret_out_head     (ret_head[4]),
    .ret_out_tag      (ret_tag[4]),
    .ret_out_index    (ret_index[4]),
    .ret_out_data     (ret_data[4])
  );

  qrd_tile u_tile5 (
    .clk              (clk),
    .rst_n            (tile_rst_n[5]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:20]),
    .scan_out         (scan_out[23:20]),
    .tile_id          (3'd5),
    .load_in_valid    (load_valid[5]),
    .load_in_first    (load_first[5]),
    .load_in_start    (load_start[5]),
    .load_in_tag      (load_tag[5]),
    .load_in_data     (load_data[5]),
    .load_out_valid   (load_valid[6]),
    .load_out_first   (load_first[6]),
    .load_out_start   (load_start[6]),
    .load_out_tag     (load_tag[6]),
    .load_out_data    (load_data[6]),
    .refl_in_valid    (refl_valid[5]),
    .refl_in_head     (refl_head[5]),
    .refl_in_tag      (refl_tag[5]),
    .refl_in_index    (refl_index[5]),
    .refl_in_data     (refl_data[5]),
    .refl_out_valid   (refl_valid[6]),
    .refl_out_head    (refl_head[6]),
    .refl_out_tag     (refl_tag[6]),
    .refl_out_index   (refl_index[6]),
    .refl_out_data    (refl_data[6]),
    .unload_in_valid  (unload_valid[5]),
    .unload_in_addr   (unload_addr[5]),
    .unload_in_data   (unload_data[5]),
    .unload_in_sat    (unload_sat[5]),
    .unload_out_valid (unload_valid[6]),
    .unload_out_addr  (unload_addr[6]),
    .unload_out_data  (unload_data[6]),
    .unload_out_sat   (unload_sat[6]),
    .ret_in_valid     (ret_valid[6]),
    .ret_in_head      (ret_head[6]),
    .ret_in_tag       (ret_tag[6]),
    .ret_in_index     (ret_index[6]),
    .ret_in_data      (ret_data[6]),
    .ret_out_valid    (ret_valid[5]),
    .ret_out_head     (ret_head[5]),
    .ret_out_tag      (ret_tag[5]),
    .ret_out_index    (ret_index[5]),
    .ret_out_data     (ret_data[5])
  );

  qrd_tile u_tile6 (
    .clk              (clk),
    .rst_n            (tile_rst_n[6]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[27:24]),
    .scan_out         (scan_out[27:24]),
    .tile_id          (3'd6),
    .load_in_valid    (load_valid[6]),
    .load_in_first    (load_first[6]),
    .load_in_start    (load_start[6]),
    .load_in_tag      (load_tag[6]),
    .load_in_data     (load_data[6]),
    .load_out_valid   (load_valid[7]),
    .load_out_first   (load_first[7]),
    .load_out_start   (load_start[7]),
    .load_out_tag     (load_tag[7]),
    .load_out_data    (load_data[7]),
    .refl_in_valid    (refl_valid[6]),
    .refl_in_head     (refl_head[6]),
    .refl_in_tag      (refl_tag[6]),
    .refl_in_index    (refl_index[6]),
    .refl_in_data     (refl_data[6]),
    .refl_out_valid   (refl_valid[7]),
    .refl_out_head    (refl_head[7]),
    .refl_out_tag     (refl_tag[7]),
    .refl_out_index   (refl_index[7]),
    .refl_out_data    (refl_data[7]),
    .unload_in_valid  (unload_valid[6]),
    .unload_in_addr   (unload_addr[6]),
    .unload_in_data   (unload_data[6]),
    .unload_in_sat    (unload_sat[6]),
    .unload_out_valid (unload_valid[7]),
    .unload_out_addr  (unload_addr[7]),
    .unload_out_data  (unload_data[7]),
    .unload_out_sat   (unload_sat[7]),
    .ret_in_valid     (ret_valid[7]),
    .ret_in_head      (ret_head[7]),
    .ret_in_tag       (ret_tag[7]),
    .ret_in_index     (ret_index[7]),
    .ret_in_data      (ret_data[7]),
    .ret_out_valid    (ret_valid[6]),
    .ret_out_head     (ret_head[6]),
    .ret_out_tag      (ret_tag[6]),
    .ret_out_index    (ret_index[6]),
    .ret_out_data     (ret_data[6])
  );

  qrd_tile u_tile7 (
    .clk              (clk),
    .rst_n            (tile_rst_n[7]),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[31:28]),
    .scan_out         (scan_out[31:28]),
    .tile_id          (3'd7),
    .load_in_valid    (load_valid[7]),
    .load_in_first    (load_first[7]),
    .load_in_start    (load_start[7]),
    .load_in_tag      (load_tag[7]),
    .load_in_data     (load_data[7]),
    .load_out_valid   (),
    .load_out_first   (),
    .load_out_start   (),
    .load_out_tag     (),
    .load_out_data    (),
    .refl_in_valid    (refl_valid[7]),
    .refl_in_head     (refl_head[7]),
    .refl_in_tag      (refl_tag[7]),
    .refl_in_index    (refl_index[7]),
    .refl_in_data     (refl_data[7]),
    .refl_out_valid   (),
    .refl_out_head    (),
    .refl_out_tag     (),
    .refl_out_index   (),
    .refl_out_data    (),
    .unload_in_valid  (unload_valid[7]),
    .unload_in_addr   (unload_addr[7]),
    .unload_in_data   (unload_data[7]),
    .unload_in_sat    (unload_sat[7]),
    .unload_out_valid (unload_valid[8]),
    .unload_out_addr  (unload_addr[8]),
    .unload_out_data  (unload_data[8]),
    .unload_out_sat   (unload_sat[8]),
    .ret_in_valid     (ret_valid[8]),
    .ret_in_head      (ret_head[8]),
    .ret_in_tag       (ret_tag[8]),
    .ret_in_index     (ret_index[8]),
    .ret_in_data      (ret_data[8]),
    .ret_out_valid    (ret_valid[7]),
    .ret_out_head     (ret_head[7]),
    .ret_out_tag      (ret_tag[7]),
    .ret_out_index    (ret_index[7]),
    .ret_out_data     (ret_data[7])
  );

  // ---------------------------------------------------------------------------
  // Collector and result SRAMs
  // ---------------------------------------------------------------------------
  logic [1:0]          res_chip_enable;
  logic [1:0]          res_write_enable;
  logic [1:0][7:0]     res_address;
  logic [63:0]         res_write_data;
  logic [1:0][63:0]    res_read_data;
  logic                merge_sent;
  logic                merge_saturated;
  logic                merge_overflow;
  logic [INDEX_W-1:0]  sent_index;
  logic [EXP_W-1:0]    sent_exponent;
  logic [1:0]          sent_headroom;
  logic                collector_busy;

  qrd_collector u_collector (
    .clk              (clk),
    .rst_n            (compute_rst_n),
    .test_mode        (test_mode),
    .unload_valid     (unload_valid[TILES]),
    .unload_addr      (unload_addr[TILES]),
    .unload_data      (unload_data[TILES]),
    .unload_sat       (unload_sat[TILES]),
    .context_write    (context_write),
    .context_buffer   (merge_tag),
    .context_index    (context_index),
    .context_exponent (merge_exponent),
    .context_headroom (merge_headroom),
    .unload_done      (unload_done),
    .send_done        (send_done),
    .parent_valid     (parent_valid),
    .parent_ready     (parent_ready),
    .parent_data      (parent_data),
    .parent_last      (parent_last),
    .merge_sent       (merge_sent),
    .merge_saturated  (merge_saturated),
    .merge_overflow   (merge_overflow),
    .merge_index      (sent_index),
    .merge_exponent   (sent_exponent),
    .merge_headroom   (sent_headroom),
    .ram_chip_enable  (res_chip_enable),
    .ram_write_enable (res_write_enable),
    .ram_address      (res_address),
    .ram_write_data   (res_write_data),
    .ram_read_data    (res_read_data),
    .busy             (collector_busy)
  );

  qrd_sram_256x64 u_res_ram0 (
    .clk          (clk),
    .chip_enable  (res_chip_enable[0]),
    .write_enable (res_write_enable[0]),
    .address      (res_address[0]),
    .write_data   (res_write_data),
    .read_data    (res_read_data[0])
  );

  qrd_sram_256x64 u_res_ram1 (
    .clk          (clk),
    .chip_enable  (res_chip_enable[1]),
    .write_enable (res_write_enable[1]),
    .address      (res_address[1]),
    .write_data   (res_write_data),
    .read_data    (res_read_data[1])
  );

  // ---------------------------------------------------------------------------
  // Counters and status
  // ---------------------------------------------------------------------------
  logic        clear;
  logic        busy;
  logic [31:0] merge_count;
  logic [31:0] drop_count;
  logic [31:0] frame_count;
  logic [31:0] sat_count;
  logic [31:0] last_merge;
  logic [4:1]  status;

  assign busy = (|intake_busy) | sequencer_busy | ~loader_idle | collector_busy;

  qrd_counters u_counters (
    .clk             (clk),
    .rst_n           (compute_rst_n),
    .clear           (clear),
    .merge_sent      (merge_sent),
    .merge_saturated (merge_saturated),
    .merge_overflow  (merge_overflow),
    .merge_index     (sent_index),
    .merge_exponent  (sent_exponent),
    .merge_headroom  (sent_headroom),
    .drop            (drop),
    .framing_error   (framing_error),
    .enabled         (enabled),
    .busy            (busy),
    .merge_count     (merge_count),
    .drop_count      (drop_count),
    .frame_count     (frame_count),
    .sat_count       (sat_count),
    .last_merge      (last_merge),
    .status          (status)
  );

  // ---------------------------------------------------------------------------
  // Clock-domain crossings
  // ---------------------------------------------------------------------------
  logic                ctrl_enable;
  logic                clear_request;
  logic [3:0]          event_pulse;
  logic [3:0]          event_seen;
  logic [STATUS_W-1:0] status_copy;
  logic                status_valid;

  assign event_pulse = {merge_sent & merge_saturated, |framing_error, drop, merge_sent};

  qrd_crossing u_crossing (
    .test_mode             (test_mode),
    .clk                   (clk),
    .compute_rst_n         (compute_rst_n),
    .ahb_reset_in_clk      (ahb_reset_in_clk),
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .compute_reset_in_hclk (compute_reset_in_hclk),
    .ctrl_enable           (ctrl_enable),
    .clear_request         (clear_request),
    .enabled               (enabled),
    .clear                 (clear),
    .event_pulse           (event_pulse),
    .event_seen            (event_seen),
    .status_data           ({status, last_merge, sat_count, frame_count, drop_count, merge_count}),
    .status_copy           (status_copy),
    .status_valid          (status_valid)
  );

  // ---------------------------------------------------------------------------
  // Register file
  // ---------------------------------------------------------------------------
  qrd_regs u_regs (
    .hclk                  (hclk),
    .hresetn               (hresetn),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hrdata            (ahb_hrdata),
    .ahb_hresp             (ahb_hresp),
    .irq                   (irq),
    .compute_reset_in_hclk (compute_reset_in_hclk),
    .ctrl_enable           (ctrl_enable),
    .clear_request         (clear_request),
    .event_seen            (event_seen),
    .merge_count           (status_copy[31:0]),
    .drop_count            (status_copy[63:32]),
    .frame_count           (status_copy[95:64]),
    .sat_count             (status_copy[127:96]),
    .last_merge            (status_copy[159:128]),
    .status_copy           (status_copy[163:160]),
    .status_valid          (status_valid)
  );

  // ---------------------------------------------------------------------------
  // Top-level scan chains, stitched after placement
  // ---------------------------------------------------------------------------
  assign scan_out[35:32] = 4'd0;

endmodule
