// ==========================================================================
// cluster.sv: crossbar, lookup tables and output registers
// ==========================================================================

module cluster
  import aiz_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              run,
  input  logic [N_IN-1:0]                   cluster_in,
  input  logic [6*N_LUT*XBAR_SEL-1:0]       crossbar_bits,
  input  logic [65*N_LUT-1:0]               lut_bits,
  output logic [N_OUT-1:0]                  cluster_out
);

  localparam int CHOICES = N_IN + N_OUT;

  logic [2**XBAR_SEL-1:0] crossbar_choices;
  logic [N_OUT-1:0]       lut_outputs;

  // Crossbar sources
  assign crossbar_choices[N_IN-1:0]              = cluster_in;
  assign crossbar_choices[CHOICES-1:N_IN]        = cluster_out;
  assign crossbar_choices[2**XBAR_SEL-1:CHOICES] = '0;

  // Lookup tables
  for (genvar n = 0; n < N_LUT; n++) begin : gen_lut
    logic [5:0] lut_inputs;

    for (genvar j = 0; j < 6; j++) begin : gen_input
      assign lut_inputs[j] = crossbar_choices[crossbar_bits[XBAR_SEL * (6 * n + j) +: XBAR_SEL]];
    end

    lut6_frac u_lut (
      .inputs      (lut_inputs),
      .truth_table (lut_bits[65 * n +: 64]),
      .mode        (lut_bits[65 * n + 64]),
      .outputs     (lut_outputs[2 * n +: 2])
    );
  end

  // Output registers, cycle 2
  always_ff @(posedge clk) begin
    if (rst) begin
      cluster_out <= '0;
    end else if (run) begin
      cluster_out <= lut_outputs;
    end
  end

endmodule
