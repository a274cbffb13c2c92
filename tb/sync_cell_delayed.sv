// ==========================================================================
// sync_cell_delayed.sv: synchronizer model with a crossing delay
// ==========================================================================

// Stands in for rtl/sync_cell.sv in the stream phase check. The input
// reaches the first stage some time after it changes, as the launching
// register's clock-to-output time and the wire delay it in the layout, so
// the pointers' round trip between the clocks is as long as there. The
// zero-delay RTL leaves that time out.
//
// Every instance takes +crossing_delay_ps. The FIFOs' pointer
// synchronizers (u_write_sync and u_read_sync in both FIFOs) take
// +write_delay_ps and +read_delay_ps instead where these are given.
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

  // %m may end in a block's name, so each name of the path is compared
  function automatic bit path_holds(string path, string name);
    string part;
    part = "";
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        if (part == name)
          return 1'b1;
        part = "";
      end else begin
        part = {part, path.substr(i, i)};
      end
    end
    return 1'b0;
  endfunction

  initial begin
    int    delay_ps;
    string path;
    if (!$value$plusargs("crossing_delay_ps=%d", delay_ps))
      delay_ps = 0;
    path = $sformatf("%m");
    if (path_holds(path, "u_write_sync"))
      void'($value$plusargs("write_delay_ps=%d", delay_ps));
    else if (path_holds(path, "u_read_sync"))
      void'($value$plusargs("read_delay_ps=%d", delay_ps));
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
