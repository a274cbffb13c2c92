// ==========================================================================
// output_fifo.sv: output stream FIFO, fabric_clk to noc_clk
// ==========================================================================

module output_fifo
  import aiz_pkg::*;
#(
  parameter int ENTRY_BITS = STREAM_BITS + 2,
  parameter int DEPTH      = 16
) (
  // Fabric side
  input  logic                     fabric_clk,
  input  logic                     fabric_clear,
  input  logic                     write_enable,
  input  logic [ENTRY_BITS-1:0]    write_data,
  output logic [$clog2(DEPTH):0]   write_free,

  // NoC side
  input  logic                     noc_clk,
  input  logic                     noc_clear,
  input  logic                     read_advance,
  output logic                     read_valid,
  output logic [ENTRY_BITS-1:0]    read_data
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = ADDRESS_BITS + 1;
  localparam int COLUMNS      = 2 * TILE_COLS;
  localparam int COLUMN_BITS  = STREAM_BITS / COLUMNS;

  logic [ENTRY_BITS-1:0]   entries [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_fabric;
  logic [POINTER_BITS-1:0] read_decoded;
  logic [POINTER_BITS-1:0] read_binary_fabric;
  logic [POINTER_BITS-1:0] write_gray_noc;
  logic [ADDRESS_BITS-1:0] column_address [COLUMNS];

  // ========================================================================
  // Write side, fabric_clk
  // ========================================================================

  gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer (
    .clk     (fabric_clk),
    .clear   (fabric_clear),
    .advance (write_enable),
    .binary  (write_binary),
    .gray    (write_gray)
  );

  always_ff @(posedge fabric_clk) begin
    if (write_enable) begin
      entries[write_binary[ADDRESS_BITS-1:0]] <= write_data;
    end
  end

  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk (fabric_clk),
    .d   (read_gray),
    .q   (read_gray_fabric)
  );

  always_comb begin
    read_decoded[POINTER_BITS-1] = read_gray_fabric[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      read_decoded[i] = read_decoded[i+1] ^ read_gray_fabric[i];
    end
  end

  // The decoded read pointer is registered once more to shorten the path
  // into the write enables. The free count then lags by a further cycle,
  // which only makes it more cautious.
  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      read_binary_fabric <= '0;
    end else begin
      read_binary_fabric <= read_decoded;
    end
  end

  // Free entries as the write side sees them, never more than the truth
  assign write_free = POINTER_BITS'(DEPTH) - (write_binary - read_binary_fabric);

  // ========================================================================
  // Read side, noc_clk
  // ========================================================================

  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk (noc_clk),
    .d   (write_gray),
    .q   (write_gray_noc)
  );

  gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer (
    .clk     (noc_clk),
    .clear   (noc_clear),
    .advance (read_advance),
    .binary  (read_binary),
    .gray    (read_gray)
  );

  assign read_valid = write_gray_noc != read_gray;

  // Each site column reads its sixteen data bits through a copy of the read
  // address of its own, so no address bit spans the spine. The copies
  // advance with the pointer.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int BASE = COLUMN_BITS * column;

    always_ff @(posedge noc_clk) begin
      if (noc_clear) begin
        column_address[column] <= '0;
      end else if (read_advance) begin
        column_address[column] <= column_address[column] + 1'b1;
      end
    end

    assign read_data[BASE +: COLUMN_BITS] = entries[column_address[column]][BASE +: COLUMN_BITS];
  end

  assign read_data[ENTRY_BITS-1:STREAM_BITS] = entries[read_binary[ADDRESS_BITS-1:0]][ENTRY_BITS-1:STREAM_BITS];

endmodule
