// ==========================================================================
// config_controller.sv: configuration packets, status beats and run state
// ==========================================================================

module config_controller
  import aiz_pkg::*;
#(
  parameter int FREE_BITS = 5
) (
  input  logic                   fabric_clk,

  // Reset sequence
  input  logic                   hold,
  input  logic                   clear,
  input  logic                   wipe,

  // Input FIFO head
  input  logic                   head_valid,
  input  logic [STREAM_BITS-1:0] head_data,
  input  logic                   head_last,
  input  logic                   head_user,
  output logic                   config_consume,

  // Run control
  input  logic                   run_next,
  input  logic                   quiet,
  output logic                   running,
  output logic                   freeze,
  output logic                   start_reset,
  output logic                   data_enable,

  // Results at the output FIFO write stage
  input  logic                   result_valid,
  input  logic [STREAM_BITS-1:0] result_data,
  input  logic                   result_last,

  // Output FIFO write port
  input  logic [FREE_BITS-1:0]   output_free,
  output logic                   output_write,
  output logic [STREAM_BITS+1:0] output_entry,

  // Configuration chains
  output logic [TILE_COUNT-1:0]  cfg_shift,
  output logic                   cfg_loop,
  output logic [CHAINS-1:0]      cfg_wdata,
  input  logic [CHAINS-1:0]      cfg_rdata [TILE_COUNT]
);

  // ========================================================================
  // Constants
  // ========================================================================

  localparam logic [3:0]  OP_WRITE        = 4'd1;
  localparam logic [3:0]  OP_READ         = 4'd2;
  localparam logic [3:0]  OP_START        = 4'd3;

  localparam logic [3:0]  CODE_DONE       = 4'd0;
  localparam logic [3:0]  CODE_HEADER_CRC = 4'd1;
  localparam logic [3:0]  CODE_RESERVED   = 4'd2;
  localparam logic [3:0]  CODE_OPERATION  = 4'd3;
  localparam logic [3:0]  CODE_FRAME      = 4'd4;
  localparam logic [3:0]  CODE_COUNT      = 4'd5;
  localparam logic [3:0]  CODE_TRUNCATED  = 4'd6;
  localparam logic [3:0]  CODE_OVERLONG   = 4'd7;
  localparam logic [3:0]  CODE_PACKET_CRC = 4'd8;
  localparam logic [3:0]  CODE_REFUSED    = 4'd9;
  localparam logic [3:0]  CODE_ABORTED    = 4'd15;

  localparam int          FRAME_BITS      = $clog2(TILE_COUNT);
  localparam int          ROW_BITS        = $clog2(ROWS + 1);
  localparam logic [31:0] CRC_INIT        = 32'hFFFFFFFF;
  localparam logic [15:0] COUNT_MAX       = 16'hFFFF;

  localparam logic [STREAM_BITS-1:0] ABORT_BEAT = {{(STREAM_BITS - 8){1'b0}}, CODE_ABORTED, 4'd0};

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    CRC_WAIT,
    DISCARD,
    DRAIN,
    FREEZE,
    CLOSE,
    WRITE_ROWS,
    WRITE_CRC,
    READ,
    START_RESET,
    STATUS
  } state_t;

  // ========================================================================
  // Registers and decodes
  // ========================================================================

  state_t                  state;
  state_t                  state_next;
  logic [3:0]              code;
  logic [3:0]              code_next;
  logic [3:0]              header_code;

  // Header as received, and the checks that need only its own beat
  logic [3:0]              op;
  logic [3:0]              frame_field;
  logic [15:0]             tag;
  logic                    header_crc_good;
  logic                    header_reserved;
  logic                    count_good;
  logic                    header_last;

  logic [FRAME_BITS-1:0]   frame;
  logic [3:0]              head_op;
  logic [15:0]             expected_count;

  logic [15:0]             drain_left;
  logic [ROW_BITS-1:0]     row_count;
  logic [TILE_COUNT-1:0]   tile_valid;
  logic                    data_open;
  logic                    discard;
  logic                    flush;
  logic [15:0]             dropped_count;
  logic [15:0]             discarded_count;

  // CRC engines
  logic [31:0]             crc;
  logic [31:0]             crc_next;
  logic [CHAINS-1:0]       crc_data;
  logic [31:0]             header_crc_next;
  logic                    packet_crc_good;

  // Readback
  logic [CHAINS-1:0]       readback_row;
  logic [2:0]              readback_pipe;
  logic [1:0]              rows_in_flight;

  // Events
  logic                    header_taken;
  logic                    beat_dropped;
  logic                    row_shift;
  logic                    readback_issue;
  logic                    close_done;
  logic                    write_begin;
  logic                    write_passed;
  logic                    room;
  logic                    result_write;
  logic                    result_discarded;
  logic                    abort_write;
  logic                    row_write;
  logic                    status_write;
  logic                    running_after;
  logic [31:0]             read_crc;
  logic [STREAM_BITS-1:0]  status_beat;

  assign frame          = frame_field[FRAME_BITS-1:0];
  assign head_op        = head_data[3:0];
  assign expected_count = (head_op == OP_START) ? 16'd0 : 16'(FRAME_WORDS);

  // ========================================================================
  // Input FIFO head
  // ========================================================================

  // Data at the head is dropped while the fabric is stopped, so that it never
  // blocks a configuration packet behind it.
  always_comb begin
    config_consume = 1'b0;
    if (head_valid && !hold) begin
      case (state)
        IDLE:       config_consume = head_user || !running;
        CRC_WAIT,
        DISCARD,
        WRITE_ROWS,
        WRITE_CRC:  config_consume = 1'b1;
        default:    config_consume = 1'b0;
      endcase
    end
  end

  assign header_taken = state == IDLE && config_consume && head_user;
  assign beat_dropped = state == IDLE && config_consume && !head_user;
  assign row_shift    = state == WRITE_ROWS && config_consume && !head_last;
  assign write_passed = state == WRITE_CRC && config_consume && head_last && packet_crc_good;
  assign data_enable  = state == IDLE && running && !hold;

  // Header capture
  always_ff @(posedge fabric_clk) begin
    if (header_taken) begin
      op              <= head_op;
      frame_field     <= head_data[11:8];
      tag             <= head_data[63:48];
      header_crc_good <= ~header_crc_next == head_data[95:64];
      header_reserved <= head_data[7:4] != 4'd0 || head_data[15:12] != 4'd0 || head_data[127:96] != 32'd0;
      count_good      <= head_data[31:16] == expected_count;
      header_last     <= head_last;
    end
  end

  // ========================================================================
  // CRC-32
  // ========================================================================

  crc32_step #(
    .WIDTH (64)
  ) u_header_crc (
    .state (CRC_INIT),
    .data  (head_data[63:0]),
    .next  (header_crc_next)
  );

  // One engine serves the packet CRC and then, during a read, the CRC of the
  // rows sent. The register holds its start value whenever the controller is
  // idle, so the engine's state input needs no multiplexer.
  assign crc_data = readback_pipe[2] ? readback_row : head_data;

  crc32_step #(
    .WIDTH (CHAINS)
  ) u_packet_crc (
    .state (crc),
    .data  (crc_data),
    .next  (crc_next)
  );

  assign packet_crc_good = head_data[31:0] == ~crc;

  always_ff @(posedge fabric_clk) begin
    if (header_taken || row_shift || readback_pipe[2]) begin
      crc <= crc_next;
    end else if (clear || state_next == IDLE || (state == CLOSE && op == OP_READ)) begin
      crc <= CRC_INIT;
    end
  end

  // ========================================================================
  // Header checks, in the order of their codes
  // ========================================================================

  always_comb begin
    if (!header_crc_good) begin
      header_code = CODE_HEADER_CRC;
    end else if (header_reserved) begin
      header_code = CODE_RESERVED;
    end else if (op != OP_WRITE && op != OP_READ && op != OP_START) begin
      header_code = CODE_OPERATION;
    end else if (frame_field >= 4'(TILE_COUNT)) begin
      header_code = CODE_FRAME;
    end else if (!count_good) begin
      header_code = CODE_COUNT;
    end else if (header_last) begin
      header_code = CODE_TRUNCATED;
    end else begin
      header_code = CODE_DONE;
    end
  end

  // ========================================================================
  // Packet sequence
  // ========================================================================

  assign room       = output_free != '0;
  assign close_done = state == CLOSE && !hold && (!data_open || room);

  // Failed packets skip the drain, but every status beat waits for a frozen
  // fabric and a closed data packet.
  always_comb begin
    state_next = state;
    code_next  = code;
    case (state)
      IDLE: begin
        if (header_taken) begin
          state_next = CHECK;
        end
      end
      CHECK: begin
        code_next = header_code;
        if (header_code != CODE_DONE) begin
          state_next = header_last ? FREEZE : DISCARD;
        end else if (op == OP_WRITE) begin
          state_next = DRAIN;
        end else begin
          state_next = CRC_WAIT;
        end
      end
      CRC_WAIT: begin
        if (config_consume) begin
          if (!head_last) begin
            code_next  = CODE_OVERLONG;
            state_next = DISCARD;
          end else if (!packet_crc_good) begin
            code_next  = CODE_PACKET_CRC;
            state_next = FREEZE;
          end else if (op == OP_START && !(&tile_valid)) begin
            code_next  = CODE_REFUSED;
            state_next = FREEZE;
          end else begin
            state_next = DRAIN;
          end
        end
      end
      DISCARD: begin
        if (config_consume && head_last) begin
          state_next = FREEZE;
        end
      end
      DRAIN: begin
        if (drain_left == '0 || !running) begin
          state_next = FREEZE;
        end
      end
      FREEZE: begin
        if (quiet) begin
          state_next = CLOSE;
        end
      end
      CLOSE: begin
        if (close_done) begin
          if (code != CODE_DONE) begin
            state_next = STATUS;
          end else if (op == OP_WRITE) begin
            state_next = WRITE_ROWS;
          end else if (op == OP_READ) begin
            state_next = READ;
          end else begin
            state_next = START_RESET;
          end
        end
      end
      WRITE_ROWS: begin
        if (config_consume) begin
          if (head_last) begin
            code_next  = CODE_TRUNCATED;
            state_next = STATUS;
          end else if (row_count == ROW_BITS'(ROWS - 1)) begin
            state_next = WRITE_CRC;
          end
        end
      end
      WRITE_CRC: begin
        if (config_consume) begin
          if (!head_last) begin
            code_next  = CODE_OVERLONG;
            state_next = DISCARD;
          end else if (!packet_crc_good) begin
            code_next  = CODE_PACKET_CRC;
            state_next = STATUS;
          end else begin
            state_next = STATUS;
          end
        end
      end
      READ: begin
        if (row_count == ROW_BITS'(ROWS) && readback_pipe == 3'd0) begin
          state_next = flush ? IDLE : STATUS;
        end
      end
      START_RESET: begin
        state_next = STATUS;
      end
      default: begin
        if (status_write) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  // A reset freezes the sequence and then returns it to IDLE, except that a
  // read rotation runs to its end so that every configuration bit is back in
  // place. Only a reset of the fabric side abandons it.
  always_ff @(posedge fabric_clk) begin
    if (clear && !(state == READ && !wipe)) begin
      state <= IDLE;
      code  <= CODE_DONE;
    end else if (!hold || state == READ) begin
      state <= state_next;
      code  <= code_next;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (state != READ) begin
      flush <= 1'b0;
    end else if (hold) begin
      flush <= 1'b1;
    end
  end

  // Drain, counted in cycles in which the fabric is told to advance
  always_ff @(posedge fabric_clk) begin
    if (header_taken) begin
      drain_left <= head_data[47:32];
    end else if (state == DRAIN && run_next && drain_left != '0) begin
      drain_left <= drain_left - 16'd1;
    end
  end

  always_comb begin
    case (state)
      IDLE,
      CHECK,
      CRC_WAIT,
      DISCARD: freeze = 1'b0;
      DRAIN:   freeze = drain_left == '0;
      default: freeze = 1'b1;
    endcase
  end

  assign start_reset = state == START_RESET && !hold;

  // ========================================================================
  // Tile-valid flags and running state
  // ========================================================================

  assign write_begin = close_done && code == CODE_DONE && op == OP_WRITE;

  always_ff @(posedge fabric_clk) begin
    if (wipe) begin
      tile_valid <= '0;
    end else if (write_begin) begin
      tile_valid[frame] <= 1'b0;
    end else if (write_passed) begin
      tile_valid[frame] <= 1'b1;
    end
  end

  assign running_after = running || (op == OP_START && code == CODE_DONE);

  always_ff @(posedge fabric_clk) begin
    if (wipe || write_begin) begin
      running <= 1'b0;
    end else if (status_write) begin
      running <= running_after;
    end
  end

  // ========================================================================
  // Configuration chains
  // ========================================================================

  assign rows_in_flight = 2'(readback_pipe[0]) + 2'(readback_pipe[1]) + 2'(readback_pipe[2]);

  // Each readback row is captured from cfg_rdata before its own shift lands.
  // A shift issued in cycle t is registered here, again in the tile, and
  // lands at the end of t + 2. The row ahead of it is in readback_row in
  // t + 3, which is when readback_pipe[2] is set. Room in the output FIFO is
  // kept for every row in flight.
  assign readback_issue = state == READ && row_count != ROW_BITS'(ROWS) &&
                          (flush || hold || output_free > FREE_BITS'(rows_in_flight));

  always_ff @(posedge fabric_clk) begin
    if (state == CLOSE) begin
      row_count <= '0;
    end else if (row_shift || readback_issue) begin
      row_count <= row_count + ROW_BITS'(1);
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (clear && !(state == READ && !wipe)) begin
      readback_pipe <= '0;
    end else begin
      readback_pipe <= {readback_pipe[1:0], readback_issue};
    end
  end

  always_ff @(posedge fabric_clk) begin
    cfg_shift <= '0;
    if (row_shift || readback_issue) begin
      cfg_shift[frame] <= 1'b1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    cfg_loop <= state == READ;
  end

  always_ff @(posedge fabric_clk) begin
    if (row_shift) begin
      cfg_wdata <= head_data;
    end
  end

  // Registered multiplexer of the tiles' chain outputs
  always_ff @(posedge fabric_clk) begin
    readback_row <= cfg_rdata[frame];
  end

  // ========================================================================
  // Output FIFO writes
  // ========================================================================

  assign result_write     = result_valid && !discard && !hold;
  assign result_discarded = result_valid && discard && !hold;
  assign abort_write      = state == CLOSE && data_open && room && !hold;
  assign row_write        = readback_pipe[2] && !flush && !hold;
  assign status_write     = state == STATUS && room && !hold;
  assign output_write     = result_write || abort_write || row_write || status_write;

  assign read_crc = (op == OP_READ && code == CODE_DONE) ? ~crc : 32'd0;

  assign status_beat = {
    16'd0,
    discarded_count,
    read_crc,
    dropped_count,
    7'd0,
    running_after,
    tile_valid,
    tag,
    4'd0,
    frame_field,
    code,
    op
  };

  always_comb begin
    if (status_write) begin
      output_entry = {1'b1, 1'b1, status_beat};
    end else if (row_write) begin
      output_entry = {1'b1, 1'b0, readback_row};
    end else if (abort_write) begin
      output_entry = {1'b1, 1'b1, ABORT_BEAT};
    end else begin
      output_entry = {1'b0, result_last, result_data};
    end
  end

  // An open data packet is closed by an aborted beat before any response,
  // and the results that follow are dropped up to the next last flag.
  always_ff @(posedge fabric_clk) begin
    if (clear) begin
      data_open <= 1'b0;
    end else if (result_write) begin
      data_open <= !result_last;
    end else if (abort_write) begin
      data_open <= 1'b0;
    end
  end

  // A start resets every fabric register, so no tail of a cut packet is
  // left to drop after it.
  always_ff @(posedge fabric_clk) begin
    if (clear || start_reset) begin
      discard <= 1'b0;
    end else if (abort_write) begin
      discard <= 1'b1;
    end else if (result_discarded && result_last) begin
      discard <= 1'b0;
    end
  end

  // ========================================================================
  // Status counters
  // ========================================================================

  always_ff @(posedge fabric_clk) begin
    if (clear || status_write) begin
      dropped_count <= '0;
    end else if (beat_dropped && dropped_count != COUNT_MAX) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (clear || status_write) begin
      discarded_count <= '0;
    end else if (result_discarded && discarded_count != COUNT_MAX) begin
      discarded_count <= discarded_count + 16'd1;
    end
  end

endmodule
