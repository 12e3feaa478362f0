`timescale 1ns / 1ps

module tile_engine_tb;

  localparam int    LANES         = 4;
  localparam int    MAX_WORDS     = 1 << 16;
  localparam int    MAX_BEATS     = 1 << 16;
  localparam int    MAX_CASES     = 16;
  localparam int    RESET_EDGES   = 4;        // minimum from the specification
  localparam real   TARGET_MPIXEL = 300.0;
  localparam real   FIGURE_PERIOD = 12.5;     // ns, the figure is always given at 80 MHz

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_AFTER  = 3;
  localparam int READY_LONG   = 4;

  localparam int STOP_NEVER  = 0;
  localparam int STOP_MID    = 1;
  localparam int STOP_BACKED = 2;

  // DUT PORTS
  logic        clk        = 1'b0;
  logic        rst_n      = 1'b1;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [7:0]  scan_in    = '0;
  wire  [7:0]  scan_out;
  wire         flag_idle;
  wire         flag_error;
  logic        in_valid   = 1'b0;
  logic        in_last    = 1'b0;
  logic [63:0] in_data    = '0;
  wire         in_ready;
  wire         out_valid;
  wire         out_status;
  wire         out_last;
  wire  [63:0] out_data;
  wire  [23:0] out_addr;
  logic        out_ready  = 1'b0;

  tile_engine dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .flag_idle  (flag_idle),
    .flag_error (flag_error),
    .in_valid   (in_valid),
    .in_last    (in_last),
    .in_data    (in_data),
    .in_ready   (in_ready),
    .out_valid  (out_valid),
    .out_status (out_status),
    .out_last   (out_last),
    .out_data   (out_data),
    .out_addr   (out_addr),
    .out_ready  (out_ready)
  );

  // SETTINGS
  real   period_ns     = 12.5;
  string test_name     = "replay";
  string case_list     = "";
  string traffic_name  = "";
  string ready_name    = "always";
  int    ready_mode    = READY_ALWAYS;
  int    seed          = 1;
  int    extra_gap = 0;
  int    watchdog      = 6000;
  int    max_cycles    = 3000000;
  bit    workload      = 1'b0;

  string case_names [MAX_CASES];
  int    case_count    = 0;

  // CASE DATA
  logic [79:0] input_words  [MAX_WORDS];
  logic [95:0] expected_beats [MAX_BEATS];
  logic [31:0] meta_lines   [8];
  logic [7:0]  reply_tags [MAX_BEATS];
  string       case_name  = "";
  int          word_count    = 0;
  int          beat_count    = 0;
  int          pixel_beat_count = 0;
  int          reply_count  = 0;
  bit          expected_error  = 1'b0;

  // CYCLE STATE
  typedef struct packed {
    logic        in_ready;
    logic        out_valid;
    logic        out_status;
    logic        out_last;
    logic [23:0] out_addr;
    logic [63:0] out_data;
    logic        flag_idle;
    logic        flag_error;
  } sample_type;

  sample_type     sample         = '0;
  sample_type     previous        = '0;
  bit          previous_valid       = 1'b0;
  bit          previous_ready    = 1'b0;
  realtime     last_edge_time = 0.0;
  longint      edge_count    = 0;
  int unsigned random_state           = 32'h1234_5678;

  bit          checks_on     = 1'b0;
  bit          traffic_on    = 1'b0;
  bit          random_traffic    = 1'b0;
  int          resets_done   = 0;
  int          reset_edge    = 0;       // edges seen in the current reset
  bit          release_pending = 1'b0;
  longint      release_edge  = 0;

  // per case
  int          word_index        = 0;
  bit          offering      = 1'b0;
  bit          gap_loaded    = 1'b0;
  int          gap_left      = 0;
  int          beat_index      = 0;
  int          replies_seen  = 0;
  int          answered_sent = 0;
  int          hold_word     = -1;
  longint      first_word_edge = -1;
  longint      last_word_edge   = -1;
  longint      last_beat_edge = -1;
  longint      last_progress = 0;
  bit          error_seen    = 1'b0;
  bit          hold_low      = 1'b0;
  longint      hold_low_until = -1;
  longint      hold_low_start = -1;
  int          stop_rule     = STOP_NEVER;
  int          blocked_cycles = 0;
  int          drained_cycles = 0;
  int          held_beats    = 0;      // cycles with a beat waiting on out_ready
  int          held_words    = 0;      // cycles with a word waiting on in_ready

  // out_ready patterns
  int          segment_left  = 0;
  int          segment_percent   = 100;
  bit          long_low      = 1'b0;

  // random traffic
  bit          random_offering = 1'b0;

  // UTILITIES
  function automatic int unsigned next_rand();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (case %s, edge %0d, %0.1f ns)", reason, case_name, edge_count, $realtime);
    $fatal(1, "bench stopped on the first failure");
  endtask

  function automatic bit word_is_header(input int index);
    if (index == 0)
      return 1'b1;
    return input_words[index - 1][64];
  endfunction

  function automatic bit word_is_request(input int index);
    logic [63:0] word;
    word = input_words[index][63:0];
    return word_is_header(index) && word[63:60] == 4'd2 && word[59:56] == 4'd0;
  endfunction

  function automatic logic [63:0] random_word();
    return {next_rand(), next_rand()};
  endfunction

  // CASE FILES
  task automatic check_file(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0)
      fail($sformatf("cannot open %s", path));
    $fclose(file);
  endtask

  task automatic load_case(input string name);
    string dir;
    dir = {"tests/cases/", name, "/"};
    case_name = name;
    check_file({dir, "meta.hex"});
    check_file({dir, "input.hex"});
    check_file({dir, "expect.hex"});

    for (int i = 0; i < 8; i++)
      meta_lines[i] = '1;
    $readmemh({dir, "meta.hex"}, meta_lines);
    for (int i = 0; i < 8; i++)
      if (meta_lines[i] === '1 || $isunknown(meta_lines[i]))
        fail($sformatf("meta.hex of %s has no line %0d", name, i));
    word_count       = int'(meta_lines[0]);
    beat_count       = int'(meta_lines[1]);
    expected_error   = meta_lines[2][0];
    pixel_beat_count = int'(meta_lines[3]);
    if (meta_lines[4] != LANES)
      fail($sformatf("case %s was made for LANES = %0d", name, meta_lines[4]));
    if (word_count < 1 || word_count >= MAX_WORDS || beat_count >= MAX_BEATS)
      fail($sformatf("case %s has %0d words and %0d beats", name, word_count, beat_count));

    // Fill with a value no line can hold, so a short file is seen.
    for (int i = 0; i <= word_count; i++)
      input_words[i] = '1;
    for (int i = 0; i <= beat_count; i++)
      expected_beats[i] = '1;
    $readmemh({dir, "input.hex"}, input_words);
    if (beat_count > 0)
      $readmemh({dir, "expect.hex"}, expected_beats);
    if (input_words[word_count - 1] === '1 || input_words[word_count] !== '1)
      fail($sformatf("input.hex of %s does not hold %0d words", name, word_count));
    if (beat_count > 0 && (expected_beats[beat_count - 1] === '1 || expected_beats[beat_count] !== '1))
      fail($sformatf("expect.hex of %s does not hold %0d beats", name, beat_count));

    reply_count = 0;
    for (int i = 0; i < beat_count; i++)
      if (expected_beats[i][89]) begin
        reply_tags[reply_count] = expected_beats[i][7:0];
        reply_count++;
      end
    if (beat_count - reply_count != pixel_beat_count)
      fail($sformatf("case %s: %0d pixel beats in expect.hex, %0d in meta.hex",
                     name, beat_count - reply_count, pixel_beat_count));
    $display("case %s: %0d words, %0d beats (%0d replies), flag_error %0d",
             name, word_count, beat_count, reply_count, expected_error);
  endtask

  // OUTPUT SAMPLE
  function automatic sample_type sample_outputs();
    sample_type s;
    s.in_ready   = in_ready;
    s.out_valid  = out_valid;
    s.out_status = out_status;
    s.out_last   = out_last;
    s.out_addr   = out_addr;
    s.out_data   = out_data;
    s.flag_idle  = flag_idle;
    s.flag_error = flag_error;
    return s;
  endfunction

  function automatic string beat_text(input logic status, input logic last,
                                      input logic [23:0] addr, input logic [63:0] data);
    return $sformatf("status %b last %b addr %06h data %016h", status, last, addr, data);
  endfunction

  // EDGE CHECKS
  task automatic check_reset_edge();
    if (sample.in_ready !== 1'b0)
      fail($sformatf("in_ready is %b at an edge with rst_n low", sample.in_ready));
    if (sample.out_valid !== 1'b0)
      fail($sformatf("out_valid is %b at an edge with rst_n low", sample.out_valid));
    if (sample.flag_error !== 1'b0 || sample.flag_idle !== 1'b0)
      fail($sformatf("flags are idle %b error %b at an edge with rst_n low",
                     sample.flag_idle, sample.flag_error));
  endtask

  task automatic check_known();
    if ($isunknown({sample.in_ready, sample.out_valid, sample.flag_idle, sample.flag_error}))
      fail($sformatf("unknown control output: in_ready %b out_valid %b flag_idle %b flag_error %b",
                     sample.in_ready, sample.out_valid, sample.flag_idle, sample.flag_error));
    if (sample.out_valid && $isunknown({sample.out_status, sample.out_last, sample.out_addr, sample.out_data}))
      fail($sformatf("unknown bits in a valid beat: %s",
                     beat_text(sample.out_status, sample.out_last, sample.out_addr, sample.out_data)));
  endtask

  task automatic check_output_hold();
    if (!previous_valid || previous.out_valid !== 1'b1 || previous_ready)
      return;
    if (sample.out_valid !== 1'b1)
      fail("out_valid fell while out_ready was low");
    if (sample.out_status !== previous.out_status || sample.out_last !== previous.out_last ||
        sample.out_addr !== previous.out_addr || sample.out_data !== previous.out_data)
      fail($sformatf("beat changed while out_ready was low: %s, then %s",
                     beat_text(previous.out_status, previous.out_last, previous.out_addr, previous.out_data),
                     beat_text(sample.out_status, sample.out_last, sample.out_addr, sample.out_data)));
  endtask

  task automatic check_flags();
    // flag_idle is registered, so it shows the state of the cycle before.
    if (previous_valid && previous.out_valid === 1'b1 && sample.flag_idle !== 1'b0)
      fail("flag_idle is 1 in the cycle after the output held a beat");
    if (last_word_edge >= 0 && edge_count >= last_word_edge + 5 && beat_index < beat_count && sample.flag_idle !== 1'b0)
      fail($sformatf("flag_idle is 1 with %0d of %0d beats still to come", beat_count - beat_index, beat_count));
    if (sample.flag_error === 1'b1) begin
      if (!expected_error)
        fail("flag_error set by a case that expects none");
      error_seen = 1'b1;
    end else if (error_seen) begin
      fail("flag_error fell without reset");
    end
  endtask

  task automatic accept_word();
    if (first_word_edge < 0)
      first_word_edge = edge_count;
    offering   = 1'b0;
    gap_loaded = 1'b0;
    if (hold_low && word_index == hold_word)
      hold_low_until = edge_count + 4;
    word_index++;
    if (word_index == word_count)
      last_word_edge = edge_count;
    last_progress = edge_count;
  endtask

  task automatic accept_beat();
    logic [95:0] expected;
    if (beat_index >= beat_count)
      fail($sformatf("beat %0d is more than the %0d expected: %s", beat_index, beat_count,
                     beat_text(sample.out_status, sample.out_last, sample.out_addr, sample.out_data)));
    expected = expected_beats[beat_index];
    if (sample.out_status !== expected[89] || sample.out_last !== expected[88] ||
        sample.out_addr !== expected[87:64] || sample.out_data !== expected[63:0])
      fail($sformatf("beat %0d mismatch: expected %s, got %s", beat_index,
                     beat_text(expected[89], expected[88], expected[87:64], expected[63:0]),
                     beat_text(sample.out_status, sample.out_last, sample.out_addr, sample.out_data)));
    if (expected[89])
      replies_seen++;
    beat_index++;
    last_beat_edge = edge_count;
    last_progress  = edge_count;
  endtask

  task automatic check_edge();
    // A flop that starts with its clear already asserted keeps its start
    // value in simulation until its clock, so the first reset is judged from
    // its second edge on.
    if (!rst_n) begin
      reset_edge++;
      if (resets_done > 0 || reset_edge > 1)
        check_reset_edge();
      previous_valid = 1'b0;
      return;
    end
    if (!checks_on)
      return;

    check_known();
    check_output_hold();
    if (release_pending) begin
      if (sample.in_ready === 1'b1)
        release_pending = 1'b0;
      else if (edge_count >= release_edge + 5)
        fail("in_ready still low at the fourth edge after reset ended");
    end

    if (traffic_on) begin
      check_flags();
      if (in_valid && sample.in_ready === 1'b1)
        accept_word();
      else if (in_valid)
        held_words++;
      if (out_ready && sample.out_valid === 1'b1)
        accept_beat();
      else if (sample.out_valid === 1'b1)
        held_beats++;
      if (edge_count - last_progress > longint'(watchdog))
        fail($sformatf("watchdog: no transfer for %0d cycles, %0d of %0d words sent, %0d of %0d beats received",
                       watchdog, word_index, word_count, beat_index, beat_count));
    end else if (random_traffic) begin
      if (in_valid && sample.in_ready === 1'b1)
        random_offering = 1'b0;
    end

    previous       = sample;
    previous_ready = out_ready;
    previous_valid = 1'b1;
  endtask

  // DRIVERS
  task automatic drive_input();
    int extra;
    if (!offering && word_index < word_count) begin
      if (!gap_loaded) begin
        extra = 0;
        if (extra_gap > 0 && next_rand() % 4 == 0)
          extra = int'(next_rand() % (extra_gap + 1));
        gap_left   = int'(input_words[word_index][79:72]) + extra;
        gap_loaded = 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else if (stop_rule != STOP_BACKED && word_is_request(word_index) && request_answered(word_index) &&
                   replies_seen < answered_sent) begin
        // earlier replies still out
      end else begin
        offering = 1'b1;
        if (word_is_request(word_index))
          send_request();
      end
    end

    if (offering) begin
      in_valid = 1'b1;
      in_last  = input_words[word_index][64];
      in_data  = input_words[word_index][63:0];
    end else begin
      in_valid = 1'b0;
      in_last  = 1'(next_rand() % 2);
      in_data  = random_word();
    end
  endtask

  // A request that the case answers is held back until every earlier reply
  // has been taken, so output backpressure cannot turn it into a dropped one.
  // When the next request is one the case expects to be dropped, out_ready is
  // held low from this request until that one is in, which keeps this one
  // outstanding.
  function automatic bit request_answered(input int index);
    return answered_sent < reply_count && reply_tags[answered_sent] == input_words[index][7:0];
  endfunction

  task automatic send_request();
    int next;
    if (!request_answered(word_index))
      return;
    answered_sent++;
    next = word_index + 1;
    while (next < word_count && !word_is_request(next))
      next++;
    if (next < word_count && !request_answered(next) && !hold_low) begin
      hold_low       = 1'b1;
      hold_low_start = edge_count;
      hold_low_until = -1;
      hold_word      = next;
    end
  endtask

  task automatic drive_ready();
    bit ready;
    case (ready_mode)
      READY_RANDOM: begin
        if (segment_left == 0) begin
          segment_left = 32 + int'(next_rand() % 480);
          case (next_rand() % 4)
            0: segment_percent = 10;
            1: segment_percent = 50;
            2: segment_percent = 90;
            default: segment_percent = 100;
          endcase
        end
        segment_left--;
        ready = (next_rand() % 100) < segment_percent;
      end
      READY_TOGGLE:
        ready = !out_ready;
      READY_AFTER:
        ready = !out_ready && sample.out_valid === 1'b1;
      READY_LONG: begin
        if (segment_left == 0) begin
          long_low     = !long_low;
          segment_left = long_low ? 500 + int'(next_rand() % 2000) : 100 + int'(next_rand() % 1000);
        end
        segment_left--;
        ready = !long_low;
      end
      default:
        ready = 1'b1;
    endcase

    if (hold_low) begin
      if (hold_low_until >= 0 && edge_count >= hold_low_until)
        hold_low = 1'b0;
      else if (edge_count - hold_low_start > 2000)
        fail("a request expected to be dropped was not taken while the one before it was outstanding");
      else
        ready = 1'b0;
    end
    if (stop_rule == STOP_BACKED)
      ready = 1'b0;
    out_ready = ready;
  endtask

  task automatic drive_random_traffic();
    if (!random_offering && next_rand() % 2 == 0) begin
      random_offering = 1'b1;
      in_data = random_word();
      case (next_rand() % 6)
        0: in_data[63:56] = 8'h14;
        1: in_data[63:56] = 8'h20;
        2: in_data[63:56] = 8'h30;
        3: in_data[63:56] = {4'h4, 4'(1 + next_rand() % 6)};
        default: ;
      endcase
      in_data[51] = 1'b0;
      in_last = next_rand() % 3 == 0;
    end
    if (!random_offering) begin
      in_data = random_word();
      in_last = 1'(next_rand() % 2);
    end
    in_valid  = random_offering;
    out_ready = 1'(next_rand() % 2);
  endtask

  // ONE CLOCK CYCLE
  // Outputs are sampled just before the rising edge and inputs change a fifth
  // of a period after it, so neither side races the edge in RTL or netlists.
  task automatic step();
    realtime wait_time;
    wait_time = last_edge_time + period_ns * 0.95 - $realtime;
    if (wait_time > 0.0)
      #(wait_time);
    sample = sample_outputs();
    @(posedge clk);
    last_edge_time = $realtime;
    edge_count++;
    if (edge_count > longint'(max_cycles))
      fail($sformatf("run longer than %0d cycles", max_cycles));

    check_edge();

    #(period_ns * 0.2);
    if (traffic_on) begin
      drive_input();
      drive_ready();
    end else if (random_traffic) begin
      drive_random_traffic();
    end
  endtask

  // RESET
  // rst_n falls at the given fraction of a cycle after a drive point and
  // rises at the drive point after the last low edge. Other inputs hold.
  task automatic apply_reset(input int low_edges, input real fall_fraction);
    #(period_ns * fall_fraction);
    rst_n          = 1'b0;
    reset_edge     = 0;
    checks_on      = 1'b1;
    traffic_on     = 1'b0;
    previous_valid = 1'b0;
    random_traffic = 1'b0;
    repeat (low_edges)
      step();
    rst_n           = 1'b1;
    resets_done++;
    release_pending = 1'b1;
    release_edge    = edge_count;
  endtask

  // CASE RUN
  task automatic start_case(input string name, input bit first_now);
    load_case(name);
    word_index      = 0;
    offering        = 1'b0;
    gap_loaded      = 1'b0;
    gap_left        = 0;
    beat_index      = 0;
    replies_seen    = 0;
    answered_sent   = 0;
    hold_word       = -1;
    first_word_edge = -1;
    last_word_edge  = -1;
    last_beat_edge  = -1;
    last_progress   = edge_count;
    error_seen      = 1'b0;
    hold_low        = 1'b0;
    hold_low_until  = -1;
    blocked_cycles  = 0;
    drained_cycles  = 0;
    held_beats      = 0;
    held_words      = 0;
    segment_left    = 0;
    long_low        = 1'b0;
    traffic_on      = 1'b1;
    if (first_now) begin
      gap_loaded = 1'b1;
      gap_left   = 0;
    end
    drive_input();
    drive_ready();
  endtask

  task automatic finish_case();
    longint idle_edge;
    real    mpixels;
    longint cycles;

    // A last group with every tile outside the band keeps the engine busy
    // after the last beat, so flag_idle gets the time of one group to rise.
    idle_edge = last_beat_edge + 2;
    if (last_word_edge + 6 > idle_edge)
      idle_edge = last_word_edge + 6;
    while (edge_count < idle_edge || sample.flag_idle !== 1'b1) begin
      if (edge_count > idle_edge + 4 * 1024)
        fail($sformatf("flag_idle still %b %0d cycles after the last beat", sample.flag_idle,
                       edge_count - last_beat_edge));
      step();
    end
    repeat (16) begin
      step();
      if (sample.flag_idle !== 1'b1)
        fail("flag_idle fell with no traffic");
      if (sample.out_valid !== 1'b0)
        fail("out_valid rose after the last expected beat");
    end
    if (sample.flag_error !== expected_error)
      fail($sformatf("flag_error is %b at the end, expected %0d", sample.flag_error, expected_error));
    traffic_on = 1'b0;
    in_valid   = 1'b0;

    cycles = last_beat_edge - first_word_edge;
    $display("case %s passed: %0d words, %0d beats, %0d cycles from first word to last beat, %0d cycles with a word held, %0d with a beat held",
             case_name, word_count, beat_count, cycles, held_words, held_beats);
    if (workload) begin
      if (pixel_beat_count == 0 || cycles <= 0)
        fail("workload has no pixel beats to measure");
      mpixels = real'(pixel_beat_count) * 8.0 / (real'(cycles) * FIGURE_PERIOD * 1.0e-3);
      $display("FIGURE mpixels_per_s %0.1f", mpixels);
      if (mpixels < TARGET_MPIXEL)
        fail($sformatf("throughput %0.1f Mpixel/s is below %0.0f", mpixels, TARGET_MPIXEL));
    end
  endtask

  task automatic run_case(output bit stopped);
    stopped = 1'b0;
    while (word_index < word_count || beat_index < beat_count) begin
      step();
      if (stop_rule == STOP_MID && 2 * word_index >= word_count &&
          in_valid && out_ready && in_ready === 1'b1 && out_valid === 1'b1) begin
        stopped = 1'b1;
        return;
      end
      if (stop_rule == STOP_BACKED) begin
        blocked_cycles = (in_valid && in_ready !== 1'b1) ? blocked_cycles + 1 : 0;
        drained_cycles = (word_index == word_count) ? drained_cycles + 1 : 0;
        if (blocked_cycles >= 200) begin
          stopped = 1'b1;
          return;
        end
        if (drained_cycles >= 3000)
          fail("traffic case never backed up the input with out_ready low");
      end
    end
    if (stop_rule != STOP_NEVER)
      fail("traffic case ended before the reset point");
    finish_case();
  endtask

  // RESET SEQUENCE
  task automatic reset_sequence();
    bit stopped;

    // The flops start from the simulator's state (random or unknown in gate
    // simulation). rst_n falls before the first edge, as at power-up, because
    // the design gives no meaning to edges before reset. Random traffic then
    // runs between resets of random length.
    for (int r = 0; r < 3; r++) begin
      apply_reset(RESET_EDGES + int'(next_rand() % 4), r == 0 ? 0.3 : 0.3 + real'(next_rand() % 40) / 100.0);
      random_traffic = 1'b1;
      repeat (20 + next_rand() % 200)
        step();
    end
    apply_reset(RESET_EDGES + int'(next_rand() % 4), 0.3 + real'(next_rand() % 40) / 100.0);

    // Reset in mid-traffic, then an access in the first cycle after it.
    for (int pass = 0; pass < case_count; pass++) begin
      if (pass > 0)
        apply_reset(RESET_EDGES + int'(next_rand() % 4), 0.3);
      start_case(traffic_name, 1'b0);
      stop_rule  = STOP_MID;
      ready_mode = READY_ALWAYS;
      run_case(stopped);
      $display("reset in mid-traffic at edge %0d after %0d words and %0d beats", edge_count, word_index, beat_index);
      stop_rule = STOP_NEVER;
      apply_reset(RESET_EDGES, 0.3);
      start_case(case_names[pass], 1'b1);
      run_case(stopped);
    end

    // Reset with the engine backed up, then the case again.
    apply_reset(RESET_EDGES + int'(next_rand() % 4), 0.3);
    start_case(traffic_name, 1'b0);
    stop_rule = STOP_BACKED;
    run_case(stopped);
    $display("reset with the engine backed up at edge %0d after %0d words and %0d beats",
             edge_count, word_index, beat_index);
    stop_rule = STOP_NEVER;
    apply_reset(RESET_EDGES, 0.3);
    start_case(case_names[0], 1'b1);
    run_case(stopped);

    // Capture mode, where rst_n drives the reset without the synchronizer.
    test_mode = 1'b1;
    apply_reset(RESET_EDGES, 0.3);
    start_case(case_names[0], 1'b0);
    run_case(stopped);
    test_mode = 1'b0;
  endtask

  // PLUSARGS
  task automatic read_settings();
    string list;
    int    start;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("traffic=%s", traffic_name));
    void'($value$plusargs("ready=%s", ready_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("in_gaps=%d", extra_gap));
    void'($value$plusargs("watchdog=%d", watchdog));
    void'($value$plusargs("max_cycles=%d", max_cycles));
    workload = test_name == "workload";

    if (period_ns < 1.0 || period_ns > 1000.0)
      fail($sformatf("period_ns %f out of range", period_ns));
    case (ready_name)
      "always":      ready_mode = READY_ALWAYS;
      "random":      ready_mode = READY_RANDOM;
      "toggle":      ready_mode = READY_TOGGLE;
      "after_valid": ready_mode = READY_AFTER;
      "long":        ready_mode = READY_LONG;
      default:       fail($sformatf("unknown +ready=%s", ready_name));
    endcase
    random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (random_state == 0)
      random_state = 1;

    list  = case_list;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list.getc(i) == ",") begin
        if (i > start) begin
          if (case_count == MAX_CASES)
            fail("too many cases in +case");
          case_names[case_count] = list.substr(start, i - 1);
          case_count++;
        end
        start = i + 1;
      end
    if (case_count == 0)
      fail("no +case given");
    if (test_name == "reset" && traffic_name == "")
      fail("+test=reset needs +traffic=<case>");
    $display("test %s: %0d case(s) from %s, out_ready %s, seed %0d, input gaps up to %0d, period %0.3f ns",
             test_name, case_count, case_list, ready_name, seed, extra_gap, period_ns);
  endtask

  // MAIN
  initial begin
    bit stopped;
    read_settings();
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    last_edge_time = -period_ns / 2.0;

    if (test_name == "reset") begin
      reset_sequence();
    end else begin
      for (int c = 0; c < case_count; c++) begin
        apply_reset(2 * RESET_EDGES, 0.3);
        start_case(case_names[c], 1'b0);
        run_case(stopped);
      end
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
