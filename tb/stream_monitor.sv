// ==========================================================================
// stream_monitor.sv: each stream beat's latency to row 0
// ==========================================================================

// The bench may not reach inside the design, so the stream checks bind
// this monitor into it. It reads the bench and the row-0 tiles' ports by
// hierarchical name. The final netlists keep those ports, so it runs on
// them too. A beat's latency runs from the noc_clk edge of its s_axis
// handshake to the fabric_clk edge at which row 0's first register takes
// it, and the run fails above LATENCY_LIMIT fabric_clk cycles.
module stream_monitor;

  timeunit 1ns;
  timeprecision 1ps;

  import aiz_pkg::*;
  import fabric_tb_pkg::fail;

  localparam int LATENCY_LIMIT = 8;

  // The valid flag rides on length-four position 16 under site column 0,
  // and each site column's eight length-four bits end at the row-0 site.
  localparam int VALID_BIT = 16;
  localparam int L4_FIRST  = L4_SPAN - (TRACKS - L1_TRACKS);

  typedef struct {
    realtime      taken_at;
    logic [127:0] data;
  } handshake_t;

  // ==========================================================================
  // Signals
  // ==========================================================================

  wire                   noc_clk    = fabric_tb.noc_clk;
  wire                   fabric_clk = fabric_tb.fabric_clk;
  wire                   in_taken   = fabric_tb.s_axis_tvalid === 1'b1 && fabric_tb.s_axis_tready === 1'b1 &&
                                      fabric_tb.s_axis_tuser === 1'b0;
  wire                   run        = fabric_tb.dut.u_tile_r0_c0.run;
  wire [2*L1_TRACKS-1:0] l1 [TILE_COLS];
  wire [2*L4_SPAN-1:0]   l4 [TILE_COLS];

  assign l1[0] = fabric_tb.dut.u_tile_r0_c0.south_l1_in;
  assign l1[1] = fabric_tb.dut.u_tile_r0_c1.south_l1_in;
  assign l1[2] = fabric_tb.dut.u_tile_r0_c2.south_l1_in;
  assign l1[3] = fabric_tb.dut.u_tile_r0_c3.south_l1_in;
  assign l4[0] = fabric_tb.dut.u_tile_r0_c0.south_l4_in;
  assign l4[1] = fabric_tb.dut.u_tile_r0_c1.south_l4_in;
  assign l4[2] = fabric_tb.dut.u_tile_r0_c2.south_l4_in;
  assign l4[3] = fabric_tb.dut.u_tile_r0_c3.south_l4_in;

  handshake_t waiting [$];
  realtime    worst    = 0.0;
  int         taken    = 0;
  int         arrived  = 0;
  string      mode     = "steady";

  initial
    void'($value$plusargs("workload_mode=%s", mode));

  function automatic logic [127:0] row0_data();
    logic [127:0] data;
    for (int col = 0; col < TILE_COLS; col++) begin
      for (int site = 0; site < 2; site++) begin
        data[TRACKS*(2*col+site) +: L1_TRACKS] = l1[col][L1_TRACKS*site +: L1_TRACKS];
        data[TRACKS*(2*col+site) + L1_TRACKS +: TRACKS - L1_TRACKS] =
          l4[col][L4_SPAN*site + L4_FIRST +: TRACKS - L1_TRACKS];
      end
    end
    return data;
  endfunction

  // ==========================================================================
  // Handshakes
  // ==========================================================================

  // Sampled at the falling noc_clk edge, like the bench's ports, so the
  // time is that of the rising edge that follows. Only the workload's
  // stream counts, while the bench measures it.
  always @(negedge noc_clk)
    if (fabric_tb.scoreboard.measuring && in_taken) begin
      waiting.push_back('{$realtime + fabric_tb.noc_period / 2.0, fabric_tb.s_axis_tdata});
      taken++;
    end

  // ==========================================================================
  // Row 0
  // ==========================================================================

  // The tiles register run once more, so row 0 advances at a rising edge
  // when the port was high at the edge before. The falling edge gives the
  // values that the next rising edge takes.
  initial begin : row0
    handshake_t   beat;
    logic [127:0] data;
    logic         advance;
    logic         measured;
    int           cycles;
    advance = 1'b0;
    measured = 1'b0;
    forever begin
      @(negedge fabric_clk);
      if (advance && l4[0][VALID_BIT] === 1'b1 && fabric_tb.scoreboard.measuring) begin
        if (waiting.size() == 0)
          fail("row 0 takes a data beat that was never handed over");
        beat = waiting.pop_front();
        data = row0_data();
        if (data !== beat.data)
          fail($sformatf("row 0 takes data %h, expected %h from the handshake at %0.3f ns", data, beat.data,
                         beat.taken_at));
        if ($realtime + fabric_tb.fabric_period / 2.0 - beat.taken_at > worst)
          worst = $realtime + fabric_tb.fabric_period / 2.0 - beat.taken_at;
        arrived++;
      end
      advance = (run === 1'b1);

      // Figures once the bench stops measuring. Backpressure holds beats
      // back on purpose, so those runs have no latency bound.
      if (fabric_tb.scoreboard.measuring)
        measured = 1'b1;
      if (measured && !fabric_tb.scoreboard.measuring) begin
        measured = 1'b0;
        if (arrived != taken || waiting.size() != 0)
          fail($sformatf("row 0 took %0d of %0d data beats", arrived, taken));
        if (mode == "steady" || mode == "bursts") begin
          cycles = int'($ceil(worst / fabric_tb.fabric_period - 0.001));
          $display("FIGURE stream_latency_ns %0.2f", worst);
          $display("FIGURE stream_latency_cycles %0d", cycles);
          if (cycles > LATENCY_LIMIT)
            fail($sformatf("input latency up to %0.2f ns, %0d fabric_clk cycles, above %0d", worst, cycles,
                           LATENCY_LIMIT));
        end
      end
    end
  end

endmodule

bind fabric_tb stream_monitor u_stream_monitor ();
