--- a/design.json
+++ b/design.json
@@ -44,17 +44,17 @@
     "seconds": 40,
     "plusargs": [
       "+test=workload +case=workload",
-      "+test=rotations +case=rot0,rot90,rot180,rot270",
-      "+test=sharing +case=step,share",
+      "+test=rotations +case=rot0,rot90,rot180,rot270,step,share",
       "+test=stalls +case=stalls,share,rot90 +ready=random +seed=1 +in_gaps=8",
       "+test=toggle +case=stalls,rot270 +ready=toggle",
       "+test=after_valid +case=stalls,rot180 +ready=after_valid",
       "+test=long +case=step,stalls +ready=long +seed=3",
       "+test=protocol +case=late,config,status2,count,lane_ahead +ready=random +seed=2",
       "+test=malformed +case=bad_kind,bad_length,bad_lane,no_group,dup_start,early_last,no_last,zeros,big_m,overrun",
-      "+test=reset +case=small +traffic=workload +seed=5",
+      "+test=reset +case=small,late,report +traffic=workload,report_reset +seed=5 +require=reset",
       "+test=worst +case=worst,flat,clamp +ready=random +seed=4",
-      "+test=backpressure +case=step,worst +ready=random +seed=7 +in_gaps=2"
+      "+test=backpressure +case=step,worst +ready=random +seed=7 +in_gaps=2",
+      "+test=error_report +case=report,short_chunk,status2,drop_held,long_chunk,later_cases,error_timing +ready=random,always,hold_replies +seed=11 +require=offer,held"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -1,12 +1,12 @@
 +test=workload +case=workload                                                                                 # sustained workload, out_ready always 1, prints FIGURE mpixels_per_s and fails below 300
-+test=rotations +case=rot0,rot90,rot180,rot270                                                                # each rotation, band widths 4n+1 to 4n+3, partial groups, tiles outside the band, address wrap
-+test=sharing +case=step,share                                                                                # lanes in step on the banks, one context in slots n-4 and n with another in n-3
++test=rotations +case=rot0,rot90,rot180,rot270,step,share                                                     # each rotation, band widths 4n+1 to 4n+3, partial groups, tiles outside the band, address wrap, lanes in step on the banks, one context in slots n-4 and n with another in n-3
 +test=stalls +case=stalls,share,rot90 +ready=random +seed=1 +in_gaps=8                                        # input gaps from the case and the bench, out_ready random in segments of 10 to 100 percent
 +test=toggle +case=stalls,rot270 +ready=toggle                                                                # out_ready toggling every cycle
 +test=after_valid +case=stalls,rot180 +ready=after_valid                                                      # out_ready raised only after out_valid
 +test=long +case=step,stalls +ready=long +seed=3                                                              # long backpressure that backs up the rotator, the lanes and the input
 +test=protocol +case=late,config,status2,count,lane_ahead +ready=random +seed=2                               # late first chunk, band end then status request, configuration in flight, requests under backpressure, second request dropped, more than 256 group starts before a reply, a lane as far ahead of an older open group as the interface allows with that group's chunks last
 +test=malformed +case=bad_kind,bad_length,bad_lane,no_group,dup_start,early_last,no_last,zeros,big_m,overrun  # malformed packets and codes, beats still exact, flag_error set
-+test=reset +case=small +traffic=workload +seed=5                                                             # random start and resets, reset in mid-traffic held the minimum length, access right after it, reset with the lanes stalled
++test=reset +case=small,late,report +traffic=workload,report_reset +seed=5 +require=reset                     # random start and resets, each traffic case cut before each case by a reset in mid-traffic held the minimum length with an access right after it and by one with the lanes stalled, each case in capture mode, a reset between an error case and its reply, the replies after reset report only later errors
 +test=worst +case=worst,flat,clamp +ready=random +seed=4                                                      # 12-bit codes on every slot, flat content, C held at 127 and -128
 +test=backpressure +case=step,worst +ready=random +seed=7 +in_gaps=2                                          # random backpressure and input gaps with all four lanes busy and every code at its longest
++test=error_report +case=report,short_chunk,status2,drop_held,long_chunk,later_cases,error_timing +ready=random,always,hold_replies +seed=11 +require=offer,held # the cases once for each out_ready mode: errors before a reply reported in its bit 12, two before one reply, a reply reporting none, the drop with a group open and with the reply held, short and long chunks and a case that leads to later ones shown in one or more replies; with out_ready always 1 an error case at the edge of a reply's first offer stays on flag_error for the next reply; with each reply held 40 cycles by out_ready, an error case or a dropped request while it is held goes to the next reply
--- a/tb/tile_engine_tb.sv
+++ b/tb/tile_engine_tb.sv
@@ -15,6 +15,9 @@
   localparam int READY_TOGGLE = 2;
   localparam int READY_AFTER  = 3;
   localparam int READY_LONG   = 4;
+  localparam int READY_HOLD   = 5;
+
+  localparam int REPLY_HOLD_CYCLES = 40;
 
   localparam int STOP_NEVER  = 0;
   localparam int STOP_MID    = 1;
@@ -65,17 +68,24 @@
   real   period_ns     = 12.5;
   string test_name     = "replay";
   string case_list     = "";
-  string traffic_name  = "";
-  string ready_name    = "always";
+  string case_dir      = "tests/cases";   // the case files, from the project's root
+  string traffic_list  = "";
+  string ready_list    = "always";
   int    ready_mode    = READY_ALWAYS;
   int    seed          = 1;
   int    extra_gap = 0;
   int    watchdog      = 6000;
   int    max_cycles    = 3000000;
   bit    workload      = 1'b0;
+  string require_list  = "";
+  bit    require_offer = 1'b0;
+  bit    require_held  = 1'b0;
+  bit    require_reset = 1'b0;
 
   string case_names [MAX_CASES];
   int    case_count    = 0;
+  string traffic_names [$];
+  int    ready_modes   [$];
 
   // CASE DATA
   logic [79:0] input_words  [MAX_WORDS];
@@ -88,6 +98,9 @@
   int          pixel_beat_count = 0;
   int          reply_count  = 0;
   bit          expected_error  = 1'b0;
+  bit          case_sets_error = 1'b0;
+  bit          end_error_free  = 1'b0;
+  bit          end_error_some  = 1'b0;
 
   // CYCLE STATE
   typedef struct packed {
@@ -109,6 +122,15 @@
   longint      edge_count    = 0;
   int unsigned random_state           = 32'h1234_5678;
 
+  // error report
+  sample_type  report_previous = '0;
+  bit          report_previous_ready = 1'b0;
+  int          replies_offered   = 0;
+  int          replies_reporting = 0;
+  int          offer_settings    = 0;   // flag_error rose at the edge of a first offer
+  int          held_settings     = 0;   // flag_error rose while a reply was held
+  int          reset_unreported  = 0;   // resets with flag_error at 1 and a reply still to come
+
   bit          checks_on     = 1'b0;
   bit          traffic_on    = 1'b0;
   bit          random_traffic    = 1'b0;
@@ -125,12 +147,13 @@
   int          beat_index      = 0;
   int          replies_seen  = 0;
   int          answered_sent = 0;
+  int          answered_accepted = 0;
+  bit          last_reply_error = 1'b0;
   int          hold_word     = -1;
   longint      first_word_edge = -1;
   longint      last_word_edge   = -1;
   longint      last_beat_edge = -1;
   longint      last_progress = 0;
-  bit          error_seen    = 1'b0;
   bit          hold_low      = 1'b0;
   longint      hold_low_until = -1;
   longint      hold_low_start = -1;
@@ -144,11 +167,26 @@
   int          segment_left  = 0;
   int          segment_percent   = 100;
   bit          long_low      = 1'b0;
+  int          reply_wait    = 0;
 
   // random traffic
   bit          random_offering = 1'b0;
 
   // UTILITIES
+  typedef string name_list [$];
+
+  function automatic name_list split_list(input string list);
+    name_list names;
+    int       start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list.getc(i) == ",") begin
+        if (i > start)
+          names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+    return names;
+  endfunction
+
   function automatic int unsigned next_rand();
     random_state ^= random_state << 13;
     random_state ^= random_state >> 17;
@@ -188,7 +226,7 @@
 
   task automatic load_case(input string name);
     string dir;
-    dir = {"tests/cases/", name, "/"};
+    dir = {case_dir, "/", name, "/"};
     case_name = name;
     check_file({dir, "meta.hex"});
     check_file({dir, "input.hex"});
@@ -204,6 +242,9 @@
     beat_count       = int'(meta_lines[1]);
     expected_error   = meta_lines[2][0];
     pixel_beat_count = int'(meta_lines[3]);
+    case_sets_error  = meta_lines[5][0];
+    end_error_free   = meta_lines[5][1];
+    end_error_some   = meta_lines[5][2];
     if (meta_lines[4] != LANES)
       fail($sformatf("case %s was made for LANES = %0d", name, meta_lines[4]));
     if (word_count < 1 || word_count >= MAX_WORDS || beat_count >= MAX_BEATS)
@@ -231,8 +272,9 @@
     if (beat_count - reply_count != pixel_beat_count)
       fail($sformatf("case %s: %0d pixel beats in expect.hex, %0d in meta.hex",
                      name, beat_count - reply_count, pixel_beat_count));
-    $display("case %s: %0d words, %0d beats (%0d replies), flag_error %0d",
-             name, word_count, beat_count, reply_count, expected_error);
+    $display("case %s: %0d words, %0d beats (%0d replies), flag_error %s at the end",
+             name, word_count, beat_count, reply_count,
+             end_error_free ? "0 or 1" : $sformatf("%0d", expected_error));
   endtask
 
   // OUTPUT SAMPLE
@@ -292,18 +334,57 @@
       fail("flag_idle is 1 in the cycle after the output held a beat");
     if (last_word_edge >= 0 && edge_count >= last_word_edge + 5 && beat_index < beat_count && sample.flag_idle !== 1'b0)
       fail($sformatf("flag_idle is 1 with %0d of %0d beats still to come", beat_count - beat_index, beat_count));
-    if (sample.flag_error === 1'b1) begin
-      if (!expected_error)
-        fail("flag_error set by a case that expects none");
-      error_seen = 1'b1;
-    end else if (error_seen) begin
-      fail("flag_error fell without reset");
+    if (sample.flag_error === 1'b1 && !case_sets_error)
+      fail("flag_error set by a case that expects none");
+  endtask
+
+  // ERROR REPORT
+  // Judged on every edge out of reset, with or without a case: bit 12 of a
+  // reply is flag_error of the cycle before its first offer, the flag is 0 in
+  // the cycle of that offer unless a case set it at that edge, and it falls
+  // only there or in reset.
+  task automatic check_error_report();
+    bit          first_offer;
+    bit          rose;
+    logic [95:0] expected;
+    first_offer = sample.out_valid === 1'b1 &&
+                  (report_previous.out_valid !== 1'b1 || report_previous_ready);
+    rose = report_previous.flag_error === 1'b0 && sample.flag_error === 1'b1;
+
+    if (first_offer && sample.out_status === 1'b1) begin
+      replies_offered++;
+      if (sample.out_data[12] !== report_previous.flag_error)
+        fail($sformatf("reply bit 12 is %b, flag_error was %b in the cycle before its first offer",
+                       sample.out_data[12], report_previous.flag_error));
+      if (sample.out_data[63:32] !== '0 || sample.out_data[15:13] !== '0 || sample.out_data[11:8] !== 4'(LANES) ||
+          sample.out_last !== 1'b1 || sample.out_addr !== '0)
+        fail($sformatf("reply with bits outside its fields: %s",
+                       beat_text(sample.out_status, sample.out_last, sample.out_addr, sample.out_data)));
+      if (sample.out_data[12])
+        replies_reporting++;
+      if (rose)
+        offer_settings++;
+      if (traffic_on && sample.flag_error === 1'b1 && beat_index < beat_count) begin
+        expected = expected_beats[beat_index];
+        if (expected[89] && !expected[91])
+          fail("flag_error did not clear at a reply's first offer, and no error case can be set at that edge");
+      end
+    end else begin
+      if (report_previous.flag_error === 1'b1 && sample.flag_error === 1'b0)
+        fail("flag_error fell without a reply first offered or a reset");
+      if (rose && sample.out_valid === 1'b1 && sample.out_status === 1'b1)
+        held_settings++;
     end
+    report_previous       = sample;
+    report_previous_ready = out_ready;
   endtask
 
   task automatic accept_word();
     if (first_word_edge < 0)
       first_word_edge = edge_count;
+    if (word_is_request(word_index) && answered_accepted < reply_count &&
+        reply_tags[answered_accepted] == input_words[word_index][7:0])
+      answered_accepted++;
     offering   = 1'b0;
     gap_loaded = 1'b0;
     if (hold_low && word_index == hold_word)
@@ -320,6 +401,23 @@
       fail($sformatf("beat %0d is more than the %0d expected: %s", beat_index, beat_count,
                      beat_text(sample.out_status, sample.out_last, sample.out_addr, sample.out_data)));
     expected = expected_beats[beat_index];
+    // Above a reply the case marks bit 12 left to bus timing (90), a setting
+    // that this reply or the one before reports, not both (92), and settings
+    // that one of the two must report (93), the interval rule.
+    if (expected[89]) begin
+      if (expected[90]) begin
+        expected[12] = sample.out_data[12];
+        $display("reply %0d tag %02h: bit 12 %b, left to bus timing", replies_seen, sample.out_data[7:0],
+                 sample.out_data[12]);
+      end
+      if (expected[92] && sample.out_data[12] === last_reply_error)
+        fail($sformatf("reply %0d and the one before report one error case between them, but bit 12 is %b in both",
+                       replies_seen, last_reply_error));
+      if (expected[93] && sample.out_data[12] !== 1'b1 && last_reply_error !== 1'b1)
+        fail($sformatf("reply %0d and the one before both have bit 12 at 0, but an error case between their requests is reported by one of them",
+                       replies_seen));
+      last_reply_error = sample.out_data[12];
+    end
     if (sample.out_status !== expected[89] || sample.out_last !== expected[88] ||
         sample.out_addr !== expected[87:64] || sample.out_data !== expected[63:0])
       fail($sformatf("beat %0d mismatch: expected %s, got %s", beat_index,
@@ -340,7 +438,9 @@
       reset_edge++;
       if (resets_done > 0 || reset_edge > 1)
         check_reset_edge();
-      previous_valid = 1'b0;
+      previous_valid        = 1'b0;
+      report_previous       = '0;
+      report_previous_ready = 1'b0;
       return;
     end
     if (!checks_on)
@@ -348,6 +448,7 @@
 
     check_known();
     check_output_hold();
+    check_error_report();
     if (release_pending) begin
       if (sample.in_ready === 1'b1)
         release_pending = 1'b0;
@@ -391,6 +492,8 @@
       end
       if (gap_left > 0) begin
         gap_left--;
+      end else if (input_words[word_index][65] && !(sample.out_valid === 1'b1 && sample.out_status === 1'b1)) begin
+        // a request to be dropped waits for the reply before it on the bus
       end else if (stop_rule != STOP_BACKED && word_is_request(word_index) && request_answered(word_index) &&
                    replies_seen < answered_sent) begin
         // earlier replies still out
@@ -465,6 +568,16 @@
         segment_left--;
         ready = !long_low;
       end
+      READY_HOLD: begin
+        // as after_valid, with each reply held for REPLY_HOLD_CYCLES
+        ready = !out_ready && sample.out_valid === 1'b1;
+        if (ready && sample.out_status === 1'b1 && reply_wait < REPLY_HOLD_CYCLES) begin
+          ready = 1'b0;
+          reply_wait++;
+        end else if (ready) begin
+          reply_wait = 0;
+        end
+      end
       default:
         ready = 1'b1;
     endcase
@@ -559,12 +672,13 @@
     beat_index      = 0;
     replies_seen    = 0;
     answered_sent   = 0;
+    answered_accepted = 0;
+    last_reply_error = 1'b0;
     hold_word       = -1;
     first_word_edge = -1;
     last_word_edge  = -1;
     last_beat_edge  = -1;
     last_progress   = edge_count;
-    error_seen      = 1'b0;
     hold_low        = 1'b0;
     hold_low_until  = -1;
     blocked_cycles  = 0;
@@ -573,6 +687,7 @@
     held_words      = 0;
     segment_left    = 0;
     long_low        = 1'b0;
+    reply_wait      = 0;
     traffic_on      = 1'b1;
     if (first_now) begin
       gap_loaded = 1'b1;
@@ -605,8 +720,10 @@
       if (sample.out_valid !== 1'b0)
         fail("out_valid rose after the last expected beat");
     end
-    if (sample.flag_error !== expected_error)
+    if (!end_error_free && sample.flag_error !== expected_error)
       fail($sformatf("flag_error is %b at the end, expected %0d", sample.flag_error, expected_error));
+    if (end_error_some && last_reply_error !== 1'b1 && sample.flag_error !== 1'b1)
+      fail("flag_error is 0 at the end and the last reply has bit 12 at 0, but an error case after the request before it is reported by neither");
     traffic_on = 1'b0;
     in_valid   = 1'b0;
 
@@ -648,6 +765,13 @@
     finish_case();
   endtask
 
+  task automatic note_reset_point();
+    if (sample.flag_error === 1'b1 && answered_accepted > replies_seen) begin
+      reset_unreported++;
+      $display("reset with flag_error at 1 and %0d reply to come", answered_accepted - replies_seen);
+    end
+  endtask
+
   // RESET SEQUENCE
   task automatic reset_sequence();
     bit stopped;
@@ -664,66 +788,84 @@
     end
     apply_reset(RESET_EDGES + int'(next_rand() % 4), 0.3 + real'(next_rand() % 40) / 100.0);
 
-    // Reset in mid-traffic, then an access in the first cycle after it.
-    for (int pass = 0; pass < case_count; pass++) begin
-      if (pass > 0)
-        apply_reset(RESET_EDGES + int'(next_rand() % 4), 0.3);
-      start_case(traffic_name, 1'b0);
-      stop_rule  = STOP_MID;
-      ready_mode = READY_ALWAYS;
-      run_case(stopped);
-      $display("reset in mid-traffic at edge %0d after %0d words and %0d beats", edge_count, word_index, beat_index);
-      stop_rule = STOP_NEVER;
-      apply_reset(RESET_EDGES, 0.3);
-      start_case(case_names[pass], 1'b1);
-      run_case(stopped);
-    end
+    // Each traffic case is cut by a reset before each case, once in
+    // mid-traffic with an access in the first cycle after it, and once with
+    // the engine backed up.
+    foreach (traffic_names[t])
+      for (int pass = 0; pass < case_count; pass++) begin
+        if (t > 0 || pass > 0)
+          apply_reset(RESET_EDGES + int'(next_rand() % 4), 0.3);
+        start_case(traffic_names[t], 1'b0);
+        stop_rule  = STOP_MID;
+        ready_mode = READY_ALWAYS;
+        run_case(stopped);
+        $display("reset in mid-traffic at edge %0d after %0d words and %0d beats", edge_count, word_index, beat_index);
+        note_reset_point();
+        stop_rule = STOP_NEVER;
+        apply_reset(RESET_EDGES, 0.3);
+        start_case(case_names[pass], 1'b1);
+        run_case(stopped);
 
-    // Reset with the engine backed up, then the case again.
-    apply_reset(RESET_EDGES + int'(next_rand() % 4), 0.3);
-    start_case(traffic_name, 1'b0);
-    stop_rule = STOP_BACKED;
-    run_case(stopped);
-    $display("reset with the engine backed up at edge %0d after %0d words and %0d beats",
-             edge_count, word_index, beat_index);
-    stop_rule = STOP_NEVER;
-    apply_reset(RESET_EDGES, 0.3);
-    start_case(case_names[0], 1'b1);
-    run_case(stopped);
+        apply_reset(RESET_EDGES + int'(next_rand() % 4), 0.3);
+        start_case(traffic_names[t], 1'b0);
+        stop_rule = STOP_BACKED;
+        run_case(stopped);
+        $display("reset with the engine backed up at edge %0d after %0d words and %0d beats",
+                 edge_count, word_index, beat_index);
+        note_reset_point();
+        stop_rule = STOP_NEVER;
+        apply_reset(RESET_EDGES, 0.3);
+        start_case(case_names[pass], 1'b1);
+        run_case(stopped);
+      end
 
     // Capture mode, where rst_n drives the reset without the synchronizer.
     test_mode = 1'b1;
-    apply_reset(RESET_EDGES, 0.3);
-    start_case(case_names[0], 1'b0);
-    run_case(stopped);
+    for (int pass = 0; pass < case_count; pass++) begin
+      apply_reset(RESET_EDGES, 0.3);
+      start_case(case_names[pass], 1'b0);
+      run_case(stopped);
+    end
     test_mode = 1'b0;
   endtask
 
   // PLUSARGS
   task automatic read_settings();
-    string list;
-    int    start;
+    string    list;
+    int       start;
+    name_list names;
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("case=%s", case_list));
-    void'($value$plusargs("traffic=%s", traffic_name));
-    void'($value$plusargs("ready=%s", ready_name));
+    void'($value$plusargs("cases=%s", case_dir));
+    void'($value$plusargs("traffic=%s", traffic_list));
+    void'($value$plusargs("ready=%s", ready_list));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("in_gaps=%d", extra_gap));
     void'($value$plusargs("watchdog=%d", watchdog));
     void'($value$plusargs("max_cycles=%d", max_cycles));
+    void'($value$plusargs("require=%s", require_list));
     workload = test_name == "workload";
 
     if (period_ns < 1.0 || period_ns > 1000.0)
       fail($sformatf("period_ns %f out of range", period_ns));
-    case (ready_name)
-      "always":      ready_mode = READY_ALWAYS;
-      "random":      ready_mode = READY_RANDOM;
-      "toggle":      ready_mode = READY_TOGGLE;
-      "after_valid": ready_mode = READY_AFTER;
-      "long":        ready_mode = READY_LONG;
-      default:       fail($sformatf("unknown +ready=%s", ready_name));
-    endcase
+
+    // out_ready modes, each taken in turn over the whole case list
+    names = split_list(ready_list);
+    if (names.size() == 0)
+      fail("no +ready given");
+    foreach (names[i])
+      case (names[i])
+        "always":       ready_modes.push_back(READY_ALWAYS);
+        "random":       ready_modes.push_back(READY_RANDOM);
+        "toggle":       ready_modes.push_back(READY_TOGGLE);
+        "after_valid":  ready_modes.push_back(READY_AFTER);
+        "long":         ready_modes.push_back(READY_LONG);
+        "hold_replies": ready_modes.push_back(READY_HOLD);
+        default:        fail($sformatf("unknown +ready=%s", names[i]));
+      endcase
+    ready_mode = ready_modes[0];
+
     random_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
     if (random_state == 0)
       random_state = 1;
@@ -742,10 +884,22 @@
       end
     if (case_count == 0)
       fail("no +case given");
-    if (test_name == "reset" && traffic_name == "")
+
+    // events that the run must show at least once
+    names = split_list(require_list);
+    foreach (names[i])
+      case (names[i])
+        "offer": require_offer = 1'b1;
+        "held":  require_held  = 1'b1;
+        "reset": require_reset = 1'b1;
+        default: fail($sformatf("unknown +require=%s", names[i]));
+      endcase
+
+    traffic_names = split_list(traffic_list);
+    if (test_name == "reset" && traffic_names.size() == 0)
       fail("+test=reset needs +traffic=<case>");
     $display("test %s: %0d case(s) from %s, out_ready %s, seed %0d, input gaps up to %0d, period %0.3f ns",
-             test_name, case_count, case_list, ready_name, seed, extra_gap, period_ns);
+             test_name, case_count, case_list, ready_list, seed, extra_gap, period_ns);
   endtask
 
   // MAIN
@@ -760,13 +914,25 @@
     if (test_name == "reset") begin
       reset_sequence();
     end else begin
-      for (int c = 0; c < case_count; c++) begin
-        apply_reset(2 * RESET_EDGES, 0.3);
-        start_case(case_names[c], 1'b0);
-        run_case(stopped);
+      foreach (ready_modes[m]) begin
+        ready_mode = ready_modes[m];
+        for (int c = 0; c < case_count; c++) begin
+          apply_reset(2 * RESET_EDGES, 0.3);
+          start_case(case_names[c], 1'b0);
+          run_case(stopped);
+        end
       end
     end
 
+    $display("error report: %0d replies first offered, %0d reporting an error, %0d error cases set at a first offer, %0d while a reply was held, %0d resets with an error and a reply to come",
+             replies_offered, replies_reporting, offer_settings, held_settings, reset_unreported);
+    if (require_offer && offer_settings == 0)
+      fail("no error case was set at the edge of a reply's first offer");
+    if (require_held && held_settings == 0)
+      fail("no error case was set while a reply was held");
+    if (require_reset && reset_unreported == 0)
+      fail("no reset fell between an error case and its reply");
+
     $display("BENCH PASS");
     $finish;
   end
