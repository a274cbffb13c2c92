// ==========================================================================
// final_netlist_monitor.sv: transcript of configuration and response beats
// ==========================================================================

// A second top beside the fabric's bench, which it reads by hierarchical
// names, so that the bench runs unchanged. It logs only once the bench has
// seen the fabric out of its first reset, because the registers start from
// random or unknown contents.
module final_netlist_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  wire         noc_clk   = fabric_tb.noc_clk;
  wire         armed     = fabric_tb.monitor_on;
  wire [127:0] in_data   = fabric_tb.s_axis_tdata;
  wire [127:0] out_data  = fabric_tb.m_axis_tdata;
  wire         in_taken  = fabric_tb.s_axis_tvalid === 1'b1 && fabric_tb.s_axis_tready === 1'b1;
  wire         out_taken = fabric_tb.m_axis_tvalid === 1'b1 && fabric_tb.m_axis_tready === 1'b1;

  bit started = 1'b0;
  int results = 0;

  // Sampled at the falling noc_clk edge, like the bench's own monitor, so
  // these are the beats that the next rising edge takes
  always @(negedge noc_clk) begin
    if (armed === 1'b1 && !started) begin
      started = 1'b1;
      $display("NETLIST armed %0.3f", $realtime);
    end
    if (started) begin
      if (in_taken && fabric_tb.s_axis_tuser === 1'b1)
        $display("NETLIST in %b %h", fabric_tb.s_axis_tlast, in_data);
      if (out_taken && fabric_tb.m_axis_tuser === 1'b1)
        $display("NETLIST %s %h", (fabric_tb.m_axis_tlast === 1'b1) ? "status" : "row", out_data);
      else if (out_taken)
        results++;
    end
  end

  final
    $display("NETLIST results %0d", results);

endmodule
