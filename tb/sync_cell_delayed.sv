// ==========================================================================
// sync_cell_delayed.sv: synchronizer model with a crossing delay
// ==========================================================================

// Stands in for rtl/sync_cell.sv in the stream phase check. The input
// reaches the first stage +crossing_delay_ps after it changes, as the
// launching register's clock-to-output time and the wire delay it in the
// layout, so the pointers' round trip between the clocks is as long as
// there. The zero-delay RTL leaves that time out.
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  real              crossing_delay;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;

  initial begin
    int delay_ps;
    if (!$value$plusargs("crossing_delay_ps=%d", delay_ps))
      delay_ps = 0;
    crossing_delay = delay_ps / 1000.0;
  end

  // Transport delay, so that no change is lost
  always @(d)
    late <= #(crossing_delay) d;

  always_ff @(posedge clk) begin
    stage1 <= late;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
