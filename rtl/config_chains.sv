// ==========================================================================
// config_chains.sv: configuration chains of one site
// ==========================================================================

module config_chains
  import aiz_pkg::*;
(
  input  logic                          clk,
  input  logic                          loop,
  input  logic [CHAINS_PER_SITE-1:0]    wdata,
  output logic [CHAINS_PER_SITE-1:0]    rdata,
  output logic [SITE_BITS-1:0]          config_bits
);

  logic [CHAINS_PER_SITE-1:0][ROWS-1:0] stages;
  logic [CHAINS_PER_SITE-1:0]           chain_in;

  // Chain inputs and outputs
  for (genvar c = 0; c < CHAINS_PER_SITE; c++) begin : gen_chain
    assign chain_in[c] = loop ? stages[c][ROWS-1] : wdata[c];
    assign rdata[c]    = stages[c][ROWS-1];
  end

  // Shift on the gated clock, no reset
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHAINS_PER_SITE; c++) begin
      stages[c] <= {stages[c][ROWS-2:0], chain_in[c]};
    end
  end

  // Site bit b at chain b / ROWS, stage b % ROWS
  for (genvar b = 0; b < SITE_BITS; b++) begin : gen_bit
    assign config_bits[b] = stages[b / ROWS][b % ROWS];
  end

endmodule
