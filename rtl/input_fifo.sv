// ==========================================================================
// input_fifo.sv: input stream FIFO, noc_clk to fabric_clk
// ==========================================================================

module input_fifo
  import aiz_pkg::*;
#(
  parameter int ENTRY_BITS = STREAM_BITS + 2
) (
  // NoC side
  input  logic                  noc_clk,
  input  logic                  noc_clear,
  input  logic                  write_next,
  input  logic                  write_enable,
  input  logic [ENTRY_BITS-1:0] write_data,
  output logic                  write_allowed,

  // Fabric side
  input  logic                  fabric_clk,
  input  logic                  fabric_clear,
  input  logic                  fabric_hold,
  input  logic                  head_consume,
  output logic                  head_valid,
  output logic [ENTRY_BITS-1:0] head_data
);

  localparam int DEPTH         = 8;
  localparam int ADDRESS_BITS  = $clog2(DEPTH);
  localparam int POINTER_BITS  = ADDRESS_BITS + 1;

  // The write side refuses a beat once it counts FILL_LIMIT beats between
  // the input register and its synchronized copy of the read pointer. That
  // copy lags by two to three beats at full rate, so the count runs above
  // the true queue. With s_axis_tvalid and m_axis_tready held high, a limit
  // of 5 starves the read side (833 beats in 1,000 cycles), while 6 keeps it
  // busy in every cycle and brings each beat to row 0 within 6.8 fabric_clk
  // cycles at every clock phase tried. A limit of 7 adds 0.2 cycles of
  // latency and gains nothing.
  localparam int FILL_LIMIT    = 6;

  logic [ENTRY_BITS-1:0]   entries [DEPTH];

  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] read_binary;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_noc;
  logic [POINTER_BITS-1:0] read_binary_noc;
  logic [POINTER_BITS-1:0] write_gray_fabric;
  logic [POINTER_BITS-1:0] fill_next;
  logic                    room_for_one;
  logic                    room_for_two;
  logic                    filled;
  logic                    load;

  // ========================================================================
  // Write side, noc_clk
  // ========================================================================

  gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer (
    .clk     (noc_clk),
    .clear   (noc_clear),
    .advance (write_enable),
    .binary  (write_binary),
    .gray    (write_gray)
  );

  // The entry under the write pointer takes the input register in every
  // cycle, so the register's valid drives only the pointer. The fill limit,
  // below the depth, keeps that entry out of the read side's reach.
  always_ff @(posedge noc_clk) begin
    entries[write_binary[ADDRESS_BITS-1:0]] <= write_data;
  end

  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_read_sync (
    .clk (noc_clk),
    .d   (read_gray),
    .q   (read_gray_noc)
  );

  always_comb begin
    read_binary_noc[POINTER_BITS-1] = read_gray_noc[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      read_binary_noc[i] = read_binary_noc[i+1] ^ read_gray_noc[i];
    end
  end

  // Both counts come from registers, so the beat taken at the port this
  // cycle (write_next) only selects between them.
  assign fill_next     = write_binary + POINTER_BITS'(write_enable) - read_binary_noc;
  assign room_for_one  = fill_next < POINTER_BITS'(FILL_LIMIT);
  assign room_for_two  = fill_next < POINTER_BITS'(FILL_LIMIT - 1);
  assign write_allowed = write_next ? room_for_two : room_for_one;

  // ========================================================================
  // Read side, fabric_clk
  // ========================================================================

  sync_cell #(
    .WIDTH (POINTER_BITS)
  ) u_write_sync (
    .clk (fabric_clk),
    .d   (write_gray),
    .q   (write_gray_fabric)
  );

  assign filled = write_gray_fabric != read_gray;
  assign load   = filled && (!head_valid || head_consume) && !fabric_hold;

  gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_read_pointer (
    .clk     (fabric_clk),
    .clear   (fabric_clear),
    .advance (load),
    .binary  (read_binary),
    .gray    (read_gray)
  );

  // Read register
  always_ff @(posedge fabric_clk) begin
    if (fabric_clear) begin
      head_valid <= 1'b0;
    end else if (load) begin
      head_valid <= 1'b1;
    end else if (head_consume) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (load) begin
      head_data <= entries[read_binary[ADDRESS_BITS-1:0]];
    end
  end

endmodule
