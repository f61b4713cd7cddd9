// Texture L1 reference model

package tl1_ref_pkg;

  localparam int WAYS = 4;
  localparam int SETS = 64;
  localparam int WAVES = 16;
  localparam int FILTER_ENTRIES = 48;

  typedef logic [32:0] line_t;

  typedef struct packed {
    logic [32:0] line;
    logic [79:0] word_sel;
    logic [15:0] lane_mask;
    logic [5:0]  wave_id;
    logic [7:0]  req_id;
  } request_t;

  typedef enum int {
    PF_PRESENT,
    PF_PINNED,
    PF_FILTERED,
    PF_ISSUED
  } prefetch_outcome_t;

  // Mix a line address, a word index and an epoch into one memory word
  function automatic logic [31:0] memory_word(line_t line, int unsigned word, int unsigned epoch);
    logic [63:0] mix;
    mix = {31'b0, line} * 64'h9E37_79B9_7F4A_7C15;
    mix = mix ^ ({32'b0, word} * 64'hC2B2_AE3D_27D4_EB4F);
    mix = mix ^ ({32'b0, epoch + 32'd1} * 64'h1656_67B1_9E37_79F9);
    mix = mix ^ (mix >> 29);
    mix = mix * 64'hBF58_476D_1CE4_E5B9;
    mix = mix ^ (mix >> 32);
    return mix[31:0];
  endfunction

  // Give one 64-byte beat of a line, word 16*beat+j at bits 32j+31:32j
  function automatic logic [511:0] memory_beat(line_t line, bit beat, int unsigned epoch);
    logic [511:0] data;
    for (int j = 0; j < 16; j++)
      data[32*j +: 32] = memory_word(line, 16 * beat + j, epoch);
    return data;
  endfunction

  // Give the texels of a request, zero in inactive lanes
  function automatic logic [511:0] expected_texels(request_t request, int unsigned epoch);
    logic [511:0] data;
    data = '0;
    for (int i = 0; i < 16; i++)
      if (request.lane_mask[i])
        data[32*i +: 32] = memory_word(request.line, request.word_sel[5*i +: 5], epoch);
    return data;
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[5:0]);
  endfunction

  // Compare the 4 KB pages of two lines, 32 lines of 128 bytes each
  function automatic bit same_page(line_t first, line_t second);
    return first[32:5] == second[32:5];
  endfunction

  // Replacement, prefetch and filter state in the order of decisions at E3
  class tl1_ref_model;

    // configuration registers
    bit prefetch_enable;
    bit filter_enable;
    int threshold;
    int distance;

    // tags, RRPV and prefetched-unused marks
    bit          valid  [SETS][WAYS];
    logic [26:0] tag    [SETS][WAYS];
    int          rrpv   [SETS][WAYS];
    bit          unused [SETS][WAYS];
    int          psel;
    int          bimodal_count;

    // filter, index 0 most recent
    line_t filter [$];

    // stride table
    bit         stride_valid      [WAVES];
    int         stride_wave       [WAVES];
    line_t      stride_last       [WAVES];
    line_t      stride_delta      [WAVES];
    int         stride_confidence [WAVES];
    longint     stride_used       [WAVES];
    longint     update_count;

    // last candidate formed by the table, offered or not, for the tests
    bit         formed;
    line_t      formed_line;
    int unsigned page_discards;

    // event counters
    int unsigned hits;
    int unsigned misses;
    int unsigned issued;
    int unsigned drop_present;
    int unsigned drop_pinned;
    int unsigned drop_filtered;

    // RRPV of every way at victim choices in full sets, for the tests
    bit rrpv_seen [SETS][WAYS][4];

    // last decision, for the tests
    int last_way;
    int last_victim_rrpv;
    int aging_cases;

    function new();
      reset_registers();
      reset();
    endfunction

    function void reset_registers();
      prefetch_enable = 1;
      filter_enable = 1;
      threshold = 2;
      distance = 0;
    endfunction

    // Apply the core reset
    function void reset();
      sweep();
      psel = 511;
      bimodal_count = 0;
      update_count = 0;
      page_discards = 0;
      for (int e = 0; e < WAVES; e++) begin
        stride_valid[e] = 0;
        stride_used[e] = 0;
      end
      clear_counters();
      aging_cases = 0;
    endfunction

    // Apply the tag sweep of a reset or an invalidate
    function void sweep();
      for (int s = 0; s < SETS; s++)
        for (int w = 0; w < WAYS; w++) begin
          valid[s][w] = 0;
          tag[s][w] = '0;
          rrpv[s][w] = 3;
          unused[s][w] = 0;
        end
      filter.delete();
    endfunction

    function void clear_counters();
      hits = 0;
      misses = 0;
      issued = 0;
      drop_present = 0;
      drop_pinned = 0;
      drop_filtered = 0;
    endfunction

    function int rrpv_seen_count();
      int count;
      count = 0;
      foreach (rrpv_seen[s, w, r])
        count += rrpv_seen[s][w][r];
      return count;
    endfunction

    function int lookup(line_t line);
      int set;
      set = set_of(line);
      for (int w = 0; w < WAYS; w++)
        if (valid[set][w] && tag[set][w] == line[32:6])
          return w;
      return -1;
    endfunction

    function line_t line_in(int set, int way);
      return {tag[set][way], 6'(set)};
    endfunction

    function int filter_find(line_t line);
      foreach (filter[i])
        if (filter[i] == line)
          return i;
      return -1;
    endfunction

    // Insert an evicted line as the most recent entry, without comparing it with the table
    function void filter_insert(line_t line);
      filter.push_front(line);
      if (filter.size() > FILTER_ENTRIES)
        void'(filter.pop_back());
    endfunction

    // Make the most recent copy of a line the most recent entry
    function void filter_refresh(line_t line);
      int place;
      place = filter_find(line);
      if (place >= 0)
        filter.delete(place);
      filter.push_front(line);
    endfunction

    // Remove every copy of a line
    function void filter_remove(line_t line);
      for (int place = filter_find(line); place >= 0; place = filter_find(line))
        filter.delete(place);
    endfunction

    // Give the demand insertion RRPV of a set, counting bimodal insertions
    function int insertion(int set);
      bit bimodal;
      int value;
      if (set % 16 == 0)
        bimodal = 0;
      else if (set % 16 == 8)
        bimodal = 1;
      else
        bimodal = (psel >= 512);
      if (!bimodal)
        return 2;
      value = (bimodal_count == 0) ? 2 : 3;
      bimodal_count = (bimodal_count + 1) % 32;
      return value;
    endfunction

    // Give the way that a demand miss would take, or -1 when it would hold
    function int demand_victim(int set, bit [3:0] pinned = '0, bit [3:0] pending = '0);
      int victim;
      victim = -1;
      for (int w = 0; w < WAYS; w++)
        if (victim < 0 && !valid[set][w])
          victim = w;
      if (victim < 0)
        for (int w = 0; w < WAYS; w++)
          if (!pinned[w] && !pending[w] && (victim < 0 || rrpv[set][w] > rrpv[set][victim]))
            victim = w;
      return victim;
    endfunction

    // Decide a demand request at E3, 1 for a hit
    function bit demand(line_t line, bit [3:0] pinned = '0, bit [3:0] pending = '0);
      int set;
      int way;
      int victim;
      int age;
      bit full;
      set = set_of(line);
      way = lookup(line);

      // hit
      if (way >= 0) begin
        hits++;
        rrpv[set][way] = 0;
        unused[set][way] = 0;
        last_way = way;
        return 1;
      end

      // victim
      misses++;
      full = 1;
      for (int w = 0; w < WAYS; w++)
        full = full && valid[set][w];
      if (full)
        for (int w = 0; w < WAYS; w++)
          rrpv_seen[set][w][rrpv[set][w]] = 1;
      victim = demand_victim(set, pinned, pending);
      if (victim < 0) begin
        $display("BENCH FAIL reference model: demand miss for line %h would hold, the test did not expect it", line);
        return 0;
      end
      last_victim_rrpv = rrpv[set][victim];

      // age the free ways
      age = 3 - rrpv[set][victim];
      for (int w = 0; w < WAYS; w++)
        if (w != victim && !pinned[w] && !pending[w])
          rrpv[set][w] = (rrpv[set][w] + age > 3) ? 3 : rrpv[set][w] + age;

      // set dueling
      if (set % 16 == 0 && psel < 1023)
        psel++;
      else if (set % 16 == 8 && psel > 0)
        psel--;

      // filter removal, then the evicted line
      if (filter_enable)
        filter_remove(line);
      if (valid[set][victim] && unused[set][victim] && filter_enable)
        filter_insert(line_in(set, victim));

      valid[set][victim] = 1;
      tag[set][victim] = line[32:6];
      rrpv[set][victim] = insertion(set);
      unused[set][victim] = 0;
      last_way = victim;
      return 0;
    endfunction

    // Update the stride table for a demand request leaving s2, 1 when it offers a candidate
    // A candidate outside the demand line's page is formed but discarded, and counts in page_discards alone.
    function bit stride_update(int wave, line_t line, output line_t candidate);
      int entry;
      line_t delta;
      candidate = '0;
      formed = 0;
      update_count++;
      entry = -1;
      for (int e = 0; e < WAVES; e++)
        if (stride_valid[e] && stride_wave[e] == wave)
          entry = e;

      // allocate
      if (entry < 0) begin
        for (int e = 0; e < WAVES; e++)
          if (entry < 0 && !stride_valid[e])
            entry = e;
        if (entry < 0) begin
          entry = 0;
          for (int e = 1; e < WAVES; e++)
            if (stride_used[e] < stride_used[entry])
              entry = e;
        end
        stride_valid[entry] = 1;
        stride_wave[entry] = wave;
        stride_last[entry] = line;
        stride_delta[entry] = '0;
        stride_confidence[entry] = 0;
        stride_used[entry] = update_count;
        return 0;
      end

      stride_used[entry] = update_count;
      if (line == stride_last[entry])
        return 0;

      // learn the stride, which is kept as 16 bits signed
      delta = line - stride_last[entry];
      if ($signed(delta) < -33'sd32768 || $signed(delta) > 33'sd32767) begin
        stride_delta[entry] = '0;
        stride_confidence[entry] = 0;
      end else if (delta == stride_delta[entry]) begin
        if (stride_confidence[entry] < 3)
          stride_confidence[entry]++;
      end else begin
        stride_delta[entry] = delta;
        stride_confidence[entry] = 0;
      end
      stride_last[entry] = line;

      if (stride_confidence[entry] >= threshold && stride_delta[entry] != 0 && prefetch_enable) begin
        formed = 1;
        formed_line = line + 33'(stride_delta[entry] * 33'(distance + 1));
        if (!same_page(formed_line, line)) begin
          page_discards++;
          return 0;
        end
        candidate = formed_line;
        return 1;
      end
      return 0;
    endfunction

    // Give the way that a prefetch would take, or -1 when every way is pending
    function int prefetch_victim(int set, bit [3:0] pending = '0);
      int victim;
      victim = -1;
      for (int w = 0; w < WAYS; w++)
        if (victim < 0 && !pending[w] && !valid[set][w])
          victim = w;
      if (victim < 0)
        for (int w = 0; w < WAYS; w++)
          if (!pending[w] && (victim < 0 || rrpv[set][w] > rrpv[set][victim]))
            victim = w;
      return victim;
    endfunction

    // Decide a prefetch at E3 in the drop order
    function prefetch_outcome_t prefetch(line_t line, bit [3:0] pinned = '0, bit [3:0] pending = '0);
      int set;
      int victim;
      set = set_of(line);

      // present
      if (lookup(line) >= 0) begin
        drop_present++;
        return PF_PRESENT;
      end

      // pinned
      victim = prefetch_victim(set, pending);
      if (victim < 0 || pinned[victim]) begin
        drop_pinned++;
        return PF_PINNED;
      end

      // filtered
      if (filter_enable && filter_find(line) >= 0) begin
        filter_refresh(line);
        drop_filtered++;
        return PF_FILTERED;
      end

      // commit
      if (valid[set][victim] && rrpv[set][victim] != 3)
        aging_cases++;
      if (valid[set][victim] && unused[set][victim] && filter_enable)
        filter_insert(line_in(set, victim));
      valid[set][victim] = 1;
      tag[set][victim] = line[32:6];
      rrpv[set][victim] = 3;
      unused[set][victim] = 1;
      last_way = victim;
      issued++;
      return PF_ISSUED;
    endfunction

  endclass

endpackage
