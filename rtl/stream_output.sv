// ==========================================================================
// stream_output.sv: output register, hold and aborted close, noc_clk
// ==========================================================================

module stream_output
  import aiz_pkg::*;
(
  input  logic                   noc_clk,

  // Reset sequence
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

  localparam logic [3:0]             CODE_ABORTED = 4'd15;
  localparam logic [STREAM_BITS-1:0] ABORT_BEAT   = {{(STREAM_BITS - 8){1'b0}}, CODE_ABORTED, 4'd0};

  logic take;
  logic free;
  logic packet_open;
  logic open_after;
  logic close_pending;
  logic close_now;
  logic load_allowed;

  assign take         = m_axis_tvalid && m_axis_tready;
  assign free         = !m_axis_tvalid || take;
  assign open_after   = take ? !m_axis_tlast : packet_open;
  assign load_allowed = free && !noc_busy;
  assign close_now    = load_allowed && close_pending && open_after;
  assign read_advance = load_allowed && !close_pending && read_valid;

  // Framing of the beats taken
  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      packet_open <= 1'b0;
    end else if (take) begin
      packet_open <= !m_axis_tlast;
    end
  end

  // After a reset of the fabric side alone, the beat on the port stays until
  // taken, and a packet that it leaves open is closed before the next beat.
  // The FIFO waits one cycle while the close is decided, which keeps the
  // port's tlast and tready out of the data multiplexer's select.
  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      close_pending <= 1'b0;
    end else if (noc_clearing) begin
      close_pending <= 1'b1;
    end else if (load_allowed) begin
      close_pending <= 1'b0;
    end
  end

  // Output register
  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast  <= 1'b0;
      m_axis_tuser  <= 1'b0;
    end else if (close_now) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast  <= 1'b1;
      m_axis_tuser  <= 1'b1;
    end else if (read_advance) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tlast  <= read_data[STREAM_BITS];
      m_axis_tuser  <= read_data[STREAM_BITS+1];
    end else if (take) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (load_allowed && close_pending) begin
      m_axis_tdata <= ABORT_BEAT;
    end else if (read_advance) begin
      m_axis_tdata <= read_data[STREAM_BITS-1:0];
    end
  end

endmodule
