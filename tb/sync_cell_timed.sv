// ==========================================================================
// sync_cell_timed.sv: synchronizer model with per-bit layout crossing times
// ==========================================================================

// The table named by +sync_table holds one line a bit, PATH BIT RISE_PS
// FALL_PS, where PATH is the instance's %m, and # starts a comment line.
//
// Stands in for rtl/sync_cell.sv in the RTL reference of the timed netlist
// check. Each bit's input reaches the first stage as late as in the layout,
// relative to the mean clock arrivals of both domains, which the reference
// sets apart by the bench's noc_clk phase or by +fabric_clk_delay_ps below.
module sync_cell #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  string            path;
  real              rise_delay [WIDTH];
  real              fall_delay [WIDTH];
  real              sample_delay = 0.0;
  bit               loaded       = 1'b0;
  logic [WIDTH-1:0] late;
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  longint           edges        = 0;

  initial path = $sformatf("%m");

  // Table
  initial begin : load
    string file_name;
    string line;
    string name;
    int    handle;
    int    bit_index;
    int    fields;
    real   rise_ps;
    real   fall_ps;
    real   earliest;
    bit    found [WIDTH];

    if (!$value$plusargs("sync_table=%s", file_name))
      $fatal(1, "SYNC TABLE %s: no +sync_table plusarg", path);
    handle = $fopen(file_name, "r");
    if (handle == 0)
      $fatal(1, "SYNC TABLE %s: cannot read %s", path, file_name);

    while ($fgets(line, handle) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      fields = $sscanf(line, "%s %d %f %f", name, bit_index, rise_ps, fall_ps);
      if (fields != 4)
        $fatal(1, "SYNC TABLE %s: unreadable line in %s: %s", path, file_name, line);
      if (name != path)
        continue;
      if (bit_index < 0 || bit_index >= WIDTH)
        $fatal(1, "SYNC TABLE %s: bit %0d of a %0d-bit synchronizer", path, bit_index, WIDTH);
      if (found[bit_index])
        $fatal(1, "SYNC TABLE %s: bit %0d given twice", path, bit_index);
      found[bit_index] = 1'b1;
      rise_delay[bit_index] = rise_ps / 1000.0;
      fall_delay[bit_index] = fall_ps / 1000.0;
    end
    $fclose(handle);

    for (int i = 0; i < WIDTH; i++)
      if (!found[i])
        $fatal(1, "SYNC TABLE %s: bit %0d is not in %s", path, i, file_name);

    // A negative time cannot delay the input, so the instance samples that
    // much later and every bit's input is delayed by as much more.
    earliest = 0.0;
    for (int i = 0; i < WIDTH; i++) begin
      if (rise_delay[i] < earliest)
        earliest = rise_delay[i];
      if (fall_delay[i] < earliest)
        earliest = fall_delay[i];
    end
    sample_delay = -earliest;
    for (int i = 0; i < WIDTH; i++) begin
      rise_delay[i] += sample_delay;
      fall_delay[i] += sample_delay;
    end
    loaded = 1'b1;
  end

  // Crossing, a transport delay by edge
  for (genvar i = 0; i < WIDTH; i++) begin : g_bit
    always @(d[i] or loaded) begin
      if (loaded) begin
        case (d[i])
          1'b1:    late[i] <= #(rise_delay[i]) d[i];
          1'b0:    late[i] <= #(fall_delay[i]) d[i];
          default: late[i] <= #((rise_delay[i] > fall_delay[i]) ? rise_delay[i] : fall_delay[i]) d[i];
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    edges  <= edges + 1;
    stage2 <= stage1;
  end

  // The first stage of the netlists takes a change of D that reaches it at
  // the same picosecond as its clock edge, so the model samples once the
  // changes of that instant are made: the toggle below is a nonblocking
  // update, which comes after the delayed updates of the input.
  bit sample = 1'b0;

  always @(posedge clk) begin
    if (sample_delay > 0.0) begin
      longint edge_count;
      edge_count = edges;
      #(sample_delay);
      if (edges != edge_count + 1)
        $fatal(1, "SYNC TABLE %s: sampling %0.3f ns late reaches the next clock edge", path, sample_delay);
    end
    sample <= ~sample;
  end

  always @(sample) begin
    stage1 = late;
    note_sample();
  end

  assign q = stage2;

  // ==========================================================================
  // Margins
  // ==========================================================================

  // With +sync_margins=FOLDER each instance writes FOLDER/PATH.tsv at the
  // end: for each bit the least time by which its input changed before the
  // sample that took it and after the sample before it, with the times of
  // those samples. A bit moved by more takes that change in another cycle.
  realtime sampled_at = -1.0;
  realtime changed_at      [WIDTH];
  bit      pending         [WIDTH];
  realtime before_margin   [WIDTH];
  realtime before_at       [WIDTH];
  realtime after_margin    [WIDTH];
  realtime after_at        [WIDTH];

  initial
    for (int i = 0; i < WIDTH; i++) begin
      before_margin[i] = -1.0;
      after_margin[i] = -1.0;
    end

  function automatic void note_sample();
    for (int i = 0; i < WIDTH; i++) begin
      if (pending[i] && (before_margin[i] < 0.0 || $realtime - changed_at[i] < before_margin[i])) begin
        before_margin[i] = $realtime - changed_at[i];
        before_at[i] = $realtime;
      end
      pending[i] = 1'b0;
    end
    sampled_at = $realtime;
  endfunction

  // Only changes between known values count
  for (genvar i = 0; i < WIDTH; i++) begin : g_margin
    logic previous = 1'bx;
    always @(late[i]) begin
      if (!$isunknown(previous) && !$isunknown(late[i])) begin
        changed_at[i] = $realtime;
        pending[i] = 1'b1;
        if (sampled_at >= 0.0 && (after_margin[i] < 0.0 || $realtime - sampled_at < after_margin[i])) begin
          after_margin[i] = $realtime - sampled_at;
          after_at[i] = $realtime;
        end
      end
      previous = late[i];
    end
  end

  final begin
    string folder;
    int    handle;
    if ($value$plusargs("sync_margins=%s", folder)) begin
      handle = $fopen({folder, "/", path, ".tsv"}, "w");
      if (handle == 0)
        $fatal(1, "SYNC TABLE %s: cannot write %s/%s.tsv", path, folder, path);
      for (int i = 0; i < WIDTH; i++)
        $fdisplay(handle, "%s %0d %0.1f %0.3f %0.1f %0.3f", path, i, before_margin[i] * 1000.0, before_at[i],
                  after_margin[i] * 1000.0, after_at[i]);
      $fclose(handle);
    end
  end

endmodule

// ==========================================================================
// Fabric clock delay
// ==========================================================================

// With +fabric_clk_delay_ps the fabric's fabric_clk port is forced to the
// bench's clock that much later. The bench's own fabric_clk, its noc_clk
// phase and so its whole timeline stay as in the run on the netlists, whose
// clock trees delay fabric_clk more than noc_clk. A noc_clk phase moved
// below zero instead would be wrapped by a period, and the bench's first
// reset, which counts noc_clk edges and then fabric_clk cycles, would start
// each test a noc_clk cycle late.
module crossing_clock;

  real  delay = 0.0;
  logic late  = 1'b0;

  initial begin
    int delay_ps;
    if ($value$plusargs("fabric_clk_delay_ps=%d", delay_ps)) begin
      if (delay_ps < 0)
        $fatal(1, "CROSSING CLOCK: fabric_clk delay of %0d ps", delay_ps);
      delay = delay_ps / 1000.0;
      force fabric_tb.dut.fabric_clk = late;
    end
  end

  always @(fabric_tb.fabric_clk)
    late <= #(delay) fabric_tb.fabric_clk;

endmodule

bind fabric_tb crossing_clock u_crossing_clock ();
