// ==========================================================================
// stream_output.sv: two-entry output buffer and aborted close, noc_clk
// ==========================================================================

module stream_output
  import aiz_pkg::*;
(
  input  logic                   noc_clk,

  // Reset port and reset sequence
  input  logic                   noc_rst_n,
  input  logic                   noc_reset,
  input  logic                   noc_busy,
  input  logic                   noc_clearing,

  // Output FIFO read port
  input  logic                   read_valid,
  input  logic [STREAM_BITS+1:0] read_data,
  output logic                   read_advance,

  // Output stream
  output logic [STREAM_BITS-1:0] m_axis_tdata,
  output logic                   m_axis_tvalid,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tlast,
  output logic                   m_axis_tuser
);

  localparam int                     COLUMNS      = 2 * TILE_COLS;
  localparam int                     COLUMN_BITS  = STREAM_BITS / COLUMNS;
  localparam logic [3:0]             CODE_ABORTED = 4'd15;
  localparam logic [STREAM_BITS-1:0] ABORT_BEAT   = {{(STREAM_BITS - 8){1'b0}}, CODE_ABORTED, 4'd0};

  logic [STREAM_BITS-1:0] entry_data [2];
  logic [1:0]             entry_last;
  logic [1:0]             entry_user;
  logic [1:0]             entry_valid;
  logic [1:0]             entry_load;
  logic [STREAM_BITS-1:0] fill_data;
  logic                   fill_last;
  logic                   fill_user;
  logic                   read_select;
  logic [COLUMNS-1:0]     column_select;
  logic                   write_select;
  logic                   offered;
  logic                   take;
  logic                   fill;
  logic                   packet_open;
  logic                   open_after;
  logic                   close_pending;

  // ========================================================================
  // Port side
  // ========================================================================

  // The entries are taken in the order in which they were filled, so the
  // selected entry holds a beat whenever either does. The reset port
  // withdraws the beat at once, since the receiver is reset by the same
  // signal, and the synchronized reset keeps it withdrawn through the first
  // edge after the port rises. The port reaches no register: a take while
  // it is low and the synchronized reset is not yet high is undone by that
  // reset before any beat is offered again.
  assign offered = (entry_valid[0] || entry_valid[1]) && !noc_reset;
  assign take    = offered && m_axis_tready;

  // The arc from B to Y, the reset port's, is the one that timing disables.
  AND2x2_ASAP7_75t_R u_valid_gate (
    .A (offered),
    .B (noc_rst_n),
    .Y (m_axis_tvalid)
  );

  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      read_select <= 1'b0;
    end else if (take) begin
      read_select <= !read_select;
    end
  end

  // One copy of the select under each site column drives that column's
  // sixteen data multiplexers. The copies toggle together with read_select.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int BASE = COLUMN_BITS * column;

    always_ff @(posedge noc_clk) begin
      if (noc_reset) begin
        column_select[column] <= 1'b0;
      end else if (take) begin
        column_select[column] <= !column_select[column];
      end
    end

    assign m_axis_tdata[BASE +: COLUMN_BITS] = column_select[column] ? entry_data[1][BASE +: COLUMN_BITS]
                                                                     : entry_data[0][BASE +: COLUMN_BITS];
  end

  assign m_axis_tlast = entry_last[read_select];
  assign m_axis_tuser = entry_user[read_select];

  // Framing of the beats taken
  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      packet_open <= 1'b0;
    end else if (take) begin
      packet_open <= !m_axis_tlast;
    end
  end

  // ========================================================================
  // Fill side
  // ========================================================================

  // The next entry to fill follows the one on the port, or is that entry
  // itself when both are empty or both are full.
  assign write_select = read_select ^ entry_valid[0] ^ entry_valid[1];
  assign open_after   = entry_valid[read_select] ? !m_axis_tlast : packet_open;
  assign fill         = !noc_busy && !entry_valid[write_select] && (close_pending ? open_after : read_valid);
  assign read_advance = fill && !close_pending;

  // After a reset of the fabric side alone, the beat on the port stays until
  // taken and the other entry is emptied with the FIFO. If the beat on the
  // port leaves a packet open, the aborted beat fills the free entry before
  // the FIFO is read again.
  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      close_pending <= 1'b0;
    end else if (noc_clearing) begin
      close_pending <= 1'b1;
    end else if (!noc_busy && !entry_valid[write_select]) begin
      close_pending <= 1'b0;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry
    always_ff @(posedge noc_clk) begin
      if (noc_reset) begin
        entry_valid[entry] <= 1'b0;
      end else if (noc_clearing && read_select != 1'(entry)) begin
        entry_valid[entry] <= 1'b0;
      end else if (fill && write_select == 1'(entry)) begin
        entry_valid[entry] <= 1'b1;
      end else if (take && read_select == 1'(entry)) begin
        entry_valid[entry] <= 1'b0;
      end
    end
  end

  // An empty entry follows the FIFO head while the FIFO shows a beat, so its
  // data bits have an enable made of registers alone. The FIFO's head entry
  // is written in the other clock domain, so the entry loads only while the
  // synchronized pointers show that head as written.
  assign fill_data = close_pending ? ABORT_BEAT : read_data[STREAM_BITS-1:0];
  assign fill_last = close_pending || read_data[STREAM_BITS];
  assign fill_user = close_pending || read_data[STREAM_BITS+1];

  for (genvar entry = 0; entry < 2; entry++) begin : g_entry_data
    assign entry_load[entry] = !entry_valid[entry] && (read_valid || close_pending);

    always_ff @(posedge noc_clk) begin
      if (entry_load[entry]) begin
        entry_data[entry] <= fill_data;
      end
    end

    // The flags are reset so that the port never shows an unknown tlast or
    // tuser, and load only while the handshakes run: during a reset sequence
    // the FIFO's synchronized pointers may still be unknown, and the flags
    // matter only from the fill, which needs noc_busy low too.
    always_ff @(posedge noc_clk) begin
      if (noc_reset) begin
        entry_last[entry] <= 1'b0;
        entry_user[entry] <= 1'b0;
      end else if (entry_load[entry] && !noc_busy) begin
        entry_last[entry] <= fill_last;
        entry_user[entry] <= fill_user;
      end
    end
  end

endmodule
