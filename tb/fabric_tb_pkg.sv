// ==========================================================================
// fabric_tb_pkg.sv: packets, expected state and scoreboard of the testbench
// ==========================================================================

package fabric_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import aiz_pkg::*;

  // ==========================================================================
  // Operations, status codes and test cases
  // ==========================================================================

  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ  = 4'd2;
  localparam logic [3:0] OP_START = 4'd3;

  localparam logic [3:0] CODE_DONE       = 4'd0;
  localparam logic [3:0] CODE_HEADER_CRC = 4'd1;
  localparam logic [3:0] CODE_RESERVED   = 4'd2;
  localparam logic [3:0] CODE_OPERATION  = 4'd3;
  localparam logic [3:0] CODE_FRAME      = 4'd4;
  localparam logic [3:0] CODE_COUNT      = 4'd5;
  localparam logic [3:0] CODE_TRUNCATED  = 4'd6;
  localparam logic [3:0] CODE_OVERLONG   = 4'd7;
  localparam logic [3:0] CODE_PACKET_CRC = 4'd8;
  localparam logic [3:0] CODE_REFUSED    = 4'd9;
  localparam logic [3:0] CODE_ABORTED    = 4'd15;

  localparam logic [7:0] ALL_VALID = 8'hFF;

  localparam int OPERATORS                 = 7;
  localparam int OPERATOR_IDENTITY         = 0;
  localparam int OPERATOR_SECOND           = 1;
  localparam int OPERATOR_MERGE            = 2;
  localparam int OPERATOR_WORKLOAD         = 3;
  localparam int OPERATOR_ENTRY_BYPASSED   = 4;
  localparam int OPERATOR_ENTRY_REGISTERED = 5;
  localparam int OPERATOR_PROBE            = 6;
  localparam int RELEASES                  = 2;
  localparam int MAX_BEATS                 = 8192;
  localparam int DRAIN_MARGIN              = 8;
  localparam int RESPONSE_SLOTS            = 256;
  localparam int MAX_CONFIGS               = 48;
  localparam int MAX_FREE_RESULTS          = 256;

  // ==========================================================================
  // Types
  // ==========================================================================

  typedef struct packed {
    logic         user;
    logic         last;
    logic [127:0] data;
  } beat_t;

  // What the fabric does with an input beat
  typedef enum int {
    KIND_CONFIG,
    KIND_LIVE,
    KIND_DROPPED,
    KIND_CUT
  } beat_kind_t;

  typedef struct {
    beat_t        beat;
    beat_kind_t   kind;
    int           seq;
    logic [128:0] expected;
  } input_item_t;

  typedef struct {
    int           seq;
    logic [128:0] expected;
    realtime      accepted_at;
  } result_item_t;

  typedef struct {
    int          seq;
    int          slot;
    logic [3:0]  op;
    logic [3:0]  code;
    logic [3:0]  frame;
    logic [15:0] tag;
    logic [7:0]  valid;
    logic        running;
    logic        rows_sent;
    logic        rows_known;
    logic        rotation_allowed;
    logic        optional;
    logic [7:0]  valid_before;
    logic        running_before;
    logic        rewrite;
    logic        header_failed;
    logic        rotation_required;
    int          free_config;
    logic        free_end;
  } response_item_t;

  function automatic void fail(string reason);
    $display("BENCH FAIL %s (%0.3f ns)", reason, $realtime);
    $fatal(1, "%s", reason);
  endfunction

  // ==========================================================================
  // CRC-32
  // ==========================================================================

  // Reflected IEEE 802.3 polynomial, a byte at a time from the word's least
  // significant byte
  logic [31:0] crc_table [0:255];

  function automatic void fill_crc_table();
    logic [31:0] value;
    for (int b = 0; b < 256; b++) begin
      value = 32'(b);
      for (int i = 0; i < 8; i++)
        value = value[0] ? ((value >> 1) ^ 32'hEDB88320) : (value >> 1);
      crc_table[b] = value;
    end
  endfunction

  function automatic logic [31:0] crc32_step(logic [31:0] crc, logic [63:0] word);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 8) ^ crc_table[value[7:0] ^ word[8*i +: 8]];
    return value;
  endfunction

  function automatic logic [31:0] crc32_word(logic [63:0] word);
    return crc32_step(32'hFFFFFFFF, word) ^ 32'hFFFFFFFF;
  endfunction

  // ==========================================================================
  // Header and status fields
  // ==========================================================================

  function automatic logic [63:0] header_word0(logic [3:0] op, logic [3:0] frame,
                                               logic [15:0] count, logic [15:0] drain,
                                               logic [15:0] tag);
    return {tag, drain, count, 4'h0, frame, 4'h0, op};
  endfunction

  function automatic logic [127:0] header_data(logic [63:0] word0);
    return {32'h0, crc32_word(word0), word0};
  endfunction

  function automatic logic [15:0] frame_count(logic [3:0] op);
    return (op == OP_START) ? 16'd0 : 16'(FRAME_WORDS);
  endfunction

  function automatic logic [127:0] aborted_beat();
    return {120'h0, CODE_ABORTED, 4'h0};
  endfunction

  function automatic string status_text(logic [127:0] data);
    return $sformatf("op %0d code %0d frame %0d tag %h valid %h running %0d dropped %0d crc %h discarded %0d",
                     data[3:0], data[7:4], data[11:8], data[31:16], data[39:32], data[40],
                     data[63:48], data[95:64], data[111:96]);
  endfunction

  function automatic string operator_name(int operator_id);
    case (operator_id)
      OPERATOR_IDENTITY:         return "identity";
      OPERATOR_SECOND:           return "second";
      OPERATOR_MERGE:            return "merge";
      OPERATOR_WORKLOAD:         return "workload";
      OPERATOR_ENTRY_BYPASSED:   return "entry_bypassed";
      OPERATOR_ENTRY_REGISTERED: return "entry_registered";
      default:                   return "probe";
    endcase
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  // Line without white space
  function automatic string compact(string line);
    string text;
    text = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r")
        text = {text, line.substr(i, i)};
    end
    return text;
  endfunction

  function automatic bit is_comment(string text);
    if (text.len() == 0)
      return 1'b1;
    if (text[0] == "#")
      return 1'b1;
    return text.len() >= 2 && text[0] == "/" && text[1] == "/";
  endfunction

  function automatic bit is_hex(string text);
    for (int i = 0; i < text.len(); i++) begin
      if (!((text[i] >= "0" && text[i] <= "9") ||
            (text[i] >= "a" && text[i] <= "f") ||
            (text[i] >= "A" && text[i] <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int open_case(string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    return file;
  endfunction

  // ==========================================================================
  // Expected state and scoreboard
  // ==========================================================================

  // Packets are predicted as they are queued, in input order, so the model
  // state always stands after the last queued packet. Results and responses
  // are checked as they leave the output.
  class fabric_scoreboard;

    // Settings
    real   fabric_period = 1.0;
    real   noc_period    = 0.8;
    string case_root     = "tests/cases";
    int    drain_cycles  = 0;

    // Test cases
    logic [127:0] frame_memory  [0:OPERATORS*TILE_COUNT*ROWS-1];
    logic [131:0] input_memory  [0:OPERATORS*MAX_BEATS-1];
    logic [131:0] output_memory [0:OPERATORS*MAX_BEATS-1];
    int           input_beats   [OPERATORS];
    int           output_beats  [OPERATORS];
    int           depth         [OPERATORS];

    // Release probe: its stream bit, the result bit of releases 1.0 and
    // 1.1, and every result bit seen high since the probe started
    int           probe_input        = -1;
    int           probe_result       [RELEASES];
    logic [127:0] results_seen       = '0;

    // Configurations of one case folder, random or the sweep, each with the
    // results it gives without input
    string        free_name          = "";
    logic [127:0] free_frame_memory  [0:MAX_CONFIGS*TILE_COUNT*ROWS-1];
    logic [131:0] free_result_memory [0:MAX_CONFIGS*MAX_FREE_RESULTS-1];
    int           free_configs       = 0;
    int           free_results       = 0;
    int           free_minimum       = 0;

    // Input side
    input_item_t input_queue [$];
    int          next_seq         = 0;
    logic        input_mid_packet = 1'b0;
    int          config_accepted  = 0;
    int          data_accepted    = 0;
    int          live_accepted    = 0;

    // Output side
    logic [127:0]   expected_rows  [RESPONSE_SLOTS][ROWS];
    result_item_t   result_queue   [$];
    response_item_t response_queue [$];
    int             dropped_seqs   [$];
    int             discarded_seqs [$];
    logic [127:0]   response_rows  [$];
    logic           discard_active      = 1'b0;
    int             discard_until       = -1;
    int             accepted_starts     [$];
    logic           data_open           = 1'b0;
    logic           response_open       = 1'b0;
    logic           results_forbidden   = 1'b0;
    logic           quiet_armed         = 1'b0;
    logic [15:0]    quiet_from_tag      = '0;
    logic [15:0]    quiet_to_tag        = '0;
    logic           fabric_reset_window = 1'b0;
    logic           noc_reset_window    = 1'b0;
    int             results_received    = 0;
    int             results_discarded   = 0;
    int             statuses_received   = 0;
    int             aborts_received     = 0;
    int             rows_received       = 0;
    int             responses_sent      = 0;
    int             resets_applied      = 0;
    logic [127:0]   last_status         = '0;

    // Runs without input, from a start to the write that stops them
    logic           free_queued         = 1'b0;
    int             free_config         = -1;
    int             free_index          = 0;
    int             free_received       = 0;

    // Workload figures
    logic    measuring     = 1'b0;
    int      measure_depth = 0;
    realtime worst_total   = 0.0;
    realtime worst_input   = 0.0;
    realtime input_times  [$];
    realtime output_times [$];

    // Expected state of the fabric
    logic [7:0]   model_valid     = 8'h00;
    logic         model_running   = 1'b0;
    logic [127:0] tile_rows       [TILE_COUNT][ROWS];
    int           tile_source     [TILE_COUNT];
    logic         tile_known      [TILE_COUNT];
    logic         tile_rotated    [TILE_COUNT];
    logic         tile_cut_early  [TILE_COUNT];
    int           stream_position = 0;
    int           next_tag        = 0;
    logic [15:0]  last_tag        = '0;
    beat_t        packet          [$];

    function new();
      for (int f = 0; f < TILE_COUNT; f++) begin
        for (int r = 0; r < ROWS; r++)
          tile_rows[f][r] = '0;
        tile_source[f] = -1;
        tile_known[f] = 1'b0;
        tile_rotated[f] = 1'b0;
        tile_cut_early[f] = 1'b0;
      end
      for (int i = 0; i < OPERATORS; i++) begin
        input_beats[i] = 0;
        output_beats[i] = 0;
        depth[i] = 0;
      end
      for (int r = 0; r < RELEASES; r++)
        probe_result[r] = -1;
    endfunction

    // ========================================================================
    // Case files
    // ========================================================================

    // Memory 0 holds frames, 1 input beats, 2 expected results, 3 frames run
    // without input and 4 their results
    function int read_hex(string path, int memory, int base, int digits, int limit);
      int           file;
      int           count;
      int           line_number;
      string        line;
      string        text;
      logic [131:0] value;
      file = open_case(path);
      count = 0;
      line_number = 0;
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) == 0)
          break;
        line_number++;
        text = compact(line);
        if (is_comment(text))
          continue;
        if (text.len() != digits || !is_hex(text))
          fail($sformatf("%s line %0d: expected %0d hex digits: '%s'", path, line_number, digits, text));
        if (count >= limit)
          fail($sformatf("%s: more than %0d lines", path, limit));
        value = '0;
        if ($sscanf(text, "%h", value) != 1)
          fail($sformatf("%s line %0d: unparsed", path, line_number));
        case (memory)
          0:       frame_memory[base + count] = value[127:0];
          1:       input_memory[base + count] = value;
          2:       output_memory[base + count] = value;
          3:       free_frame_memory[base + count] = value[127:0];
          default: free_result_memory[base + count] = value;
        endcase
        count++;
      end
      $fclose(file);
      return count;
    endfunction

    function void read_info(string path, int operator_id);
      int    file;
      int    line_number;
      int    value;
      string line;
      string key;
      bit    seen [string];
      file = open_case(path);
      line_number = 0;
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) == 0)
          break;
        line_number++;
        if (is_comment(compact(line)))
          continue;
        key = "";
        value = 0;
        if ($sscanf(line, "%s %d", key, value) != 2)
          fail($sformatf("%s line %0d: unparsed '%s'", path, line_number, line));
        seen[key] = 1'b1;
        case (key)
          "rows":           if (value != ROWS) fail($sformatf("%s: rows %0d, not %0d", path, value, ROWS));
          "frame_words":    if (value != FRAME_WORDS) fail($sformatf("%s: frame_words %0d", path, value));
          "depth":          depth[operator_id] = value;
          "in_beats":       input_beats[operator_id] = value;
          "out_beats":      output_beats[operator_id] = value;
          "input_bit":      probe_input = value;
          "result_bit_1_0": probe_result[0] = value;
          "result_bit_1_1": probe_result[1] = value;
          default:          ;
        endcase
      end
      $fclose(file);
      if (!seen.exists("rows") || !seen.exists("frame_words") || !seen.exists("depth") ||
          !seen.exists("in_beats") || !seen.exists("out_beats"))
        fail($sformatf("%s: a key is missing", path));
    endfunction

    function void read_cases();
      string directory;
      int    count;
      for (int i = 0; i < OPERATORS; i++) begin
        directory = {case_root, "/", operator_name(i)};
        read_info({directory, "/info.txt"}, i);
        count = read_hex({directory, "/frames.hex"}, 0, i * TILE_COUNT * ROWS, 32, TILE_COUNT * ROWS);
        if (count != TILE_COUNT * ROWS)
          fail($sformatf("%s/frames.hex: %0d rows, not %0d", directory, count, TILE_COUNT * ROWS));
        count = read_hex({directory, "/stream_in.hex"}, 1, i * MAX_BEATS, 33, MAX_BEATS);
        if (count != input_beats[i])
          fail($sformatf("%s/stream_in.hex: %0d beats, info says %0d", directory, count, input_beats[i]));
        count = read_hex({directory, "/expected_out.hex"}, 2, i * MAX_BEATS, 33, MAX_BEATS);
        if (count != output_beats[i])
          fail($sformatf("%s/expected_out.hex: %0d beats, info says %0d", directory, count, output_beats[i]));
        if (output_beats[i] != input_beats[i])
          fail($sformatf("%s: %0d results for %0d beats, the bench expects one each", directory,
                         output_beats[i], input_beats[i]));
        if (depth[i] < 1 || depth[i] > 1000)
          fail($sformatf("%s: depth %0d", directory, depth[i]));
        if (depth[i] + DRAIN_MARGIN > drain_cycles)
          drain_cycles = depth[i] + DRAIN_MARGIN;
      end
      if (probe_input < 0 || probe_input > 127 || probe_result[0] < 0 || probe_result[0] > 127 ||
          probe_result[1] < 0 || probe_result[1] > 127 || probe_result[0] == probe_result[1])
        fail($sformatf("%s/probe/info.txt: input bit %0d, result bits %0d and %0d", case_root,
                       probe_input, probe_result[0], probe_result[1]));
    endfunction

    function void read_free_info(string path);
      int    file;
      int    line_number;
      int    value;
      string line;
      string key;
      bit    seen [string];
      file = open_case(path);
      line_number = 0;
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) == 0)
          break;
        line_number++;
        if (is_comment(compact(line)))
          continue;
        key = "";
        value = 0;
        if ($sscanf(line, "%s %d", key, value) != 2)
          fail($sformatf("%s line %0d: unparsed '%s'", path, line_number, line));
        seen[key] = 1'b1;
        case (key)
          "rows":        if (value != ROWS) fail($sformatf("%s: rows %0d, not %0d", path, value, ROWS));
          "frame_words": if (value != FRAME_WORDS) fail($sformatf("%s: frame_words %0d", path, value));
          "configs":     free_configs = value;
          "results":     free_results = value;
          "minimum":     free_minimum = value;
          default:       fail($sformatf("%s line %0d: unknown key '%s'", path, line_number, key));
        endcase
      end
      $fclose(file);
      if (!seen.exists("rows") || !seen.exists("frame_words") || !seen.exists("configs") ||
          !seen.exists("results") || !seen.exists("minimum"))
        fail($sformatf("%s: a key is missing", path));
      if (free_configs < 1 || free_configs > MAX_CONFIGS)
        fail($sformatf("%s: %0d configurations, not 1 to %0d", path, free_configs, MAX_CONFIGS));
      if (free_results < 1 || free_results > MAX_FREE_RESULTS)
        fail($sformatf("%s: %0d results, not 1 to %0d", path, free_results, MAX_FREE_RESULTS));
      if (free_minimum < 1 || free_minimum > free_results)
        fail($sformatf("%s: minimum %0d outside 1 to %0d", path, free_minimum, free_results));
    endfunction

    function void read_free_runs(string name);
      string directory;
      int    count;
      free_name = name;
      directory = {case_root, "/", name};
      read_free_info({directory, "/info.txt"});
      count = read_hex({directory, "/frames.hex"}, 3, 0, 32, MAX_CONFIGS * TILE_COUNT * ROWS);
      if (count != free_configs * TILE_COUNT * ROWS)
        fail($sformatf("%s/frames.hex: %0d rows, not %0d", directory, count,
                       free_configs * TILE_COUNT * ROWS));
      count = read_hex({directory, "/expected_out.hex"}, 4, 0, 33, MAX_CONFIGS * MAX_FREE_RESULTS);
      if (count != free_configs * free_results)
        fail($sformatf("%s/expected_out.hex: %0d results, not %0d", directory, count,
                       free_configs * free_results));
    endfunction

    // Each line holds 64-bit words in hex and then their CRC
    function void check_crc_vectors();
      int          file;
      int          line_number;
      int          checked;
      int          position;
      string       line;
      string       token;
      logic [63:0] words [$];
      logic [63:0] value;
      logic [31:0] crc;
      file = open_case({case_root, "/crc_vectors.txt"});
      line_number = 0;
      checked = 0;
      while (!$feof(file)) begin
        line = "";
        if ($fgets(line, file) == 0)
          break;
        line_number++;
        if (is_comment(compact(line)))
          continue;
        words.delete();
        position = 0;
        while (position < line.len()) begin
          token = "";
          while (position < line.len() && (line[position] == " " || line[position] == "\t" ||
                                            line[position] == "\n" || line[position] == "\r"))
            position++;
          while (position < line.len() && line[position] != " " && line[position] != "\t" &&
                 line[position] != "\n" && line[position] != "\r") begin
            token = {token, line.substr(position, position)};
            position++;
          end
          if (token.len() == 0)
            continue;
          if (token.len() > 2 && (token.substr(0, 1) == "0x" || token.substr(0, 1) == "0X"))
            token = token.substr(2, token.len() - 1);
          if (token.len() > 16 || !is_hex(token))
            fail($sformatf("crc_vectors.txt line %0d: unparsed '%s'", line_number, token));
          value = '0;
          void'($sscanf(token, "%h", value));
          words.push_back(value);
        end
        if (words.size() < 1)
          fail($sformatf("crc_vectors.txt line %0d: no CRC", line_number));
        crc = 32'hFFFFFFFF;
        for (int i = 0; i < words.size() - 1; i++)
          crc = crc32_step(crc, words[i]);
        crc = crc ^ 32'hFFFFFFFF;
        if (crc !== words[words.size() - 1][31:0] || words[words.size() - 1][63:32] != 0)
          fail($sformatf("crc_vectors.txt line %0d: CRC %h, file says %h", line_number, crc,
                         words[words.size() - 1]));
        checked++;
      end
      $fclose(file);
      if (checked == 0)
        fail("crc_vectors.txt holds no vector");
    endfunction

    // Sources 0 to OPERATORS - 1 are the operators, and configuration c run
    // without input is source OPERATORS + c
    function logic [127:0] case_row(int source, int frame, int row);
      if (source >= OPERATORS)
        return free_frame_memory[((source - OPERATORS) * TILE_COUNT + frame) * ROWS + row];
      return frame_memory[(source * TILE_COUNT + frame) * ROWS + row];
    endfunction

    function int free_source(int configuration);
      if (configuration < 0 || configuration >= free_configs)
        fail($sformatf("bench: %s configuration %0d of %0d", free_name, configuration, free_configs));
      return OPERATORS + configuration;
    endfunction

    // ========================================================================
    // Input side
    // ========================================================================

    function void push_input(beat_t beat, beat_kind_t kind, logic [128:0] expected);
      input_item_t item;
      item.beat = beat;
      item.kind = kind;
      item.seq = next_seq;
      item.expected = expected;
      next_seq++;
      input_queue.push_back(item);
    endfunction

    // Results behind an aborted beat are dropped up to their next last flag,
    // or up to an accepted start, which resets every fabric register
    function void apply_discard();
      result_item_t item;
      while (discard_active && result_queue.size() > 0) begin
        if (discard_until >= 0 && result_queue[0].seq > discard_until) begin
          discard_active = 1'b0;
          break;
        end
        item = result_queue.pop_front();
        discarded_seqs.push_back(item.seq);
        results_discarded++;
        if (item.expected[128])
          discard_active = 1'b0;
      end
    endfunction

    function void accept_input(realtime at);
      input_item_t  item;
      result_item_t result;
      item = input_queue[0];
      input_mid_packet = !item.beat.last;
      if (item.beat.user)
        config_accepted++;
      else
        data_accepted++;
      case (item.kind)
        KIND_LIVE: begin
          live_accepted++;
          result.seq = item.seq;
          result.expected = item.expected;
          result.accepted_at = at;
          result_queue.push_back(result);
          if (discard_active)
            apply_discard();
        end
        KIND_DROPPED: dropped_seqs.push_back(item.seq);
        default: ;
      endcase
      if (measuring && !item.beat.user)
        input_times.push_back(at);
    endfunction

    function void pop_input();
      void'(input_queue.pop_front());
    endfunction

    // ========================================================================
    // Output side
    // ========================================================================

    // The output side cannot be faster than the FIFO write, the two
    // synchronizer stages and the read register, so taking that least value
    // bounds the input side from above.
    function void measure_latency(realtime accepted_at, realtime taken_at);
      realtime total;
      realtime output_least;
      realtime edge_time;
      realtime input_part;
      longint  edge_index;
      total = taken_at - accepted_at;
      if (total > worst_total)
        worst_total = total;
      output_least = fabric_period + 3.0 * noc_period;
      edge_index = longint'($floor((taken_at - output_least - fabric_period / 2.0) / fabric_period - 0.001));
      edge_time = fabric_period / 2.0 + edge_index * fabric_period;
      input_part = edge_time - (measure_depth - 1) * fabric_period - accepted_at;
      if (input_part > worst_input)
        worst_input = input_part;
    endfunction

    function void take_result(beat_t beat, realtime at);
      result_item_t item;
      if (response_open)
        fail("a result inside a response packet");
      if (results_forbidden)
        fail("a result between the first write's status and the start's status");
      if (free_config >= 0) begin
        take_free_result(beat);
        return;
      end
      if (result_queue.size() == 0)
        fail($sformatf("unexpected result last %0d data %h", beat.last, beat.data));
      item = result_queue.pop_front();
      if ({beat.last, beat.data} !== item.expected)
        fail($sformatf("result of beat %0d: last %0d data %h, expected last %0d data %h",
                       item.seq, beat.last, beat.data, item.expected[128], item.expected[127:0]));
      data_open = !beat.last;
      results_received++;
      results_seen |= beat.data;
      if (measuring) begin
        output_times.push_back(at);
        measure_latency(item.accepted_at, at);
      end
    endfunction

    // Results of a run without input follow the model's list for the
    // configuration in order. How many arrive before the write that stops
    // the run is not known, but the list holds more than can.
    function void take_free_result(beat_t beat);
      logic [131:0] expected;
      if (result_queue.size() > 0)
        fail("bench: data beats sent into a run without input");
      if (free_index >= free_results)
        fail($sformatf("%s configuration %0d gave more than %0d results", free_name, free_config,
                       free_results));
      expected = free_result_memory[free_config * free_results + free_index];
      if ({beat.last, beat.data} !== expected[128:0])
        fail($sformatf("%s configuration %0d result %0d: last %0d data %h, expected last %0d data %h",
                       free_name, free_config, free_index, beat.last, beat.data, expected[128],
                       expected[127:0]));
      free_index++;
      free_received++;
      data_open = !beat.last;
    endfunction

    function void take_row(logic [127:0] data);
      if (data_open)
        fail("a readback row inside an open data packet");
      response_rows.push_back(data);
      response_open = 1'b1;
      rows_received++;
      if (response_rows.size() > ROWS)
        fail($sformatf("a response packet with more than %0d rows", ROWS));
    endfunction

    function bit rows_match(response_item_t expected, int count);
      for (int r = 0; r < count; r++)
        if (response_rows[r] !== expected_rows[expected.slot][r])
          return 1'b0;
      return 1'b1;
    endfunction

    // Rows by which the chains stand rotated, or -1
    function int rows_rotated(response_item_t expected);
      bit same;
      for (int shift = 0; shift < ROWS; shift++) begin
        same = 1'b1;
        for (int r = 0; r < ROWS; r++)
          if (response_rows[r] !== expected_rows[expected.slot][(r + shift) % ROWS])
            same = 1'b0;
        if (same)
          return shift;
      end
      return -1;
    endfunction

    function void check_rows(response_item_t expected);
      if (response_rows.size() != ROWS)
        fail($sformatf("read of frame %0d sent %0d rows", expected.frame, response_rows.size()));
      if (!expected.rows_known)
        return;
      if (expected.rotation_required) begin
        if (rows_rotated(expected) <= 0)
          fail($sformatf("read of frame %0d: the rotation cut by fabric_rst_n was not left in part",
                         expected.frame));
      end else if (expected.rotation_allowed) begin
        if (rows_rotated(expected) < 0)
          fail($sformatf("read of frame %0d: rows are not a rotation of the frame", expected.frame));
      end else begin
        for (int r = 0; r < ROWS; r++)
          if (response_rows[r] !== expected_rows[expected.slot][r])
            fail($sformatf("read of frame %0d row %0d: %h, expected %h", expected.frame, r,
                           response_rows[r], expected_rows[expected.slot][r]));
      end
    endfunction

    function logic [31:0] received_crc();
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      foreach (response_rows[r]) begin
        crc = crc32_step(crc, response_rows[r][63:0]);
        crc = crc32_step(crc, response_rows[r][127:64]);
      end
      return crc ^ 32'hFFFFFFFF;
    endfunction

    // Beats ahead of a packet, as its status beat counts them
    function int dropped_before(int seq);
      int count;
      count = 0;
      while (dropped_seqs.size() > 0 && dropped_seqs[0] < seq) begin
        void'(dropped_seqs.pop_front());
        count++;
      end
      return (count > 65535) ? 65535 : count;
    endfunction

    // At most limit of them, for a status that may come before some discards
    function int discarded_before(int seq, int limit);
      int count;
      count = 0;
      while (discarded_seqs.size() > 0 && discarded_seqs[0] < seq && count < limit) begin
        void'(discarded_seqs.pop_front());
        count++;
      end
      return (count > 65535) ? 65535 : count;
    endfunction

    // The packet that froze the fabric is the oldest one still unanswered
    function void start_discard();
      int frozen_by;
      frozen_by = -1;
      foreach (response_queue[i])
        if (frozen_by < 0 && !response_queue[i].optional)
          frozen_by = i;
      if (frozen_by < 0)
        fail("an aborted beat while no packet is in progress");
      if (response_queue[frozen_by].op == OP_START && response_queue[frozen_by].code == CODE_DONE)
        return;
      discard_until = -1;
      foreach (accepted_starts[i])
        if (discard_until < 0 && accepted_starts[i] > response_queue[frozen_by].seq)
          discard_until = accepted_starts[i];
      discard_active = 1'b1;
      apply_discard();
    endfunction

    function void take_aborted(logic [127:0] data);
      response_item_t cut;
      if (data !== aborted_beat())
        fail($sformatf("aborted beat with other fields set: %h", data));
      aborts_received++;
      if (data_open) begin
        data_open = 1'b0;
        // After fabric_rst_n the fabric runs again only behind a start, which
        // ends any discard, so an aborted beat then discards nothing.
        if (!fabric_reset_window)
          start_discard();
      end else if (response_open && fabric_reset_window) begin
        while (response_queue.size() > 0 && response_queue[0].optional && !response_queue[0].rows_sent)
          void'(response_queue.pop_front());
        if (response_queue.size() == 0 || !response_queue[0].rows_sent)
          fail("an aborted beat closes a readback that no read asked for");
        cut = response_queue.pop_front();
        if (cut.rows_known && !cut.rotation_allowed && !rows_match(cut, response_rows.size()))
          fail($sformatf("rows of the cut read of frame %0d differ from the frame", cut.frame));
        response_rows.delete();
        response_open = 1'b0;
      end else begin
        fail("an aborted beat with no open packet");
      end
    endfunction

    function void take_status(logic [127:0] data);
      response_item_t expected;
      logic [15:0]    tag;
      int             dropped;
      int             discarded;
      if (data_open)
        fail($sformatf("status beat inside an open data packet: %s", status_text(data)));
      last_status = data;
      tag = data[31:16];
      while (response_queue.size() > 0 && response_queue[0].optional && response_queue[0].tag != tag)
        void'(response_queue.pop_front());
      if (response_queue.size() == 0)
        fail($sformatf("unexpected status beat: %s", status_text(data)));
      expected = response_queue.pop_front();
      if (data[3:0] !== expected.op || data[11:8] !== expected.frame || tag !== expected.tag)
        fail($sformatf("status beat %s, expected op %0d frame %0d tag %h", status_text(data),
                       expected.op, expected.frame, expected.tag));
      if (data[15:12] !== 4'h0 || data[47:41] !== 7'h0 || data[127:112] !== 16'h0)
        fail($sformatf("status beat with reserved bits set: %h", data));

      // A packet cut by a reset may still be answered, and a read then with
      // all of its rows or none
      if (expected.optional) begin
        if (response_rows.size() > 0 && !expected.rows_sent)
          fail("rows before the status of a packet cut by a reset");
        if (response_rows.size() > 0)
          check_rows(expected);
        response_rows.delete();
        response_open = 1'b0;
        statuses_received++;
        return;
      end

      if (data[7:4] !== expected.code)
        fail($sformatf("status code %0d, expected %0d: %s", data[7:4], expected.code, status_text(data)));
      if (data[39:32] !== expected.valid || data[40] !== expected.running)
        fail($sformatf("status valid %h running %0d, expected valid %h running %0d: %s",
                       data[39:32], data[40], expected.valid, expected.running, status_text(data)));
      // A packet that fails its header check skips the drain, so results
      // of earlier beats, and their discards, may still follow its status
      if (!expected.header_failed && result_queue.size() > 0 && result_queue[0].seq < expected.seq)
        fail($sformatf("status of tag %h before the result of beat %0d", tag, result_queue[0].seq));
      dropped = dropped_before(expected.seq);
      if (expected.header_failed)
        discarded = discarded_before(expected.seq, int'(data[111:96]));
      else
        discarded = discarded_before(expected.seq, 1 << 30);
      if (data[63:48] !== 16'(dropped))
        fail($sformatf("status of tag %h counts %0d dropped beats, expected %0d", tag, data[63:48], dropped));
      if (data[111:96] !== 16'(discarded))
        fail($sformatf("status of tag %h counts %0d discarded results, expected %0d", tag,
                       data[111:96], discarded));
      if (expected.rows_sent) begin
        check_rows(expected);
        if (data[95:64] !== received_crc())
          fail($sformatf("readback CRC %h, rows give %h", data[95:64], received_crc()));
      end else begin
        if (response_rows.size() != 0)
          fail($sformatf("%0d rows before a status without readback", response_rows.size()));
        if (data[95:64] !== 32'h0)
          fail($sformatf("CRC field %h in a status without readback", data[95:64]));
      end
      if (expected.free_end) begin
        if (free_config >= 0 && free_index < free_minimum)
          fail($sformatf("%s configuration %0d: %0d results before the write that stops it, expected %0d or more",
                         free_name, free_config, free_index, free_minimum));
        free_config = -1;
      end
      if (expected.free_config >= 0) begin
        free_config = expected.free_config;
        free_index = 0;
      end
      if (quiet_armed && tag == quiet_from_tag)
        results_forbidden = 1'b1;
      if (quiet_armed && tag == quiet_to_tag) begin
        results_forbidden = 1'b0;
        quiet_armed = 1'b0;
      end
      response_rows.delete();
      response_open = 1'b0;
      statuses_received++;
    endfunction

    function void take_output(beat_t beat, realtime at);
      if (!beat.user)
        take_result(beat, at);
      else if (!beat.last)
        take_row(beat.data);
      else if (beat.data[7:4] == CODE_ABORTED)
        take_aborted(beat.data);
      else
        take_status(beat.data);
    endfunction

    // ========================================================================
    // Packets
    // ========================================================================

    function logic [15:0] new_tag();
      next_tag++;
      return 16'(next_tag * 16'h9E37 + 16'h1234);
    endfunction

    function beat_t config_beat(logic [127:0] data, logic last);
      beat_t beat;
      beat.user = 1'b1;
      beat.last = last;
      beat.data = data;
      return beat;
    endfunction

    function logic [127:0] noise();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    function void build_header(logic [3:0] op, int frame, int drain);
      packet.delete();
      last_tag = new_tag();
      packet.push_back(config_beat(header_data(header_word0(op, 4'(frame), frame_count(op), 16'(drain),
                                                            last_tag)), 1'b0));
    endfunction

    function logic [31:0] packet_crc(int beats);
      logic [31:0] crc;
      crc = 32'hFFFFFFFF;
      for (int i = 0; i < beats; i++) begin
        crc = crc32_step(crc, packet[i].data[63:0]);
        crc = crc32_step(crc, packet[i].data[127:64]);
      end
      return crc ^ 32'hFFFFFFFF;
    endfunction

    // The CRC beat's upper bits are ignored by the fabric, so they carry noise
    function void add_crc_beat();
      logic [127:0] data;
      data = noise();
      data[31:0] = packet_crc(packet.size());
      packet.push_back(config_beat(data, 1'b1));
    endfunction

    function void build_write(int frame, int source);
      build_header(OP_WRITE, frame, drain_cycles);
      for (int r = 0; r < ROWS; r++)
        packet.push_back(config_beat(case_row(source, frame, r), 1'b0));
      add_crc_beat();
    endfunction

    // A drain of -1 takes the default
    function void build_read(int frame, int drain = -1);
      build_header(OP_READ, frame, (drain < 0) ? drain_cycles : drain);
      add_crc_beat();
    endfunction

    function void build_start();
      build_header(OP_START, 0, drain_cycles);
      add_crc_beat();
    endfunction

    // A single-bit error in the header, with or without a header CRC that
    // matches the changed word 0
    function void flip_header_bit(int position, bit fix_crc);
      packet[0].data[position] = ~packet[0].data[position];
      if (fix_crc)
        packet[0].data[95:64] = crc32_word(packet[0].data[63:0]);
      last_tag = packet[0].data[63:48];
    endfunction

    // Header alone, with tlast
    function void cut_after_header();
      while (packet.size() > 1)
        void'(packet.pop_back());
      packet[0].last = 1'b1;
    endfunction

    function void truncate_packet(int last_beat);
      packet[last_beat].last = 1'b1;
      while (packet.size() > last_beat + 1)
        void'(packet.pop_back());
    endfunction

    // No tlast on the CRC beat, then more beats up to one with tlast
    function void extend_packet(int extra);
      packet[packet.size() - 1].last = 1'b0;
      for (int i = 0; i < extra; i++)
        packet.push_back(config_beat(noise(), i == extra - 1));
    endfunction

    function void flip_packet_bit(int beat, int position);
      packet[beat].data[position] = ~packet[beat].data[position];
    endfunction

    // ========================================================================
    // Expected state
    // ========================================================================

    function void shift_row(int frame, logic [127:0] row);
      for (int r = 0; r < ROWS - 1; r++)
        tile_rows[frame][r] = tile_rows[frame][r + 1];
      tile_rows[frame][ROWS - 1] = row;
    endfunction

    function void update_source(int frame);
      bit same;
      tile_source[frame] = -1;
      if (!tile_known[frame] || tile_rotated[frame])
        return;
      for (int i = 0; i < OPERATORS; i++) begin
        same = 1'b1;
        for (int r = 0; r < ROWS; r++)
          if (tile_rows[frame][r] !== case_row(i, frame, r))
            same = 1'b0;
        if (same)
          tile_source[frame] = i;
      end
    endfunction

    function void store_rows(int slot, int frame);
      for (int r = 0; r < ROWS; r++)
        expected_rows[slot][r] = tile_rows[frame][r];
    endfunction

    function bit tile_holds(int slot, int frame);
      for (int r = 0; r < ROWS; r++)
        if (expected_rows[slot][r] !== tile_rows[frame][r])
          return 1'b0;
      return 1'b1;
    endfunction

    // Queue the packet being built and its expected status, which follows
    // the checks of the interface in their order. The test states the code
    // it meant, so a slip in a test shows as a bench failure.
    function void send_packet(logic [3:0] intended);
      response_item_t response;
      logic [63:0]    word0;
      logic [63:0]    word1;
      logic [3:0]     op;
      logic [3:0]     code;
      int             frame;
      int             crc_index;
      word0 = packet[0].data[63:0];
      word1 = packet[0].data[127:64];
      op = word0[3:0];
      frame = int'(word0[11:8]);
      if (!packet[packet.size() - 1].last)
        fail("bench: a packet that does not end with tlast");

      response.seq = next_seq;
      response.slot = responses_sent % RESPONSE_SLOTS;
      response.op = op;
      response.frame = word0[11:8];
      response.tag = word0[63:48];
      response.rows_sent = 1'b0;
      response.rows_known = 1'b0;
      response.rotation_allowed = 1'b0;
      response.optional = 1'b0;
      response.valid_before = model_valid;
      response.running_before = model_running;
      response.rewrite = 1'b0;
      response.rotation_required = 1'b0;
      response.free_config = -1;
      response.free_end = 1'b0;

      // Header checks
      if (crc32_word(word0) !== word1[31:0])
        code = CODE_HEADER_CRC;
      else if (word0[7:4] != 0 || word0[15:12] != 0 || word1[63:32] != 0)
        code = CODE_RESERVED;
      else if (op != OP_WRITE && op != OP_READ && op != OP_START)
        code = CODE_OPERATION;
      else if (word0[11:8] > 4'd7)
        code = CODE_FRAME;
      else if (word0[31:16] != frame_count(op))
        code = CODE_COUNT;
      else if (packet[0].last)
        code = CODE_TRUNCATED;
      else
        code = CODE_DONE;
      response.header_failed = (code != CODE_DONE);

      // Rows shift as they arrive, up to an early tlast or the CRC beat. A
      // write that passes its header stops a run without input.
      if (code == CODE_DONE && op == OP_WRITE) begin
        response.free_end = free_queued;
        free_queued = 1'b0;
        store_rows(response.slot, frame);
        model_running = 1'b0;
        model_valid[frame] = 1'b0;
        crc_index = ROWS + 1;
        for (int i = 1; i < packet.size(); i++) begin
          if (i == crc_index) begin
            if (!packet[i].last)
              code = CODE_OVERLONG;
            else if (packet[i].data[31:0] !== packet_crc(crc_index))
              code = CODE_PACKET_CRC;
            break;
          end
          if (packet[i].last) begin
            code = CODE_TRUNCATED;
            break;
          end
          shift_row(frame, packet[i].data);
        end
        if (code == CODE_DONE)
          model_valid[frame] = 1'b1;
        response.rewrite = tile_known[frame] && tile_holds(response.slot, frame);
        update_source(frame);

      // Read and start act only after a good CRC beat
      end else if (code == CODE_DONE) begin
        if (!packet[1].last)
          code = CODE_OVERLONG;
        else if (packet[1].data[31:0] !== packet_crc(1))
          code = CODE_PACKET_CRC;
        else if (op == OP_READ) begin
          response.rows_sent = 1'b1;
          response.rows_known = tile_known[frame];
          response.rotation_allowed = tile_rotated[frame];
          response.rotation_required = tile_cut_early[frame];
          tile_cut_early[frame] = 1'b0;
          store_rows(response.slot, frame);
        end else if (model_valid == ALL_VALID) begin
          model_running = 1'b1;
          stream_position = 0;
          accepted_starts.push_back(response.seq);
          if (discard_active && discard_until < 0)
            discard_until = response.seq;
        end else begin
          code = CODE_REFUSED;
        end
      end

      if (code !== intended)
        fail($sformatf("bench: packet meant for code %0d gives code %0d", intended, code));
      response.code = code;
      response.valid = model_valid;
      response.running = model_running;
      foreach (packet[i])
        push_input(packet[i], KIND_CONFIG, '0);
      response_queue.push_back(response);
      responses_sent++;
    endfunction

    // A write of a whole frame leaves the tile's rows known
    function void send_write(int frame, int source);
      build_write(frame, source);
      tile_known[frame] = 1'b1;
      tile_rotated[frame] = 1'b0;
      tile_cut_early[frame] = 1'b0;
      send_packet(CODE_DONE);
    endfunction

    function void send_read(int frame, int drain = -1);
      build_read(frame, drain);
      send_packet(CODE_DONE);
    endfunction

    function void send_start(logic [3:0] intended = CODE_DONE);
      build_start();
      send_packet(intended);
    endfunction

    // A start of a configuration run without input, whose results follow
    // the start's status beat until the next write
    function void send_free_start(int configuration);
      void'(free_source(configuration));
      if (model_valid != ALL_VALID)
        fail("bench: a run without input on a fabric that is not configured");
      send_start();
      response_queue[response_queue.size() - 1].free_config = configuration;
      free_queued = 1'b1;
    endfunction

    function void configure(int operator_id);
      for (int f = 0; f < TILE_COUNT; f++)
        send_write(f, operator_id);
      send_start();
    endfunction

    function int running_operator();
      for (int f = 1; f < TILE_COUNT; f++)
        if (tile_source[f] != tile_source[0])
          fail("bench: data sent to a fabric that holds frames of different operators");
      if (tile_source[0] < 0)
        fail("bench: data sent to a fabric whose frames are not known");
      return tile_source[0];
    endfunction

    // Beats of the running stream with their last flags cleared, so that a
    // data packet stays open on both ports. Only the beat-wise operators
    // pass each beat's last flag on to its result unchanged.
    function void send_open_data(int beats);
      int           operator_id;
      int           index;
      beat_t        beat;
      logic [128:0] expected;
      operator_id = running_operator();
      if (!model_running || (operator_id != OPERATOR_IDENTITY && operator_id != OPERATOR_SECOND))
        fail("bench: an open data packet needs identity or second running");
      for (int i = 0; i < beats; i++) begin
        index = stream_position % input_beats[operator_id];
        beat.user = 1'b0;
        beat.last = 1'b0;
        beat.data = input_memory[operator_id * MAX_BEATS + index][127:0];
        expected = output_memory[operator_id * MAX_BEATS + index][128:0];
        expected[128] = 1'b0;
        push_input(beat, KIND_LIVE, expected);
        stream_position++;
      end
    endfunction

    // Data packets from the running operator's stream, or packets of eight
    // beats that will be dropped while the fabric is stopped. Identity and
    // second are beat-wise functions, so their streams may wrap around.
    function void send_data_packets(int packets);
      int           operator_id;
      int           index;
      int           sent;
      beat_t        beat;
      logic [131:0] line;
      sent = 0;
      while (sent < packets) begin
        beat.user = 1'b0;
        if (model_running) begin
          operator_id = running_operator();
          if (stream_position >= input_beats[operator_id] &&
              operator_id != OPERATOR_IDENTITY && operator_id != OPERATOR_SECOND)
            fail($sformatf("bench: the %s stream has only %0d beats", operator_name(operator_id),
                           input_beats[operator_id]));
          index = stream_position % input_beats[operator_id];
          line = input_memory[operator_id * MAX_BEATS + index];
          beat.last = line[128];
          beat.data = line[127:0];
          push_input(beat, KIND_LIVE, output_memory[operator_id * MAX_BEATS + index][128:0]);
          stream_position++;
          if (beat.last)
            sent++;
        end else begin
          for (int i = 0; i < 8; i++) begin
            beat.last = (i == 7);
            beat.data = noise();
            push_input(beat, KIND_DROPPED, '0);
          end
          sent++;
        end
      end
    endfunction

    // ========================================================================
    // Resets
    // ========================================================================

    // Every unanswered packet may now go unanswered, counters restart, and
    // results in flight are lost except one already offered under
    // fabric_rst_n alone. A read cut by fabric_rst_n may leave its tile
    // rotated, and so may a cut write that puts back the rows the tile
    // held. Any other cut write leaves the tile unknown.
    function void reset_bookkeeping(bit fabric, bit noc, bit result_offered);
      result_item_t held;
      bit           keep_held;
      int           first;
      keep_held = fabric && !noc && result_offered && result_queue.size() > 0;
      if (keep_held)
        held = result_queue[0];
      result_queue.delete();
      if (keep_held)
        result_queue.push_back(held);
      dropped_seqs.delete();
      discarded_seqs.delete();
      discard_active = 1'b0;
      discard_until = -1;
      stream_position = 0;
      resets_applied++;
      if (free_queued || free_config >= 0)
        fail("bench: a reset during a run without input");

      first = -1;
      foreach (response_queue[i]) begin
        if (!response_queue[i].optional) begin
          if (first < 0)
            first = i;
          if (response_queue[i].op == OP_READ && response_queue[i].code == CODE_DONE && fabric)
            tile_rotated[int'(response_queue[i].frame)] = 1'b1;
          if (response_queue[i].op == OP_WRITE && (response_queue[i].code == CODE_DONE ||
                                                   response_queue[i].code >= CODE_TRUNCATED)) begin
            if (!response_queue[i].rewrite)
              tile_known[int'(response_queue[i].frame)] = 1'b0;
            else if (fabric)
              tile_rotated[int'(response_queue[i].frame)] = 1'b1;
          end
        end
      end
      foreach (response_queue[i])
        response_queue[i].optional = 1'b1;

      // Under noc_rst_n alone the tests cut only packets that had not started
      if (fabric) begin
        model_valid = 8'h00;
        model_running = 1'b0;
      end else if (first >= 0) begin
        model_valid = response_queue[first].valid_before;
        model_running = response_queue[first].running_before;
      end

      // A cut input packet's remaining beats are discarded up to its tlast
      if (fabric && !noc && input_mid_packet) begin
        foreach (input_queue[i]) begin
          input_queue[i].kind = KIND_CUT;
          if (input_queue[i].beat.last)
            break;
        end
      end

      if (noc) begin
        data_open = 1'b0;
        response_open = 1'b0;
        response_rows.delete();
        noc_reset_window = 1'b1;
        input_mid_packet = 1'b0;
      end
      if (fabric)
        fabric_reset_window = 1'b1;
    endfunction

    // ========================================================================
    // Progress
    // ========================================================================

    function int required_responses();
      int count;
      count = 0;
      foreach (response_queue[i])
        if (!response_queue[i].optional)
          count++;
      return count;
    endfunction

    function bit busy();
      return input_queue.size() > 0 || required_responses() > 0 || result_queue.size() > 0;
    endfunction

    function string pending_text();
      return $sformatf("%0d beats to send, %0d results and %0d responses awaited",
                       input_queue.size(), result_queue.size(), required_responses());
    endfunction

  endclass

endpackage
