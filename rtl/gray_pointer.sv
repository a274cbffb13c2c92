// ==========================================================================
// gray_pointer.sv: FIFO pointer in binary and Gray code
// ==========================================================================

module gray_pointer #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             clear,
  input  logic             advance,
  output logic [WIDTH-1:0] binary,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] binary_next;

  assign binary_next = binary + WIDTH'(advance);

  // The Gray copy comes straight from its own flops, since the other clock
  // domain samples it.
  always_ff @(posedge clk) begin
    if (clear) begin
      binary <= '0;
      gray   <= '0;
    end else begin
      binary <= binary_next;
      gray   <= binary_next ^ (binary_next >> 1);
    end
  end

endmodule
