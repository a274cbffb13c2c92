// ==========================================================================
// edge_registers.sv: stream beats into and out of row 0
// ==========================================================================

module edge_registers
  import aiz_pkg::*;
(
  input  logic                   fabric_clk,
  input  logic                   run_edge,
  input  logic                   rst_edge,

  // Input FIFO head
  input  logic                   data_enable,
  input  logic                   head_valid,
  input  logic [STREAM_BITS-1:0] head_data,
  input  logic                   head_last,
  input  logic                   head_user,
  output logic                   head_take,

  // Row 0 inputs
  output logic [STREAM_BITS-1:0] in_data,
  output logic                   in_valid,
  output logic                   in_last,

  // Row 0 outputs
  input  logic [STREAM_BITS-1:0] result_data,
  input  logic                   result_valid,
  input  logic                   result_last,

  // Registered results
  output logic [STREAM_BITS-1:0] out_data,
  output logic                   out_valid,
  output logic                   out_last
);

  assign head_take = run_edge && !rst_edge && data_enable && head_valid && !head_user;

  // Input edge register, an empty beat in a cycle without data
  always_ff @(posedge fabric_clk) begin
    if (rst_edge) begin
      in_data  <= '0;
      in_valid <= 1'b0;
      in_last  <= 1'b0;
    end else if (run_edge) begin
      in_data  <= head_take ? head_data : '0;
      in_valid <= head_take;
      in_last  <= head_take && head_last;
    end
  end

  // Output edge register
  always_ff @(posedge fabric_clk) begin
    if (rst_edge) begin
      out_data  <= '0;
      out_valid <= 1'b0;
      out_last  <= 1'b0;
    end else if (run_edge) begin
      out_data  <= result_data;
      out_valid <= result_valid;
      out_last  <= result_last;
    end
  end

endmodule
