// ==========================================================================
// tile.sv: hardened partition, 2x2 sites
// ==========================================================================

module tile
  import aiz_pkg::*;
(
  input  logic                      fabric_clk,
  input  logic                      rst,
  input  logic                      run,
  input  logic                      cfg_shift,
  input  logic                      cfg_loop,
  input  logic [CHAINS-1:0]         cfg_wdata,
  output logic [CHAINS-1:0]         cfg_rdata,

  input  logic [2*L1_TRACKS-1:0]    north_l1_in,
  output logic [2*L1_TRACKS-1:0]    north_l1_out,
  input  logic [2*L4_SPAN-1:0]      north_l4_in,
  output logic [2*L4_SPAN-1:0]      north_l4_out,

  input  logic [2*L1_TRACKS-1:0]    east_l1_in,
  output logic [2*L1_TRACKS-1:0]    east_l1_out,
  input  logic [2*L4_SPAN-1:0]      east_l4_in,
  output logic [2*L4_SPAN-1:0]      east_l4_out,

  input  logic [2*L1_TRACKS-1:0]    south_l1_in,
  output logic [2*L1_TRACKS-1:0]    south_l1_out,
  input  logic [2*L4_SPAN-1:0]      south_l4_in,
  output logic [2*L4_SPAN-1:0]      south_l4_out,

  input  logic [2*L1_TRACKS-1:0]    west_l1_in,
  output logic [2*L1_TRACKS-1:0]    west_l1_out,
  input  logic [2*L4_SPAN-1:0]      west_l4_in,
  output logic [2*L4_SPAN-1:0]      west_l4_out,

  input  logic                      scan_en,
  input  logic [3:0]                scan_in,
  output logic [3:0]                scan_out
);

  localparam int NORTH = 0;
  localparam int EAST  = 1;
  localparam int SOUTH = 2;
  localparam int WEST  = 3;

  // ========================================================================
  // Control and configuration registers
  // ========================================================================

  logic                 rst_q;
  logic                 run_q;
  logic                 cfg_shift_q;
  logic                 cfg_loop_q;
  logic [CHAINS-1:0]    cfg_wdata_q;

  // No reset here because the spine registers ahead of these are reset.
  always_ff @(posedge fabric_clk) begin
    rst_q       <= rst;
    run_q       <= run;
    cfg_shift_q <= cfg_shift;
    cfg_loop_q  <= cfg_loop;
    cfg_wdata_q <= cfg_wdata;
  end

  // ========================================================================
  // Site wiring
  // ========================================================================

  logic [SITES-1:0][DIRS-1:0][L1_TRACKS-1:0]  site_in_l1;
  logic [SITES-1:0][DIRS-1:0][L4_SPAN-1:0]    site_in_l4;
  logic [SITES-1:0][DIRS-1:0][L1_TRACKS-1:0]  site_out_l1;
  logic [SITES-1:0][DIRS-1:0][L4_SPAN-1:0]    site_out_l4;

  // Site s at column s % 2 and row s / 2, from the south-west corner
  for (genvar s = 0; s < SITES; s++) begin : gen_wiring
    localparam int COLUMN = s % 2;
    localparam int ROW    = s / 2;

    // Heading north, entering from the south
    if (ROW == 0) begin : gen_south_edge
      assign site_in_l1[s][NORTH]                          = south_l1_in[L1_TRACKS * COLUMN +: L1_TRACKS];
      assign site_in_l4[s][NORTH]                          = south_l4_in[L4_SPAN * COLUMN +: L4_SPAN];
      assign south_l1_out[L1_TRACKS * COLUMN +: L1_TRACKS] = site_out_l1[s][SOUTH];
      assign south_l4_out[L4_SPAN * COLUMN +: L4_SPAN]     = site_out_l4[s][SOUTH];
    end else begin : gen_south_site
      assign site_in_l1[s][NORTH] = site_out_l1[s - 2][NORTH];
      assign site_in_l4[s][NORTH] = site_out_l4[s - 2][NORTH];
    end

    // Heading south, entering from the north
    if (ROW == 1) begin : gen_north_edge
      assign site_in_l1[s][SOUTH]                          = north_l1_in[L1_TRACKS * COLUMN +: L1_TRACKS];
      assign site_in_l4[s][SOUTH]                          = north_l4_in[L4_SPAN * COLUMN +: L4_SPAN];
      assign north_l1_out[L1_TRACKS * COLUMN +: L1_TRACKS] = site_out_l1[s][NORTH];
      assign north_l4_out[L4_SPAN * COLUMN +: L4_SPAN]     = site_out_l4[s][NORTH];
    end else begin : gen_north_site
      assign site_in_l1[s][SOUTH] = site_out_l1[s + 2][SOUTH];
      assign site_in_l4[s][SOUTH] = site_out_l4[s + 2][SOUTH];
    end

    // Heading east, entering from the west
    if (COLUMN == 0) begin : gen_west_edge
      assign site_in_l1[s][EAST]                       = west_l1_in[L1_TRACKS * ROW +: L1_TRACKS];
      assign site_in_l4[s][EAST]                       = west_l4_in[L4_SPAN * ROW +: L4_SPAN];
      assign west_l1_out[L1_TRACKS * ROW +: L1_TRACKS] = site_out_l1[s][WEST];
      assign west_l4_out[L4_SPAN * ROW +: L4_SPAN]     = site_out_l4[s][WEST];
    end else begin : gen_west_site
      assign site_in_l1[s][EAST] = site_out_l1[s - 1][EAST];
      assign site_in_l4[s][EAST] = site_out_l4[s - 1][EAST];
    end

    // Heading west, entering from the east
    if (COLUMN == 1) begin : gen_east_edge
      assign site_in_l1[s][WEST]                       = east_l1_in[L1_TRACKS * ROW +: L1_TRACKS];
      assign site_in_l4[s][WEST]                       = east_l4_in[L4_SPAN * ROW +: L4_SPAN];
      assign east_l1_out[L1_TRACKS * ROW +: L1_TRACKS] = site_out_l1[s][EAST];
      assign east_l4_out[L4_SPAN * ROW +: L4_SPAN]     = site_out_l4[s][EAST];
    end else begin : gen_east_site
      assign site_in_l1[s][WEST] = site_out_l1[s + 1][WEST];
      assign site_in_l4[s][WEST] = site_out_l4[s + 1][WEST];
    end
  end

  // ========================================================================
  // Sites
  // ========================================================================

  site u_site0 (
    .clk       (fabric_clk),
    .rst       (rst_q),
    .run       (run_q),
    .cfg_shift (cfg_shift_q),
    .cfg_loop  (cfg_loop_q),
    .cfg_wdata (cfg_wdata_q[0 +: CHAINS_PER_SITE]),
    .cfg_rdata (cfg_rdata[0 +: CHAINS_PER_SITE]),
    .scan_en   (scan_en),
    .in_l1     (site_in_l1[0]),
    .in_l4     (site_in_l4[0]),
    .out_l1    (site_out_l1[0]),
    .out_l4    (site_out_l4[0])
  );

  site u_site1 (
    .clk       (fabric_clk),
    .rst       (rst_q),
    .run       (run_q),
    .cfg_shift (cfg_shift_q),
    .cfg_loop  (cfg_loop_q),
    .cfg_wdata (cfg_wdata_q[CHAINS_PER_SITE +: CHAINS_PER_SITE]),
    .cfg_rdata (cfg_rdata[CHAINS_PER_SITE +: CHAINS_PER_SITE]),
    .scan_en   (scan_en),
    .in_l1     (site_in_l1[1]),
    .in_l4     (site_in_l4[1]),
    .out_l1    (site_out_l1[1]),
    .out_l4    (site_out_l4[1])
  );

  site u_site2 (
    .clk       (fabric_clk),
    .rst       (rst_q),
    .run       (run_q),
    .cfg_shift (cfg_shift_q),
    .cfg_loop  (cfg_loop_q),
    .cfg_wdata (cfg_wdata_q[2 * CHAINS_PER_SITE +: CHAINS_PER_SITE]),
    .cfg_rdata (cfg_rdata[2 * CHAINS_PER_SITE +: CHAINS_PER_SITE]),
    .scan_en   (scan_en),
    .in_l1     (site_in_l1[2]),
    .in_l4     (site_in_l4[2]),
    .out_l1    (site_out_l1[2]),
    .out_l4    (site_out_l4[2])
  );

  site u_site3 (
    .clk       (fabric_clk),
    .rst       (rst_q),
    .run       (run_q),
    .cfg_shift (cfg_shift_q),
    .cfg_loop  (cfg_loop_q),
    .cfg_wdata (cfg_wdata_q[3 * CHAINS_PER_SITE +: CHAINS_PER_SITE]),
    .cfg_rdata (cfg_rdata[3 * CHAINS_PER_SITE +: CHAINS_PER_SITE]),
    .scan_en   (scan_en),
    .in_l1     (site_in_l1[3]),
    .in_l4     (site_in_l4[3]),
    .out_l1    (site_out_l1[3]),
    .out_l4    (site_out_l4[3])
  );

  // ========================================================================
  // Scan
  // ========================================================================

  // Scan chains are stitched in the layout database. Until then scan_out is tied low.
  assign scan_out = '0;

endmodule
