Release 1.2 functional change of tl1 (tl1_eco1): the prefetcher's page rule.
Stride candidates leave the demand line's 4 KB page only to be discarded. Applied by eco/source.mk
(make eco1-source) to a copy of release 1.1's sources with patch -p1.

--- a/rtl/tl1_stride.sv
+++ b/rtl/tl1_stride.sv
@@ -68,6 +68,11 @@
   logic                         sum_valid;
   logic [17:0]                  sum_offset;
   logic [32:0]                  sum_line;
+  logic [5:0]                   page_low_sum;
+  logic                         page_carry;
+  logic                         offset_high_zero;
+  logic                         offset_high_one;
+  logic                         candidate_in_page;
 
   // Or each bit with all bits below it, in four levels
   function automatic logic [Waves-1:0] prefix_or(input logic [Waves-1:0] bits);
@@ -302,12 +307,22 @@
     end
   end
 
+  // Keep the candidate within the demand line's 4 KB page
+  // Decide from the stage registers beside the adder: the carry out of the line's place in the page plus the
+  // offset's low five bits must cancel the offset's high bits, so the page number is unchanged. A wrap at 33
+  // bits changes the page number and is discarded with the others.
+  assign page_low_sum = {1'b0, sum_line[4:0]} + {1'b0, sum_offset[4:0]};
+  assign page_carry = page_low_sum[5];
+  assign offset_high_zero = (sum_offset[17:5] == '0);
+  assign offset_high_one = (sum_offset[17:5] == '1);
+  assign candidate_in_page = page_carry ? offset_high_one : offset_high_zero;
+
   // Add the offset to the line
   always_ff @(posedge clk) begin
     if (core_reset)
       candidate_valid <= 1'b0;
     else
-      candidate_valid <= sum_valid;
+      candidate_valid <= sum_valid && candidate_in_page;
   end
 
   always_ff @(posedge clk) begin
--- a/tb/tl1_ref_model.sv
+++ b/tb/tl1_ref_model.sv
@@ -58,6 +58,11 @@
     return int'(line[5:0]);
   endfunction
 
+  // Compare the 4 KB pages of two lines, 32 lines of 128 bytes each
+  function automatic bit same_page(line_t first, line_t second);
+    return first[32:5] == second[32:5];
+  endfunction
+
   // Replacement, prefetch and filter state in the order of decisions at E3
   class tl1_ref_model;
 
@@ -87,6 +92,11 @@
     longint     stride_used       [WAVES];
     longint     update_count;
 
+    // last candidate formed by the table, offered or not, for the tests
+    bit         formed;
+    line_t      formed_line;
+    int unsigned page_discards;
+
     // event counters
     int unsigned hits;
     int unsigned misses;
@@ -121,6 +131,7 @@
       psel = 511;
       bimodal_count = 0;
       update_count = 0;
+      page_discards = 0;
       for (int e = 0; e < WAVES; e++) begin
         stride_valid[e] = 0;
         stride_used[e] = 0;
@@ -292,10 +303,12 @@
     endfunction
 
     // Update the stride table for a demand request leaving s2, 1 when it offers a candidate
+    // A candidate outside the demand line's page is formed but discarded, and counts in page_discards alone.
     function bit stride_update(int wave, line_t line, output line_t candidate);
       int entry;
       line_t delta;
       candidate = '0;
+      formed = 0;
       update_count++;
       entry = -1;
       for (int e = 0; e < WAVES; e++)
@@ -341,7 +354,13 @@
       stride_last[entry] = line;
 
       if (stride_confidence[entry] >= threshold && stride_delta[entry] != 0 && prefetch_enable) begin
-        candidate = line + 33'(stride_delta[entry] * 33'(distance + 1));
+        formed = 1;
+        formed_line = line + 33'(stride_delta[entry] * 33'(distance + 1));
+        if (!same_page(formed_line, line)) begin
+          page_discards++;
+          return 0;
+        end
+        candidate = formed_line;
         return 1;
       end
       return 0;
--- a/tb/tl1_tb.sv
+++ b/tb/tl1_tb.sv
@@ -742,6 +742,8 @@
   prefetch_outcome_t last_outcome;
   bit                last_candidate_valid;
   line_t             last_candidate;
+  bit                last_formed;
+  line_t             last_formed_line;
 
   task automatic serial(line_t line, int wave, string where = "serial");
     bit       hit;
@@ -754,6 +756,8 @@
     if (!hit)
       expect_l2(line, 0);
     last_candidate_valid = model.stride_update(6'(wave), line, last_candidate);
+    last_formed = model.formed;
+    last_formed_line = model.formed_line;
     last_outcome = PF_PRESENT;
     if (last_candidate_valid) begin
       busy_way = '0;
@@ -773,9 +777,18 @@
   endtask
 
   // Give the two lines of a pair whose second request offers the target, and fetch them
+  // Step by 17 lines towards the target's page offset, or by 15 from offsets 15 and 16, so that the second line
+  // and the target share a page.
   task automatic prepare_pair(line_t target, output line_t first_line, output line_t second_line);
-    first_line = target - 34;
-    second_line = target - 17;
+    line_t step;
+    if (target[4:0] >= 17)
+      step = 17;
+    else if (target[4:0] <= 14)
+      step = -33'sd17;
+    else
+      step = 15;
+    first_line = target - 2 * step;
+    second_line = target - step;
     if (model.lookup(first_line) < 0)
       serial(first_line, fresh_wave(), "pair line");
     if (model.lookup(second_line) < 0)
@@ -1077,17 +1090,17 @@
     $display("  commit, threshold 1, distance 2");
     set_prefetch(1, 2);
     for (int n = 0; n < 3; n++)
-      serial(base + 33'(200 + 5 * n), 2, "stride 5");
-    if (last_outcome != PF_ISSUED || last_candidate != base + 225)
-      fail("threshold 1: the reference model does not commit line base+225");
+      serial(base + 33'(194 + 5 * n), 2, "stride 5");
+    if (last_outcome != PF_ISSUED || last_candidate != base + 219)
+      fail("threshold 1: the reference model does not commit line base+219");
 
     // threshold 0 and distance 3, then threshold 3
     $display("  commit, threshold 0, distance 3, and threshold 3");
     set_prefetch(0, 3);
-    serial(base + 400, 3, "stride 7");
-    serial(base + 407, 3, "stride 7");
-    if (last_outcome != PF_ISSUED || last_candidate != base + 435)
-      fail("threshold 0: the reference model does not commit line base+435");
+    serial(base + 410, 3, "stride 7");
+    serial(base + 417, 3, "stride 7");
+    if (last_outcome != PF_ISSUED || last_candidate != base + 445)
+      fail("threshold 0: the reference model does not commit line base+445");
     set_prefetch(3, 0);
     for (int n = 0; n < 5; n++)
       serial(base + 33'(600 + n), 4, "stride 1");
@@ -1775,12 +1788,13 @@
     u_l2.beat_order = 2;
     u_l2.beat_gap_max = 9;
     for (int s = 0; s < 32; s++)
-      present.push_back(make_line(tag, s));
+      present.push_back(make_line(tag, (s < 16) ? s : s + 16));
     for (int s = 0; s < 32; s++)
       send(present[s], fresh_wave());
     wait_idle();
 
-    // pairs from sets 0..7 and 20..31 aim at new lines in sets 33..62
+    // pairs from sets 0..14 and 15 of a page aim at new lines in sets 16..30 of the same page, each once in the
+    // first 30 pairs
     beats_before = u_l2.beats_sent;
     refused_before = refused_total;
     first_accept = cycle + 1;
@@ -1791,8 +1805,8 @@
       if (n % 24 == 5 && n % (period - 1) != (period - 2)) begin
         int wave;
         wave = pair_wave();
-        send(make_line(tag, pairs % 8), wave, gap, 1);
-        send(make_line(tag, 20 + (pairs * 5) % 12), wave, 0, 1);
+        send(make_line(tag, 32 * (pairs % 2) + 14 - (pairs / 2) % 15), wave, gap, 1);
+        send(make_line(tag, 32 * (pairs % 2) + 15), wave, 0, 1);
         pairs++;
         n++;
       end else begin
@@ -1828,34 +1842,41 @@
     u_l2.latency_max = 12;
 
     // a miss into a set whose four ways are pinned by hits queued behind a long miss
-    $display("  DR-8 hold from a pinned set");
+    $display("  DR-8 hold from a pinned set, in 16 rounds");
     for (int w = 0; w < 4; w++)
       set_lines.push_back(make_line(27'h1B0_0000 + w, 12));
     warm(set_lines);
-    held = make_line(27'h1B1_0000, 13);
-    newcomer = make_line(27'h1B2_0000, 12);
-    u_l2.latency_of_line[held] = 120;
-    send(held, fresh_wave());
-    foreach (set_lines[w])
-      send(set_lines[w], fresh_wave());
-    send(newcomer, fresh_wave());
-    for (int n = 0; n < 12; n++)
-      send(make_line(27'h1B3_0000 + n, 14 + n), fresh_wave());
-    wait_idle();
-    void'(replay(held, -1));
-    foreach (set_lines[w])
-      void'(replay(set_lines[w], -1));
 
-    // the hold ends when the first queued hit has left the issue register
-    pinned = '0;
-    for (int w = 1; w < 4; w++)
-      pinned = pinned | 4'(1 << model.lookup(set_lines[w]));
-    void'(replay(newcomer, -1, pinned, 4'b0));
-    for (int n = 0; n < 12; n++)
-      void'(replay(make_line(27'h1B3_0000 + n, 14 + n), -1));
-    check_l2("DR-8 pinned set");
-    foreach (set_lines[w])
-      serial(set_lines[w], fresh_wave(), "after the hold");
+    // Repeat the hold so that the queued hits stand in every queue entry
+    // A round pushes 19 entries when it goes as the reference model says (the long miss, four hits, the
+    // newcomer, 12 new misses and one refetch), so the four hits start 3 entries further on in each round and
+    // every entry holds each of their ways in some round. The bench does not see the queue's pointer.
+    for (int round = 0; round < 16; round++) begin
+      held = make_line(27'h1B1_0000 + round, 13);
+      newcomer = make_line(27'h1B2_0000 + round, 12);
+      u_l2.latency_of_line[held] = 120;
+      send(held, fresh_wave());
+      foreach (set_lines[w])
+        send(set_lines[w], fresh_wave());
+      send(newcomer, fresh_wave());
+      for (int n = 0; n < 12; n++)
+        send(make_line(27'h1B3_0000 + 27'h100 * round + n, 14 + n), fresh_wave());
+      wait_idle();
+      void'(replay(held, -1));
+      foreach (set_lines[w])
+        void'(replay(set_lines[w], -1));
+
+      // the hold ends when the first queued hit has left the issue register
+      pinned = '0;
+      for (int w = 1; w < 4; w++)
+        pinned = pinned | 4'(1 << model.lookup(set_lines[w]));
+      void'(replay(newcomer, -1, pinned, 4'b0));
+      for (int n = 0; n < 12; n++)
+        void'(replay(make_line(27'h1B3_0000 + 27'h100 * round + n, 14 + n), -1));
+      check_l2($sformatf("DR-8 pinned set, round %0d", round));
+      foreach (set_lines[w])
+        serial(set_lines[w], fresh_wave(), "after the hold");
+    end
     check_counters("DR-8 pinned set");
 
     // nine misses with no credit returned
@@ -2320,7 +2341,8 @@
   // registers
 
   // Carry both HIT_COUNT and PREFETCH_DROP_PRESENT into their high halves
-  // One wave walks up and down a run of present lines, so each of its hits offers a present candidate.
+  // One wave walks up and down a run of present lines within one page, so each of its hits offers a present
+  // candidate.
   // A request every third edge leaves one lookup slot per request, and a prefetch decision every three
   // edges is the most that one prefetch in flight allows.
   task automatic counters_carry(int requests);
@@ -2353,7 +2375,7 @@
         fail($sformatf("counter stream: line %h is not present in the reference model", line));
       if (model.stride_update(wave, line, candidate) && model.prefetch(candidate) != PF_PRESENT)
         fail($sformatf("counter stream: candidate %h is not present in the reference model", candidate));
-      if (place + step < 1 || place + step > 62)
+      if (place + step < 1 || place + step > 30)
         step = -step;
       place += step;
     end
@@ -2564,12 +2586,16 @@
   endtask
 
   // ---------------------------------------------------------------------------------------------
-  // stride: large and negative strides in every table entry, waves interleaved
+  // stride: large, negative and in-page strides in every table entry, waves interleaved
 
-  // entries that prefetched with bit 10 of the stride set, positive and negative
+  // entries that formed a candidate with bit 10 of the stride set, positive and negative
+  // Such a stride is 1,024 lines or more, so the page rule discards every one of these candidates.
   bit stride_fired [WAVES][2];
   int stride_entry_of [int];
 
+  // entries whose candidate was kept in its page, with a positive and with a negative stride
+  bit stride_kept [WAVES][2];
+
   // Train every wave by one request per round, in a new order each round, checking each prefetch request
   task automatic stride_phase(string name, int threshold, int distance, int rounds, line_t bases [WAVES],
                               int strides [WAVES]);
@@ -2594,8 +2620,10 @@
           stride_entry_of[wave] = stride_entry_of.num();
         entry = stride_entry_of[wave];
         stride = 33'(signed'(strides[order[i]]));
-        if (last_candidate_valid && stride[10] && round > 0)
+        if (last_formed && stride[10] && round > 0)
           stride_fired[entry][stride[32]] = 1;
+        if (last_candidate_valid)
+          stride_kept[entry][stride[32]] = 1;
       end
     end
     check_counters(name);
@@ -2636,21 +2664,303 @@
     end
     stride_phase("strides out of range", 2, 2, 4, bases, strides);
 
-    // every entry fired with a negative and with a large positive stride
+    // strides of 1 to 6 lines in both directions, kept in their pages, so that each entry's stored stride and
+    // confidence decide the prefetches that reach L2
+    for (int e = 0; e < WAVES; e++) begin
+      strides[e] = (e % 2) ? 1 + (e / 2) % 6 : -(1 + (e / 2 + 3) % 6);
+      bases[e] = {28'(28'h350_0000 + 16 * e), (strides[e] > 0) ? 5'd0 : 5'd31};
+    end
+    stride_phase("strides within a page", 2, 0, 5, bases, strides);
+    for (int e = 0; e < WAVES; e++)
+      strides[e] = -strides[e];
+    for (int e = 0; e < WAVES; e++)
+      bases[e] = {28'(28'h350_0008 + 16 * e), (strides[e] > 0) ? 5'd0 : 5'd31};
+    stride_phase("strides within a page, reversed", 1, 0, 5, bases, strides);
+
+    // every entry formed a candidate with a negative and with a large positive stride
     missing = 0;
     for (int e = 0; e < WAVES; e++)
       if (!stride_fired[e][0] || !stride_fired[e][1]) begin
-        fail($sformatf("stride: entry %0d prefetched with bit 10 set: positive %0d, negative %0d", e,
+        fail($sformatf("stride: entry %0d formed a candidate with bit 10 set: positive %0d, negative %0d", e,
                        stride_fired[e][0], stride_fired[e][1]));
         missing++;
       end
-    $display("  stride: %0d of %0d entries prefetched with positive and negative strides of 1024 lines or more",
+    $display("  stride: %0d of %0d entries formed candidates with positive and negative strides of 1024 lines or more",
+             WAVES - missing, WAVES);
+    $display("  stride: the page rule discarded %0d candidates", model.page_discards);
+
+    // every entry prefetched within a page in both directions
+    missing = 0;
+    for (int e = 0; e < WAVES; e++)
+      if (!stride_kept[e][0] || !stride_kept[e][1]) begin
+        fail($sformatf("stride: entry %0d kept a candidate in its page: positive %0d, negative %0d", e,
+                       stride_kept[e][0], stride_kept[e][1]));
+        missing++;
+      end
+    $display("  stride: %0d of %0d entries kept candidates in their pages with positive and negative strides",
              WAVES - missing, WAVES);
     check_invariants("stride");
   endtask
 
+
+  // ---------------------------------------------------------------------------------------------
+  // page: stride candidates stay in the demand line's 4 KB page
+
+  int page_offered = 0;
+  int page_discarded = 0;
+  int page_outcomes [prefetch_outcome_t];
+
+  // Give the first line of a page of 32 lines
+  function automatic line_t page_start(logic [27:0] page);
+    return {page, 5'd0};
+  endfunction
+
+  // Tally the last request's candidate and check it against the case's expectation
+  task automatic page_judge(string where, bit want_offered);
+    if (!last_formed) begin
+      fail($sformatf("%s: the stride table formed no candidate", where));
+      return;
+    end
+    if (last_candidate_valid != want_offered)
+      fail($sformatf("%s: candidate %h %s, the test expects it %s", where, last_formed_line,
+                     last_candidate_valid ? "offered" : "discarded", want_offered ? "offered" : "discarded"));
+    if (last_candidate_valid) begin
+      page_offered++;
+      page_outcomes[last_outcome]++;
+      $display("  %s: candidate %h kept, %s", where, last_candidate, last_outcome.name());
+    end else begin
+      page_discarded++;
+      $display("  %s: candidate %h leaves the page, discarded", where, last_formed_line);
+    end
+  endtask
+
+  // Demand two lines of one wave alone, the second offering its candidate at threshold 0
+  task automatic page_pair(line_t first_line, line_t second_line, bit want_offered, string where);
+    int wave;
+    wave = pair_wave();
+    serial(first_line, wave, {where, " first"});
+    serial(second_line, wave, {where, " second"});
+    page_judge(where, want_offered);
+  endtask
+
+  // Demand two lines a stride apart, the second at an offset in the page, and judge where the candidate lands
+  task automatic page_step(logic [27:0] page, int stride, int distance, int offset, string where);
+    line_t second_line;
+    int    landing;
+    second_line = page_start(page) + 33'(offset);
+    landing = offset + stride * (distance + 1);
+    page_pair(second_line - 33'(stride), second_line, landing >= 0 && landing < 32,
+              $sformatf("%s, stride %0d, distance %0d, from offset %0d to %0d", where, stride, distance, offset,
+                        landing));
+  endtask
+
+  // Two waves whose second requests, back to back, offer the same candidate in the page
+  // The second candidate reaches the buffer one edge after the first, which waits there until its prefetch
+  // is decided, so it is discarded as a duplicate and counted nowhere.
+  task automatic page_duplicate(logic [27:0] page);
+    int    waves [2];
+    line_t firsts [2];
+    line_t seconds [2];
+    line_t candidate;
+    firsts[0] = page_start(page) + 4;
+    firsts[1] = page_start(page) + 2;
+    seconds[0] = page_start(page) + 6;
+    seconds[1] = page_start(page) + 5;
+    foreach (waves[i]) begin
+      waves[i] = pair_wave();
+      serial(firsts[i], waves[i], "duplicate first");
+    end
+    foreach (seconds[i])
+      send(seconds[i], waves[i]);
+    wait_idle();
+    foreach (seconds[i]) begin
+      if (model.demand(seconds[i]))
+        fail($sformatf("page duplicate: line %h hits in the reference model", seconds[i]));
+      expect_l2(seconds[i], 0);
+      if (!model.stride_update(6'(waves[i]), seconds[i], candidate) || candidate != page_start(page) + 8)
+        fail($sformatf("page duplicate: wave %0d offers %h, not line %h", waves[i], candidate,
+                       page_start(page) + 8));
+    end
+    if (model.prefetch(page_start(page) + 8) != PF_ISSUED)
+      fail("page duplicate: the reference model does not commit the candidate");
+    expect_l2(page_start(page) + 8, 1);
+    check_l2("page duplicate");
+    $display("  duplicate: candidate %h offered twice, prefetched once", page_start(page) + 8);
+  endtask
+
+  task automatic test_page();
+    logic [27:0] page;
+    line_t       line;
+    int          wave;
+    int          step_offered;
+    u_l2.latency_min = 4;
+    u_l2.latency_max = 12;
+    set_control(1, 1);
+    set_prefetch(0, 0);
+
+    // page edges at stride 1, and the lines just inside them
+    $display("  page edges at stride +1 and -1");
+    page = 28'h2A0_0010;
+    page_pair(page_start(page) + 30, page_start(page) + 31, 0, "last line, stride +1");
+    page_pair(page_start(page + 1) + 1, page_start(page + 1), 0, "first line, stride -1");
+    page_pair(page_start(page + 2) + 29, page_start(page + 2) + 30, 1, "candidate on the last line");
+    page_pair(page_start(page + 3) + 2, page_start(page + 3) + 1, 1, "candidate on the first line");
+
+    // each distance against one edge, from both sides and both directions
+    $display("  distances 0 to 3 across one edge");
+    for (int distance = 0; distance < 4; distance++) begin
+      set_prefetch(0, distance);
+      page = 28'h2A0_0100 + 28'(16 * distance);
+      page_step(page, 3, distance, 31 - 3 * (distance + 1), "up, inside");
+      page_step(page + 1, 3, distance, 32 - 3 * (distance + 1), "up, across");
+      page_step(page + 2, -3, distance, 3 * (distance + 1), "down, inside");
+      page_step(page + 3, -3, distance, 3 * (distance + 1) - 1, "down, across");
+      page_step(page + 4, 5, distance, 26, "up");
+      page_step(page + 5, -5, distance, 5, "down");
+    end
+
+    // stride 8 four strides ahead reaches 32 lines, always the next page
+    $display("  stride 8 at distance 3, no prefetch at all");
+    set_prefetch(0, 3);
+    for (int start = 0; start < 8; start++) begin
+      wave = pair_wave();
+      for (int step = 0; step < 5; step++) begin
+        line = page_start(28'h2A0_0200 + 28'(4 * start)) + 33'(start + 8 * step);
+        serial(line, wave, $sformatf("stride 8 start %0d", start));
+        if (step > 0)
+          page_judge($sformatf("stride 8, distance 3, line %h", line), 0);
+      end
+    end
+    wave = pair_wave();
+    for (int step = 0; step < 5; step++) begin
+      line = page_start(28'h2A0_0240) + 33'(60 - 8 * step);
+      serial(line, wave, "stride -8");
+      if (step > 0)
+        page_judge($sformatf("stride -8, distance 3, line %h", line), 0);
+    end
+
+    // stride 8 one stride ahead keeps the candidates of the first 24 lines of a page
+    $display("  stride 8 at distance 0, prefetches from the first 24 lines of a page");
+    set_prefetch(0, 0);
+    for (int start = 0; start < 8; start++) begin
+      wave = pair_wave();
+      step_offered = 0;
+      for (int step = 0; step < 6; step++) begin
+        line = page_start(28'h2A0_0300 + 28'(4 * start)) + 33'(start + 8 * step);
+        serial(line, wave, $sformatf("stride 8 start %0d", start));
+        if (step > 0) begin
+          page_judge($sformatf("stride 8, distance 0, offset %0d", line[4:0]), line[4:0] < 24);
+          step_offered += last_candidate_valid;
+        end
+      end
+      if (step_offered != 4)
+        fail($sformatf("stride 8 from offset %0d: %0d candidates kept, expected 4", start, step_offered));
+    end
+
+    // strides of a page and of the largest stored size
+    $display("  strides of +32, -32, +32767 and -32767 lines");
+    for (int distance = 0; distance < 4; distance += 3) begin
+      set_prefetch(0, distance);
+      page = 28'h2A0_0400 + 28'(16 * distance);
+      page_step(page, 32, distance, 0, "page stride up");
+      page_step(page + 1, -32, distance, 31, "page stride down");
+      page_step(page + 2, 32767, distance, 0, "largest stride up");
+      page_step(page + 3, 32767, distance, 31, "largest stride up");
+      page_step(page + 4, -32767, distance, 0, "largest stride down");
+      page_step(page + 5, -32767, distance, 31, "largest stride down");
+    end
+
+    // each bit of the offset above the page, alone against the all-zero check and as the one zero against
+    // the all-one check, with a carry out of the low five bits in the second case
+    $display("  each bit of the offset above the page");
+    set_prefetch(0, 0);
+    for (int bit_index = 5; bit_index < 15; bit_index++) begin
+      page = 28'h2A0_0800 + 28'(16 * bit_index);
+      page_step(page, 1 << bit_index, 0, 0, $sformatf("offset bit %0d alone", bit_index));
+      page_step(page + 1, -(1 << bit_index) - 1, 0, 31, $sformatf("offset bit %0d the one zero", bit_index));
+    end
+    set_prefetch(0, 3);
+    page_step(28'h2A0_0900, 8192, 3, 0, "offset bit 15 alone");
+    page_step(28'h2A0_0901, 16384, 3, 0, "offset bit 16 alone");
+    page_step(28'h2A0_0902, -16385, 3, 31, "offset bit 16 the one zero");
+    set_prefetch(0, 1);
+    page_step(28'h2A0_0903, -16385, 1, 31, "offset bit 15 the one zero");
+
+    // 33-bit wrap in both directions, and a kept candidate in the last page
+    $display("  wrap at 33 bits");
+    set_prefetch(0, 0);
+    page = 28'hFFF_FFFF;
+    page_pair(page_start(page) + 29, page_start(page) + 31, 0, "wrap up from the last page");
+    page_pair(page_start(page) + 28, page_start(page) + 29, 1, "last page, kept");
+    page_pair(page_start(28'h0) + 3, page_start(28'h0) + 1, 0, "wrap down from the first page");
+    page_pair(page_start(28'h0) + 6, page_start(28'h0) + 4, 1, "first page, kept");
+    set_prefetch(0, 3);
+    page_pair(page_start(page) + 20, page_start(page) + 23, 0, "wrap up at distance 3");
+
+    // kept candidates that the drop order stops
+    $display("  kept candidates dropped as present and as filtered");
+    set_prefetch(0, 0);
+    page = 28'h2A0_0600;
+    serial(page_start(page) + 10, fresh_wave(), "present target");
+    page_pair(page_start(page) + 6, page_start(page) + 8, 1, "kept, present");
+    if (last_outcome != PF_PRESENT)
+      fail("page: the present target is not dropped as present by the reference model");
+    page_pair(page_start(page + 1) + 20, page_start(page + 1) + 22, 1, "kept, to be filtered");
+    evict(page_start(page + 1) + 24, 27'h2A8_0000);
+    page_pair(page_start(page + 1) + 20, page_start(page + 1) + 22, 1, "kept, filtered");
+    if (last_outcome != PF_FILTERED)
+      fail("page: the evicted prefetch is not dropped as filtered by the reference model");
+
+    // two waves offer one kept candidate at consecutive edges, and the second is a duplicate in the buffer
+    $display("  two waves offer one candidate, the second discarded as a duplicate");
+    page_duplicate(page + 2);
+
+    check_counters("page");
+    $display("  page: %0d candidates kept and %0d discarded", page_offered, page_discarded);
+    $display("  page: of the kept, %0d issued, %0d dropped present, %0d pinned, %0d filtered", page_outcomes[PF_ISSUED],
+             page_outcomes[PF_PRESENT], page_outcomes[PF_PINNED], page_outcomes[PF_FILTERED]);
+    if (page_outcomes[PF_ISSUED] == 0 || page_discarded == 0)
+      fail("page: the test kept no candidate or discarded none");
+
+    // a back-to-back stream through four pages, where the candidate buffer may fill and no prefetch may leave
+    // its page
+    $display("  back-to-back stride stream through four pages");
+    set_prefetch(1, 1);
+    wave = pair_wave();
+    for (int n = 0; n < 64; n++)
+      send(page_start(28'h2A0_0500) + 33'(2 * n), wave);
+    wait_idle();
+    check_invariants("page stream");
+
+    // the same with gaps, so that lookups pop the buffer's head while new candidates arrive
+    $display("  stride stream with gaps through four pages");
+    wave = pair_wave();
+    for (int n = 0; n < 96; n++)
+      send(page_start(28'h2A0_0510) + 33'(2 * n), wave, n % 4);
+    wait_idle();
+    check_invariants("page");
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // Run
+  // +test= takes one test or a comma-separated list, run in order in one simulation after one power-on.
+
+  string tests [$];
+  string running = "";
+  event  start_test;
+  bit    test_done = 0;
+
+  // Split a comma-separated list of tests
+  function automatic void split_tests(string list);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        if (i > first)
+          tests.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+  endfunction
 
   initial begin
     model = new();
@@ -2660,11 +2970,23 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     void'($urandom(seed));
+    split_tests(test_name);
     $display("tl1_tb: test %s, seed %0d", test_name, seed);
     power_on();
     check_ready_delay(64, 64, "power-on");
-    start_test = 1;
-    wait (test_done);
+    foreach (tests[i]) begin
+      if (!(tests[i] inside {"latency", "workload", "misses", "prefetch_drops", "filter", "hazards", "core_reset",
+                             "axi_reset", "invalidate", "registers", "stride", "page", "random"})) begin
+        fail({"unknown test ", tests[i]});
+        continue;
+      end
+      $display("tl1_tb: running %s", tests[i]);
+      test_done = 0;
+      running = tests[i];
+      -> start_test;
+      wait (test_done);
+      running = "";
+    end
     wait_idle();
     if (expected.size() != 0)
       fail("requests left without a response");
@@ -2678,111 +3000,134 @@
     $finish;
   end
 
-  // Give each run its own process, which keeps each compiled coroutine small
-  bit start_test = 0;
-  bit test_done = 0;
-
+  // Give each test its own process, which keeps each compiled coroutine small
   initial begin
-    wait (start_test);
-    if (!(test_name inside {"latency", "workload", "misses", "prefetch_drops", "filter", "hazards", "core_reset", "axi_reset", "invalidate", "registers", "random", "stride"})) begin
-      fail({"unknown test ", test_name});
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "latency") begin
+        test_latency();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "latency") begin
-      test_latency();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "workload") begin
+        test_workload();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "workload") begin
-      test_workload();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "misses") begin
+        test_misses();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "misses") begin
-      test_misses();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "prefetch_drops") begin
+        test_prefetch_drops();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "prefetch_drops") begin
-      test_prefetch_drops();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "filter") begin
+        test_filter();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "filter") begin
-      test_filter();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "hazards") begin
+        test_hazards();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "hazards") begin
-      test_hazards();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "core_reset") begin
+        test_core_reset();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "core_reset") begin
-      test_core_reset();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "axi_reset") begin
+        test_axi_reset();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "axi_reset") begin
-      test_axi_reset();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "invalidate") begin
+        test_invalidate();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "invalidate") begin
-      test_invalidate();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "registers") begin
+        test_registers();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "registers") begin
-      test_registers();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "stride") begin
+        test_stride();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "stride") begin
-      test_stride();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "page") begin
+        test_page();
+        test_done = 1;
+      end
     end
   end
 
   initial begin
-    wait (start_test);
-    if (test_name == "random") begin
-      test_random();
-      test_done = 1;
+    forever begin
+      @(start_test);
+      if (running == "random") begin
+        test_random();
+        test_done = 1;
+      end
     end
   end
 
--- a/design.json
+++ b/design.json
@@ -1,19 +1,19 @@
 {
   "top": "tl1",
   "files": [
-    "rtl/tl1_reset_sync.sv",
-    "rtl/tl1_clock_gate.sv",
-    "rtl/tl1_data_sram.sv",
-    "rtl/tl1_tag_sram.sv",
-    "rtl/tl1_csr.sv",
-    "rtl/tl1_xbar.sv",
-    "rtl/tl1_fill.sv",
-    "rtl/tl1_queue.sv",
-    "rtl/tl1_filter.sv",
-    "rtl/tl1_stride.sv",
-    "rtl/tl1_pfctl.sv",
-    "rtl/tl1_tag_pipe.sv",
-    "rtl/tl1.sv"
+    "build/tl1_eco1/src/rtl/tl1_reset_sync.sv",
+    "build/tl1_eco1/src/rtl/tl1_clock_gate.sv",
+    "build/tl1_eco1/src/rtl/tl1_data_sram.sv",
+    "build/tl1_eco1/src/rtl/tl1_tag_sram.sv",
+    "build/tl1_eco1/src/rtl/tl1_csr.sv",
+    "build/tl1_eco1/src/rtl/tl1_xbar.sv",
+    "build/tl1_eco1/src/rtl/tl1_fill.sv",
+    "build/tl1_eco1/src/rtl/tl1_queue.sv",
+    "build/tl1_eco1/src/rtl/tl1_filter.sv",
+    "build/tl1_eco1/src/rtl/tl1_stride.sv",
+    "build/tl1_eco1/src/rtl/tl1_pfctl.sv",
+    "build/tl1_eco1/src/rtl/tl1_tag_pipe.sv",
+    "build/tl1_eco1/src/rtl/tl1.sv"
   ],
   "inc": [],
   "clocks": [
@@ -24,7 +24,7 @@
   "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": false}],
   "bench": {
     "top": "tl1_tb",
-    "files": ["tb/tl1_ref_model.sv", "tb/tl1_l2_model.sv", "tb/tl1_axi_master.sv", "tb/tl1_tb.sv"],
+    "files": ["build/tl1_eco1/src/tb/tl1_ref_model.sv", "build/tl1_eco1/src/tb/tl1_l2_model.sv", "build/tl1_eco1/src/tb/tl1_axi_master.sv", "build/tl1_eco1/src/tb/tl1_tb.sv"],
     "inc": [],
     "data": [],
     "timescale": "1ns/1ps",
@@ -41,11 +41,11 @@
       "+test=invalidate",
       "+test=registers",
       "+test=random +seed=1",
-      "+test=stride"
+      "+test=stride,page"
     ]
   },
   "spec": "doc/plan.rst",
-  "model": "tb/tl1_ref_model.sv",
+  "model": "build/tl1_eco1/src/tb/tl1_ref_model.sv",
   "macros": ["fakeram_256x64", "fakeram7_64x28"],
   "platform": "asap7",
   "flow": {"config": "flow/config.mk", "sdc": ["constraints/tl1_func.sdc"]},
