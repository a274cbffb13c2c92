// ==========================================================================
// switch_box.sv: 64 track drivers of one site
// ==========================================================================

module switch_box
  import aiz_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              run,
  input  logic [DIRS-1:0][L1_TRACKS-1:0]    in_l1,
  input  logic [DIRS-1:0][L4_SPAN-1:0]      in_l4,
  input  logic [N_OUT-1:0]                  cluster_out,
  input  logic [SB_BITS-1:0]                config_bits,
  output logic [DIRS-1:0][TRACKS-1:0]       tracks
);

  localparam int LONG_TRACKS = TRACKS - L1_TRACKS;
  localparam int PASSES      = L4_SPAN - LONG_TRACKS;
  localparam int FIELD_BITS  = SB_SEL + 1;

  logic [DIRS-1:0][TRACKS-1:0] ends;
  logic [DIRS-1:0][PASSES-1:0] passes;

  // Ends and passes by heading
  for (genvar d = 0; d < DIRS; d++) begin : gen_heading
    assign ends[d][L1_TRACKS-1:0]      = in_l1[d];
    assign ends[d][TRACKS-1:L1_TRACKS] = in_l4[d][L4_SPAN-1:PASSES];
    assign passes[d]                   = in_l4[d][PASSES-1:0];
  end

  // Drivers, output o = 16d + k
  for (genvar o = 0; o < SB_OUTS; o++) begin : gen_driver
    localparam int D = o / TRACKS;
    localparam int K = o % TRACKS;
    localparam int L = (D + 3) % DIRS;
    localparam int R = (D + 1) % DIRS;

    logic [2**SB_SEL-1:0] sources;

    assign sources[0] = ends[D][K];
    assign sources[1] = ends[R][(K + 8) % TRACKS];
    assign sources[2] = ends[L][(K + 4) % TRACKS];
    assign sources[3] = passes[R][K];

    if (K < 8) begin : gen_pass_left
      assign sources[4] = passes[R][K + 16];
    end else begin : gen_pass_right
      assign sources[4] = passes[L][K - 8];
    end

    assign sources[5] = passes[L][K + 8];

    for (genvar j = 0; j < N_LUT; j++) begin : gen_cluster
      assign sources[6 + j] = cluster_out[2 * j + K % 2];
    end

    assign sources[2**SB_SEL-1:6 + N_LUT] = '0;

    track_driver u_driver (
      .clk     (clk),
      .rst     (rst),
      .run     (run),
      .sources (sources),
      .select  (config_bits[FIELD_BITS * o +: SB_SEL]),
      .enable  (config_bits[FIELD_BITS * o + SB_SEL]),
      .track   (tracks[D][K])
    );
  end

endmodule
