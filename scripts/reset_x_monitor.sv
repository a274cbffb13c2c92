// ==========================================================================
// reset_x_monitor.sv: unknown control outputs after reset
// ==========================================================================

// A second top beside the fabric's bench, which it reads by hierarchical
// names, so that the bench runs unchanged.
module reset_x_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  wire       noc_clk  = fabric_tb.noc_clk;
  wire       released = fabric_tb.fabric_rst_n === 1'b1 && fabric_tb.noc_rst_n === 1'b1;
  wire [3:0] control  = {fabric_tb.s_axis_tready, fabric_tb.m_axis_tvalid,
                         fabric_tb.m_axis_tlast, fabric_tb.m_axis_tuser};

  int checked = 0;
  int unknown = 0;
  int resets  = 0;
  bit armed   = 1'b0;

  // Each rising noc_clk edge after both resets have been released once
  always @(posedge noc_clk) begin
    if (released && !armed)
      resets++;
    armed = released;
    if (armed) begin
      checked++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10)
          $display("RESETX unknown at %.3f ns: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b m_axis_tuser %b",
                   $realtime, control[3], control[2], control[1], control[0]);
      end
    end
  end

  final
    $display("RESETX checked %0d unknown %0d releases %0d", checked, unknown, resets);

endmodule
