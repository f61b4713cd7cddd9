// Prefetch and insertion controller

module tl1_pfctl #(
  parameter int FILTER_ENTRIES = 48
) (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,
  input  logic             prefetch_enable,
  input  logic             filter_enable,
  input  logic [1:0]       prefetch_threshold,
  input  logic [1:0]       prefetch_distance,
  input  logic             invalidate_pending,
  input  logic             clear_state,
  input  logic [32:0]      s1_line,
  input  logic             s2_load,
  input  logic             s2_valid,
  input  logic             s2_prefetch,
  input  logic [32:0]      s2_line,
  input  logic [5:0]       s2_wave_id,
  input  logic [3:0]       s2_tag_valid,
  input  logic [3:0][26:0] s2_tags,
  input  logic [3:0]       s2_hit,
  input  logic [3:0]       s2_pinned,
  input  logic [3:0]       s2_pending,
  input  logic [3:0]       s2_reserved,
  input  logic             demand_hit,
  input  logic             demand_miss,
  input  logic             prefetch_commit,
  input  logic             buffer_available,
  input  logic             credit_available,
  input  logic             candidate_take,
  output logic [3:0]       demand_victim,
  output logic             demand_victim_found,
  output logic [3:0]       prefetch_victim,
  output logic             prefetch_drop,
  output logic             candidate_valid,
  output logic [32:0]      candidate_line,
  output logic             event_hit,
  output logic             event_miss,
  output logic             event_prefetch_issued,
  output logic             event_drop_present,
  output logic             event_drop_pinned,
  output logic             event_drop_filtered
);

  localparam int Sets = 64;
  localparam int Candidates = 4;

  // Replacement state, per set
  logic [Sets-1:0][3:0][1:0]   rrpv;
  logic [Sets-1:0][3:0]        unused_mark;
  logic [3:0][1:0]             loaded_rrpv;
  logic [3:0]                  loaded_mark;
  logic                        use_held;
  logic [3:0][1:0]             row_rrpv;
  logic [3:0]                  row_mark;
  logic [3:0][1:0]             row_rrpv_next;
  logic [3:0]                  row_mark_next;
  logic                        row_write;
  logic [5:0]                  s2_set;

  // Victims
  logic [3:0]                  invalid_ways;
  logic [3:0]                  lowest_invalid;
  logic [3:0]                  demand_eligible;
  logic [3:0]                  demand_oldest;
  logic [3:0]                  demand_oldest_held;
  logic [3:0]                  demand_oldest_loaded;
  logic [3:0]                  prefetch_eligible;
  logic [3:0]                  prefetch_oldest;
  logic [3:0]                  prefetch_oldest_held;
  logic [3:0]                  prefetch_oldest_loaded;
  logic                        prefetch_pinned_held;
  logic                        prefetch_pinned_loaded;
  logic [1:0]                  victim_rrpv;
  logic [1:0]                  age_step;
  logic                        prefetch_victim_found;
  logic                        prefetch_victim_pinned;
  logic                        drop_present;
  logic                        drop_pinned;
  logic                        drop_filtered;

  // Insertion policy
  logic [9:0]                  selector;
  logic [4:0]                  bimodal_count;
  logic                        leader_static;
  logic                        leader_bimodal;
  logic                        use_bimodal;
  logic [1:0]                  insert_rrpv;

  // Filter
  logic [5:0]                  s1_set;
  logic                        held_valid;
  logic [5:0]                  held_set;
  logic [3:0][1:0]             held_rrpv;
  logic [3:0]                  held_mark;
  logic                        filter_probe_match;
  logic                        s2_filter_match;
  logic                        filter_insert;
  logic [3:0]                  evicted_way;
  logic [26:0]                 evicted_tag;

  // Candidates
  logic                        stride_valid;
  logic [32:0]                 stride_line;
  logic [Candidates-1:0]       buffer_valid;
  logic [Candidates-1:0][32:0] buffer_line;
  logic                        buffer_duplicate;
  logic                        buffer_insert;
  logic                        pop_early;
  logic                        buffer_pop;
  logic                        in_flight;

  assign s1_set = s1_line[5:0];
  assign s2_set = s2_line[5:0];

  // Pick the lowest way of the highest RRPV within a mask
  // Compare the ways in pairs, so that the choice does not wait for a search level by level.
  function automatic logic [3:0] oldest_way(input logic [3:0] mask, input logic [3:0][1:0] value);
    for (int w = 0; w < 4; w++) begin
      oldest_way[w] = mask[w];
      for (int u = 0; u < 4; u++) begin
        if (u < w && mask[u] && value[u] >= value[w])
          oldest_way[w] = 1'b0;
        if (u > w && mask[u] && value[u] > value[w])
          oldest_way[w] = 1'b0;
      end
    end
  endfunction

  // Find victims
  // Search the held row and the loaded row side by side and let use_held choose between the results, so that
  // the select, which fans out to every way of both searches, comes last in the E3 decision and not first.
  assign invalid_ways = ~s2_tag_valid;
  assign lowest_invalid = invalid_ways & ~(invalid_ways - 4'd1);
  assign demand_eligible = ~s2_pinned & ~s2_pending & ~s2_reserved;
  assign demand_oldest_held = oldest_way(demand_eligible, held_rrpv);
  assign demand_oldest_loaded = oldest_way(demand_eligible, loaded_rrpv);
  assign demand_oldest = use_held ? demand_oldest_held : demand_oldest_loaded;
  assign demand_victim = (invalid_ways != '0) ? lowest_invalid : demand_oldest;
  assign demand_victim_found = (invalid_ways != '0) || (demand_eligible != '0);

  assign prefetch_eligible = ~s2_pending;
  assign prefetch_oldest_held = oldest_way(prefetch_eligible, held_rrpv);
  assign prefetch_oldest_loaded = oldest_way(prefetch_eligible, loaded_rrpv);
  assign prefetch_oldest = use_held ? prefetch_oldest_held : prefetch_oldest_loaded;
  assign prefetch_victim = (invalid_ways != '0) ? lowest_invalid : prefetch_oldest;
  assign prefetch_victim_found = (invalid_ways != '0) || (prefetch_eligible != '0);
  assign prefetch_pinned_held = (prefetch_oldest_held & s2_pinned) != '0;
  assign prefetch_pinned_loaded = (prefetch_oldest_loaded & s2_pinned) != '0;
  assign prefetch_victim_pinned = (invalid_ways != '0) ? ((lowest_invalid & s2_pinned) != '0)
                                : (use_held ? prefetch_pinned_held : prefetch_pinned_loaded);

  // Decide the prefetch drop in order of reason
  assign drop_present = s2_hit != '0;
  assign drop_pinned = !drop_present && (!prefetch_victim_found || prefetch_victim_pinned);
  assign drop_filtered = !drop_present && !drop_pinned && filter_enable && s2_filter_match;
  assign prefetch_drop = drop_present || drop_pinned || drop_filtered;

  // Choose the insertion value
  // Decode the leader sets at s2 load
  always_ff @(posedge clk) begin
    if (s2_load) begin
      leader_static <= (s1_set[3:0] == 4'd0);
      leader_bimodal <= (s1_set[3:0] == 4'd8);
    end
  end

  assign use_bimodal = leader_bimodal || (!leader_static && selector[9]);
  assign insert_rrpv = (use_bimodal && bimodal_count != 5'd0) ? 2'd3 : 2'd2;

  // Age the set so the victim reaches 3
  always_comb begin
    victim_rrpv = '0;
    for (int w = 0; w < 4; w++)
      if (demand_victim[w])
        victim_rrpv = row_rrpv[w];
  end

  assign age_step = 2'd3 - victim_rrpv;

  // Update the row of the set in s2
  always_comb begin
    row_rrpv_next = row_rrpv;
    row_mark_next = row_mark;
    for (int w = 0; w < 4; w++) begin
      if (demand_hit && s2_hit[w]) begin
        row_rrpv_next[w] = 2'd0;
        row_mark_next[w] = 1'b0;
      end
      if (demand_miss) begin
        if (demand_victim[w]) begin
          row_rrpv_next[w] = insert_rrpv;
          row_mark_next[w] = 1'b0;
        end else if (demand_eligible[w]) begin
          row_rrpv_next[w] = (3'(row_rrpv[w]) + 3'(age_step) > 3'd3) ? 2'd3 : row_rrpv[w] + age_step;
        end
      end
      if (prefetch_commit && prefetch_victim[w]) begin
        row_rrpv_next[w] = 2'd3;
        row_mark_next[w] = 1'b1;
      end
    end
  end

  assign row_write = demand_hit || demand_miss || prefetch_commit;

  // Hold the row of the set in s2 for one cycle
  // The held row is the set's newest state, updated or not. The arrays take it a cycle after the decision,
  // so that the decision does not drive the enables of all 64 rows, and s2 reads it while it is newer.
  always_ff @(posedge clk) begin
    if (core_reset || clear_state)
      held_valid <= 1'b0;
    else
      held_valid <= row_write;
  end

  always_ff @(posedge clk) begin
    held_set <= s2_set;
    held_rrpv <= row_rrpv_next;
    held_mark <= row_mark_next;
  end

  // Write the row back
  always_ff @(posedge clk) begin
    if (core_reset || clear_state) begin
      rrpv <= {(Sets*4){2'd3}};
      unused_mark <= '0;
    end else if (held_valid) begin
      rrpv[held_set] <= held_rrpv;
      unused_mark[held_set] <= held_mark;
    end
  end

  // Read the row for s2, taking the held row while the arrays do not have it yet
  always_ff @(posedge clk) begin
    if (s2_load) begin
      if (held_valid && held_set == s1_set) begin
        loaded_rrpv <= held_rrpv;
        loaded_mark <= held_mark;
      end else begin
        loaded_rrpv <= rrpv[s1_set];
        loaded_mark <= unused_mark[s1_set];
      end
    end
  end

  // Use the held row while s2 holds the set that was in s2 a cycle earlier
  // This takes the update made at the edge at which s2 loaded without putting the decision in front of
  // the row register, and keeps a held s2 on its newest row.
  always_ff @(posedge clk) begin
    if (core_reset)
      use_held <= 1'b0;
    else
      use_held <= s2_valid && (!s2_load || s2_set == s1_set);
  end

  assign row_rrpv = use_held ? held_rrpv : loaded_rrpv;
  assign row_mark = use_held ? held_mark : loaded_mark;

  // Duel the insertion policies
  always_ff @(posedge clk) begin
    if (core_reset) begin
      selector <= 10'd511;
      bimodal_count <= 5'd0;
    end else if (demand_miss) begin
      if (leader_static && selector != 10'd1023)
        selector <= selector + 10'd1;
      if (leader_bimodal && selector != 10'd0)
        selector <= selector - 10'd1;
      if (use_bimodal)
        bimodal_count <= bimodal_count + 5'd1;
    end
  end

  // Probe the filter a cycle ahead
  // Look up the line in s1 and register the result, so that the drop decision at E3 has no filter compare in it.
  // The probe sees every earlier decision except the one made at the edge at which the prefetch enters s2.
  // It loads in every cycle, because only a prefetch uses it and a prefetch spends one cycle in s2.
  always_ff @(posedge clk)
    s2_filter_match <= filter_probe_match;

  // Record evictions of unused prefetched lines
  assign evicted_way = demand_miss ? demand_victim : prefetch_victim;
  assign filter_insert = filter_enable && (demand_miss || prefetch_commit) && ((evicted_way & s2_tag_valid & row_mark) != '0);

  always_comb begin
    evicted_tag = '0;
    for (int w = 0; w < 4; w++)
      if (evicted_way[w])
        evicted_tag = s2_tags[w];
  end

  tl1_filter #(
    .ENTRIES (FILTER_ENTRIES)
  ) u_filter (
    .clk          (clk),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .clear        (clear_state),
    .probe_line   (s1_line),
    .probe_match  (filter_probe_match),
    .lookup_line  (s2_line),
    .remove       (demand_miss && filter_enable),
    .refresh      (s2_valid && s2_prefetch && drop_filtered),
    .insert       (filter_insert),
    .insert_line  ({evicted_tag, s2_set})
  );

  // Track strides
  tl1_stride u_stride (
    .clk                (clk),
    .core_reset         (core_reset),
    .scan_en            (scan_en),
    .prefetch_enable    (prefetch_enable),
    .prefetch_threshold (prefetch_threshold),
    .prefetch_distance  (prefetch_distance),
    .event_valid        (demand_hit || demand_miss),
    .event_wave_id      (s2_wave_id),
    .event_line         (s2_line),
    .candidate_valid    (stride_valid),
    .candidate_line     (stride_line)
  );

  // Buffer candidates
  // The head stays in the buffer while it is in the pipeline, so a prefetch that loses its miss buffer or
  // credit at s2 is already back at the head.
  always_comb begin
    buffer_duplicate = 1'b0;
    for (int i = 0; i < Candidates; i++)
      if (buffer_valid[i] && buffer_line[i] == stride_line)
        buffer_duplicate = 1'b1;
  end

  assign buffer_insert = stride_valid && !buffer_duplicate && !buffer_valid[Candidates-1] && !invalidate_pending;
  // Pop when the prefetch in s2 resolves. A prefetch that is not dropped commits exactly when a miss buffer and
  // a credit are free, so the drop's one late term, the pinned victim, can come last.
  assign pop_early = (s2_hit != '0) || !prefetch_victim_found || (filter_enable && s2_filter_match) ||
                     (buffer_available && credit_available);
  assign buffer_pop = in_flight && s2_valid && s2_prefetch && (pop_early || prefetch_victim_pinned);

  always_ff @(posedge clk) begin
    if (core_reset || invalidate_pending) begin
      buffer_valid <= '0;
    end else begin
      for (int i = 0; i < Candidates; i++) begin
        if (buffer_pop) begin
          if (i < Candidates - 1)
            buffer_valid[i] <= buffer_valid[i+1] || (buffer_insert && buffer_valid[i] && !buffer_valid[i+1]);
          else
            buffer_valid[i] <= 1'b0;
        end else begin
          buffer_valid[i] <= buffer_valid[i] || (buffer_insert && (i == 0 || buffer_valid[i-1]));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < Candidates; i++) begin
      if (buffer_pop) begin
        if (i < Candidates - 1 && buffer_valid[i+1])
          buffer_line[i] <= buffer_line[i+1];
        else if (buffer_insert && buffer_valid[i])
          buffer_line[i] <= stride_line;
      end else if (buffer_insert && !buffer_valid[i] && (i == 0 || buffer_valid[i-1])) begin
        buffer_line[i] <= stride_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset || invalidate_pending)
      in_flight <= 1'b0;
    else if (candidate_take)
      in_flight <= 1'b1;
    else if (s2_valid && s2_prefetch)
      in_flight <= 1'b0;
  end

  assign candidate_valid = buffer_valid[0];
  assign candidate_line = buffer_line[0];

  // Register event pulses
  always_ff @(posedge clk) begin
    if (core_reset) begin
      event_hit <= 1'b0;
      event_miss <= 1'b0;
      event_prefetch_issued <= 1'b0;
      event_drop_present <= 1'b0;
      event_drop_pinned <= 1'b0;
      event_drop_filtered <= 1'b0;
    end else begin
      event_hit <= demand_hit;
      event_miss <= demand_miss;
      event_prefetch_issued <= prefetch_commit;
      event_drop_present <= s2_valid && s2_prefetch && drop_present;
      event_drop_pinned <= s2_valid && s2_prefetch && drop_pinned;
      event_drop_filtered <= s2_valid && s2_prefetch && drop_filtered;
    end
  end

endmodule
