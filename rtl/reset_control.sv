// ==========================================================================
// reset_control.sv: reset synchronizers and the reset sequence
// ==========================================================================

module reset_control (
  input  logic fabric_clk,
  input  logic noc_clk,
  input  logic fabric_rst_n,
  input  logic noc_rst_n,

  // Fabric side
  output logic fabric_hold,
  output logic fabric_clear,
  output logic fabric_wipe,

  // NoC side
  output logic noc_reset,
  output logic noc_busy,
  output logic noc_clearing
);

  typedef enum logic [1:0] {
    IDLE,
    STOP,
    CLEAR,
    RELEASE
  } state_t;

  state_t state;
  state_t state_next;

  logic   fabric_port_high;
  logic   fabric_seen;
  logic   noc_requested;
  logic   noc_acknowledged;

  logic   noc_port_high;
  logic   hold_seen;
  logic   clear_seen;
  logic   noc_request;
  logic   noc_stopped;
  logic   noc_acknowledge;
  logic   noc_stop;

  // ========================================================================
  // Fabric side, fabric_clk
  // ========================================================================

  sync_cell u_fabric_port_sync (
    .clk (fabric_clk),
    .d   (fabric_rst_n),
    .q   (fabric_port_high)
  );

  sync_cell u_request_sync (
    .clk (fabric_clk),
    .d   (noc_request),
    .q   (noc_requested)
  );

  sync_cell u_acknowledge_sync (
    .clk (fabric_clk),
    .d   (noc_acknowledge),
    .q   (noc_acknowledged)
  );

  // STOP waits until the NoC side has stopped its handshakes and cleared its
  // FIFO pointers. CLEAR resets the fabric side until both ports are high
  // and the NoC side has let go of its request. RELEASE waits for the NoC
  // side to see the end, so that a new request starts a new sequence.
  // fabric_rst_n low forces STOP, or CLEAR once acknowledged. The test is an
  // if, not a select, so that an unknown acknowledge at power-up still gives
  // STOP in a four-state simulation.
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (noc_requested) begin
          state_next = STOP;
        end
      end
      STOP: begin
        if (noc_acknowledged) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (noc_acknowledged && !noc_requested) begin
          state_next = RELEASE;
        end
      end
      default: begin
        if (!noc_acknowledged) begin
          state_next = IDLE;
        end
      end
    endcase
    if (!fabric_port_high) begin
      if (noc_acknowledged) begin
        state_next = CLEAR;
      end else begin
        state_next = STOP;
      end
    end
  end

  // Hold and clear come from flops of their own, since the NoC side samples
  // them.
  always_ff @(posedge fabric_clk) begin
    state        <= state_next;
    fabric_hold  <= state_next == STOP || state_next == CLEAR;
    fabric_clear <= state_next == CLEAR;
    fabric_seen  <= !fabric_port_high || (fabric_seen && state_next != IDLE);
    fabric_wipe  <= state_next == CLEAR && fabric_seen;
  end

  // ========================================================================
  // NoC side, noc_clk
  // ========================================================================

  sync_cell u_noc_port_sync (
    .clk (noc_clk),
    .d   (noc_rst_n),
    .q   (noc_port_high)
  );

  sync_cell u_hold_sync (
    .clk (noc_clk),
    .d   (fabric_hold),
    .q   (hold_seen)
  );

  sync_cell u_clear_sync (
    .clk (noc_clk),
    .d   (fabric_clear),
    .q   (clear_seen)
  );

  // The request stays until the fabric side shows that it is clearing, so a
  // short pulse on the port is never lost.
  always_ff @(posedge noc_clk) begin
    if (!noc_port_high) begin
      noc_request <= 1'b1;
    end else if (clear_seen) begin
      noc_request <= 1'b0;
    end
  end

  assign noc_reset = !noc_port_high;
  assign noc_stop  = !noc_port_high || noc_request || hold_seen;

  // The handshakes stop one cycle before the FIFO pointers clear, and the
  // pointers clear only once the fabric side holds its own. While noc_rst_n
  // is low, clearing and the acknowledge are held low: the fabric side then
  // waits in STOP until the port rises. Without that the acknowledge has no
  // reset, and its unknown start loops through the fabric side's state and
  // back through hold_seen, which left the synthesized netlists unknown
  // after reset in a four-state simulation.
  always_ff @(posedge noc_clk) begin
    noc_stopped     <= noc_stop;
    noc_clearing    <= noc_port_high && noc_stopped && hold_seen;
    noc_acknowledge <= noc_port_high && noc_clearing && hold_seen;
  end

  assign noc_busy = noc_stop || noc_clearing;

endmodule
