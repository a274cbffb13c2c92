// ==========================================================================
// stream_input.sv: input register, handshake and packet framing
// ==========================================================================

module stream_input
  import aiz_pkg::*;
(
  input  logic                   noc_clk,

  // Reset sequence
  input  logic                   noc_reset,
  input  logic                   noc_busy,
  input  logic                   noc_clearing,

  // Input stream
  input  logic [STREAM_BITS-1:0] s_axis_tdata,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  input  logic                   s_axis_tlast,
  input  logic                   s_axis_tuser,

  // Input FIFO write port
  input  logic                   write_allowed,
  output logic                   write_next,
  output logic                   write_enable,
  output logic [STREAM_BITS+1:0] write_data
);

  logic accept;
  logic packet_open;
  logic discarding;

  assign accept     = s_axis_tvalid && s_axis_tready;
  assign write_next = accept && !discarding;

  // Handshake
  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= !noc_busy && write_allowed;
    end
  end

  // Input register
  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= write_next;
    end
  end

  // The data bits load in every cycle, so no port signal reaches their
  // enables. The FIFO takes the beat in the next cycle without fail, since
  // its fill limit counts this register too.
  always_ff @(posedge noc_clk) begin
    write_data <= {s_axis_tuser, s_axis_tlast, s_axis_tdata};
  end

  // Framing of configuration packets alone. A data beat's tlast is the
  // operator's own flag, and a beat with tuser 1 after any data beat starts
  // a configuration packet.
  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      packet_open <= 1'b0;
    end else if (accept) begin
      packet_open <= s_axis_tuser && !s_axis_tlast;
    end
  end

  // A reset of the fabric side alone flushes the FIFO in mid-packet, so the
  // rest of a configuration packet that it cut is taken and dropped up to its
  // tlast. The rest of a cut data packet goes into the FIFO, and the fabric,
  // whose running state the reset cleared, drops and counts it.
  always_ff @(posedge noc_clk) begin
    if (noc_reset) begin
      discarding <= 1'b0;
    end else if (noc_clearing) begin
      discarding <= packet_open;
    end else if (accept && s_axis_tlast) begin
      discarding <= 1'b0;
    end
  end

endmodule
