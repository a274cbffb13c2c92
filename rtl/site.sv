// ==========================================================================
// site.sv: one site, switch box and logic cluster
// ==========================================================================

module site
  import aiz_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              run,
  input  logic                              cfg_shift,
  input  logic                              cfg_loop,
  input  logic [CHAINS_PER_SITE-1:0]        cfg_wdata,
  output logic [CHAINS_PER_SITE-1:0]        cfg_rdata,
  input  logic                              scan_en,
  input  logic [DIRS-1:0][L1_TRACKS-1:0]    in_l1,
  input  logic [DIRS-1:0][L4_SPAN-1:0]      in_l4,
  output logic [DIRS-1:0][L1_TRACKS-1:0]    out_l1,
  output logic [DIRS-1:0][L4_SPAN-1:0]      out_l4
);

  localparam int LONG_TRACKS = TRACKS - L1_TRACKS;
  localparam int PASSES      = L4_SPAN - LONG_TRACKS;

  logic                         config_clk;
  logic [SITE_BITS-1:0]         config_bits;
  logic [DIRS-1:0][TRACKS-1:0]  tracks;
  logic [N_IN-1:0]              cluster_in;
  logic [N_OUT-1:0]             cluster_out;

  // Configuration
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (cfg_shift),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  config_chains u_config_chains (
    .clk         (config_clk),
    .loop        (cfg_loop),
    .wdata       (cfg_wdata),
    .rdata       (cfg_rdata),
    .config_bits (config_bits)
  );

  // Routing
  switch_box u_switch_box (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .in_l1       (in_l1),
    .in_l4       (in_l4),
    .cluster_out (cluster_out),
    .config_bits (config_bits[SB_BITS-1:0]),
    .tracks      (tracks)
  );

  connection_box u_connection_box (
    .clk         (clk),
    .rst         (rst),
    .run         (run),
    .in_l1       (in_l1),
    .in_l4       (in_l4),
    .config_bits (config_bits[XBAR_BASE-1:CB_BASE]),
    .cluster_in  (cluster_in)
  );

  // Logic
  cluster u_cluster (
    .clk           (clk),
    .rst           (rst),
    .run           (run),
    .cluster_in    (cluster_in),
    .crossbar_bits (config_bits[LUT_BASE-1:XBAR_BASE]),
    .lut_bits      (config_bits[SITE_BITS-1:LUT_BASE]),
    .cluster_out   (cluster_out)
  );

  // Outgoing wires, length-four positions advance by 8
  for (genvar d = 0; d < DIRS; d++) begin : gen_heading
    assign out_l1[d]                        = tracks[d][L1_TRACKS-1:0];
    assign out_l4[d][LONG_TRACKS-1:0]       = tracks[d][TRACKS-1:L1_TRACKS];
    assign out_l4[d][L4_SPAN-1:LONG_TRACKS] = in_l4[d][PASSES-1:0];
  end

endmodule
