// ==========================================================================
// connection_box.sv: cluster input selection and input registers
// ==========================================================================

module connection_box
  import aiz_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              run,
  input  logic [DIRS-1:0][L1_TRACKS-1:0]    in_l1,
  input  logic [DIRS-1:0][L4_SPAN-1:0]      in_l4,
  input  logic [N_IN*CB_SEL-1:0]            config_bits,
  output logic [N_IN-1:0]                   cluster_in
);

  localparam int WIRES_PER_HEADING = CB_CHOICES / DIRS;

  logic [N_IN-1:0] selected;

  // Wire choices of each input
  for (genvar i = 0; i < N_IN; i++) begin : gen_input
    logic [2**CB_SEL-1:0] choices;

    for (genvar d = 0; d < DIRS; d++) begin : gen_heading
      assign choices[WIRES_PER_HEADING * d]     = in_l1[d][i % 8];
      assign choices[WIRES_PER_HEADING * d + 1] = in_l1[d][(i + 4) % 8];

      for (genvar q = 0; q < 4; q++) begin : gen_long
        assign choices[WIRES_PER_HEADING * d + 2 + q] = in_l4[d][i % 8 + 8 * q];
      end
    end

    assign choices[2**CB_SEL-1:CB_CHOICES] = '0;

    assign selected[i] = choices[config_bits[CB_SEL * i +: CB_SEL]];
  end

  // Input registers, cycle 1
  always_ff @(posedge clk) begin
    if (rst) begin
      cluster_in <= '0;
    end else if (run) begin
      cluster_in <= selected;
    end
  end

endmodule
