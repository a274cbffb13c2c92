// ==========================================================================
// run_control.sv: run and rst of every fabric register
// ==========================================================================

module run_control #(
  parameter int FREE_BITS = 5
) (
  input  logic                 fabric_clk,

  input  logic                 running,
  input  logic                 freeze,
  input  logic                 hold,
  input  logic                 clear,
  input  logic                 start_reset,
  input  logic [FREE_BITS-1:0] output_free,

  output logic                 run_next,
  output logic                 run_spine,
  output logic                 rst_spine,
  output logic                 run_edge,
  output logic                 rst_edge,
  output logic                 run_write,
  output logic                 quiet
);

  // A low run still lets three advances through behind it (run_spine,
  // run_edge and run_write), and the cycle that decides counts as a fourth,
  // so the output FIFO must have room for four results.
  localparam int RUN_RESERVE = 4;

  assign run_next = running && !freeze && !hold && output_free >= FREE_BITS'(RUN_RESERVE);

  // run_spine and rst_spine drive the tiles, which register them once more.
  // run_edge and rst_edge are that second stage for the spine's own edge
  // registers, so both act in the same cycle.
  always_ff @(posedge fabric_clk) begin
    run_spine <= run_next;
    rst_spine <= clear || start_reset;
    run_edge  <= run_spine;
    rst_edge  <= rst_spine;
  end

  // Output FIFO write stage, one cycle behind the output edge register
  always_ff @(posedge fabric_clk) begin
    run_write <= run_edge && !rst_edge;
  end

  assign quiet = !run_spine && !run_edge && !run_write;

endmodule
