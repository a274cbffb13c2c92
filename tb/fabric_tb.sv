// ==========================================================================
// fabric_tb.sv: self-checking testbench of the fabric top level
// ==========================================================================

module fabric_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import aiz_pkg::*;
  import fabric_tb_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         fabric_clk    = 1'b0;
  logic         noc_clk       = 1'b0;
  logic         fabric_rst_n  = 1'b0;
  logic         noc_rst_n     = 1'b0;
  logic [127:0] s_axis_tdata  = '0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;
  logic         s_axis_tlast  = 1'b0;
  logic         s_axis_tuser  = 1'b0;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b0;
  logic         m_axis_tlast;
  logic         m_axis_tuser;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  fabric dut (
    .fabric_clk    (fabric_clk),
    .noc_clk       (noc_clk),
    .fabric_rst_n  (fabric_rst_n),
    .noc_rst_n     (noc_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real DRIVE_SKEW      = 0.1;
  localparam int  REACTION_CYCLES = 8;
  localparam int  RELEASE_CYCLES  = 24;
  localparam int  QUIET_CYCLES    = 40;
  localparam int  QUIET_LIMIT     = 40000;
  localparam int  WINDOW_CYCLES   = 1000;
  localparam int  WINDOWS         = 3;
  localparam int  SETTLE_BEATS    = 256;
  localparam int  WORKLOAD_BEATS  = 4096;
  localparam int  LATENCY_LIMIT   = 8;
  localparam int  PERMILLE_LIMIT  = 995;
  localparam int  CONFIG_LIMIT    = 400;
  localparam int  FREE_LIMIT      = 4000;
  localparam int  DROPPED_PACKETS = 80;
  localparam int  OPEN_BEATS      = 20;
  localparam int  ANSWER_CYCLES   = 400;
  localparam int  WATCH_CYCLES    = 100;

  string            test_name      = "";
  real              fabric_period  = 1.0;
  real              noc_period     = 0.8;
  real              noc_phase      = 0.0;
  real              watchdog_ns    = 0.0;
  int               seed           = 1;
  logic             settings_ready = 1'b0;
  fabric_scoreboard scoreboard     = new();

  // Each run has its own noc_clk phase, off the 0.2 ns grid that both
  // periods share, so the rising edges of the two clocks never meet.
  function automatic void read_settings();
    int    phase_ps;
    int    watchdog_us;
    string case_root;
    phase_ps = 0;
    watchdog_us = 0;
    case_root = "tests/cases";
    if (!$value$plusargs("test=%s", test_name))
      test_name = "config_readback";
    if (!$value$plusargs("period_ns=%f", fabric_period))
      fabric_period = 1.0;
    void'($value$plusargs("cases=%s", case_root));
    case (test_name)
      "config_readback":     begin phase_ps = 537; watchdog_us = 100; seed = 11; end
      "header_errors":       begin phase_ps = 761; watchdog_us = 200; seed = 12; end
      "config_between_data": begin phase_ps = 189; watchdog_us = 150; seed = 13; end
      "operator_swap":       begin phase_ps = 413; watchdog_us = 100; seed = 14; end
      "backpressure":        begin phase_ps = 641; watchdog_us = 150; seed = 15; end
      "fabric_reset":        begin phase_ps =  63; watchdog_us = 200; seed = 16; end
      "noc_reset":           begin phase_ps = 729; watchdog_us = 150; seed = 17; end
      "workload":            begin phase_ps = 371; watchdog_us = 100; seed = 18; end
      "aborted_packet":      begin phase_ps = 627; watchdog_us = 100; seed = 19; end
      "reset_pulses":        begin phase_ps =  51; watchdog_us = 200; seed = 20; end
      "random_configs":      begin phase_ps = 283; watchdog_us = 200; seed = 21; end
      "track_sweep":         begin phase_ps = 457; watchdog_us =  50; seed = 22; end
      "release_probe":       begin phase_ps = 319; watchdog_us =  20; seed = 23; end
      default:               fail($sformatf("unknown test '%s'", test_name));
    endcase
    void'($value$plusargs("noc_phase_ps=%d", phase_ps));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    noc_phase = phase_ps / 1000.0;
    watchdog_ns = watchdog_us * 1000.0;
    void'($urandom(seed));
    scoreboard.fabric_period = fabric_period;
    scoreboard.noc_period = noc_period;
    scoreboard.case_root = case_root;
    $display("test %s, fabric_clk %0.3f ns, noc_clk %0.3f ns from %0.3f ns, seed %0d",
             test_name, fabric_period, noc_period, noc_phase, seed);
  endfunction

  // ==========================================================================
  // Clocks and watchdog
  // ==========================================================================

  longint fabric_cycles = 0;

  initial begin : fabric_clock
    wait (settings_ready);
    forever begin
      #(fabric_period / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  initial begin : noc_clock
    wait (settings_ready);
    #(noc_phase);
    forever begin
      noc_clk = 1'b1;
      #(noc_period / 2.0);
      noc_clk = 1'b0;
      #(noc_period / 2.0);
    end
  end

  always @(posedge fabric_clk)
    fabric_cycles <= fabric_cycles + 1;

  initial begin : watchdog
    wait (settings_ready);
    #(watchdog_ns);
    fail($sformatf("watchdog: test %s did not end within %0.0f ns", test_name, watchdog_ns));
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================

  typedef enum int {
    READY_HIGH,
    READY_LOW,
    READY_RANDOM,
    READY_COUNT
  } ready_mode_t;

  logic        monitor_on        = 1'b0;
  logic        input_offered     = 1'b0;
  logic        input_taken       = 1'b0;
  int          input_gap_percent = 0;
  ready_mode_t ready_mode        = READY_LOW;
  int          ready_percent     = 100;
  int          ready_budget      = 0;
  logic        ready_in_reset    = 1'b0;

  // Beats change a skew after the noc_clk edge. While noc_rst_n is low the
  // bench stands for a master in reset and drops what it had queued.
  initial begin : input_driver
    wait (settings_ready);
    forever begin
      @(posedge noc_clk);
      #(DRIVE_SKEW);
      if (input_taken) begin
        scoreboard.pop_input();
        input_offered = 1'b0;
      end
      if (noc_rst_n !== 1'b1) begin
        scoreboard.input_queue.delete();
        input_offered = 1'b0;
      end else if (!input_offered && scoreboard.input_queue.size() > 0 && monitor_on) begin
        if (input_gap_percent == 0 || $urandom_range(99) >= input_gap_percent)
          input_offered = 1'b1;
      end
      if (input_offered) begin
        s_axis_tvalid = 1'b1;
        s_axis_tdata = scoreboard.input_queue[0].beat.data;
        s_axis_tlast = scoreboard.input_queue[0].beat.last;
        s_axis_tuser = scoreboard.input_queue[0].beat.user;
      end else begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata = scoreboard.noise();
        s_axis_tlast = 1'($urandom);
        s_axis_tuser = 1'($urandom);
      end
    end
  end

  // The receiver is on noc_clk too, so it is in reset with noc_rst_n. A
  // receiver may also hold m_axis_tready high through its reset, as
  // AXI4-Stream allows.
  initial begin : ready_driver
    wait (settings_ready);
    forever begin
      @(posedge noc_clk);
      #(DRIVE_SKEW);
      if (noc_rst_n !== 1'b1) begin
        m_axis_tready = ready_in_reset;
      end else begin
        case (ready_mode)
          READY_HIGH:   m_axis_tready = 1'b1;
          READY_LOW:    m_axis_tready = 1'b0;
          READY_RANDOM: m_axis_tready = ($urandom_range(99) < ready_percent);
          default:      m_axis_tready = (ready_budget > 0);
        endcase
      end
    end
  end

  // ==========================================================================
  // Port monitor
  // ==========================================================================

  realtime fabric_reset_fall = 0.0;
  realtime noc_reset_fall    = 0.0;
  logic    previous_valid    = 1'b0;
  logic    previous_ready    = 1'b0;
  beat_t   previous_beat     = '0;
  logic    reset_watch       = 1'b0;
  int      watch_low_edges   = 0;
  int      watch_high_edges  = 0;

  // Ports are sampled at the falling noc_clk edge. The bench drives only
  // just after the rising edge, so these are the values the next rising
  // edge will see.
  initial begin : monitor
    beat_t   beat;
    realtime edge_time;
    realtime reaction;
    forever begin
      @(negedge noc_clk);
      edge_time = $realtime + noc_period / 2.0;
      reaction = REACTION_CYCLES * (fabric_period + noc_period);
      input_taken = (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1);
      if (monitor_on) begin
        if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser}))
          fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b tlast %b tuser %b",
                         s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser));
        if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata))
          fail("unknown m_axis_tdata with m_axis_tvalid high");

        // No transfer in reset
        if (fabric_rst_n === 1'b0 && $realtime - fabric_reset_fall > reaction && s_axis_tready !== 1'b0)
          fail("s_axis_tready high during fabric_rst_n");
        if (noc_rst_n === 1'b0 && $realtime - noc_reset_fall > reaction) begin
          if (s_axis_tready !== 1'b0)
            fail("s_axis_tready high during noc_rst_n");
          if (m_axis_tvalid !== 1'b0)
            fail("m_axis_tvalid high during noc_rst_n");
        end

        // Edges around a short noc_rst_n. The port moves 200 ps after a
        // rising edge, so this sample shows what the next rising edge sees,
        // even with a gate delay between the port and m_axis_tvalid.
        if (!reset_watch) begin
          watch_low_edges = 0;
          watch_high_edges = 0;
        end else if (noc_rst_n === 1'b0) begin
          watch_low_edges++;
          if (m_axis_tvalid !== 1'b0)
            fail($sformatf("m_axis_tvalid %b, m_axis_tready %b at noc_clk edge %0d with noc_rst_n low",
                           m_axis_tvalid, m_axis_tready, watch_low_edges));
        end else if (watch_low_edges > 0) begin
          watch_high_edges++;
          if (watch_high_edges == 1 && m_axis_tvalid !== 1'b0)
            fail($sformatf("m_axis_tvalid %b, m_axis_tready %b at the first noc_clk edge with noc_rst_n high",
                           m_axis_tvalid, m_axis_tready));
          if (watch_high_edges == 2 && s_axis_tready !== 1'b0)
            fail("s_axis_tready high at the edge where a sender reset with noc_rst_n may offer its first beat");
          if (watch_high_edges >= 2 && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
            fail($sformatf("beat from before noc_rst_n taken %0d edges after it rose: tuser %b tlast %b data %h",
                           watch_high_edges, m_axis_tuser, m_axis_tlast, m_axis_tdata));
        end

        // Input handshake
        if (input_taken) begin
          if (!input_offered || scoreboard.input_queue.size() == 0)
            fail("input handshake without an offered beat");
          scoreboard.accept_input(edge_time);
        end

        // Output handshake and held beat
        beat = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
        if (!scoreboard.noc_reset_window && previous_valid && !previous_ready) begin
          if (m_axis_tvalid !== 1'b1)
            fail("m_axis_tvalid fell before a handshake");
          if (beat !== previous_beat)
            fail($sformatf("m_axis beat changed before a handshake: %h to %h", previous_beat, beat));
        end
        previous_valid = (m_axis_tvalid === 1'b1);
        previous_ready = (m_axis_tready === 1'b1);
        previous_beat = beat;
        if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
          if (ready_budget > 0)
            ready_budget--;
          scoreboard.take_output(beat, edge_time);
        end
      end
    end
  end

  // ==========================================================================
  // Waiting
  // ==========================================================================

  task automatic wait_noc(int cycles);
    repeat (cycles) @(negedge noc_clk);
  endtask

  task automatic wait_fabric(int cycles);
    repeat (cycles) @(posedge fabric_clk);
  endtask

  // Everything answered, output idle
  task automatic wait_quiet(int limit = QUIET_LIMIT);
    int idle;
    int waited;
    idle = 0;
    waited = 0;
    while (idle < QUIET_CYCLES) begin
      @(negedge noc_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("time-out waiting for the fabric: %s, m_axis_tvalid %b m_axis_tready %b",
                       scoreboard.pending_text(), m_axis_tvalid, m_axis_tready));
      if (scoreboard.busy() || m_axis_tvalid !== 1'b0)
        idle = 0;
      else
        idle++;
    end
  endtask

  task automatic wait_input_stalled();
    int low;
    int waited;
    low = 0;
    waited = 0;
    while (low < 50) begin
      @(negedge noc_clk);
      waited++;
      if (waited > 5000)
        fail("time-out waiting for the input to stall inside a packet");
      if (scoreboard.input_mid_packet && input_offered && s_axis_tready === 1'b0)
        low++;
      else
        low = 0;
    end
  endtask

  task automatic wait_results(int count);
    int waited;
    waited = 0;
    while (scoreboard.results_received < count) begin
      @(negedge noc_clk);
      waited++;
      if (waited > QUIET_LIMIT)
        fail($sformatf("time-out waiting for %0d results: %s", count, scoreboard.pending_text()));
    end
  endtask

  // Results of a run without input, counted from its start's status beat
  task automatic wait_free_results(int configuration);
    int waited;
    waited = 0;
    while (scoreboard.free_config != configuration || scoreboard.free_index < scoreboard.free_minimum) begin
      @(negedge noc_clk);
      waited++;
      if (scoreboard.free_config == configuration && waited > FREE_LIMIT)
        fail($sformatf("%s configuration %0d: %0d results in %0d noc_clk cycles, expected %0d",
                       scoreboard.free_name, configuration, scoreboard.free_index, FREE_LIMIT,
                       scoreboard.free_minimum));
      if (waited > QUIET_LIMIT)
        fail($sformatf("time-out waiting for %s configuration %0d: %s", scoreboard.free_name,
                       configuration, scoreboard.pending_text()));
    end
  endtask

  task automatic wait_ready_low();
    int waited;
    waited = 0;
    while (s_axis_tready !== 1'b0) begin
      @(negedge noc_clk);
      waited++;
      if (waited > 200)
        fail("s_axis_tready stays high after a reset port fell");
    end
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Pulse the reset ports from a point just after a noc_clk edge, then see
  // the input released within RELEASE_CYCLES fabric_clk cycles of the later
  // port rising.
  task automatic apply_reset(bit fabric, bit noc, int fabric_cycles_low, int noc_cycles_low);
    realtime deadline;
    @(posedge noc_clk);
    #(2 * DRIVE_SKEW);
    if (noc) begin
      noc_rst_n = 1'b0;
      noc_reset_fall = $realtime;
      s_axis_tvalid = 1'b0;
      input_offered = 1'b0;
      m_axis_tready = ready_in_reset;
    end
    if (fabric) begin
      fabric_rst_n = 1'b0;
      fabric_reset_fall = $realtime;
    end
    scoreboard.reset_bookkeeping(fabric, noc, m_axis_tvalid === 1'b1 && m_axis_tuser === 1'b0);
    fork
      begin
        if (fabric) begin
          #(fabric_cycles_low * fabric_period);
          fabric_rst_n = 1'b1;
        end
      end
      begin
        if (noc) begin
          #(noc_cycles_low * noc_period);
          noc_rst_n = 1'b1;
        end
      end
    join
    deadline = $realtime + RELEASE_CYCLES * fabric_period + noc_period;
    while (s_axis_tready !== 1'b1) begin
      @(negedge noc_clk);
      if ($realtime > deadline)
        fail($sformatf("s_axis_tready not released within %0d fabric_clk cycles of the reset", RELEASE_CYCLES));
    end
    scoreboard.noc_reset_window = 1'b0;
    previous_valid = 1'b0;
  endtask

  task automatic initial_reset();
    fabric_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    ready_mode = READY_LOW;
    repeat (16) @(posedge noc_clk);
    #(3 * DRIVE_SKEW);
    fabric_rst_n = 1'b1;
    noc_rst_n = 1'b1;
    wait_fabric(RELEASE_CYCLES);
    wait_noc(2);
    if (s_axis_tready !== 1'b1)
      fail($sformatf("s_axis_tready %b %0d fabric_clk cycles after reset", s_axis_tready, RELEASE_CYCLES));
    monitor_on = 1'b1;
    ready_mode = READY_HIGH;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_config_readback();
    scoreboard.configure(OPERATOR_IDENTITY);
    wait_quiet();
    for (int pass = 0; pass < 2; pass++)
      for (int f = 0; f < TILE_COUNT; f++)
        scoreboard.send_read(f);
    wait_quiet();
    scoreboard.send_data_packets(8);
    wait_quiet();
  endtask

  task automatic test_header_errors();
    scoreboard.configure(OPERATOR_IDENTITY);
    wait_quiet();

    // Header CRC
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(64 + 5, 0);
    scoreboard.send_packet(CODE_HEADER_CRC);
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(50, 0);
    scoreboard.send_packet(CODE_HEADER_CRC);
    scoreboard.build_read(3);
    scoreboard.flip_header_bit(9, 0);
    scoreboard.send_packet(CODE_HEADER_CRC);

    // Reserved fields
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(5, 1);
    scoreboard.send_packet(CODE_RESERVED);
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(14, 1);
    scoreboard.send_packet(CODE_RESERVED);
    scoreboard.build_start();
    scoreboard.flip_header_bit(64 + 32 + 7, 0);
    scoreboard.send_packet(CODE_RESERVED);

    // Operation
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(3, 1);
    scoreboard.send_packet(CODE_OPERATION);
    scoreboard.build_read(4);
    scoreboard.flip_header_bit(1, 1);
    scoreboard.send_packet(CODE_OPERATION);

    // Frame addresses 10 and 8
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(11, 1);
    scoreboard.send_packet(CODE_FRAME);
    scoreboard.build_read(0);
    scoreboard.flip_header_bit(11, 1);
    scoreboard.send_packet(CODE_FRAME);

    // Word count
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(16, 1);
    scoreboard.send_packet(CODE_COUNT);
    scoreboard.build_read(1);
    scoreboard.flip_header_bit(21, 1);
    scoreboard.send_packet(CODE_COUNT);
    scoreboard.build_start();
    scoreboard.flip_header_bit(19, 1);
    scoreboard.send_packet(CODE_COUNT);
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(1, 1);
    scoreboard.send_packet(CODE_COUNT);

    // tlast on the header
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.cut_after_header();
    scoreboard.send_packet(CODE_TRUNCATED);
    scoreboard.build_read(2);
    scoreboard.cut_after_header();
    scoreboard.send_packet(CODE_TRUNCATED);

    // Order of the checks
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(6, 1);
    scoreboard.flip_header_bit(2, 1);
    scoreboard.send_packet(CODE_RESERVED);
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(3, 1);
    scoreboard.flip_header_bit(11, 1);
    scoreboard.send_packet(CODE_OPERATION);
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_header_bit(11, 1);
    scoreboard.flip_header_bit(17, 1);
    scoreboard.send_packet(CODE_FRAME);
    scoreboard.build_read(5);
    scoreboard.flip_header_bit(18, 1);
    scoreboard.cut_after_header();
    scoreboard.send_packet(CODE_COUNT);
    scoreboard.build_start();
    scoreboard.flip_header_bit(64 + 31, 0);
    scoreboard.cut_after_header();
    scoreboard.send_packet(CODE_HEADER_CRC);
    wait_quiet();

    // Nothing above changed the fabric
    for (int f = 0; f < TILE_COUNT; f++)
      scoreboard.send_read(f);
    scoreboard.send_data_packets(2);
    wait_quiet();

    // Data word and packet CRC
    scoreboard.build_write(2, OPERATOR_IDENTITY);
    scoreboard.flip_packet_bit(5, 77);
    scoreboard.send_packet(CODE_PACKET_CRC);
    scoreboard.send_start(CODE_REFUSED);
    scoreboard.send_read(2);
    scoreboard.send_write(2, OPERATOR_IDENTITY);
    scoreboard.send_start();
    scoreboard.build_write(5, OPERATOR_IDENTITY);
    scoreboard.flip_packet_bit(ROWS + 1, 3);
    scoreboard.send_packet(CODE_PACKET_CRC);
    scoreboard.send_start(CODE_REFUSED);
    wait_quiet();
    scoreboard.send_write(5, OPERATOR_IDENTITY);

    // Truncated on beat 12 of 27, with another operator's frame so that the
    // eleven rows shifted in show in the readback
    scoreboard.build_write(6, OPERATOR_SECOND);
    scoreboard.truncate_packet(12);
    scoreboard.send_packet(CODE_TRUNCATED);
    scoreboard.send_start(CODE_REFUSED);
    scoreboard.send_read(6);
    scoreboard.send_write(6, OPERATOR_IDENTITY);

    // Over-long: no tlast on the CRC beat, three more beats
    scoreboard.build_write(7, OPERATOR_SECOND);
    scoreboard.extend_packet(3);
    scoreboard.send_packet(CODE_OVERLONG);
    scoreboard.send_start(CODE_REFUSED);
    scoreboard.send_read(7);
    scoreboard.send_write(7, OPERATOR_IDENTITY);
    scoreboard.send_start();
    wait_quiet();

    // Bad CRC beat of read and start
    scoreboard.build_read(4);
    scoreboard.flip_packet_bit(1, 0);
    scoreboard.send_packet(CODE_PACKET_CRC);
    scoreboard.build_read(4);
    scoreboard.extend_packet(1);
    scoreboard.send_packet(CODE_OVERLONG);
    scoreboard.build_start();
    scoreboard.flip_packet_bit(1, 30);
    scoreboard.send_packet(CODE_PACKET_CRC);
    scoreboard.build_start();
    scoreboard.extend_packet(2);
    scoreboard.send_packet(CODE_OVERLONG);
    wait_quiet();

    // Frames and data intact
    for (int f = 0; f < TILE_COUNT; f++)
      scoreboard.send_read(f);
    scoreboard.send_data_packets(4);
    wait_quiet();
  endtask

  task automatic test_config_between_data();
    int choice;
    scoreboard.configure(OPERATOR_IDENTITY);
    wait_quiet();

    // Reads inside traffic
    scoreboard.send_data_packets(3);
    scoreboard.send_read(1);
    scoreboard.send_data_packets(2);
    scoreboard.send_read(6);
    scoreboard.send_data_packets(1);
    wait_quiet();

    // Write inside traffic
    scoreboard.send_data_packets(2);
    scoreboard.send_write(3, OPERATOR_IDENTITY);
    scoreboard.send_data_packets(2);
    wait_quiet();
    scoreboard.send_read(3);
    wait_quiet();

    // Starts with data in flight
    scoreboard.send_start();
    scoreboard.send_data_packets(3);
    scoreboard.send_start();
    scoreboard.send_data_packets(2);
    wait_quiet();

    // Header error straight behind data
    scoreboard.send_data_packets(2);
    scoreboard.build_start();
    scoreboard.flip_header_bit(70, 0);
    scoreboard.send_packet(CODE_HEADER_CRC);
    scoreboard.send_data_packets(1);
    wait_quiet();

    // Packets behind data, random stalls
    input_gap_percent = 20;
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int i = 0; i < 8; i++) begin
      scoreboard.send_data_packets(1 + $urandom_range(1));
      choice = $urandom_range(2);
      if (choice == 0) begin
        scoreboard.send_read($urandom_range(TILE_COUNT - 1));
      end else if (choice == 1) begin
        scoreboard.send_start();
      end else begin
        scoreboard.send_write(2, OPERATOR_IDENTITY);
        scoreboard.send_data_packets(1);
        scoreboard.send_start();
      end
    end
    scoreboard.send_data_packets(2);
    ready_mode = READY_HIGH;
    wait_quiet();
    input_gap_percent = 0;
  endtask

  task automatic test_operator_swap();
    scoreboard.configure(OPERATOR_IDENTITY);
    wait_quiet();
    scoreboard.send_data_packets(4);
    for (int f = 0; f < TILE_COUNT; f++) begin
      scoreboard.send_write(f, OPERATOR_SECOND);
      if (f == 0) begin
        scoreboard.quiet_from_tag = scoreboard.last_tag;
        scoreboard.quiet_armed = 1'b1;
      end
      scoreboard.send_data_packets(1);
    end
    scoreboard.send_start();
    scoreboard.quiet_to_tag = scoreboard.last_tag;
    scoreboard.send_data_packets(8);
    wait_quiet();
    if (scoreboard.quiet_armed || scoreboard.results_forbidden)
      fail("the start's status beat never ended the window without results");
    scoreboard.send_read(0);
    wait_quiet();
  endtask

  task automatic test_backpressure();
    scoreboard.configure(OPERATOR_IDENTITY);
    wait_quiet();

    // Long stall with input gaps
    input_gap_percent = 25;
    ready_mode = READY_LOW;
    scoreboard.send_data_packets(12);
    wait_noc(400);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_noc(200);
    ready_mode = READY_LOW;
    wait_noc(150);

    // Readback under backpressure
    scoreboard.send_read(4);
    scoreboard.send_data_packets(4);
    ready_mode = READY_RANDOM;
    ready_percent = 15;
    wait_noc(600);
    ready_mode = READY_LOW;
    wait_noc(200);

    // Stalls of random length
    scoreboard.send_data_packets(10);
    for (int i = 0; i < 12; i++) begin
      ready_mode = ($urandom_range(1) == 0) ? READY_LOW : READY_RANDOM;
      ready_percent = 10 + $urandom_range(80);
      wait_noc(20 + $urandom_range(180));
    end
    ready_mode = READY_HIGH;
    wait_quiet();
    input_gap_percent = 0;
  endtask

  task automatic test_fabric_reset();
    int results_before;
    int aborts_before;
    int statuses_before;
    int waited;
    scoreboard.configure(OPERATOR_IDENTITY);
    wait_quiet();

    // Stalled readback, cut write
    ready_mode = READY_COUNT;
    ready_budget = 5;
    scoreboard.send_read(2);
    scoreboard.send_write(5, OPERATOR_IDENTITY);
    wait_input_stalled();
    apply_reset(1, 0, 40, 0);

    // Parser restarts on a header
    scoreboard.send_read(0);
    scoreboard.send_read(2);
    scoreboard.send_read(5);
    scoreboard.send_start(CODE_REFUSED);
    ready_mode = READY_HIGH;
    wait_quiet();
    if (scoreboard.aborts_received != 1)
      fail($sformatf("%0d aborted beats after the cut readback, expected 1", scoreboard.aborts_received));
    scoreboard.fabric_reset_window = 1'b0;
    scoreboard.configure(OPERATOR_IDENTITY);
    scoreboard.send_data_packets(2);
    wait_quiet();

    // Cut data packet, read during reset
    ready_mode = READY_COUNT;
    ready_budget = 3;
    results_before = scoreboard.results_received;
    scoreboard.send_data_packets(1);
    wait_results(results_before + 3);
    wait_noc(60);
    fork
      apply_reset(1, 0, 30, 0);
      begin
        wait (fabric_rst_n === 1'b0);
        wait_ready_low();
        scoreboard.send_read(4);
      end
    join
    ready_mode = READY_HIGH;
    wait_quiet();
    if (scoreboard.aborts_received != 2)
      fail($sformatf("%0d aborted beats after the cut data packet, expected 2", scoreboard.aborts_received));
    scoreboard.fabric_reset_window = 1'b0;
    scoreboard.send_start(CODE_REFUSED);
    scoreboard.configure(OPERATOR_IDENTITY);
    scoreboard.send_data_packets(3);
    scoreboard.send_read(6);
    wait_quiet();

    // A held result that opens a packet is closed by an aborted beat, and
    // one that ends a packet is not
    for (int held = 7; held <= 8; held++) begin
      aborts_before = scoreboard.aborts_received;
      ready_mode = READY_COUNT;
      ready_budget = held;
      results_before = scoreboard.results_received;
      scoreboard.send_data_packets(2);
      wait_results(results_before + held);
      wait_noc(60);
      apply_reset(1, 0, 30, 0);
      ready_mode = READY_HIGH;
      wait_quiet();
      if (scoreboard.aborts_received != aborts_before + ((held == 8) ? 1 : 0))
        fail($sformatf("%0d aborted beats after a held result %0d, expected %0d",
                       scoreboard.aborts_received - aborts_before, held, (held == 8) ? 1 : 0));
      scoreboard.fabric_reset_window = 1'b0;
      scoreboard.configure(OPERATOR_IDENTITY);
      wait_quiet();
    end

    // A read held up by a full output FIFO is cut early by fabric_rst_n,
    // which leaves the chains rotated part of the way
    ready_mode = READY_LOW;
    scoreboard.send_data_packets(1);
    wait_noc(100);
    scoreboard.send_read(3, 0);
    wait_noc(200);
    apply_reset(1, 0, 30, 0);
    ready_mode = READY_HIGH;
    wait_quiet();
    scoreboard.fabric_reset_window = 1'b0;
    scoreboard.tile_cut_early[3] = 1'b1;
    scoreboard.send_read(3);
    scoreboard.configure(OPERATOR_IDENTITY);
    scoreboard.send_data_packets(2);
    wait_quiet();

    // Open data packet cut by fabric_rst_n, write after it
    scoreboard.configure(OPERATOR_IDENTITY);
    wait_quiet();
    results_before = scoreboard.results_received;
    aborts_before = scoreboard.aborts_received;
    scoreboard.send_open_data(OPEN_BEATS);
    wait_results(results_before + OPEN_BEATS);
    apply_reset(1, 0, 4, 0);
    wait_quiet();
    if (scoreboard.aborts_received != aborts_before + 1)
      fail($sformatf("%0d aborted beats after fabric_rst_n cut an open data packet, expected 1",
                     scoreboard.aborts_received - aborts_before));
    scoreboard.fabric_reset_window = 1'b0;
    wait_noc(50);

    // Only configuration packets are framed at the input, so no discard
    // waits for the open packet's tlast and the write is answered. The
    // scoreboard holds its status beat to code 0, valid flags 01, running
    // 0 and no dropped beat or discarded result: the reset cleared the
    // flags and the counters, and nothing was dropped after it.
    statuses_before = scoreboard.statuses_received;
    scoreboard.send_write(0, OPERATOR_IDENTITY);
    waited = 0;
    while (scoreboard.statuses_received == statuses_before) begin
      @(negedge noc_clk);
      waited++;
      if (waited > ANSWER_CYCLES)
        fail($sformatf("write of frame 0 after a cut data packet unanswered after %0d noc_clk cycles: %s",
                       ANSWER_CYCLES, scoreboard.pending_text()));
    end
    wait_quiet();
    $display("write after the cut data packet answered in %0d noc_clk cycles: %s", waited,
             status_text(scoreboard.last_status));
  endtask

  task automatic test_noc_reset();
    int results_before;
    scoreboard.configure(OPERATOR_IDENTITY);
    wait_quiet();

    // Stalled readback, cut write, read right after
    ready_mode = READY_COUNT;
    ready_budget = 5;
    scoreboard.send_read(2);
    scoreboard.send_write(5, OPERATOR_IDENTITY);
    wait_input_stalled();
    fork
      apply_reset(0, 1, 0, 40);
      begin
        wait (noc_rst_n === 1'b0);
        wait (noc_rst_n === 1'b1);
        scoreboard.send_read(2);
      end
    join
    ready_mode = READY_HIGH;
    scoreboard.send_read(5);
    scoreboard.send_data_packets(3);
    wait_quiet();
    if (scoreboard.aborts_received != 0)
      fail("an aborted beat after noc_rst_n");

    // Cut data packet, data right after
    ready_mode = READY_COUNT;
    ready_budget = 3;
    results_before = scoreboard.results_received;
    scoreboard.send_data_packets(3);
    wait_results(results_before + 3);
    wait_noc(60);
    fork
      apply_reset(0, 1, 0, 40);
      begin
        wait (noc_rst_n === 1'b0);
        wait (noc_rst_n === 1'b1);
        scoreboard.send_data_packets(2);
      end
    join
    ready_mode = READY_HIGH;
    wait_quiet();
    if (scoreboard.aborts_received != 0)
      fail("an aborted beat after noc_rst_n");
    scoreboard.send_read(7);
    scoreboard.send_data_packets(2);
    wait_quiet();

    // Receiver ready through a noc_rst_n of two cycles that falls while a
    // result waits. Nothing is sent from the fall until WATCH_CYCLES after
    // the ports open, so a beat taken in that time is one from before.
    ready_mode = READY_LOW;
    scoreboard.send_data_packets(1);
    wait_noc(100);
    if (m_axis_tvalid !== 1'b1)
      fail("bench: no result waits on m_axis before the short noc_rst_n");
    ready_in_reset = 1'b1;
    reset_watch = 1'b1;
    fork
      apply_reset(0, 1, 0, 2);
      begin
        wait (noc_rst_n === 1'b0);
        ready_mode = READY_HIGH;
      end
    join
    wait_noc(WATCH_CYCLES);
    reset_watch = 1'b0;
    ready_in_reset = 1'b0;
    scoreboard.send_read(3);
    scoreboard.send_data_packets(2);
    wait_quiet();
  endtask

  function automatic int beats_in_window(bit output_side, realtime start, realtime length);
    int count;
    count = 0;
    if (output_side) begin
      foreach (scoreboard.output_times[i])
        if (scoreboard.output_times[i] >= start && scoreboard.output_times[i] < start + length)
          count++;
    end else begin
      foreach (scoreboard.input_times[i])
        if (scoreboard.input_times[i] >= start && scoreboard.input_times[i] < start + length)
          count++;
    end
    return count;
  endfunction

  task automatic test_workload();
    int      config_before;
    int      config_beats;
    int      permille [2];
    int      total;
    int      count;
    int      total_cycles;
    int      input_cycles;
    realtime first;
    realtime last;
    realtime window;
    string   name;

    ready_mode = READY_HIGH;
    config_before = scoreboard.config_accepted;
    scoreboard.configure(OPERATOR_WORKLOAD);
    wait_quiet();
    config_beats = scoreboard.config_accepted - config_before;

    if (scoreboard.input_beats[OPERATOR_WORKLOAD] < WORKLOAD_BEATS)
      fail($sformatf("the workload stream has %0d beats, fewer than %0d",
                     scoreboard.input_beats[OPERATOR_WORKLOAD], WORKLOAD_BEATS));
    scoreboard.measuring = 1'b1;
    scoreboard.measure_depth = scoreboard.depth[OPERATOR_WORKLOAD];
    while (scoreboard.stream_position < scoreboard.input_beats[OPERATOR_WORKLOAD])
      scoreboard.send_data_packets(1);
    wait_quiet();
    scoreboard.measuring = 1'b0;
    if (scoreboard.results_received != scoreboard.input_beats[OPERATOR_WORKLOAD])
      fail($sformatf("%0d results, expected %0d", scoreboard.results_received,
                     scoreboard.input_beats[OPERATOR_WORKLOAD]));

    // Throughput windows
    window = WINDOW_CYCLES * fabric_period;
    for (int side = 0; side < 2; side++) begin
      if (side == 0) begin
        name = "input";
        first = scoreboard.input_times[SETTLE_BEATS];
        last = scoreboard.input_times[scoreboard.input_times.size() - 1];
      end else begin
        name = "output";
        first = scoreboard.output_times[SETTLE_BEATS];
        last = scoreboard.output_times[scoreboard.output_times.size() - 1];
      end
      if (last < first + WINDOWS * window)
        fail("the stream ends before the last window");
      total = 0;
      for (int w = 0; w < WINDOWS; w++) begin
        count = beats_in_window(side == 1, first + w * window, window);
        if (count * 1000 / WINDOW_CYCLES < PERMILLE_LIMIT)
          fail($sformatf("%s: %0d beats in window %0d of %0d fabric_clk cycles", name, count, w,
                         WINDOW_CYCLES));
        total += count;
      end
      permille[side] = total * 1000 / (WINDOWS * WINDOW_CYCLES);
    end

    total_cycles = int'($ceil(scoreboard.worst_total / fabric_period - 0.001));
    input_cycles = int'($ceil(scoreboard.worst_input / fabric_period - 0.001));
    $display("FIGURE stream_in_permille %0d", permille[0]);
    $display("FIGURE stream_out_permille %0d", permille[1]);
    $display("FIGURE config_beats %0d", config_beats);
    $display("FIGURE stream_total_latency_cycles %0d", total_cycles);
    $display("FIGURE stream_latency_cycles %0d", input_cycles);
    if (config_beats != TILE_COUNT * (ROWS + 2) + 2)
      fail($sformatf("%0d configuration beats, expected %0d", config_beats, TILE_COUNT * (ROWS + 2) + 2));
    if (config_beats > CONFIG_LIMIT)
      fail($sformatf("%0d configuration beats, above %0d", config_beats, CONFIG_LIMIT));
    if (input_cycles > LATENCY_LIMIT)
      fail($sformatf("input latency up to %0.2f fabric_clk cycles, above %0d",
                     scoreboard.worst_input / fabric_period, LATENCY_LIMIT));
  endtask

  task automatic test_aborted_packet();
    int results_before;
    scoreboard.configure(OPERATOR_MERGE);
    wait_quiet();

    // Packet 1 leaves an output packet open, the read closes it, and the
    // results of packet 2 up to the merged last flag are discarded
    scoreboard.send_data_packets(1);
    scoreboard.send_read(2);
    scoreboard.send_data_packets(1);
    wait_quiet();
    if (scoreboard.aborts_received != 1 || scoreboard.results_received != 8)
      fail($sformatf("%0d aborted beats and %0d results, expected 1 and 8",
                     scoreboard.aborts_received, scoreboard.results_received));
    scoreboard.send_read(5);
    wait_quiet();

    // Packets 3 and 4 leave as one packet
    results_before = scoreboard.results_received;
    scoreboard.send_data_packets(2);
    wait_quiet();
    if (scoreboard.results_received != results_before + 16)
      fail("the results of packets 3 and 4 did not all leave");

    // A start with an output packet open resets the fabric, so nothing
    // behind it is discarded
    results_before = scoreboard.results_received;
    scoreboard.send_data_packets(1);
    scoreboard.send_start();
    scoreboard.send_data_packets(4);
    wait_quiet();
    if (scoreboard.aborts_received != 2 || scoreboard.results_received != results_before + 40)
      fail($sformatf("%0d aborted beats and %0d results around the start, expected 2 and 40",
                     scoreboard.aborts_received, scoreboard.results_received - results_before));

    // A header error skips the drain but still closes the open packet
    results_before = scoreboard.results_received;
    scoreboard.send_data_packets(1);
    wait_results(results_before + 1);
    scoreboard.build_read(3);
    scoreboard.flip_header_bit(40, 0);
    scoreboard.send_packet(CODE_HEADER_CRC);
    scoreboard.send_data_packets(3);
    wait_quiet();
    if (scoreboard.aborts_received != 3)
      fail($sformatf("%0d aborted beats, expected 3", scoreboard.aborts_received));
    scoreboard.send_read(0);
    wait_quiet();
  endtask

  task automatic test_reset_pulses();
    scoreboard.configure(OPERATOR_IDENTITY);
    scoreboard.send_data_packets(2);
    wait_quiet();

    // fabric_rst_n alone at its minimum width
    apply_reset(1, 0, 2, 0);
    wait_quiet();
    scoreboard.fabric_reset_window = 1'b0;
    scoreboard.send_start(CODE_REFUSED);
    scoreboard.configure(OPERATOR_IDENTITY);
    scoreboard.send_data_packets(2);
    wait_quiet();

    // noc_rst_n alone at its minimum width
    scoreboard.send_write(0, OPERATOR_IDENTITY);
    scoreboard.send_data_packets(1);
    wait_quiet();
    wait_noc(50);
    apply_reset(0, 1, 0, 2);
    scoreboard.send_start();
    scoreboard.send_data_packets(2);
    wait_quiet();

    // Both together at their minimum widths, cutting a write that waits
    // behind a long drain, with a new packet right after
    scoreboard.send_read(1, 65535);
    scoreboard.send_write(3, OPERATOR_IDENTITY);
    wait_input_stalled();
    fork
      apply_reset(1, 1, 2, 2);
      begin
        wait (noc_rst_n === 1'b0);
        wait (noc_rst_n === 1'b1);
        scoreboard.send_read(4);
      end
    join
    wait_quiet();
    scoreboard.fabric_reset_window = 1'b0;
    scoreboard.send_start(CODE_REFUSED);
    scoreboard.configure(OPERATOR_IDENTITY);
    scoreboard.send_data_packets(2);
    wait_quiet();
  endtask

  // Each configuration of the case folder runs from its start until the
  // write of the next stops it, and a last write stops the last.
  task automatic run_free_configs();
    for (int c = 0; c < scoreboard.free_configs; c++) begin
      for (int f = 0; f < TILE_COUNT; f++)
        scoreboard.send_write(f, scoreboard.free_source(c));
      scoreboard.send_free_start(c);
      wait_free_results(c);
    end
    scoreboard.send_write(0, scoreboard.free_source(scoreboard.free_configs - 1));
  endtask

  // Each random configuration runs without input from its start until the
  // write of the next stops it. The last write is followed by more dropped
  // beats than the low nine bits of the status count can hold.
  task automatic test_random_configs();
    ready_mode = READY_HIGH;
    run_free_configs();
    scoreboard.send_data_packets(DROPPED_PACKETS);
    scoreboard.send_read(0);
    wait_quiet();
    $display("%0d random configurations, %0d results", scoreboard.free_configs,
             scoreboard.free_received);
  endtask

  // The release probe routes one stream bit through a right turn, the
  // only switch-box input that differs between releases 1.0 and 1.1, so
  // the result bit that it lands on names the release. Its results are
  // checked beat for beat against the case folder's.
  task automatic test_release_probe();
    int release_index;
    ready_mode = READY_HIGH;
    scoreboard.configure(OPERATOR_PROBE);
    scoreboard.results_seen = '0;
    scoreboard.send_data_packets(scoreboard.input_beats[OPERATOR_PROBE] / 8);
    wait_quiet();
    release_index = -1;
    for (int r = 0; r < RELEASES; r++)
      if (scoreboard.results_seen === (128'd1 << scoreboard.probe_result[r]))
        release_index = r;
    if (release_index < 0)
      fail($sformatf("release probe: result bits %h are neither bit %0d (1.0) nor bit %0d (1.1)",
                     scoreboard.results_seen, scoreboard.probe_result[0], scoreboard.probe_result[1]));
    $display("release probe: input bit %0d on result bit %0d, release 1.%0d", scoreboard.probe_input,
             scoreboard.probe_result[release_index], release_index);
  endtask

  // The release probe runs first. The entry operators then pass their
  // streams through row 0's north-heading outputs, bypassed and then
  // registered. Each sweep configuration then runs without input, with its
  // results checked cycle for cycle, until the write of the next stops it.
  task automatic test_track_sweep();
    test_release_probe();
    ready_mode = READY_HIGH;
    for (int id = OPERATOR_ENTRY_BYPASSED; id <= OPERATOR_ENTRY_REGISTERED; id++) begin
      scoreboard.configure(id);
      scoreboard.send_data_packets(scoreboard.input_beats[id] / 8);
      wait_quiet();
      if (scoreboard.stream_position != scoreboard.input_beats[id])
        fail($sformatf("%0d beats of the %s stream sent, not %0d", scoreboard.stream_position,
                       operator_name(id), scoreboard.input_beats[id]));
    end
    run_free_configs();
    wait_quiet();
    $display("%0d sweep configurations, %0d results", scoreboard.free_configs,
             scoreboard.free_received);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin : main
    read_settings();
    fill_crc_table();
    scoreboard.read_cases();
    scoreboard.read_free_runs((test_name == "track_sweep") ? "sweep" : "random");
    scoreboard.check_crc_vectors();
    settings_ready = 1'b1;
    initial_reset();

    case (test_name)
      "config_readback":     test_config_readback();
      "header_errors":       test_header_errors();
      "config_between_data": test_config_between_data();
      "operator_swap":       test_operator_swap();
      "backpressure":        test_backpressure();
      "fabric_reset":        test_fabric_reset();
      "noc_reset":           test_noc_reset();
      "workload":            test_workload();
      "aborted_packet":      test_aborted_packet();
      "random_configs":      test_random_configs();
      "track_sweep":         test_track_sweep();
      "release_probe":       test_release_probe();
      default:               test_reset_pulses();
    endcase

    wait_quiet();
    if (scoreboard.busy())
      fail($sformatf("left over at the end: %s", scoreboard.pending_text()));
    if (scoreboard.data_open || scoreboard.response_open)
      fail("an output packet is still open at the end");
    if (scoreboard.resets_applied == 0 && scoreboard.statuses_received != scoreboard.responses_sent)
      fail($sformatf("%0d status beats for %0d packets", scoreboard.statuses_received, scoreboard.responses_sent));
    if (scoreboard.resets_applied == 0 &&
        scoreboard.results_received + scoreboard.results_discarded != scoreboard.live_accepted)
      fail($sformatf("%0d results and %0d discarded for %0d data beats", scoreboard.results_received,
                     scoreboard.results_discarded, scoreboard.live_accepted));
    $display("%0d packets, %0d status beats, %0d readback rows, %0d aborted beats, %0d data beats, %0d results",
             scoreboard.responses_sent, scoreboard.statuses_received, scoreboard.rows_received,
             scoreboard.aborts_received, scoreboard.data_accepted, scoreboard.results_received);
    $display("FIGURE cycles %0d", fabric_cycles);
    $display("BENCH PASS");
    $finish;
  end

endmodule
