// Self-checking top-level testbench of fifer_ros
`timescale 1ns/1ps

module fifer_ros_tb;

  // Ring and register constants
  localparam logic [5:0]  NODE = 6'd12;
  localparam logic [1:0]  OP_NONE = 2'b00;
  localparam logic [1:0]  OP_WRITE = 2'b01;
  localparam logic [1:0]  OP_READ = 2'b10;
  localparam logic [1:0]  OP_REPLY = 2'b11;

  localparam logic [7:0]  ADDRESS_VERSION = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0]  ADDRESS_CENSOR = 8'h02;
  localparam logic [7:0]  ADDRESS_HALF = 8'h03;
  localparam logic [7:0]  ADDRESS_STATUS = 8'h04;
  localparam logic [7:0]  ADDRESS_DROPPED = 8'h05;
  localparam logic [7:0]  ADDRESS_DWELLS = 8'h06;
  localparam logic [7:0]  ADDRESS_CENSORED = 8'h07;

  localparam logic [15:0] VERSION_VALUE = 16'h0100;
  localparam logic [15:0] CONTROL_RESET = 16'h0007;
  localparam logic [15:0] CENSOR_RESET = 16'hFFFF;
  localparam logic [15:0] HALF_RESET = 16'h0040;
  localparam logic [15:0] STATUS_SETTLED = 16'h0001;

  // Timing rules
  localparam int LATENCY_LIMIT = 1024;
  localparam int INTERVAL_LIMIT = 128;
  localparam int SUMS_SWEEP_FIRST = 283;
  localparam int SUMS_SWEEP_LAST = 295;
  localparam int TEST_RESET_SWEEP = 6;
  localparam int TEST_MODE_CYCLES = 6;
  localparam int RADAR_LATENCY_SPREAD = 8;
  localparam int MAIN_RESET_CYCLES = 8;
  localparam int RING_RESET_CYCLES = 4;
  localparam int READY_QUIET_CYCLES = 4;
  localparam int RING_SETTLE_CYCLES = 3;
  localparam int COUNTER_REFRESH_CYCLES = 400;
  // A counter read shows a count at most 12 ring_clk cycles old; one more cycle for the two clk cycles between a
  // result's last beat and its count, and one for the checker, which sees a reply one cycle after its sample.
  localparam int COUNTER_AGE_LIMIT = 14;
  localparam int STATUS_READS = 12;
  localparam int DWELLS_READS = 16;
  localparam int BUFFER_SAMPLES = 512;
  localparam int RESULT_FIFO_DWELLS = 2;

  // Storage sizes
  localparam int CASE_COUNT = 6;
  localparam int CASE_SAMPLES = 32768;
  localparam int CASE_DWELLS = CASE_SAMPLES / 64;
  localparam int CASE_BEATS = 4 * CASE_DWELLS;
  localparam int STREAM_LENGTH = 65536;
  localparam int TIMELINE_LENGTH = 512;
  localparam int TRANSACTIONS = 1024;
  localparam int ERRORS_SHOWN = 40;

  localparam int CASE_MIXED = 0;
  localparam int CASE_TAGS = 1;
  localparam int CASE_SATURATION = 2;
  localparam int CASE_SETTINGS = 3;
  localparam int CASE_WEAK = 4;
  localparam int CASE_ZERO = 5;

  localparam logic [51:0] SAMPLE_EMPTY = {4'hF, 48'd0};
  localparam logic [67:0] BEAT_EMPTY = {4'hF, 64'd0};
  localparam logic [19:0] SETTING_EMPTY = {4'hF, 16'd0};

  // Source and sink modes
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_EVERY = 1;
  localparam int SOURCE_RANDOM = 2;
  localparam int SOURCE_GAPS = 3;
  localparam int SOURCE_RADAR = 4;
  localparam int SOURCE_PERIODIC = 5;

  localparam int SINK_HIGH = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_LOW = 2;

  localparam int TRANSACTION_PENDING = 0;
  localparam int TRANSACTION_DONE = 1;
  localparam int TRANSACTION_LOST = 2;

  typedef struct packed {
    logic [15:0] control;
    logic [15:0] censor;
    logic [15:0] half;
  } settings_t;

  localparam settings_t SETTINGS_RESET = '{CONTROL_RESET, CENSOR_RESET, HALF_RESET};

  typedef struct {
    int          case_id;
    int          result;
    logic [15:0] tag;
    longint      complete_cycle;
    int          serial;
  } dwell_t;

  typedef struct {
    bit          valid;
    logic [15:0] data;
    int          transaction;
    bit          opening;
  } ring_word_t;

  typedef struct {
    bit          valid;
    logic [15:0] data;
    int          transaction;
    bit          opening;
    bit          in_reset;
    longint      index;
  } ring_capture_t;

  // Clocks and resets
  real clk_period_ns;
  real clk_half_ns;
  real clk_quarter_ns;
  real ring_period_ns;
  real ring_offset_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // Ports
  logic        smp_valid = 1'b0;
  logic [15:0] smp_i = '0;
  logic [15:0] smp_q = '0;
  logic [15:0] smp_tag = '0;
  wire         smp_ready;
  wire         res_valid;
  wire         res_last;
  wire  [63:0] res_data;
  logic        res_ready = 1'b0;
  logic        ring_in_valid = 1'b0;
  logic [15:0] ring_in_data = '0;
  wire         ring_out_valid;
  wire  [15:0] ring_out_data;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  fifer_ros dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .smp_valid      (smp_valid),
    .smp_i          (smp_i),
    .smp_q          (smp_q),
    .smp_tag        (smp_tag),
    .smp_ready      (smp_ready),
    .res_valid      (res_valid),
    .res_last       (res_last),
    .res_data       (res_data),
    .res_ready      (res_ready),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run control
  string  test_name;
  string  case_directory;
  int     seed;
  int     errors = 0;
  int     notes = 0;
  longint cycle = 0;
  longint ring_cycle = 0;
  longint cycle_budget = 0;
  bit     finished = 1'b0;
  bit     resets_applied = 1'b0;
  logic [31:0] random_state = 32'h1;

  // Case vectors
  logic [47:0] case_sample [CASE_COUNT][CASE_SAMPLES];
  int          case_length [CASE_COUNT];
  int          case_dwell_count [CASE_COUNT];
  int          case_dwell_start [CASE_COUNT][CASE_DWELLS];
  int          case_result_of_start [CASE_COUNT][CASE_SAMPLES];
  logic [63:0] case_beat [CASE_COUNT][2][CASE_BEATS];
  settings_t   case_settings [CASE_COUNT][2];
  bit          case_has_set [CASE_COUNT][2] = '{default: '{default: 1'b0}};
  bit          case_loaded [CASE_COUNT] = '{default: 1'b0};
  logic [51:0] load_samples [CASE_SAMPLES];
  logic [67:0] load_beats [CASE_BEATS];
  logic [19:0] load_settings [4];

  // Sample stream
  int     stream_entry [STREAM_LENGTH];
  int     stream_length = 0;
  int     stream_pointer = 0;
  int     hold_at = -1;
  int     source_mode = SOURCE_IDLE;
  int     source_permille = 1000;
  int     source_period = 162;
  int     gap_limit = 24;
  int     gap_left = 0;
  int     radar_credit = 0;
  int     burst_left = 0;
  longint next_burst_cycle = 0;
  longint accepted_samples = 0;

  // Reference framer and counters
  bit          frame_open = 1'b0;
  int          frame_count = 0;
  logic [15:0] frame_tag = '0;
  int          frame_first_entry = 0;
  int          frame_last_entry = 0;
  bit          frame_contiguous = 1'b0;
  int          completed_dwells = 0;
  longint      last_complete_cycle = 0;
  int          model_dropped = 0;
  int          model_dwells = 0;
  longint      dwells_change_cycle [$];
  int          dwells_change_value [$];
  int          model_censored = 0;

  // Result scoreboard
  dwell_t      expected_queue [$];
  logic [63:0] packet_beat [4];
  int          packet_beats = 0;
  longint      packet_first_valid = -1;
  int          packets_seen = 0;
  int          dwell_serial = 0;
  int          checked_dwells = 0;
  int          set_matches [2] = '{0, 0};
  bit          held_pending = 1'b0;
  logic [63:0] held_data = '0;
  logic        held_last = 1'b0;
  int          latency_max = 0;
  int          latency_min = 0;
  int          latency_count = 0;
  longint      fourth_beat_cycle [$];
  int          recent_latency [$];

  // Result sink
  int sink_mode = SINK_HIGH;
  int sink_permille = 1000;
  bit sink_pattern = 1'b0;
  bit pattern_dropped = 1'b0;

  // Settings timeline of the main domain
  settings_t timeline_settings [TIMELINE_LENGTH];
  longint    timeline_earliest [TIMELINE_LENGTH];
  longint    timeline_latest [TIMELINE_LENGTH];
  int        timeline_count = 0;
  int        timeline_position = 0;

  // Main reset tracking
  int     main_reset_age = 0;
  int     main_release_age = 1000;
  int     main_reset_events = 0;

  // Ring host and node model
  ring_word_t    ring_queue [$];
  int            transaction_state [TRANSACTIONS];
  logic [15:0]   transaction_value [TRANSACTIONS];
  longint        transaction_cycle [TRANSACTIONS];
  int            next_transaction = 0;
  int            ring_current = -1;
  bit            ring_current_opening = 1'b0;
  int            node_header_transaction = -1;
  ring_capture_t ring_previous;
  bit            node_header_valid = 1'b0;
  logic [15:0]   node_header = '0;
  settings_t     ring_registers = SETTINGS_RESET;
  longint        ring_loss_from = -1;
  longint        ring_loss_until = -1;
  int            ring_reset_events = 0;
  int            ring_reset_age = 0;
  bit            ring_noise = 1'b0;
  int            ring_lost_words = 0;
  int            ring_first_access_lost = 0;
  bit            ring_resync = 1'b0;

  // Utilities
  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // When a process wakes from a delay on a clock edge and then waits on that clock, the simulator drops the edge
  // for every other process. Delays on the clk side therefore end on even picoseconds, ring_clk edges on odd ones.
  function automatic real even_ps(real ns);
    return real'(longint'(ns * 500.0)) / 500.0;
  endfunction

  function automatic int random_below(int limit);
    return (limit <= 1) ? 0 : int'(next_random() % limit);
  endfunction

  function automatic logic [31:0] text_hash(string text);
    logic [31:0] hash = 32'h811C9DC5;
    for (int i = 0; i < text.len(); i++) begin
      hash = (hash ^ 32'(text[i])) * 32'h01000193;
    end
    return hash;
  endfunction

  function automatic string case_name(int id);
    case (id)
      CASE_MIXED: return "mixed";
      CASE_TAGS: return "tags";
      CASE_SATURATION: return "saturation";
      CASE_SETTINGS: return "settings";
      CASE_WEAK: return "weak";
      default: return "zero";
    endcase
  endfunction

  function automatic string settings_text(settings_t value);
    return $sformatf("CONTROL %04h CENSOR_THRESHOLD %04h HALF_THRESHOLD %04h", value.control, value.censor, value.half);
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ERRORS_SHOWN) begin
      $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
    end
  endfunction

  function automatic void note(string message);
    notes++;
    $display("NOTE %s", message);
  endfunction

  function automatic int settings_differences(settings_t a, settings_t b);
    return int'(a.control != b.control) + int'(a.censor != b.censor) + int'(a.half != b.half);
  endfunction

  // Case loading
  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int load_beat_file(int id, int set, string path);
    int count = 0;
    foreach (load_beats[i]) begin
      load_beats[i] = BEAT_EMPTY;
    end
    $readmemh(path, load_beats);
    while (count < CASE_BEATS && load_beats[count][67:64] == 4'h0) begin
      case_beat[id][set][count] = load_beats[count][63:0];
      count++;
    end
    return count;
  endfunction

  function automatic bit load_settings_file(int id, int set, string path);
    foreach (load_settings[i]) begin
      load_settings[i] = SETTING_EMPTY;
    end
    $readmemh(path, load_settings);
    if (load_settings[2][19:16] != 4'h0 || load_settings[3][19:16] == 4'h0) begin
      fail($sformatf("%s does not hold three settings lines", path));
      return 1'b0;
    end
    case_settings[id][set] = '{load_settings[0][15:0] & 16'h000F, load_settings[1][15:0], load_settings[2][15:0]};
    return 1'b1;
  endfunction

  function automatic void load_case(int id);
    string base;
    string suffix [2];
    int    count;
    int    beats;
    bit    open;
    int    open_count;
    int    open_start;
    logic [15:0] open_tag;
    if (case_loaded[id]) begin
      return;
    end
    base = {case_directory, "/", case_name(id)};
    suffix[0] = "";
    suffix[1] = "_alt";
    if (!file_exists({base, ".samples.hex"})) begin
      fail({"missing case file ", base, ".samples.hex"});
      return;
    end
    foreach (load_samples[i]) begin
      load_samples[i] = SAMPLE_EMPTY;
    end
    $readmemh({base, ".samples.hex"}, load_samples);
    count = 0;
    while (count < CASE_SAMPLES && load_samples[count][51:48] == 4'h0) begin
      case_sample[id][count] = load_samples[count][47:0];
      case_result_of_start[id][count] = -1;
      count++;
    end
    case_length[id] = count;

    // frame the case as the block will
    case_dwell_count[id] = 0;
    open = 1'b0;
    open_count = 0;
    open_start = 0;
    open_tag = '0;
    for (int i = 0; i < count; i++) begin
      if (open && case_sample[id][i][47:32] != open_tag) begin
        open = 1'b0;
      end
      if (!open) begin
        open = 1'b1;
        open_count = 0;
        open_start = i;
        open_tag = case_sample[id][i][47:32];
      end
      open_count++;
      if (open_count == 64) begin
        case_result_of_start[id][open_start] = case_dwell_count[id];
        case_dwell_start[id][case_dwell_count[id]] = open_start;
        case_dwell_count[id]++;
        open = 1'b0;
      end
    end
    if (case_dwell_count[id] == 0) begin
      fail({"case ", case_name(id), " holds no complete dwell"});
    end

    // results and settings, plain and alternative
    for (int set = 0; set < 2; set++) begin
      case_has_set[id][set] = 1'b0;
      if (!file_exists({base, ".results", suffix[set], ".hex"}) || !file_exists({base, ".settings", suffix[set], ".hex"})) begin
        if (set == 0) begin
          fail({"missing results or settings of case ", case_name(id)});
        end
        continue;
      end
      beats = load_beat_file(id, set, {base, ".results", suffix[set], ".hex"});
      if (beats != 4 * case_dwell_count[id]) begin
        fail($sformatf("case %s%s has %0d result beats for %0d complete dwells", case_name(id), suffix[set], beats, case_dwell_count[id]));
      end
      if (load_settings_file(id, set, {base, ".settings", suffix[set], ".hex"})) begin
        case_has_set[id][set] = 1'b1;
      end
    end
    case_loaded[id] = 1'b1;
    $display("case %s: %0d samples, %0d complete dwells, %0d settings sets", case_name(id), count, case_dwell_count[id],
             int'(case_has_set[id][0]) + int'(case_has_set[id][1]));
  endfunction

  function automatic int settings_slot(int id, settings_t value);
    for (int set = 0; set < 2; set++) begin
      if (case_has_set[id][set] && case_settings[id][set] == value) begin
        return set;
      end
    end
    return -1;
  endfunction

  // Stream building
  function automatic void stream_push(int id, int index);
    if (stream_length >= STREAM_LENGTH) begin
      fail("sample stream overflows the bench's table");
      return;
    end
    stream_entry[stream_length] = id * CASE_SAMPLES + index;
    stream_length++;
  endfunction

  // A dwell that would follow one of its own tag is skipped, since the block would join it to a cut dwell.
  function automatic void append_dwells(int id, int first, int count);
    int          start;
    int          skip = 0;
    logic [47:0] previous;
    for (int k = first; k < first + count; k++) begin
      start = case_dwell_start[id][(k + skip) % case_dwell_count[id]];
      previous = stream_length > 0 ? stream_sample(stream_length - 1) : '0;
      if (stream_length > 0 && case_sample[id][start][47:32] == previous[47:32]) begin
        skip++;
        start = case_dwell_start[id][(k + skip) % case_dwell_count[id]];
      end
      for (int i = 0; i < 64; i++) begin
        stream_push(id, start + i);
      end
    end
  endfunction

  function automatic void append_samples(int id, int first, int count);
    for (int i = first; i < first + count; i++) begin
      stream_push(id, i);
    end
  endfunction

  function automatic logic [47:0] stream_sample(int position);
    int entry = stream_entry[position];
    return case_sample[entry / CASE_SAMPLES][entry % CASE_SAMPLES];
  endfunction

  // Settings timeline
  function automatic void timeline_restart(settings_t value);
    timeline_count = 1;
    timeline_position = 0;
    timeline_settings[0] = value;
    timeline_earliest[0] = 0;
    timeline_latest[0] = 0;
  endfunction

  function automatic void timeline_append(settings_t value);
    if (timeline_count >= TIMELINE_LENGTH) begin
      fail("settings timeline overflows the bench's table");
      return;
    end
    timeline_settings[timeline_count] = value;
    timeline_earliest[timeline_count] = cycle;
    timeline_latest[timeline_count] = -1;
    timeline_count++;
  endfunction

  function automatic void timeline_settle();
    for (int j = 0; j < timeline_count; j++) begin
      if (timeline_latest[j] < 0) begin
        timeline_latest[j] = cycle;
      end
    end
  endfunction

  // Reference framer
  function automatic void frame_sample(int entry);
    logic [47:0] sample = case_sample[entry / CASE_SAMPLES][entry % CASE_SAMPLES];
    dwell_t      dwell;
    int          id;
    int          start;
    if (frame_open && sample[47:32] != frame_tag) begin
      if (model_dropped < 16'hFFFF) begin
        model_dropped++;
      end
      frame_open = 1'b0;
    end
    if (!frame_open) begin
      frame_open = 1'b1;
      frame_count = 0;
      frame_tag = sample[47:32];
      frame_first_entry = entry;
      frame_contiguous = 1'b1;
    end else if (entry != frame_last_entry + 1) begin
      frame_contiguous = 1'b0;
    end
    frame_last_entry = entry;
    frame_count++;
    if (frame_count == 64) begin
      frame_open = 1'b0;
      id = frame_first_entry / CASE_SAMPLES;
      start = frame_first_entry % CASE_SAMPLES;
      dwell.case_id = id;
      dwell.result = frame_contiguous ? case_result_of_start[id][start] : -1;
      dwell.tag = frame_tag;
      dwell.complete_cycle = cycle;
      dwell.serial = dwell_serial;
      dwell_serial++;
      if (dwell.result < 0) begin
        fail($sformatf("the bench formed dwell %0d (tag %04h) that its case does not frame", dwell.serial, frame_tag));
      end
      expected_queue.push_back(dwell);
      completed_dwells++;
      last_complete_cycle = cycle;
    end
  endfunction

  // Scoreboard
  function automatic bit beats_match(int id, int set, int result);
    for (int b = 0; b < 4; b++) begin
      if (packet_beat[b] !== case_beat[id][set][4 * result + b]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void report_mismatch(dwell_t dwell, int set);
    string which;
    string marker;
    which = "settings";
    if (set != 0) begin
      which = "settings_alt";
    end
    fail($sformatf("dwell %0d (case %s, result %0d, tag %04h) differs from its results under %s (%s)", dwell.serial,
                   case_name(dwell.case_id), dwell.result, dwell.tag, which,
                   settings_text(case_settings[dwell.case_id][set])));
    if (errors <= ERRORS_SHOWN) begin
      for (int b = 0; b < 4; b++) begin
        marker = "";
        if (packet_beat[b] !== case_beat[dwell.case_id][set][4 * dwell.result + b]) begin
          marker = "  <<";
        end
        $display("  beat %0d expected %016h got %016h%s", b, case_beat[dwell.case_id][set][4 * dwell.result + b], packet_beat[b], marker);
      end
    end
  endfunction

  function automatic void check_packet();
    dwell_t dwell;
    bit     match [2];
    int     lowest;
    int     chosen;
    int     slot;
    int     latency;
    if (expected_queue.size() == 0) begin
      fail($sformatf("a result packet arrived with no dwell outstanding (beat 0 %016h)", packet_beat[0]));
      return;
    end
    dwell = expected_queue.pop_front();
    model_dwells = (model_dwells + 1) & 16'hFFFF;
    dwells_changed();
    if (packet_beat[0][42]) begin
      model_censored = (model_censored + 1) & 16'hFFFF;
    end
    if (dwell.result < 0) begin
      return;
    end
    for (int set = 0; set < 2; set++) begin
      match[set] = case_has_set[dwell.case_id][set] && beats_match(dwell.case_id, set, dwell.result);
    end

    // Dwells read in order, so each takes a timeline entry no earlier than the last dwell's, no earlier than
    // any entry settled before it was complete, and none that began after its first beat was offered.
    lowest = timeline_position;
    for (int j = 0; j < timeline_count; j++) begin
      if (timeline_latest[j] >= 0 && timeline_latest[j] <= dwell.complete_cycle && j > lowest) begin
        lowest = j;
      end
    end
    chosen = -1;
    for (int j = lowest; j < timeline_count && chosen < 0; j++) begin
      if (timeline_earliest[j] > packet_first_valid) begin
        break;
      end
      slot = settings_slot(dwell.case_id, timeline_settings[j]);
      if (slot < 0) begin
        fail($sformatf("dwell %0d may have run on settings without vectors (%s)", dwell.serial, settings_text(timeline_settings[j])));
        chosen = j;
      end else if (match[slot]) begin
        chosen = j;
        set_matches[slot]++;
      end
    end
    if (chosen < 0) begin
      slot = settings_slot(dwell.case_id, timeline_settings[lowest]);
      report_mismatch(dwell, slot < 0 ? 0 : slot);
    end else begin
      timeline_position = chosen;
      checked_dwells++;
    end

    // latency, counters
    latency = int'(cycle - dwell.complete_cycle);
    if (latency_count == 0 || latency > latency_max) begin
      latency_max = latency;
    end
    if (latency_count == 0 || latency < latency_min) begin
      latency_min = latency;
    end
    latency_count++;
    fourth_beat_cycle.push_back(cycle);
    recent_latency.push_back(latency);
    if (fourth_beat_cycle.size() > 17) begin
      void'(fourth_beat_cycle.pop_front());
      void'(recent_latency.pop_front());
    end
  endfunction

  // Clocks
  initial begin
    forever begin
      #(clk_half_ns);
      clk = ~clk;
    end
  end

  initial begin
    #(ring_offset_ns);
    forever begin
      ring_clk = 1'b1;
      #(ring_period_ns / 2.0);
      ring_clk = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  // Sample driver
  always @(negedge clk) begin
    bit offer;
    logic [47:0] sample;
    offer = 1'b0;
    radar_credit = radar_credit + 100 > 353 ? 353 : radar_credit + 100;
    if (source_mode == SOURCE_PERIODIC && cycle >= next_burst_cycle) begin
      burst_left += 64;
      next_burst_cycle += source_period;
    end
    if (stream_pointer < stream_length && (hold_at < 0 || stream_pointer < hold_at)) begin
      case (source_mode)
        SOURCE_EVERY: offer = 1'b1;
        SOURCE_RANDOM: offer = random_below(1000) < source_permille;
        SOURCE_GAPS: begin
          if (gap_left > 0) begin
            gap_left--;
          end else begin
            offer = 1'b1;
          end
        end
        SOURCE_RADAR: offer = radar_credit >= 253;
        SOURCE_PERIODIC: offer = burst_left > 0;
        default: offer = 1'b0;
      endcase
    end
    if (offer) begin
      sample = stream_sample(stream_pointer);
    end else begin
      sample = {next_random(), next_random()};
    end
    smp_valid = offer;
    smp_tag = sample[47:32];
    smp_i = sample[31:16];
    smp_q = sample[15:0];
  end

  // Result sink
  always @(negedge clk) begin
    bit ready;
    case (sink_mode)
      SINK_RANDOM: ready = random_below(1000) < sink_permille;
      SINK_LOW: ready = 1'b0;
      default: ready = 1'b1;
    endcase
    // single-cycle drops, the beat positions taken from a mask that steps through all sixteen
    if (sink_pattern && res_valid && !pattern_dropped && ((packets_seen % 16) >> packet_beats) % 2 == 1) begin
      ready = 1'b0;
      pattern_dropped = 1'b1;
    end
    res_ready = ready;
  end

  // Main clock monitor
  always @(posedge clk) if (resets_applied) begin
    cycle++;

    // reset state of the ports
    if (!rst_n) begin
      main_reset_age++;
      main_release_age = 0;
      if (main_reset_age >= 2) begin
        if (smp_ready !== 1'b0) begin
          fail("smp_ready is not low during rst_n");
        end
        if (res_valid !== 1'b0) begin
          fail("res_valid is not low during rst_n");
        end
      end
      packet_beats = 0;
      packet_first_valid = -1;
      held_pending = 1'b0;
      pattern_dropped = 1'b0;
    end else begin
      main_reset_age = 0;
      main_release_age++;
      if (main_release_age <= READY_QUIET_CYCLES && smp_ready === 1'b1) begin
        fail("smp_ready rose in the first cycles after rst_n, before a settings copy can have arrived");
      end

      // sample transfer
      if (smp_valid && smp_ready === 1'b1) begin
        frame_sample(stream_entry[stream_pointer]);
        stream_pointer++;
        accepted_samples++;
        radar_credit -= 253;
        if (burst_left > 0) begin
          burst_left--;
        end
        if (source_mode == SOURCE_GAPS && ((frame_open ? frame_count : 0) % 8 == completed_dwells % 8 || random_below(100) < 3)) begin
          gap_left = 1 + random_below(gap_limit);
        end
      end

      // result beat held while not taken
      if (held_pending && (res_valid !== 1'b1 || res_data !== held_data || res_last !== held_last)) begin
        fail($sformatf("result beat %0d changed while res_ready was low (was %016h last %0b, now valid %0b %016h last %0b)",
                       packet_beats, held_data, held_last, res_valid, res_data, res_last));
      end
      if (res_valid === 1'b1 && packet_first_valid < 0) begin
        packet_first_valid = cycle;
      end
      if (res_valid === 1'b1 && res_ready) begin
        if (res_last !== (packet_beats == 3)) begin
          fail($sformatf("res_last is %0b on beat %0d", res_last, packet_beats));
        end
        packet_beat[packet_beats] = res_data;
        packet_beats++;
        pattern_dropped = 1'b0;
        held_pending = 1'b0;
        if (packet_beats == 4) begin
          check_packet();
          packet_beats = 0;
          packet_first_valid = -1;
          packets_seen++;
        end
      end else if (res_valid === 1'b1) begin
        held_pending = 1'b1;
        held_data = res_data;
        held_last = res_last;
      end else begin
        if (res_valid !== 1'b0) begin
          fail("res_valid is unknown");
        end
        held_pending = 1'b0;
      end
    end

    if (cycle_budget > 0 && cycle > cycle_budget && !finished) begin
      fail($sformatf("watchdog: run %s exceeded its budget of %0d cycles", test_name, cycle_budget));
      finish_run();
    end
  end

  // Registered outputs may change only just after a clock edge, since res_ready and smp_valid reach no output.
  always @(posedge clk) begin
    logic        ready_seen;
    logic        valid_seen;
    logic        last_seen;
    logic [63:0] data_seen;
    int          resets_seen;
    #(even_ps(clk_period_ns * 0.1));
    ready_seen = smp_ready;
    valid_seen = res_valid;
    last_seen = res_last;
    data_seen = res_data;
    resets_seen = main_reset_events;
    #(even_ps(clk_period_ns * 0.8));
    if (resets_seen == main_reset_events && rst_n) begin
      if (smp_ready !== ready_seen || res_valid !== valid_seen || (valid_seen && (res_last !== last_seen || res_data !== data_seen))) begin
        fail("a main-domain output changed between clock edges");
      end
    end
  end

  // Ring sender, with optional traffic for other nodes
  function automatic void queue_noise();
    logic [1:0]  op;
    logic [5:0]  node;
    logic [15:0] data;
    int          choice = random_below(100);
    if (choice < 45) begin
      return;
    end
    node = 6'(random_below(64));
    if (node == NODE) begin
      node = node + 6'd1;
    end
    op = 2'(random_below(4));
    data = 16'(next_random());
    // Some data words look like requests to this node. None looks like a settings write, because a ring reset
    // that takes its header turns it into one.
    if (random_below(4) == 0) begin
      data = {OP_READ, NODE, 8'(random_below(8))};
    end else if (random_below(4) == 0) begin
      data = {OP_WRITE, NODE, ADDRESS_VERSION};
    end else if (data[15:8] == {OP_WRITE, NODE}) begin
      data[15:14] = OP_NONE;
    end
    if (choice < 80) begin
      ring_queue.push_back('{1'b1, {op, node, 8'(next_random())}, -1, 1'b1});
      if (op != OP_NONE) begin
        ring_queue.push_back('{1'b1, data, -1, 1'b0});
      end
    end else if (choice < 86) begin
      ring_queue.push_back('{1'b1, {OP_REPLY, NODE, 8'(random_below(8))}, -1, 1'b0});
      ring_queue.push_back('{1'b1, data, -1, 1'b0});
    end else if (choice < 92) begin
      // two single words, the second one addressed to this node
      ring_queue.push_back('{1'b1, {OP_NONE, 6'(random_below(64)), 8'(next_random())}, -1, 1'b0});
      ring_queue.push_back('{1'b1, {OP_NONE, NODE, 8'(next_random())}, -1, 1'b0});
    end else begin
      // a header alone is passed on and otherwise ignored
      ring_queue.push_back('{1'b1, {random_below(2) == 0 ? OP_READ : OP_WRITE, NODE, random_below(2) == 0 ? ADDRESS_CONTROL : ADDRESS_CENSOR}, -1, 1'b0});
      ring_queue.push_back('{1'b0, 16'(next_random()), -1, 1'b0});
    end
  endfunction

  always @(negedge ring_clk) begin
    ring_word_t word;
    if (ring_queue.size() == 0 && ring_noise) begin
      queue_noise();
    end
    if (ring_queue.size() > 0) begin
      word = ring_queue.pop_front();
    end else begin
      word = '{1'b0, 16'(next_random()), -1, 1'b0};
    end
    ring_in_valid = word.valid;
    ring_in_data = word.valid ? word.data : 16'(next_random());
    ring_current = word.valid ? word.transaction : -1;
    ring_current_opening = word.opening;
  end

  // The expected DWELLS count against the ring cycle in which it changed
  function automatic void dwells_changed();
    dwells_change_cycle.push_back(ring_cycle);
    dwells_change_value.push_back(model_dwells);
  endfunction

  function automatic int dwells_at(longint cycle);
    int value = 0;
    foreach (dwells_change_cycle[k]) begin
      if (dwells_change_cycle[k] <= cycle) begin
        value = dwells_change_value[k];
      end
    end
    return value;
  endfunction

  // Ring checker
  // After a lost host word an empty cycle goes ahead of the next transaction, so the node pairs its words again.
  function automatic void transaction_end(int transaction, int state, logic [15:0] value);
    if (state == TRANSACTION_LOST) begin
      ring_resync = 1'b1;
    end
    if (transaction >= 0 && transaction_state[transaction % TRANSACTIONS] == TRANSACTION_PENDING) begin
      transaction_state[transaction % TRANSACTIONS] = state;
      transaction_value[transaction % TRANSACTIONS] = value;
      transaction_cycle[transaction % TRANSACTIONS] = ring_cycle;
    end
  endfunction

  function automatic bit register_value(logic [7:0] address, output logic [15:0] value);
    value = '0;
    case (address)
      ADDRESS_VERSION: value = VERSION_VALUE;
      ADDRESS_CONTROL: value = ring_registers.control;
      ADDRESS_CENSOR: value = ring_registers.censor;
      ADDRESS_HALF: value = ring_registers.half;
      ADDRESS_STATUS, ADDRESS_DROPPED, ADDRESS_DWELLS, ADDRESS_CENSORED: return 1'b0;
      default: value = '0;
    endcase
    return 1'b1;
  endfunction

  function automatic void register_write(logic [7:0] address, logic [15:0] value);
    case (address)
      ADDRESS_CONTROL: ring_registers.control = value & 16'h000F;
      ADDRESS_CENSOR: ring_registers.censor = value;
      ADDRESS_HALF: ring_registers.half = value;
      default: ;
    endcase
  endfunction

  function automatic void check_ring_word(ring_capture_t word, bit next_valid);
    bit          may_lose;
    bit          known;
    logic [15:0] expected;
    logic [15:0] value;
    may_lose = word.in_reset || (ring_loss_from >= 0 && word.index >= ring_loss_from && (ring_loss_until < 0 || word.index <= ring_loss_until));
    if (!word.valid) begin
      if (ring_out_valid !== 1'b0) begin
        fail($sformatf("ring_out_valid is high one cycle after an empty input cycle (data %04h)", ring_out_data));
      end
      node_header_valid = 1'b0;
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      if (!may_lose) begin
        fail($sformatf("ring word %04h did not leave one cycle after it entered", word.data));
      end
      ring_lost_words++;
      transaction_end(word.transaction, TRANSACTION_LOST, '0);
      node_header_valid = 1'b0;
      return;
    end
    if (word.in_reset) begin
      fail($sformatf("ring word %04h taken during ring_rst_n came out", word.data));
    end

    // A host word taken in the other role, after a word lost in a reset, ends its transaction as lost.
    if (word.transaction >= 0 && word.opening == node_header_valid) begin
      transaction_end(word.transaction, TRANSACTION_LOST, '0);
    end

    // data word of a transaction
    if (node_header_valid) begin
      node_header_valid = 1'b0;
      if (node_header[15:14] == OP_READ && node_header[13:8] == NODE) begin
        known = register_value(node_header[7:0], expected);
        if (known && ring_out_data !== expected) begin
          fail($sformatf("read of register %02h returned %04h, expected %04h", node_header[7:0], ring_out_data, expected));
        end
        transaction_end(word.transaction, TRANSACTION_DONE, ring_out_data);
        return;
      end
      if (ring_out_data !== word.data) begin
        fail($sformatf("ring data word %04h after header %04h left as %04h", word.data, node_header, ring_out_data));
      end
      if (node_header[15:14] == OP_WRITE && node_header[13:8] == NODE) begin
        if (word.transaction < 0 && node_header[7:0] inside {ADDRESS_CONTROL, ADDRESS_CENSOR, ADDRESS_HALF}) begin
          fail($sformatf("ring traffic wrote %04h to register %02h", word.data, node_header[7:0]));
        end
        register_write(node_header[7:0], word.data);
      end
      transaction_end(word.transaction, TRANSACTION_DONE, ring_out_data);
      return;
    end

    // header; a single word (operation 00) has no data word after it
    node_header_valid = word.data[15:14] != OP_NONE;
    node_header = word.data;
    node_header_transaction = word.transaction;
    if (word.data[15:14] == OP_READ && word.data[13:8] == NODE) begin
      expected = {OP_REPLY, word.data[13:0]};
      // A request whose data word is missing may leave as a request or as a reply.
      if (ring_out_data !== expected && (next_valid || ring_out_data !== word.data)) begin
        fail($sformatf("read request %04h left as %04h, expected %04h", word.data, ring_out_data, expected));
      end
    end else if (ring_out_data !== word.data) begin
      fail($sformatf("ring header %04h left as %04h", word.data, ring_out_data));
    end
  endfunction

  always @(posedge ring_clk) if (resets_applied) begin
    ring_capture_t current;
    ring_cycle++;
    current.valid = ring_in_valid;
    current.data = ring_in_data;
    current.transaction = ring_current;
    current.opening = ring_current_opening;
    current.in_reset = !ring_rst_n;
    current.index = ring_cycle;
    if (!ring_rst_n) begin
      ring_reset_age++;
      if (ring_reset_age >= 2 && ring_out_valid !== 1'b0) begin
        fail("ring_out_valid is not low during ring_rst_n");
      end
      if (ring_previous.valid) begin
        ring_lost_words++;
        transaction_end(ring_previous.transaction, TRANSACTION_LOST, '0);
      end
      node_header_valid = 1'b0;
      if (current.valid) begin
        ring_lost_words++;
        transaction_end(current.transaction, TRANSACTION_LOST, '0);
      end
      current.valid = 1'b0;
    end else begin
      ring_reset_age = 0;
      check_ring_word(ring_previous, current.valid);
    end
    ring_previous = current;
  end

  // Ring host
  task automatic ring_transfer(input logic [1:0] op, input logic [7:0] address, input logic [15:0] data,
                               output logic [15:0] value, output int state);
    int id;
    int waited;
    id = next_transaction;
    next_transaction++;
    transaction_state[id % TRANSACTIONS] = TRANSACTION_PENDING;
    if (ring_resync) begin
      ring_queue.push_back('{1'b0, 16'h0000, -1, 1'b0});
      ring_resync = 1'b0;
    end
    ring_queue.push_back('{1'b1, {op, NODE, address}, id, 1'b1});
    ring_queue.push_back('{1'b1, data, id, 1'b0});
    waited = 0;
    while (transaction_state[id % TRANSACTIONS] == TRANSACTION_PENDING && waited < 400) begin
      @(negedge ring_clk);
      waited++;
    end
    state = transaction_state[id % TRANSACTIONS];
    value = transaction_value[id % TRANSACTIONS];
    if (state == TRANSACTION_PENDING) begin
      fail($sformatf("ring transaction %0d to register %02h never came back", id, address));
      transaction_state[id % TRANSACTIONS] = TRANSACTION_LOST;
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] value);
    int state = TRANSACTION_LOST;
    for (int attempt = 0; attempt < 4 && state != TRANSACTION_DONE; attempt++) begin
      ring_transfer(OP_READ, address, 16'h0000, value, state);
    end
    if (state != TRANSACTION_DONE) begin
      fail($sformatf("read of register %02h was lost four times", address));
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] value;
    int          state = TRANSACTION_LOST;
    for (int attempt = 0; attempt < 4 && state != TRANSACTION_DONE; attempt++) begin
      ring_transfer(OP_WRITE, address, data, value, state);
    end
    if (state != TRANSACTION_DONE) begin
      fail($sformatf("write of register %02h was lost four times", address));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register %02h reads %04h, expected %04h", what, address, value, expected));
    end
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_settled();
    logic [15:0] value;
    wait_ring_cycles(2);
    for (int poll = 0; poll < 100; poll++) begin
      ring_read(ADDRESS_STATUS, value);
      if (value === STATUS_SETTLED) begin
        timeline_settle();
        return;
      end
      wait_ring_cycles(3);
    end
    fail($sformatf("STATUS never read %04h (last %04h)", STATUS_SETTLED, value));
  endtask

  // Writes only the registers that change. The timeline takes the new set before the first write leaves.
  task automatic write_settings(input settings_t target);
    if (settings_differences(target, ring_registers) == 0) begin
      return;
    end
    timeline_append(target);
    if (target.control != ring_registers.control) begin
      ring_write(ADDRESS_CONTROL, target.control);
    end
    if (target.censor != ring_registers.censor) begin
      ring_write(ADDRESS_CENSOR, target.censor);
    end
    if (target.half != ring_registers.half) begin
      ring_write(ADDRESS_HALF, target.half);
    end
  endtask

  task automatic program_settings(input settings_t target);
    write_settings(target);
    wait_settled();
  endtask

  // Main-thread timing
  task automatic align();
    @(posedge clk);
    #(clk_quarter_ns);
  endtask

  task automatic wait_cycles(input int count);
    if (count > 0) begin
      repeat (count) @(posedge clk);
      #(clk_quarter_ns);
    end
  endtask

  // A point between clk edges, never on the falling one
  task automatic align_random();
    real offset;
    align();
    offset = even_ps(clk_period_ns * (0.05 + 0.5 * real'(random_below(1000)) / 1000.0));
    if (clk_quarter_ns + offset == clk_half_ns) begin
      offset += 0.002;
    end
    #(offset);
  endtask

  task automatic wait_stream(input int limit);
    int waited = 0;
    align();
    while (stream_pointer < stream_length && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (stream_pointer < stream_length) begin
      fail($sformatf("the sample stream stalled at %0d of %0d", stream_pointer, stream_length));
    end
  endtask

  task automatic wait_results(input int limit);
    int waited = 0;
    align();
    while ((expected_queue.size() > 0 || packet_beats > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (expected_queue.size() > 0) begin
      fail($sformatf("%0d dwells gave no result within %0d cycles", expected_queue.size(), limit));
      expected_queue.delete();
    end
  endtask

  task automatic drain(input int limit);
    wait_stream(limit);
    wait_results(limit);
  endtask

  task automatic start_source(input int mode);
    align();
    source_mode = mode;
    gap_left = 0;
    burst_left = 0;
    radar_credit = 0;
    next_burst_cycle = cycle + 1;
  endtask

  // Holds the last sample of the next dwell, so no dwell can start reading until released.
  task automatic hold_next_dwell();
    align();
    hold_at = stream_pointer + (frame_open ? 63 - frame_count : 63);
  endtask

  task automatic release_hold();
    align();
    hold_at = -1;
  endtask

  task automatic check_counters(input string what);
    wait_cycles(COUNTER_REFRESH_CYCLES);
    expect_register(ADDRESS_STATUS, STATUS_SETTLED, what);
    expect_register(ADDRESS_DROPPED, 16'(model_dropped), what);
    expect_register(ADDRESS_DWELLS, 16'(model_dwells), what);
    expect_register(ADDRESS_CENSORED, 16'(model_censored), what);
  endtask

  // Resets
  task automatic main_reset_assert();
    rst_n = 1'b0;
    main_reset_events++;
    expected_queue.delete();
    frame_open = 1'b0;
    model_dropped = 0;
    model_dwells = 0;
    model_censored = 0;
    dwells_changed();
    timeline_restart(ring_registers);
  endtask

  task automatic main_reset_release();
    rst_n = 1'b1;
    main_reset_events++;
  endtask

  task automatic main_reset_pulse(input int cycles);
    align_random();
    main_reset_assert();
    #(2.0 * clk_half_ns * cycles);
    main_reset_release();
  endtask

  // In test mode rst_n reaches the flops straight from the pin, so a pulse between two clk edges resets the
  // main domain with no edge during it. The clocks then run on with every clock gate open, and no result may leave.
  task automatic test_mode_reset();
    align();
    scan_mode = 1'b1;
    main_reset_assert();
    #(even_ps(clk_half_ns * 0.25));
    main_reset_release();
    for (int edge_index = 0; edge_index < TEST_MODE_CYCLES; edge_index++) begin
      wait_cycles(1);
      if (res_valid !== 1'b0) begin
        fail($sformatf("res_valid is high %0d cycles after rst_n in test mode", edge_index + 1));
        break;
      end
    end
    scan_mode = 1'b0;
  endtask

  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_reset_events++;
    ring_registers = SETTINGS_RESET;
    node_header_valid = 1'b0;
    ring_loss_from = ring_cycle;
    ring_loss_until = -1;
    if (rst_n) begin
      timeline_append(SETTINGS_RESET);
    end
  endtask

  // Words queued behind the reset are dropped, so the next access leaves in the first cycle after release.
  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_loss_until = ring_cycle + RING_SETTLE_CYCLES;
    while (ring_queue.size() > 0) begin
      ring_word_t word = ring_queue.pop_front();
      transaction_end(word.transaction, TRANSACTION_LOST, '0);
    end
  endtask

  // Asserts just after a ring_clk edge and releases a whole number of periods later, before the falling edge.
  task automatic ring_reset_pulse(input int cycles);
    @(posedge ring_clk);
    #(even_ps(ring_period_ns * (0.05 + 0.35 * real'(random_below(1000)) / 1000.0)));
    ring_reset_assert();
    #(ring_period_ns * cycles);
    ring_reset_release();
  endtask

  // An access in the first ring cycle after a reset may still meet the node's reset synchronizer.
  task automatic first_ring_access();
    logic [15:0] value;
    int          state;
    ring_transfer(OP_READ, ADDRESS_VERSION, 16'h0000, value, state);
    if (state == TRANSACTION_LOST) begin
      ring_first_access_lost++;
      expect_register(ADDRESS_VERSION, VERSION_VALUE, "ring access after a ring reset");
    end else if (value !== VERSION_VALUE) begin
      fail($sformatf("VERSION reads %04h in the first cycle after a ring reset", value));
    end
  endtask

  // Run start and end
  // The resets are released for a few cycles before they are asserted. A reset synchronizer that starts low would
  // otherwise give no falling edge, and in simulation no flop behind a closed clock gate would be cleared.
  task automatic start_run();
    repeat (3) @(posedge ring_clk);
    #(even_ps(ring_period_ns * 0.3));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    resets_applied = 1'b1;
    main_reset_events++;
    ring_reset_events++;
    ring_registers = SETTINGS_RESET;
    ring_loss_from = 0;
    timeline_restart(SETTINGS_RESET);
    repeat (RING_RESET_CYCLES + 2) @(posedge ring_clk);
    #(even_ps(ring_period_ns * 0.3));
    ring_rst_n = 1'b1;
    ring_loss_until = ring_cycle + RING_SETTLE_CYCLES;
    repeat (MAIN_RESET_CYCLES) @(posedge clk);
    #(clk_quarter_ns);
    main_reset_events++;
    rst_n = 1'b1;
    wait_settled();
  endtask

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (expected_queue.size() > 0) begin
      fail($sformatf("%0d dwells still outstanding at the end", expected_queue.size()));
    end
    $display("run %s: %0d dwells checked (%0d on settings, %0d on settings_alt), %0d ring words lost in resets, %0d errors",
             test_name, checked_dwells, set_matches[0], set_matches[1], ring_lost_words, errors);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Figures
  function automatic void print_interval();
    longint span;
    int     interval;
    if (fourth_beat_cycle.size() < 17) begin
      fail($sformatf("only %0d dwells to measure the interval", fourth_beat_cycle.size()));
      return;
    end
    span = fourth_beat_cycle[16] - fourth_beat_cycle[0];
    interval = int'((span + 15) / 16);
    $display("FIGURE dwell_interval %0d", interval);
    if (interval > INTERVAL_LIMIT) begin
      fail($sformatf("dwells leave %0d cycles apart, more than %0d", interval, INTERVAL_LIMIT));
    end
  endfunction

  // Runs
  task automatic run_workload();
    load_case(CASE_MIXED);
    load_case(CASE_WEAK);
    program_settings(case_settings[CASE_MIXED][0]);
    append_dwells(CASE_MIXED, 0, 20);
    if (case_settings[CASE_WEAK][0] == case_settings[CASE_MIXED][0]) begin
      append_dwells(CASE_WEAK, 0, case_dwell_count[CASE_WEAK]);
    end else begin
      note("the weak case has settings of its own and is left out of the workload");
    end
    append_dwells(CASE_MIXED, 20, 20);
    sink_mode = SINK_HIGH;
    start_source(SOURCE_EVERY);
    drain(20000);
    print_interval();
    check_counters("workload");
  endtask

  task automatic run_single();
    int cases [3];
    int counts [3];
    cases = '{CASE_MIXED, CASE_WEAK, CASE_ZERO};
    counts = '{4, 3, 1};
    sink_mode = SINK_HIGH;
    for (int c = 0; c < 3; c++) begin
      load_case(cases[c]);
      program_settings(case_settings[cases[c]][0]);
      for (int k = 0; k < counts[c]; k++) begin
        append_dwells(cases[c], k, 1);
        hold_at = stream_length - 1;
        start_source(SOURCE_EVERY);
        wait_stream_to(stream_length - 1, 400);
        // both slot phases for the last sample
        wait_cycles(k % 3);
        release_hold();
        drain(3000);
        wait_cycles(40);
      end
    end
    $display("FIGURE dwell_latency %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("dwell latency %0d exceeds %0d cycles", latency_max, LATENCY_LIMIT));
    end
    check_counters("single");
  endtask

  task automatic wait_stream_to(input int position, input int limit);
    int waited = 0;
    align();
    while (stream_pointer < position && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (stream_pointer < position) begin
      fail($sformatf("the sample stream stalled at %0d before %0d", stream_pointer, position));
    end
  endtask

  task automatic run_radar();
    load_case(CASE_MIXED);
    program_settings(case_settings[CASE_MIXED][0]);
    sink_mode = SINK_HIGH;
    append_dwells(CASE_MIXED, 0, 15);
    start_source(SOURCE_RADAR);
    wait_stream(4000);
    append_dwells(CASE_MIXED, 15, 33);
    source_period = 162;
    while (cycle < last_complete_cycle + source_period - 64) begin
      wait_cycles(1);
    end
    start_source(SOURCE_PERIODIC);
    while (model_dwells < 30) begin
      wait_cycles(1);
    end
    $display("FIGURE radar_latency %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d at the radar's rate exceeds %0d cycles", latency_max, LATENCY_LIMIT));
    end
    if (latency_max - latency_min > RADAR_LATENCY_SPREAD) begin
      fail($sformatf("latency at the radar's rate spreads from %0d to %0d cycles", latency_min, latency_max));
    end

    // one result stall, after which dwells leave at the radar's rate with their old latency
    sink_mode = SINK_LOW;
    wait_cycles(300);
    sink_mode = SINK_HIGH;
    drain(8000);
    for (int i = 11; i < 17; i++) begin
      if (fourth_beat_cycle[i] - fourth_beat_cycle[i - 1] > source_period + 2) begin
        fail($sformatf("after a result stall dwells leave %0d cycles apart", fourth_beat_cycle[i] - fourth_beat_cycle[i - 1]));
      end
      if (recent_latency[i] > latency_min + RADAR_LATENCY_SPREAD) begin
        fail($sformatf("after a result stall the latency stays at %0d cycles", recent_latency[i]));
      end
    end
    check_counters("radar");
  endtask

  task automatic run_quarter_idle();
    load_case(CASE_MIXED);
    program_settings(case_settings[CASE_MIXED][0]);
    sink_mode = SINK_HIGH;
    source_period = 648;
    append_dwells(CASE_MIXED, 0, 8);
    start_source(SOURCE_PERIODIC);
    drain(8000);
    start_source(SOURCE_IDLE);
    wait_cycles(4000);
    append_dwells(CASE_MIXED, 8, 4);
    start_source(SOURCE_PERIODIC);
    drain(5000);
    check_counters("quarter_idle");
  endtask

  // Holds res_ready low long enough for the input buffer to fill behind a full result FIFO.
  task automatic long_stall(input int cycles);
    int     quiet;
    longint outstanding;
    bit     plateau;
    align();
    sink_mode = SINK_LOW;
    quiet = 0;
    plateau = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      wait_cycles(1);
      quiet = (smp_ready === 1'b0 && smp_valid) ? quiet + 1 : 0;
      if (quiet == 300 && !plateau) begin
        plateau = 1'b1;
        outstanding = accepted_samples - 64 * longint'(model_dwells);
        $display("stall: smp_ready low with %0d samples outstanding", outstanding);
        if (outstanding % 64 != 0) begin
          fail($sformatf("input stopped with %0d samples outstanding, not whole dwells", outstanding));
        end
        if (outstanding < 64 * (BUFFER_SAMPLES / 64 + RESULT_FIFO_DWELLS)) begin
          fail($sformatf("input stopped with only %0d samples outstanding", outstanding));
        end
      end
    end
    if (!plateau) begin
      fail("smp_ready never stayed low under a long result stall");
    end
  endtask

  task automatic run_random_ready();
    load_case(CASE_MIXED);
    program_settings(case_settings[CASE_MIXED][0]);
    append_dwells(CASE_MIXED, 0, 40);
    sink_pattern = 1'b1;
    sink_mode = SINK_HIGH;
    start_source(SOURCE_EVERY);
    wait_stream_to(64 * 4, 2000);
    long_stall(2600);
    sink_mode = SINK_RANDOM;
    sink_permille = 700;
    wait_stream_to(64 * 22, 6000);
    long_stall(2200);
    sink_mode = SINK_RANDOM;
    sink_permille = 400;
    wait_stream_to(64 * 30, 6000);
    sink_mode = SINK_HIGH;
    drain(8000);
    check_counters("random_ready");
  endtask

  task automatic run_random_valid();
    load_case(CASE_MIXED);
    program_settings(case_settings[CASE_MIXED][0]);
    sink_mode = SINK_RANDOM;
    sink_permille = 900;
    sink_pattern = 1'b1;

    // ten samples, then a twenty-cycle gap
    append_dwells(CASE_MIXED, 0, 1);
    hold_at = 10;
    start_source(SOURCE_EVERY);
    wait_stream_to(10, 200);
    wait_cycles(20);
    release_hold();

    // gaps at every position
    append_dwells(CASE_MIXED, 1, 24);
    gap_limit = 30;
    start_source(SOURCE_GAPS);
    wait_stream(12000);

    // valid dropped at random, taken or not
    append_dwells(CASE_MIXED, 25, 8);
    source_permille = 550;
    start_source(SOURCE_RANDOM);
    wait_stream(4000);

    // the radar's rate
    append_dwells(CASE_MIXED, 33, 6);
    start_source(SOURCE_RADAR);
    drain(4000);

    // weak echoes with random gaps
    load_case(CASE_WEAK);
    program_settings(case_settings[CASE_WEAK][0]);
    append_dwells(CASE_WEAK, 0, 6);
    source_permille = 700;
    start_source(SOURCE_RANDOM);
    drain(5000);
    check_counters("random_valid");
  endtask

  task automatic settings_phase_sweep(input settings_t first, input settings_t second, input int steps);
    int        seen;
    int        phase;
    bit        hold;
    settings_t target;
    for (int k = 0; k < steps; k++) begin
      target = (k % 2 == 0) ? second : first;
      hold = settings_differences(target, ring_registers) > 1;
      align();
      seen = completed_dwells;
      while (completed_dwells == seen && stream_pointer < stream_length) begin
        wait_cycles(1);
      end
      phase = 3 + (k * 71) % 840;
      // A change of several registers goes out in more than one copy, so no dwell may start reading meanwhile.
      if (hold) begin
        hold_next_dwell();
        phase = phase < 40 ? 40 : phase;
      end
      while (cycle < last_complete_cycle + phase) begin
        wait_cycles(1);
      end
      write_settings(target);
      wait_settled();
      if (hold) begin
        release_hold();
      end
    end
  endtask

  task automatic ring_register_checks();
    logic [15:0] value;

    // reset values and unused addresses
    expect_register(ADDRESS_VERSION, VERSION_VALUE, "reset value");
    expect_register(ADDRESS_CONTROL, CONTROL_RESET, "reset value");
    expect_register(ADDRESS_CENSOR, CENSOR_RESET, "reset value");
    expect_register(ADDRESS_HALF, HALF_RESET, "reset value");
    expect_register(ADDRESS_STATUS, STATUS_SETTLED, "settled");
    expect_register(ADDRESS_DROPPED, 16'h0000, "reset value");
    expect_register(ADDRESS_DWELLS, 16'h0000, "reset value");
    expect_register(ADDRESS_CENSORED, 16'h0000, "reset value");
    expect_register(8'h08, 16'h0000, "unused address");
    expect_register(8'h3F, 16'h0000, "unused address");
    expect_register(8'hFF, 16'h0000, "unused address");

    // writes to read-only and unused addresses
    ring_write(ADDRESS_VERSION, 16'h1234);
    ring_write(ADDRESS_STATUS, 16'hFFFF);
    ring_write(ADDRESS_DROPPED, 16'h0005);
    ring_write(ADDRESS_DWELLS, 16'h0105);
    ring_write(ADDRESS_CENSORED, 16'h0011);
    ring_write(8'h08, 16'hBEEF);
    ring_write(8'hFF, 16'h0001);
    expect_register(ADDRESS_VERSION, VERSION_VALUE, "after a write to a read-only register");
    expect_register(ADDRESS_STATUS, STATUS_SETTLED, "after a write to a read-only register");
    expect_register(ADDRESS_DROPPED, 16'h0000, "after a write to a read-only register");
    expect_register(ADDRESS_DWELLS, 16'h0000, "after a write to a read-only register");
    expect_register(ADDRESS_CENSORED, 16'h0000, "after a write to a read-only register");
    expect_register(8'h08, 16'h0000, "after a write to an unused address");
    expect_register(8'hFF, 16'h0000, "after a write to an unused address");

    // width of CONTROL, pending bit of STATUS
    timeline_append('{16'h0001, CENSOR_RESET, HALF_RESET});
    ring_write(ADDRESS_CONTROL, 16'hA5A1);
    ring_read(ADDRESS_STATUS, value);
    if (value[1] !== 1'b1) begin
      fail($sformatf("STATUS reads %04h straight after a settings write", value));
    end
    expect_register(ADDRESS_CONTROL, 16'h0001, "CONTROL upper bits");
    wait_settled();
    timeline_append('{16'h000B, 16'h1234, 16'h8001});
    ring_write(ADDRESS_CONTROL, 16'hFFFB);
    ring_write(ADDRESS_CENSOR, 16'h1234);
    ring_write(ADDRESS_HALF, 16'h8001);
    expect_register(ADDRESS_CONTROL, 16'h000B, "CONTROL upper bits");
    expect_register(ADDRESS_CENSOR, 16'h1234, "write and read back");
    expect_register(ADDRESS_HALF, 16'h8001, "write and read back");
    wait_settled();

    // single words, and STATUS right behind a write
    single_word_framing();
    status_behind_write();

    // back-to-back transactions, with words for other nodes between them
    back_to_back();
  endtask

  task automatic back_to_back();
    int          ids [12];
    logic [15:0] expected [12];
    bit          check [12];
    int          waited;
    align();
    @(negedge ring_clk);
    for (int t = 0; t < 12; t++) begin
      ids[t] = next_transaction;
      next_transaction++;
      transaction_state[ids[t] % TRANSACTIONS] = TRANSACTION_PENDING;
      check[t] = 1'b1;
      case (t % 4)
        0: begin
          ring_queue.push_back('{1'b1, {OP_READ, NODE, ADDRESS_VERSION}, ids[t], 1'b1});
          ring_queue.push_back('{1'b1, 16'h0000, ids[t], 1'b0});
          expected[t] = VERSION_VALUE;
        end
        1: begin
          ring_queue.push_back('{1'b1, {OP_WRITE, 6'd3, ADDRESS_CONTROL}, ids[t], 1'b1});
          ring_queue.push_back('{1'b1, {OP_READ, NODE, ADDRESS_HALF}, ids[t], 1'b0});
          expected[t] = {OP_READ, NODE, ADDRESS_HALF};
        end
        2: begin
          ring_queue.push_back('{1'b1, {OP_READ, NODE, ADDRESS_CENSOR}, ids[t], 1'b1});
          ring_queue.push_back('{1'b1, 16'h0000, ids[t], 1'b0});
          expected[t] = ring_registers.censor;
        end
        default: begin
          ring_queue.push_back('{1'b1, {OP_READ, NODE, 8'h09}, ids[t], 1'b1});
          ring_queue.push_back('{1'b1, 16'h0000, ids[t], 1'b0});
          expected[t] = 16'h0000;
        end
      endcase
    end
    waited = 0;
    while (transaction_state[ids[11] % TRANSACTIONS] == TRANSACTION_PENDING && waited < 100) begin
      @(negedge ring_clk);
      waited++;
    end
    for (int t = 0; t < 12; t++) begin
      if (transaction_state[ids[t] % TRANSACTIONS] != TRANSACTION_DONE) begin
        fail($sformatf("back-to-back transaction %0d did not complete", t));
      end else if (check[t] && transaction_value[ids[t] % TRANSACTIONS] !== expected[t]) begin
        fail($sformatf("back-to-back transaction %0d returned %04h, expected %04h", t, transaction_value[ids[t] % TRANSACTIONS], expected[t]));
      end
    end
  endtask

  // Queues a transaction to this node, header and data word, behind the words already queued.
  function automatic int queue_transaction(logic [1:0] op, logic [7:0] address, logic [15:0] data);
    int id;
    id = next_transaction;
    next_transaction++;
    transaction_state[id % TRANSACTIONS] = TRANSACTION_PENDING;
    ring_queue.push_back('{1'b1, {op, NODE, address}, id, 1'b1});
    ring_queue.push_back('{1'b1, data, id, 1'b0});
    return id;
  endfunction

  task automatic wait_transaction(input int id, input int limit);
    int waited = 0;
    while (transaction_state[id % TRANSACTIONS] == TRANSACTION_PENDING && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
  endtask

  function automatic bit transaction_done(int id, string what);
    if (transaction_state[id % TRANSACTIONS] != TRANSACTION_DONE) begin
      fail($sformatf("%s did not complete", what));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // A single word (operation 00) has no data word, so the word after it is a header. One or two single words go
  // straight ahead of a read of CENSOR_THRESHOLD and of a write to HALF_THRESHOLD whose data word looks like a
  // write header, with a single word right behind it.
  task automatic single_word_framing();
    logic [15:0] singles [4];
    logic [15:0] half;
    logic [15:0] value;
    int          read_id;
    int          write_id;
    singles = '{16'h0000, {OP_NONE, NODE, ADDRESS_CENSOR}, 16'h3FFF, {OP_NONE, NODE, ADDRESS_CONTROL}};
    for (int k = 0; k < 4; k++) begin
      half = {OP_WRITE, NODE, 8'(k + 1)};
      timeline_append('{ring_registers.control, ring_registers.censor, half});
      align();
      @(negedge ring_clk);
      for (int s = 0; s <= k % 2; s++) begin
        ring_queue.push_back('{1'b1, singles[k], -1, 1'b0});
      end
      read_id = queue_transaction(OP_READ, ADDRESS_CENSOR, 16'h0000);
      for (int s = 0; s <= k % 2; s++) begin
        ring_queue.push_back('{1'b1, singles[k], -1, 1'b0});
      end
      write_id = queue_transaction(OP_WRITE, ADDRESS_HALF, half);
      ring_queue.push_back('{1'b1, singles[k], -1, 1'b0});
      wait_transaction(write_id, 40);
      if (transaction_done(read_id, $sformatf("a read behind single word %04h", singles[k]))) begin
        value = transaction_value[read_id % TRANSACTIONS];
        if (value !== ring_registers.censor) begin
          fail($sformatf("a read of CENSOR_THRESHOLD behind single word %04h returned %04h, expected %04h",
                         singles[k], value, ring_registers.censor));
        end
      end
      void'(transaction_done(write_id, $sformatf("a write behind single word %04h", singles[k])));
      expect_register(ADDRESS_HALF, half, "a write behind a single word");
      expect_register(ADDRESS_CONTROL, ring_registers.control, "a write with a single word behind it");
      wait_settled();
    end
  endtask

  // STATUS read right behind a write to each settings register, and then back to back: the first read shows the
  // copy pending (0002), and once a read shows it settled (0001) no later read shows it pending.
  task automatic status_behind_write();
    logic [7:0]  addresses [3];
    logic [15:0] written;
    logic [15:0] value;
    int          write_id;
    int          ids [STATUS_READS];
    bit          settled;
    addresses = '{ADDRESS_CONTROL, ADDRESS_CENSOR, ADDRESS_HALF};
    for (int a = 0; a < 3; a++) begin
      void'(register_value(addresses[a], written));
      wait_settled();
      align();
      @(negedge ring_clk);
      write_id = queue_transaction(OP_WRITE, addresses[a], written);
      for (int r = 0; r < STATUS_READS; r++) begin
        ids[r] = queue_transaction(OP_READ, ADDRESS_STATUS, 16'h0000);
      end
      wait_transaction(ids[STATUS_READS - 1], 80);
      void'(transaction_done(write_id, $sformatf("a write to register %02h", addresses[a])));
      settled = 1'b0;
      for (int r = 0; r < STATUS_READS; r++) begin
        if (!transaction_done(ids[r], "a STATUS read behind a write")) begin
          break;
        end
        value = transaction_value[ids[r] % TRANSACTIONS];
        if (r == 0 && value !== 16'h0002) begin
          fail($sformatf("STATUS reads %04h right behind a write to register %02h, expected 0002", value, addresses[a]));
        end else if (value === STATUS_SETTLED) begin
          settled = 1'b1;
        end else if (value !== 16'h0002 || settled) begin
          fail($sformatf("STATUS read %0d behind a write to register %02h reads %04h%s", r, addresses[a], value,
                         settled ? " after it read settled" : ""));
        end
      end
    end
    wait_settled();
  endtask

  task automatic run_ring();
    settings_t first;
    settings_t second;
    ring_register_checks();

    load_case(CASE_SETTINGS);
    if (!case_has_set[CASE_SETTINGS][1]) begin
      fail("the settings case has no alternative settings");
      return;
    end
    first = case_settings[CASE_SETTINGS][0];
    second = case_settings[CASE_SETTINGS][1];
    $display("settings case differs in %0d registers", settings_differences(first, second));
    program_settings(first);
    ring_noise = 1'b1;
    sink_mode = SINK_HIGH;
    append_dwells(CASE_SETTINGS, 0, 200);
    source_period = 150;
    start_source(SOURCE_PERIODIC);
    settings_phase_sweep(first, second, 12);
    continue_stream(CASE_SETTINGS, 0, 0);
    drain(6000);
    ring_noise = 1'b0;
    back_to_back();
    check_counters("ring");
  endtask

  task automatic run_tags();
    int first;
    load_case(CASE_TAGS);
    program_settings(case_settings[CASE_TAGS][0]);
    sink_mode = SINK_RANDOM;
    sink_permille = 800;

    // in bursts, then with random gaps
    append_samples(CASE_TAGS, 0, case_length[CASE_TAGS]);
    start_source(SOURCE_EVERY);
    wait_stream(20 * case_length[CASE_TAGS] + 1000);
    append_samples(CASE_TAGS, 0, case_length[CASE_TAGS]);
    source_permille = 850;
    start_source(SOURCE_RANDOM);
    wait_stream(20 * case_length[CASE_TAGS] + 1000);

    // dwells cut short after 1, 17 and 63 samples, each followed by a dwell of another tag
    for (int k = 0; k < 3; k++) begin
      first = -1;
      for (int d = 0; d + 1 < case_dwell_count[CASE_TAGS] && first < 0; d++) begin
        if (case_sample[CASE_TAGS][case_dwell_start[CASE_TAGS][d]][47:32] != case_sample[CASE_TAGS][case_dwell_start[CASE_TAGS][d + 1]][47:32]) begin
          first = d;
        end
      end
      if (first < 0) begin
        fail("the tags case has no two complete dwells of different tags");
        break;
      end
      append_samples(CASE_TAGS, case_dwell_start[CASE_TAGS][first], k == 0 ? 1 : (k == 1 ? 17 : 63));
      append_dwells(CASE_TAGS, first + 1, 1);
    end
    start_source(SOURCE_EVERY);
    drain(8000);
    check_counters("tags");
  endtask

  task automatic run_saturation();
    load_case(CASE_SATURATION);
    program_settings(case_settings[CASE_SATURATION][0]);
    sink_mode = SINK_RANDOM;
    sink_permille = 850;
    sink_pattern = 1'b1;
    append_dwells(CASE_SATURATION, 0, case_dwell_count[CASE_SATURATION]);
    start_source(SOURCE_EVERY);
    drain(200 * case_dwell_count[CASE_SATURATION] + 3000);
    check_counters("saturation");
  endtask

  // The set of the settings case that differs from the reset values, so a dwell on the wrong set shows.
  function automatic int programmed_slot();
    if (case_has_set[CASE_SETTINGS][1] && case_settings[CASE_SETTINGS][1] != SETTINGS_RESET) begin
      return 1;
    end
    return 0;
  endfunction

  function automatic int boundary_after(int position);
    return ((position + 63) / 64) * 64;
  endfunction

  // One dwell on its own, its last sample held back and then taken in the given slot phase
  task automatic lone_dwell(input int id, input int first, input int phase);
    continue_stream(id, first, 1);
    hold_at = stream_length - 1;
    start_source(SOURCE_EVERY);
    wait_stream_to(stream_length - 1, 600);
    wait_cycles(phase);
    release_hold();
    wait_stream(20);
  endtask

  // Cuts a stream of whole dwells at the next boundary and adds more behind it
  task automatic continue_stream(input int id, input int first, input int dwells);
    align();
    stream_length = boundary_after(stream_pointer);
    append_dwells(id, first, dwells);
  endtask

  task automatic run_reset_main();
    int        seen;
    int        first_beat_latency [2];
    int        slot;
    settings_t programmed;
    load_case(CASE_SETTINGS);
    slot = programmed_slot();
    programmed = case_settings[CASE_SETTINGS][slot];
    if (programmed == SETTINGS_RESET) begin
      note("the settings case has no set apart from the reset values, so the settings kept over rst_n go unseen");
    end
    program_settings(programmed);
    sink_mode = SINK_HIGH;

    // mid-dwell: 31 samples of a dwell in, the stream resumes with sample 31
    append_dwells(CASE_SETTINGS, 0, 6);
    hold_at = 64 * 3 + 31;
    start_source(SOURCE_EVERY);
    wait_stream_to(hold_at, 2000);
    wait_cycles(2);
    align_random();
    main_reset_assert();
    hold_at = -1;
    #(2.0 * clk_half_ns * MAIN_RESET_CYCLES);
    main_reset_release();
    drain(6000);
    if (model_dropped != 1) begin
      fail($sformatf("the bench's framer counts %0d dropped dwells after the mid-dwell reset", model_dropped));
    end
    check_counters("rst_n in mid-dwell");

    // mid-packet, beat offered and withheld, then resume at a dwell boundary
    for (int b = 1; b <= 3; b++) begin
      sink_mode = SINK_RANDOM;
      sink_permille = 600;
      append_dwells(CASE_SETTINGS, b * 5, 6);
      start_source(SOURCE_EVERY);
      while (!(packet_beats == b && res_valid === 1'b1)) begin
        wait_cycles(1);
      end
      sink_mode = SINK_LOW;
      wait_cycles(2);
      main_reset_pulse(MAIN_RESET_CYCLES + b - 1);
      align();
      stream_pointer = boundary_after(stream_pointer);
      if (stream_pointer > stream_length) begin
        stream_pointer = stream_length;
      end
      sink_mode = SINK_HIGH;
      append_dwells(CASE_SETTINGS, b * 7, 2);
      drain(8000);
      check_counters("rst_n in mid-packet");
    end

    // in the cycle after a fourth beat was taken, and one or two cycles later
    for (int delay = 0; delay < 3; delay++) begin
      sink_mode = SINK_HIGH;
      continue_stream(CASE_SETTINGS, 2 * delay + 1, 4);
      start_source(SOURCE_EVERY);
      seen = packets_seen;
      while (packets_seen == seen) begin
        wait_cycles(1);
      end
      wait_cycles(delay);
      main_reset_assert();
      #(2.0 * clk_half_ns * MAIN_RESET_CYCLES);
      main_reset_release();
      continue_stream(CASE_SETTINGS, 13 + delay, 2);
      drain(8000);
      check_counters("rst_n after a fourth beat");
    end

    // random start states, minimum length, a sample offered and a result awaited from the first cycle
    for (int r = 0; r < 3; r++) begin
      append_dwells(CASE_SETTINGS, 3 * r, 12);
      sink_mode = SINK_RANDOM;
      sink_permille = 100 + random_below(800);
      source_permille = 300 + random_below(700);
      start_source(SOURCE_RANDOM);
      wait_cycles(200 + random_below(1200));
      main_reset_pulse(MAIN_RESET_CYCLES);
      source_mode = SOURCE_EVERY;
      sink_mode = SINK_HIGH;
      continue_stream(CASE_SETTINGS, 11 * r + 2, 3);
      drain(8000);
      check_counters("rst_n from a random state");
    end

    // swept over the end of a lone dwell's forward frame, where its trip-1 sums close
    // Each reset is followed by a dwell that runs to its result, because state
    // left over from the reset would only show once the next dwell starts.
    sink_mode = SINK_HIGH;
    for (int step = 0; step <= 2 * (SUMS_SWEEP_LAST - SUMS_SWEEP_FIRST) + 1; step++) begin
      continue_stream(CASE_SETTINGS, step % 24, 1);
      hold_at = stream_length - 1;
      start_source(SOURCE_EVERY);
      wait_stream_to(stream_length - 1, 600);
      wait_cycles(step % 2);
      release_hold();
      wait_stream(20);
      wait_cycles(SUMS_SWEEP_FIRST + step / 2 - int'(cycle - last_complete_cycle));
      main_reset_assert();
      #(2.0 * clk_half_ns * MAIN_RESET_CYCLES);
      main_reset_release();
      continue_stream(CASE_SETTINGS, (step + 7) % 24, 1);
      drain(2000);
    end
    check_counters("rst_n at the end of a forward frame");

    // test mode, swept over the cycles before a lone dwell's first beat
    for (int phase = 0; phase < 2; phase++) begin
      lone_dwell(CASE_SETTINGS, phase, phase);
      while (res_valid !== 1'b1 && cycle - last_complete_cycle < LATENCY_LIMIT) begin
        wait_cycles(1);
      end
      first_beat_latency[phase] = int'(cycle - last_complete_cycle);
      drain(2000);
    end
    for (int step = 0; step < 2 * TEST_RESET_SWEEP; step++) begin
      lone_dwell(CASE_SETTINGS, (step + 2) % 24, step % 2);
      wait_cycles(first_beat_latency[step % 2] - 2 - step / 2 - int'(cycle - last_complete_cycle));
      test_mode_reset();
      main_reset_pulse(MAIN_RESET_CYCLES);
    end
    continue_stream(CASE_SETTINGS, 5, 1);
    drain(2000);
    check_counters("rst_n in test mode");
  endtask

  // A ring reset of the given length while dwells finish, one idle ring cycle after it, and then DWELLS read back to
  // back: a read shows 0 until the first refresh and from then on a count at most COUNTER_AGE_LIMIT ring cycles old.
  // Returns the oldest count seen, in ring cycles.
  task automatic counter_age_after_reset(input int reset_cycles, output int oldest);
    longint reset_from;
    longint read_cycle;
    int     dwells_before;
    int     ids [DWELLS_READS];
    int     value;
    int     age;
    bit     refreshed;
    oldest = 0;
    dwells_before = model_dwells;
    reset_from = ring_cycle;
    ring_reset_pulse(reset_cycles);
    if (reset_cycles > 2 * source_period * clk_period_ns / ring_period_ns && model_dwells == dwells_before) begin
      fail($sformatf("no dwell finished during a ring reset of %0d cycles, so the counter age after it is not tested", reset_cycles));
    end
    @(negedge ring_clk);
    for (int r = 0; r < DWELLS_READS; r++) begin
      ids[r] = queue_transaction(OP_READ, ADDRESS_DWELLS, 16'h0000);
    end
    wait_transaction(ids[DWELLS_READS - 1], 3 * DWELLS_READS + 20);
    refreshed = 1'b0;
    for (int r = 0; r < DWELLS_READS; r++) begin
      if (transaction_state[ids[r] % TRANSACTIONS] == TRANSACTION_LOST) begin
        continue;
      end
      if (!transaction_done(ids[r], "a DWELLS read after a ring reset")) begin
        break;
      end
      value = int'(transaction_value[ids[r] % TRANSACTIONS]);
      read_cycle = transaction_cycle[ids[r] % TRANSACTIONS];
      if (value == 0 && !refreshed) begin
        continue;
      end
      refreshed = 1'b1;
      age = 0;
      while (age <= read_cycle - reset_from && dwells_at(read_cycle - age) != value) begin
        age++;
      end
      if (value > dwells_at(read_cycle) || age > COUNTER_AGE_LIMIT) begin
        fail($sformatf("DWELLS reads %0d after a ring reset of %0d cycles, a count %0s (now %0d)", value, reset_cycles,
                       age > read_cycle - reset_from ? "from before the reset" : $sformatf("%0d ring cycles old", age),
                       dwells_at(read_cycle)));
      end
      if (age > oldest) begin
        oldest = age;
      end
    end
    if (!refreshed) begin
      fail($sformatf("DWELLS was not refreshed within %0d ring cycles of a ring reset", 2 * DWELLS_READS));
    end
  endtask

  task automatic run_reset_ring();
    int        counter_lengths [3];
    int        counter_age;
    int        counter_oldest;
    int        slot;
    settings_t programmed;
    bit        defaults_known;
    load_case(CASE_SETTINGS);
    slot = programmed_slot();
    programmed = case_settings[CASE_SETTINGS][slot];
    defaults_known = settings_slot(CASE_SETTINGS, SETTINGS_RESET) >= 0;
    if (!defaults_known) begin
      note("the settings case has no set equal to the reset values, so dwells are held while the ring is reset");
    end
    program_settings(programmed);
    sink_mode = SINK_HIGH;
    append_dwells(CASE_SETTINGS, 0, 400);
    source_period = 162;
    start_source(SOURCE_PERIODIC);

    // mid-traffic, an access in the first cycle after
    ring_noise = 1'b1;
    for (int r = 0; r < 3; r++) begin
      if (!defaults_known) begin
        hold_next_dwell();
        wait_cycles(200);
      end
      wait_ring_cycles(5 + random_below(20));
      ring_reset_pulse(RING_RESET_CYCLES + r);
      first_ring_access();
      wait_settled();
      if (settings_differences(programmed, ring_registers) > 1 && defaults_known) begin
        hold_next_dwell();
        wait_cycles(200);
      end
      write_settings(programmed);
      wait_settled();
      release_hold();
    end

    // counter age after ring resets of 181 cycles, of four and of 100 to 300, with dwells finishing during them
    ring_noise = 1'b0;
    counter_lengths = '{181, RING_RESET_CYCLES, 100 + random_below(201)};
    counter_oldest = 0;
    for (int r = 0; r < 3; r++) begin
      wait_ring_cycles(5 + random_below(20));
      counter_age_after_reset(counter_lengths[r], counter_age);
      counter_oldest = counter_age > counter_oldest ? counter_age : counter_oldest;
      wait_settled();
      if (settings_differences(programmed, ring_registers) > 1 && defaults_known) begin
        hold_next_dwell();
        wait_cycles(200);
      end
      write_settings(programmed);
      wait_settled();
      release_hold();
    end
    note($sformatf("counter reads after a ring reset: at most %0d ring cycles old", counter_oldest));
    ring_noise = 1'b1;

    // a second reset swept over the copy that the first one started
    for (int k = 0; k < 27; k++) begin
      if (!defaults_known) begin
        hold_next_dwell();
        wait_cycles(200);
      end
      ring_reset_pulse(RING_RESET_CYCLES);
      wait_ring_cycles(k);
      ring_reset_pulse(RING_RESET_CYCLES);
      first_ring_access();
      wait_settled();
      if (settings_differences(programmed, ring_registers) > 1 && defaults_known) begin
        hold_next_dwell();
        wait_cycles(200);
      end
      write_settings(programmed);
      wait_settled();
      release_hold();
    end
    ring_noise = 1'b0;
    continue_stream(CASE_SETTINGS, 0, 0);
    drain(6000);
    if (ring_first_access_lost > 0) begin
      note($sformatf("%0d accesses in the first ring cycle after a reset were lost", ring_first_access_lost));
    end
    check_counters("ring_rst_n");
  endtask

  task automatic run_reset_both();
    int  chosen;
    int  both_cycles;
    bit  defaults_case;
    chosen = -1;
    for (int c = 0; c < CASE_COUNT && chosen < 0; c++) begin
      load_case(c);
      if (case_has_set[c][0] && case_settings[c][0] == SETTINGS_RESET && case_name(c) != "tags") begin
        chosen = c;
      end
    end
    defaults_case = chosen >= 0;
    if (!defaults_case) begin
      chosen = CASE_MIXED;
      note("no case runs on the reset values, so samples wait for the settings after each reset");
    end
    program_settings(case_settings[chosen][0]);
    both_cycles = int'($ceil(ring_period_ns * RING_RESET_CYCLES / clk_period_ns));
    if (both_cycles < MAIN_RESET_CYCLES) begin
      both_cycles = MAIN_RESET_CYCLES;
    end

    for (int r = 0; r < 4; r++) begin
      append_dwells(chosen, 4 * r, 10);
      sink_mode = SINK_RANDOM;
      sink_permille = 200 + random_below(800);
      source_permille = 300 + random_below(700);
      ring_noise = 1'b1;
      start_source(SOURCE_RANDOM);
      wait_cycles(200 + random_below(1300));

      // both resets at once, the ring's minimum covering the main one
      align_random();
      if (!defaults_case) begin
        hold_at = stream_pointer;
      end
      main_reset_assert();
      ring_reset_assert();
      timeline_restart(SETTINGS_RESET);
      #(2.0 * clk_half_ns * both_cycles);
      ring_reset_release();
      main_reset_release();
      source_mode = SOURCE_EVERY;
      sink_mode = SINK_HIGH;
      first_ring_access();
      ring_noise = 1'b0;
      if (!defaults_case) begin
        program_settings(case_settings[chosen][0]);
        release_hold();
      end
      continue_stream(chosen, 7 * r + 1, 3);
      drain(8000);
      check_counters("both resets");
    end
  endtask

  // Main sequence
  initial begin
    logic [31:0] hash;
    if (!$value$plusargs("period_ns=%f", clk_period_ns)) begin
      clk_period_ns = 7.5;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_directory)) begin
      case_directory = "tests/cases";
    end
    hash = text_hash(test_name) ^ (32'(seed) * 32'h9E3779B9);
    random_state = hash == 0 ? 32'h1 : hash;

    // The ring clock runs slightly off 40 ns so that its phase against clk drifts through the run.
    clk_half_ns = even_ps(clk_period_ns / 2.0);
    clk_quarter_ns = even_ps(clk_period_ns / 5.0);
    ring_period_ns = 40.012;
    ring_offset_ns = even_ps(1.0 + real'(hash % 3700) / 100.0) + 0.001;
    ring_previous = '{1'b0, 16'h0000, -1, 1'b0, 1'b1, 0};
    $display("run %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns from %0.2f ns", test_name, seed, clk_period_ns, ring_period_ns, ring_offset_ns);

    case (test_name)
      "workload": cycle_budget = 20000;
      "single": cycle_budget = 16000;
      "radar": cycle_budget = 20000;
      "quarter_idle": cycle_budget = 24000;
      "random_ready": cycle_budget = 30000;
      "random_valid": cycle_budget = 30000;
      "ring": cycle_budget = 40000;
      "tags": cycle_budget = 40000;
      "saturation": cycle_budget = 20000;
      "reset_main": cycle_budget = 100000;
      "reset_ring": cycle_budget = 60000;
      "reset_both": cycle_budget = 40000;
      default: begin
        fail({"unknown test ", test_name});
        finish_run();
      end
    endcase

    start_run();
    case (test_name)
      "workload": run_workload();
      "single": run_single();
      "radar": run_radar();
      "quarter_idle": run_quarter_idle();
      "random_ready": run_random_ready();
      "random_valid": run_random_valid();
      "ring": run_ring();
      "tags": run_tags();
      "saturation": run_saturation();
      "reset_main": run_reset_main();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      default: ;
    endcase

    // nothing more may leave
    sink_mode = SINK_HIGH;
    wait_cycles(300);
    finish_run();
  end

endmodule
