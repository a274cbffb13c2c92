// ==========================================================================
// track_driver.sv: one switch-box output with register and bypass
// ==========================================================================

module track_driver
  import aiz_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  run,
  input  logic [2**SB_SEL-1:0]  sources,
  input  logic [SB_SEL-1:0]     select,
  input  logic                  enable,
  output logic                  track
);

  logic selected;
  logic registered;

  // Encoded multiplexer
  assign selected = sources[select];

  // Segment register
  always_ff @(posedge clk) begin
    if (rst) begin
      registered <= 1'b0;
    end else if (run) begin
      registered <= selected;
    end
  end

  // Bypass carries the straight-on wire only, so no configuration can close
  // a combinational loop through the routing.
  bypass_cell u_bypass (
    .registered (registered),
    .direct     (sources[0]),
    .enable     (enable),
    .track      (track)
  );

endmodule
