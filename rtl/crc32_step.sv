// ==========================================================================
// crc32_step.sv: CRC-32 over one word per cycle
// ==========================================================================

module crc32_step #(
  parameter int WIDTH = 64
) (
  input  logic [31:0]      state,
  input  logic [WIDTH-1:0] data,
  output logic [31:0]      next
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;
  localparam int          INPUTS     = 32 + WIDTH;

  typedef logic [INPUTS-1:0] term_t;

  // Each next-state bit is the XOR of a fixed set of state and data bits.
  // The sets are worked out here by running the bit-serial, least significant
  // bit first update on those sets, so that each bit becomes one balanced XOR
  // tree rather than a chain WIDTH deep.
  function automatic term_t [31:0] xor_terms();
    term_t [31:0] terms;
    term_t        feedback;
    for (int j = 0; j < 32; j++) begin
      terms[j] = term_t'(1) << j;
    end
    for (int i = 0; i < WIDTH; i++) begin
      feedback = terms[0] ^ (term_t'(1) << (32 + i));
      for (int j = 0; j < 31; j++) begin
        terms[j] = POLYNOMIAL[j] ? terms[j+1] ^ feedback : terms[j+1];
      end
      terms[31] = POLYNOMIAL[31] ? feedback : '0;
    end
    return terms;
  endfunction

  localparam term_t [31:0] TERMS = xor_terms();

  logic [INPUTS-1:0] inputs;

  assign inputs = {data, state};

  for (genvar j = 0; j < 32; j++) begin : g_bit
    assign next[j] = ^(inputs & TERMS[j]);
  end

endmodule
