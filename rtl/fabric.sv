// ==========================================================================
// fabric.sv: top level, spine and the 4 by 2 tile array
// ==========================================================================

module fabric
  import aiz_pkg::*;
(
  input  logic                   fabric_clk,
  input  logic                   noc_clk,
  input  logic                   fabric_rst_n,
  input  logic                   noc_rst_n,

  input  logic [STREAM_BITS-1:0] s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tuser,

  output logic [STREAM_BITS-1:0] m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tuser,

  input  logic                   scan_en,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  // ========================================================================
  // Sizes
  // ========================================================================

  localparam int ENTRY_BITS   = STREAM_BITS + 2;
  localparam int OUTPUT_DEPTH = 16;
  localparam int FREE_BITS    = $clog2(OUTPUT_DEPTH) + 1;

  // Segment ports of one tile edge
  localparam int EDGE_L1      = 2 * L1_TRACKS;
  localparam int EDGE_L4      = 2 * L4_SPAN;

  // Stream bits under one site column: eight length-one wires, then the
  // eight length-four positions that end at the row-0 site
  localparam int SLICE_BITS   = TRACKS;
  localparam int L4_STARTS    = TRACKS - L1_TRACKS;
  localparam int END_BASE     = L4_SPAN - L4_STARTS;

  // Valid and last flags, length-four positions under site column 0
  localparam int VALID_IN     = 16;
  localparam int LAST_IN      = 17;
  localparam int VALID_OUT    = 8;
  localparam int LAST_OUT     = 9;

  // ========================================================================
  // Signals
  // ========================================================================

  // Reset sequence
  logic                   fabric_hold;
  logic                   fabric_clear;
  logic                   fabric_wipe;
  logic                   noc_reset;
  logic                   noc_busy;
  logic                   noc_clearing;

  // Input FIFO
  logic                   input_write_next;
  logic                   input_write_enable;
  logic [ENTRY_BITS-1:0]  input_write_data;
  logic                   input_write_allowed;
  logic                   head_valid;
  logic [ENTRY_BITS-1:0]  head_entry;
  logic                   head_take;
  logic                   head_consume;
  logic                   config_consume;

  // Output FIFO
  logic                   output_write;
  logic [ENTRY_BITS-1:0]  output_entry;
  logic [FREE_BITS-1:0]   output_free;
  logic                   output_read_valid;
  logic [ENTRY_BITS-1:0]  output_read_data;
  logic                   output_read_advance;

  // Run control
  logic                   running;
  logic                   freeze;
  logic                   start_reset;
  logic                   data_enable;
  logic                   run_next;
  logic                   run_spine;
  logic                   rst_spine;
  logic                   run_edge;
  logic                   rst_edge;
  logic                   run_write;
  logic                   quiet;

  // Edge registers
  logic [STREAM_BITS-1:0] edge_in_data;
  logic                   edge_in_valid;
  logic                   edge_in_last;
  logic [STREAM_BITS-1:0] row_result_data;
  logic                   row_result_valid;
  logic                   row_result_last;
  logic [STREAM_BITS-1:0] edge_result_data;
  logic                   edge_result_valid;
  logic                   edge_result_last;
  logic                   write_stage_valid;

  // Configuration chains
  logic [TILE_COUNT-1:0]  cfg_shift;
  logic                   cfg_loop;
  logic [CHAINS-1:0]      cfg_wdata;
  logic [CHAINS-1:0]      cfg_rdata [TILE_COUNT];

  // Tile array, indexed [row][column]
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L1-1:0] north_l1_in;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L1-1:0] north_l1_out;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L4-1:0] north_l4_in;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L4-1:0] north_l4_out;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L1-1:0] east_l1_in;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L1-1:0] east_l1_out;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L4-1:0] east_l4_in;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L4-1:0] east_l4_out;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L1-1:0] south_l1_in;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L1-1:0] south_l1_out;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L4-1:0] south_l4_in;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L4-1:0] south_l4_out;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L1-1:0] west_l1_in;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L1-1:0] west_l1_out;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L4-1:0] west_l4_in;
  logic [TILE_ROWS-1:0][TILE_COLS-1:0][EDGE_L4-1:0] west_l4_out;
  logic [TILE_COLS-1:0][EDGE_L1-1:0]                stream_l1;
  logic [TILE_COLS-1:0][EDGE_L4-1:0]                stream_l4;
  logic [TILE_COUNT-1:0][3:0]                       tile_scan_out;

  // ========================================================================
  // Reset control
  // ========================================================================

  reset_control u_reset_control (
    .fabric_clk   (fabric_clk),
    .noc_clk      (noc_clk),
    .fabric_rst_n (fabric_rst_n),
    .noc_rst_n    (noc_rst_n),
    .fabric_hold  (fabric_hold),
    .fabric_clear (fabric_clear),
    .fabric_wipe  (fabric_wipe),
    .noc_reset    (noc_reset),
    .noc_busy     (noc_busy),
    .noc_clearing (noc_clearing)
  );

  // ========================================================================
  // Input stream
  // ========================================================================

  stream_input u_stream_input (
    .noc_clk       (noc_clk),
    .noc_reset     (noc_reset),
    .noc_busy      (noc_busy),
    .noc_clearing  (noc_clearing),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .write_allowed (input_write_allowed),
    .write_next    (input_write_next),
    .write_enable  (input_write_enable),
    .write_data    (input_write_data)
  );

  input_fifo u_input_fifo (
    .noc_clk       (noc_clk),
    .noc_clear     (noc_clearing),
    .write_next    (input_write_next),
    .write_enable  (input_write_enable),
    .write_data    (input_write_data),
    .write_allowed (input_write_allowed),
    .fabric_clk    (fabric_clk),
    .fabric_clear  (fabric_clear),
    .fabric_hold   (fabric_hold),
    .head_consume  (head_consume),
    .head_valid    (head_valid),
    .head_data     (head_entry)
  );

  assign head_consume = head_take || config_consume;

  // ========================================================================
  // Output stream
  // ========================================================================

  output_fifo #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_fifo (
    .fabric_clk   (fabric_clk),
    .fabric_clear (fabric_clear),
    .write_enable (output_write),
    .write_data   (output_entry),
    .write_free   (output_free),
    .noc_clk      (noc_clk),
    .noc_clear    (noc_clearing),
    .read_advance (output_read_advance),
    .read_valid   (output_read_valid),
    .read_data    (output_read_data)
  );

  stream_output u_stream_output (
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .noc_reset     (noc_reset),
    .noc_busy      (noc_busy),
    .noc_clearing  (noc_clearing),
    .read_valid    (output_read_valid),
    .read_data     (output_read_data),
    .read_advance  (output_read_advance),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser)
  );

  // ========================================================================
  // Configuration controller
  // ========================================================================

  config_controller #(
    .FREE_BITS (FREE_BITS)
  ) u_config_controller (
    .fabric_clk     (fabric_clk),
    .hold           (fabric_hold),
    .clear          (fabric_clear),
    .wipe           (fabric_wipe),
    .head_valid     (head_valid),
    .head_data      (head_entry[STREAM_BITS-1:0]),
    .head_last      (head_entry[STREAM_BITS]),
    .head_user      (head_entry[STREAM_BITS+1]),
    .config_consume (config_consume),
    .run_next       (run_next),
    .quiet          (quiet),
    .running        (running),
    .freeze         (freeze),
    .start_reset    (start_reset),
    .data_enable    (data_enable),
    .result_valid   (write_stage_valid),
    .result_data    (edge_result_data),
    .result_last    (edge_result_last),
    .output_free    (output_free),
    .output_write   (output_write),
    .output_entry   (output_entry),
    .cfg_shift      (cfg_shift),
    .cfg_loop       (cfg_loop),
    .cfg_wdata      (cfg_wdata),
    .cfg_rdata      (cfg_rdata)
  );

  // ========================================================================
  // Run control and edge registers
  // ========================================================================

  run_control #(
    .FREE_BITS (FREE_BITS)
  ) u_run_control (
    .fabric_clk  (fabric_clk),
    .running     (running),
    .freeze      (freeze),
    .hold        (fabric_hold),
    .clear       (fabric_clear),
    .start_reset (start_reset),
    .output_free (output_free),
    .run_next    (run_next),
    .run_spine   (run_spine),
    .rst_spine   (rst_spine),
    .run_edge    (run_edge),
    .rst_edge    (rst_edge),
    .run_write   (run_write),
    .quiet       (quiet)
  );

  edge_registers u_edge_registers (
    .fabric_clk   (fabric_clk),
    .run_edge     (run_edge),
    .rst_edge     (rst_edge),
    .data_enable  (data_enable),
    .head_valid   (head_valid),
    .head_data    (head_entry[STREAM_BITS-1:0]),
    .head_last    (head_entry[STREAM_BITS]),
    .head_user    (head_entry[STREAM_BITS+1]),
    .head_take    (head_take),
    .in_data      (edge_in_data),
    .in_valid     (edge_in_valid),
    .in_last      (edge_in_last),
    .result_data  (row_result_data),
    .result_valid (row_result_valid),
    .result_last  (row_result_last),
    .out_data     (edge_result_data),
    .out_valid    (edge_result_valid),
    .out_last     (edge_result_last)
  );

  // Results reach the output FIFO one cycle after the edge register takes them
  assign write_stage_valid = run_write && edge_result_valid;

  // ========================================================================
  // Stream bits on row 0's south edge
  // ========================================================================

  for (genvar col = 0; col < TILE_COLS; col++) begin : g_stream
    for (genvar site = 0; site < 2; site++) begin : g_site
      localparam int BASE = SLICE_BITS * (2 * col + site);

      // Into the north-heading wires
      assign stream_l1[col][L1_TRACKS*site +: L1_TRACKS]          = edge_in_data[BASE +: L1_TRACKS];
      assign stream_l4[col][L4_SPAN*site + END_BASE +: L4_STARTS] = edge_in_data[BASE + L1_TRACKS +: L4_STARTS];

      if (col == 0 && site == 0) begin : g_flags
        assign stream_l4[col][L4_SPAN*site +: END_BASE] = {{(END_BASE - LAST_IN - 1){1'b0}},
                                                           edge_in_last,
                                                           edge_in_valid,
                                                           {VALID_IN{1'b0}}};
      end else begin : g_ties
        assign stream_l4[col][L4_SPAN*site +: END_BASE] = '0;
      end

      // From the south-heading wires
      assign row_result_data[BASE +: L1_TRACKS]             = south_l1_out[0][col][L1_TRACKS*site +: L1_TRACKS];
      assign row_result_data[BASE + L1_TRACKS +: L4_STARTS] = south_l4_out[0][col][L4_SPAN*site +: L4_STARTS];
    end
  end

  assign row_result_valid = south_l4_out[0][0][VALID_OUT];
  assign row_result_last  = south_l4_out[0][0][LAST_OUT];

  // ========================================================================
  // Array wiring and boundary ties
  // ========================================================================

  for (genvar row = 0; row < TILE_ROWS; row++) begin : g_row
    for (genvar col = 0; col < TILE_COLS; col++) begin : g_col

      // East-west joins
      if (col < TILE_COLS - 1) begin : g_east
        assign east_l1_in[row][col] = west_l1_out[row][col+1];
        assign east_l4_in[row][col] = west_l4_out[row][col+1];
      end else begin : g_east_ties
        assign east_l1_in[row][col] = '0;
        assign east_l4_in[row][col] = '0;
      end

      if (col > 0) begin : g_west
        assign west_l1_in[row][col] = east_l1_out[row][col-1];
        assign west_l4_in[row][col] = east_l4_out[row][col-1];
      end else begin : g_west_ties
        assign west_l1_in[row][col] = '0;
        assign west_l4_in[row][col] = '0;
      end

      // North-south joins
      if (row < TILE_ROWS - 1) begin : g_north
        assign north_l1_in[row][col] = south_l1_out[row+1][col];
        assign north_l4_in[row][col] = south_l4_out[row+1][col];
      end else begin : g_north_ties
        assign north_l1_in[row][col] = '0;
        assign north_l4_in[row][col] = '0;
      end

      if (row > 0) begin : g_south
        assign south_l1_in[row][col] = north_l1_out[row-1][col];
        assign south_l4_in[row][col] = north_l4_out[row-1][col];
      end else begin : g_south_stream
        assign south_l1_in[row][col] = stream_l1[col];
        assign south_l4_in[row][col] = stream_l4[col];
      end
    end
  end

  // ========================================================================
  // Tiles, frame f at row f / 4 and column f % 4
  // ========================================================================

  tile u_tile_r0_c0 (
    .fabric_clk   (fabric_clk),
    .rst          (rst_spine),
    .run          (run_spine),
    .cfg_shift    (cfg_shift[0]),
    .cfg_loop     (cfg_loop),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[0]),
    .north_l1_in  (north_l1_in[0][0]),
    .north_l1_out (north_l1_out[0][0]),
    .north_l4_in  (north_l4_in[0][0]),
    .north_l4_out (north_l4_out[0][0]),
    .east_l1_in   (east_l1_in[0][0]),
    .east_l1_out  (east_l1_out[0][0]),
    .east_l4_in   (east_l4_in[0][0]),
    .east_l4_out  (east_l4_out[0][0]),
    .south_l1_in  (south_l1_in[0][0]),
    .south_l1_out (south_l1_out[0][0]),
    .south_l4_in  (south_l4_in[0][0]),
    .south_l4_out (south_l4_out[0][0]),
    .west_l1_in   (west_l1_in[0][0]),
    .west_l1_out  (west_l1_out[0][0]),
    .west_l4_in   (west_l4_in[0][0]),
    .west_l4_out  (west_l4_out[0][0]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (tile_scan_out[0])
  );

  tile u_tile_r0_c1 (
    .fabric_clk   (fabric_clk),
    .rst          (rst_spine),
    .run          (run_spine),
    .cfg_shift    (cfg_shift[1]),
    .cfg_loop     (cfg_loop),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[1]),
    .north_l1_in  (north_l1_in[0][1]),
    .north_l1_out (north_l1_out[0][1]),
    .north_l4_in  (north_l4_in[0][1]),
    .north_l4_out (north_l4_out[0][1]),
    .east_l1_in   (east_l1_in[0][1]),
    .east_l1_out  (east_l1_out[0][1]),
    .east_l4_in   (east_l4_in[0][1]),
    .east_l4_out  (east_l4_out[0][1]),
    .south_l1_in  (south_l1_in[0][1]),
    .south_l1_out (south_l1_out[0][1]),
    .south_l4_in  (south_l4_in[0][1]),
    .south_l4_out (south_l4_out[0][1]),
    .west_l1_in   (west_l1_in[0][1]),
    .west_l1_out  (west_l1_out[0][1]),
    .west_l4_in   (west_l4_in[0][1]),
    .west_l4_out  (west_l4_out[0][1]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (tile_scan_out[1])
  );

  tile u_tile_r0_c2 (
    .fabric_clk   (fabric_clk),
    .rst          (rst_spine),
    .run          (run_spine),
    .cfg_shift    (cfg_shift[2]),
    .cfg_loop     (cfg_loop),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[2]),
    .north_l1_in  (north_l1_in[0][2]),
    .north_l1_out (north_l1_out[0][2]),
    .north_l4_in  (north_l4_in[0][2]),
    .north_l4_out (north_l4_out[0][2]),
    .east_l1_in   (east_l1_in[0][2]),
    .east_l1_out  (east_l1_out[0][2]),
    .east_l4_in   (east_l4_in[0][2]),
    .east_l4_out  (east_l4_out[0][2]),
    .south_l1_in  (south_l1_in[0][2]),
    .south_l1_out (south_l1_out[0][2]),
    .south_l4_in  (south_l4_in[0][2]),
    .south_l4_out (south_l4_out[0][2]),
    .west_l1_in   (west_l1_in[0][2]),
    .west_l1_out  (west_l1_out[0][2]),
    .west_l4_in   (west_l4_in[0][2]),
    .west_l4_out  (west_l4_out[0][2]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (tile_scan_out[2])
  );

  tile u_tile_r0_c3 (
    .fabric_clk   (fabric_clk),
    .rst          (rst_spine),
    .run          (run_spine),
    .cfg_shift    (cfg_shift[3]),
    .cfg_loop     (cfg_loop),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[3]),
    .north_l1_in  (north_l1_in[0][3]),
    .north_l1_out (north_l1_out[0][3]),
    .north_l4_in  (north_l4_in[0][3]),
    .north_l4_out (north_l4_out[0][3]),
    .east_l1_in   (east_l1_in[0][3]),
    .east_l1_out  (east_l1_out[0][3]),
    .east_l4_in   (east_l4_in[0][3]),
    .east_l4_out  (east_l4_out[0][3]),
    .south_l1_in  (south_l1_in[0][3]),
    .south_l1_out (south_l1_out[0][3]),
    .south_l4_in  (south_l4_in[0][3]),
    .south_l4_out (south_l4_out[0][3]),
    .west_l1_in   (west_l1_in[0][3]),
    .west_l1_out  (west_l1_out[0][3]),
    .west_l4_in   (west_l4_in[0][3]),
    .west_l4_out  (west_l4_out[0][3]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (tile_scan_out[3])
  );

  tile u_tile_r1_c0 (
    .fabric_clk   (fabric_clk),
    .rst          (rst_spine),
    .run          (run_spine),
    .cfg_shift    (cfg_shift[4]),
    .cfg_loop     (cfg_loop),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[4]),
    .north_l1_in  (north_l1_in[1][0]),
    .north_l1_out (north_l1_out[1][0]),
    .north_l4_in  (north_l4_in[1][0]),
    .north_l4_out (north_l4_out[1][0]),
    .east_l1_in   (east_l1_in[1][0]),
    .east_l1_out  (east_l1_out[1][0]),
    .east_l4_in   (east_l4_in[1][0]),
    .east_l4_out  (east_l4_out[1][0]),
    .south_l1_in  (south_l1_in[1][0]),
    .south_l1_out (south_l1_out[1][0]),
    .south_l4_in  (south_l4_in[1][0]),
    .south_l4_out (south_l4_out[1][0]),
    .west_l1_in   (west_l1_in[1][0]),
    .west_l1_out  (west_l1_out[1][0]),
    .west_l4_in   (west_l4_in[1][0]),
    .west_l4_out  (west_l4_out[1][0]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (tile_scan_out[4])
  );

  tile u_tile_r1_c1 (
    .fabric_clk   (fabric_clk),
    .rst          (rst_spine),
    .run          (run_spine),
    .cfg_shift    (cfg_shift[5]),
    .cfg_loop     (cfg_loop),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[5]),
    .north_l1_in  (north_l1_in[1][1]),
    .north_l1_out (north_l1_out[1][1]),
    .north_l4_in  (north_l4_in[1][1]),
    .north_l4_out (north_l4_out[1][1]),
    .east_l1_in   (east_l1_in[1][1]),
    .east_l1_out  (east_l1_out[1][1]),
    .east_l4_in   (east_l4_in[1][1]),
    .east_l4_out  (east_l4_out[1][1]),
    .south_l1_in  (south_l1_in[1][1]),
    .south_l1_out (south_l1_out[1][1]),
    .south_l4_in  (south_l4_in[1][1]),
    .south_l4_out (south_l4_out[1][1]),
    .west_l1_in   (west_l1_in[1][1]),
    .west_l1_out  (west_l1_out[1][1]),
    .west_l4_in   (west_l4_in[1][1]),
    .west_l4_out  (west_l4_out[1][1]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (tile_scan_out[5])
  );

  tile u_tile_r1_c2 (
    .fabric_clk   (fabric_clk),
    .rst          (rst_spine),
    .run          (run_spine),
    .cfg_shift    (cfg_shift[6]),
    .cfg_loop     (cfg_loop),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[6]),
    .north_l1_in  (north_l1_in[1][2]),
    .north_l1_out (north_l1_out[1][2]),
    .north_l4_in  (north_l4_in[1][2]),
    .north_l4_out (north_l4_out[1][2]),
    .east_l1_in   (east_l1_in[1][2]),
    .east_l1_out  (east_l1_out[1][2]),
    .east_l4_in   (east_l4_in[1][2]),
    .east_l4_out  (east_l4_out[1][2]),
    .south_l1_in  (south_l1_in[1][2]),
    .south_l1_out (south_l1_out[1][2]),
    .south_l4_in  (south_l4_in[1][2]),
    .south_l4_out (south_l4_out[1][2]),
    .west_l1_in   (west_l1_in[1][2]),
    .west_l1_out  (west_l1_out[1][2]),
    .west_l4_in   (west_l4_in[1][2]),
    .west_l4_out  (west_l4_out[1][2]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (tile_scan_out[6])
  );

  tile u_tile_r1_c3 (
    .fabric_clk   (fabric_clk),
    .rst          (rst_spine),
    .run          (run_spine),
    .cfg_shift    (cfg_shift[7]),
    .cfg_loop     (cfg_loop),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata[7]),
    .north_l1_in  (north_l1_in[1][3]),
    .north_l1_out (north_l1_out[1][3]),
    .north_l4_in  (north_l4_in[1][3]),
    .north_l4_out (north_l4_out[1][3]),
    .east_l1_in   (east_l1_in[1][3]),
    .east_l1_out  (east_l1_out[1][3]),
    .east_l4_in   (east_l4_in[1][3]),
    .east_l4_out  (east_l4_out[1][3]),
    .south_l1_in  (south_l1_in[1][3]),
    .south_l1_out (south_l1_out[1][3]),
    .south_l4_in  (south_l4_in[1][3]),
    .south_l4_out (south_l4_out[1][3]),
    .west_l1_in   (west_l1_in[1][3]),
    .west_l1_out  (west_l1_out[1][3]),
    .west_l4_in   (west_l4_in[1][3]),
    .west_l4_out  (west_l4_out[1][3]),
    .scan_en      (scan_en),
    .scan_in      (4'd0),
    .scan_out     (tile_scan_out[7])
  );

  // ========================================================================
  // Scan
  // ========================================================================

  // The chains are stitched after placement, which drives scan_out then.
  assign scan_out = '0;

endmodule
