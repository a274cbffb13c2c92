// ==========================================================================
// lut6_frac.sv: fracturable 6-input lookup table
// ==========================================================================

module lut6_frac (
  input  logic [5:0]  inputs,
  input  logic [63:0] truth_table,
  input  logic        mode,
  output logic [1:0]  outputs
);

  logic [31:0] lower_table;
  logic [31:0] upper_table;
  logic        lower;
  logic        upper;

  // Two 5-input functions on shared inputs
  assign lower_table = truth_table[31:0];
  assign upper_table = truth_table[63:32];
  assign lower       = lower_table[inputs[4:0]];
  assign upper       = upper_table[inputs[4:0]];

  // Output 0 by mode
  assign outputs[0] = (inputs[5] && !mode) ? upper : lower;
  assign outputs[1] = upper;

endmodule
