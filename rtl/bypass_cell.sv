// ==========================================================================
// bypass_cell.sv: register or multiplexer select for one track
// ==========================================================================

module bypass_cell (
  input  logic registered,
  input  logic direct,
  input  logic enable,
  output logic track
);

  logic enable_n;

  assign enable_n = ~enable;

  // The arc from B1 to Y is the bypass that timing disables.
  AO22x1_ASAP7_75t_R u_cell (
    .A1 (registered),
    .A2 (enable),
    .B1 (direct),
    .B2 (enable_n),
    .Y  (track)
  );

endmodule
