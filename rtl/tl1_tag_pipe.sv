// Tag pipeline

module tl1_tag_pipe (
  input  logic             clk,
  input  logic             core_reset,
  input  logic             scan_en,

  // West requests
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [32:0]      req_line_addr,
  input  logic [79:0]      req_word_sel,
  input  logic [15:0]      req_lane_mask,
  input  logic [5:0]       req_wave_id,
  input  logic [7:0]       req_id,

  // Tag macros
  output logic [3:0]       tag_chip_enable,
  output logic [3:0]       tag_write_enable,
  output logic [5:0]       tag_address,
  output logic [27:0]      tag_write_data,
  input  logic [3:0][27:0] tag_read_data,

  // Data banks
  output logic [15:0]      bank_chip_enable,
  output logic [15:0]      bank_write_enable,
  output logic [15:0][7:0] bank_address,

  // Issue sideband to the crossbar
  output logic             read_valid,
  output logic [79:0]      read_word_sel,
  output logic [15:0]      read_lane_mask,
  output logic [5:0]       read_wave_id,
  output logic [7:0]       read_req_id,
  output logic [15:0]      read_needed,

  // Prefetch and insertion controller
  output logic [32:0]      s1_line,
  output logic             s2_load,
  output logic             s2_valid,
  output logic             s2_prefetch,
  output logic [32:0]      s2_line,
  output logic [5:0]       s2_wave_id,
  output logic [3:0]       s2_tag_valid,
  output logic [3:0][26:0] s2_tags,
  output logic [3:0]       s2_hit,
  output logic [3:0]       s2_pinned,
  output logic [3:0]       s2_pending,
  output logic [3:0]       s2_reserved,
  output logic             demand_hit,
  output logic             demand_miss,
  output logic             prefetch_commit,
  output logic             candidate_take,
  output logic             invalidate_pending,
  output logic             clear_state,
  input  logic [3:0]       demand_victim,
  input  logic             demand_victim_found,
  input  logic [3:0]       prefetch_victim,
  input  logic             prefetch_drop,
  input  logic             candidate_valid,
  input  logic [32:0]      candidate_line,

  // Fill path
  output logic             allocate,
  output logic             allocate_prefetch,
  output logic [32:0]      allocate_line,
  output logic [1:0]       allocate_way,
  input  logic [7:0]       buffer_valid,
  input  logic [7:0][5:0]  buffer_set,
  input  logic [7:0][1:0]  buffer_way,
  input  logic [7:0]       buffer_freeing,
  input  logic             buffer_available,
  input  logic             credit_available,
  input  logic             banks_busy,
  input  logic             write_valid,
  input  logic             write_beat,
  input  logic [7:0]       write_address,

  // Registers
  input  logic             prefetch_enable,
  input  logic             invalidate_request,
  output logic             invalidate_acknowledge,
  output logic             core_ready
);

  typedef struct packed {
    logic [32:0] line;
    logic [79:0] word_sel;
    logic [15:0] lane_mask;
    logic [5:0]  wave_id;
    logic [7:0]  req_id;
  } request_t;

  localparam int Copies = 4;

  // West input and skid buffer
  request_t        port_request;
  logic            ready_q;
  logic            accept;
  logic [1:0]      skid_count;
  logic [1:0]      skid_count_next;
  request_t        skid_first;
  request_t        skid_second;
  logic            skid_first_load;
  logic            skid_second_load;
  logic            skid_first_clk;
  logic            skid_second_clk;
  logic            skid_push;
  logic            skid_to_s0;
  logic            port_to_s0;

  // Request register
  logic            s0_valid;
  request_t        s0_request;
  logic            s0_open;
  logic            s0_load;
  logic            s0_clk;
  logic            s0_want;
  logic            s0_move;

  // Lookup stage
  logic            s1_valid;
  logic            s1_prefetch;
  logic            s1_read_ok;
  request_t        s1_request;
  logic [15:0]     s1_needed;
  logic            s1_load;
  logic            s1_clk;
  logic            s1_move;
  logic            s1_hold;
  logic            s1_reread;
  logic [26:0]     s1_tag;
  logic [3:0]      s1_fixed_valid;
  logic [3:0][26:0] s1_fixed_tag;
  logic [3:0]      s1_fixed_hit;
  logic [3:0]      capture_valid;
  logic [3:0][26:0] capture_tag;
  logic [3:0]      capture_hit;
  logic            alloc_matches_s1;
  logic            prefetch_matches_s1;
  logic            alloc_tag_hits_s1;
  logic            prefetch_tag_hits_s1;
  logic            new_record_matches_s1;
  logic            new_record_tag_hits_s1;

  // Compare register
  request_t        s2_request;
  logic [15:0]     s2_needed;
  logic            s2_clk;
  logic [26:0]     s2_tag;
  logic [5:0]      s1_set;
  logic [5:0]      s2_set;
  logic            s2_demand;
  logic            s2_hit_any;
  logic            s2_leave;
  logic            hit_leave;
  logic            miss_leave;
  logic            demand_leave;
  logic            prefetch_resolve;
  logic [3:0]      leave_way;
  logic [3:0]      allocate_way_select;
  logic            bypass;
  logic            enqueue;
  logic [3:0]      queue_ways_s1;
  logic [3:0]      queue_ways_s2;
  logic [3:0]      buffer_ways_s1;
  logic [3:0]      buffer_ways_s2;

  // Tag write records
  logic            alloc_valid;
  logic [5:0]      alloc_set;
  logic [1:0]      alloc_way;
  logic [26:0]     alloc_tag;
  logic            prefetch_write_valid;
  logic [5:0]      prefetch_write_set;
  logic [1:0]      prefetch_write_way;
  logic [26:0]     prefetch_write_tag;

  // Tag port
  logic            port_write;
  logic            port_idle;
  logic            prefetch_busy;
  logic            prefetch_write;
  logic            prefetch_ready;
  logic            prefetch_enter;
  logic [5:0]      open_address;
  logic [3:0]      open_chip_enable;
  logic [3:0]      open_write_enable;
  logic            port_read;

  // Queue and issue
  logic            queue_empty;
  logic            queue_full;
  logic [5:0]      head_set;
  logic [1:0]      head_way;
  logic [79:0]     head_word_sel;
  logic [15:0]     head_lane_mask;
  logic [5:0]      head_wave_id;
  logic [7:0]      head_req_id;
  logic [15:0]     head_needed;
  logic            head_pending;
  logic            head_issue;
  logic            banks_free;
  logic            issue_read;
  logic [7:0]      issue_address;
  logic            sideband_clk;

  // Sweep and invalidate
  logic            sweep_active;
  logic            sweep_active_next;
  logic [5:0]      sweep_set;
  logic            sweep_last;
  logic            invalidate_take;
  logic            invalidate_pending_next;
  logic            drained;

  // Encode a one-hot way
  function automatic logic [1:0] encode_way(input logic [3:0] way_select);
    encode_way = '0;
    for (int w = 1; w < 4; w++)
      if (way_select[w])
        encode_way = encode_way | 2'(w);
  endfunction

  // Find the ways that miss buffers hold in a set
  function automatic logic [3:0] buffer_ways(input logic [5:0] set, input logic [7:0] valid,
                                             input logic [7:0][5:0] buffer_sets, input logic [7:0][1:0] buffer_ways_in);
    buffer_ways = '0;
    for (int m = 0; m < 8; m++)
      for (int w = 0; w < 4; w++)
        if (valid[m] && buffer_sets[m] == set && buffer_ways_in[m] == 2'(w))
          buffer_ways[w] = 1'b1;
  endfunction

  // Mark the banks that the active lanes read, bank k holding words 2k and 2k+1
  function automatic logic [15:0] needed_banks(input logic [79:0] word_sel, input logic [15:0] lane_mask);
    needed_banks = '0;
    for (int lane = 0; lane < 16; lane++)
      if (lane_mask[lane])
        needed_banks[word_sel[5 * lane + 1 +: 4]] = 1'b1;
  endfunction

  assign port_request = '{line: req_line_addr, word_sel: req_word_sel, lane_mask: req_lane_mask,
                          wave_id: req_wave_id, req_id: req_id};

  // West input

  // Gate the ready flop with the reset
  assign req_ready = ready_q && !core_reset;
  assign accept = req_valid && req_ready;

  // Route an accepted request to s0 or the skid buffer
  assign s0_open = !s0_valid || s0_move;
  assign skid_to_s0 = (skid_count != 2'd0) && s0_open;
  assign port_to_s0 = accept && (skid_count == 2'd0) && s0_open;
  assign skid_push = accept && !port_to_s0;
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_to_s0);

  // Load the skid entries, the head shifting forward as s0 takes it
  assign skid_first_load = (skid_to_s0 && skid_count == 2'd2) ||
                           (skid_push && (skid_count == 2'd0 || (skid_count == 2'd1 && skid_to_s0)));
  assign skid_second_load = skid_push && skid_count == 2'd1 && !skid_to_s0;

  tl1_clock_gate u_skid_first_gate (
    .clk         (clk),
    .enable      (skid_first_load),
    .test_enable (scan_en),
    .gated_clk   (skid_first_clk)
  );

  tl1_clock_gate u_skid_second_gate (
    .clk         (clk),
    .enable      (skid_second_load),
    .test_enable (scan_en),
    .gated_clk   (skid_second_clk)
  );

  // Select by the count alone. The first entry loads from the second only with two held, when no request
  // can be pushed, so a load at a count of two is always the shift, and the late s0_open stays off the select.
  always_ff @(posedge skid_first_clk) begin
    if (skid_count == 2'd2)
      skid_first <= skid_second;
    else
      skid_first <= port_request;
  end

  always_ff @(posedge skid_second_clk)
    skid_second <= port_request;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      skid_count <= 2'd0;
      ready_q <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      ready_q <= (skid_count_next <= 2'd1) && !sweep_active_next && !invalidate_pending_next;
    end
  end

  // Request register (s0)

  assign s0_load = skid_to_s0 || port_to_s0;

  tl1_clock_gate u_s0_gate (
    .clk         (clk),
    .enable      (s0_load),
    .test_enable (scan_en),
    .gated_clk   (s0_clk)
  );

  // Select by the count alone. s0 takes the port only with the skid buffer empty, so a load with an entry held
  // is always from the skid buffer, and the stall chain ends at the gate's enable and not at 130 selects.
  always_ff @(posedge s0_clk) begin
    if (skid_count != 2'd0)
      s0_request <= skid_first;
    else
      s0_request <= port_request;
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      s0_valid <= 1'b0;
    else
      s0_valid <= s0_load || (s0_valid && !s0_move);
  end

  // Tag port arbitration

  // Move the stages from s2 back to s0
  assign s1_move = s1_valid && s1_read_ok && (!s2_valid || s2_leave);
  assign s1_hold = s1_valid && !s1_move;
  assign port_write = sweep_active || alloc_valid;
  assign s1_reread = s1_hold && !port_write;
  assign s0_want = s0_valid && (!s1_valid || s1_move);
  assign s0_move = s0_want && !port_write;

  // Give idle slots to the prefetch write, then to a prefetch lookup
  assign port_idle = !port_write && !s1_hold && !s0_want;
  assign prefetch_busy = (s1_valid && s1_prefetch) || (s2_valid && s2_prefetch) || prefetch_write_valid;
  assign prefetch_write = prefetch_write_valid && port_idle;
  assign prefetch_ready = !prefetch_busy && candidate_valid && buffer_available && credit_available &&
                          prefetch_enable && !invalidate_pending && !sweep_active;
  assign prefetch_enter = port_idle && prefetch_ready;
  assign candidate_take = prefetch_enter;
  assign port_read = s1_reread || s0_move || prefetch_enter;

  // Drive the tag macros
  // The held-s1 select comes last, because s1_hold ends the stall chain from the E3 decision. Without a
  // held s1, s0 moves whenever it is valid, so the other selects are all registered state.
  always_comb begin
    if (s0_valid) begin
      open_address = s0_request.line[5:0];
      open_chip_enable = '1;
      open_write_enable = '0;
    end else if (prefetch_write_valid) begin
      open_address = prefetch_write_set;
      open_chip_enable = 4'b0001 << prefetch_write_way;
      open_write_enable = 4'b0001 << prefetch_write_way;
    end else begin
      open_address = candidate_line[5:0];
      open_chip_enable = {4{prefetch_ready}};
      open_write_enable = '0;
    end
  end

  always_comb begin
    tag_write_data = '0;
    if (sweep_active) begin
      tag_address = sweep_set;
      tag_chip_enable = '1;
      tag_write_enable = '1;
    end else if (alloc_valid) begin
      tag_address = alloc_set;
      tag_chip_enable = 4'b0001 << alloc_way;
      tag_write_enable = 4'b0001 << alloc_way;
      tag_write_data = {1'b1, alloc_tag};
    end else begin
      tag_address = s1_hold ? s1_request.line[5:0] : open_address;
      tag_chip_enable = s1_hold ? 4'b1111 : open_chip_enable;
      tag_write_enable = s1_hold ? 4'b0000 : open_write_enable;
      tag_write_data = {1'b1, prefetch_write_tag};
    end
  end

  // Lookup stage (s1)

  assign s1_load = s0_move || prefetch_enter;
  assign s1_line = s1_request.line;
  assign s1_set = s1_request.line[5:0];
  assign s1_tag = s1_request.line[32:6];

  tl1_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s1_load),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  // Form the needed-bank mask on the way into s1, so that no later stage decodes word_sel
  // Select by s0_valid. s1 loads a prefetch only when the port is idle, which needs s0 empty or moving, so a
  // load with s0 valid is always s0's move.
  always_ff @(posedge s1_clk) begin
    if (s0_valid) begin
      s1_request <= s0_request;
      s1_needed <= needed_banks(s0_request.word_sel, s0_request.lane_mask);
    end else begin
      s1_request.line <= candidate_line;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s1_valid <= 1'b0;
      s1_prefetch <= 1'b0;
      s1_read_ok <= 1'b0;
    end else begin
      s1_valid <= s1_load || s1_hold;
      s1_read_ok <= port_read;
      if (s1_load)
        s1_prefetch <= prefetch_enter && !s0_move;
    end
  end

  // Correct the read data with the tag writes that it missed
  assign alloc_matches_s1 = alloc_valid && (alloc_set == s1_set);
  assign alloc_tag_hits_s1 = (alloc_tag == s1_tag);
  assign prefetch_matches_s1 = prefetch_write_valid && (prefetch_write_set == s1_set);
  assign prefetch_tag_hits_s1 = (prefetch_write_tag == s1_tag);

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      s1_fixed_valid[w] = tag_read_data[w][27];
      s1_fixed_tag[w] = tag_read_data[w][26:0];
      s1_fixed_hit[w] = tag_read_data[w][27] && (tag_read_data[w][26:0] == s1_tag);
      if (alloc_matches_s1 && alloc_way == 2'(w)) begin
        s1_fixed_valid[w] = 1'b1;
        s1_fixed_tag[w] = alloc_tag;
        s1_fixed_hit[w] = alloc_tag_hits_s1;
      end
      if (prefetch_matches_s1 && prefetch_write_way == 2'(w)) begin
        s1_fixed_valid[w] = 1'b1;
        s1_fixed_tag[w] = prefetch_write_tag;
        s1_fixed_hit[w] = prefetch_tag_hits_s1;
      end
    end
  end

  // Apply the allocation that s2 makes in this cycle, whose record starts at the same edge
  // Doing it at capture keeps s2 corrected in every cycle without a compare in the E3 decision.
  assign new_record_matches_s1 = allocate && (s2_set == s1_set);
  assign new_record_tag_hits_s1 = (s2_tag == s1_tag);

  always_comb begin
    capture_valid = s1_fixed_valid;
    capture_tag = s1_fixed_tag;
    capture_hit = s1_fixed_hit;
    for (int w = 0; w < 4; w++) begin
      if (new_record_matches_s1 && allocate_way_select[w]) begin
        capture_valid[w] = 1'b1;
        capture_tag[w] = s2_tag;
        capture_hit[w] = new_record_tag_hits_s1;
      end
    end
  end

  // Compare register (s2)

  assign s2_load = s1_move;
  assign s2_line = s2_request.line;
  assign s2_set = s2_request.line[5:0];
  assign s2_tag = s2_request.line[32:6];
  assign s2_wave_id = s2_request.wave_id;

  tl1_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_move),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_request <= s1_request;
    s2_needed <= s1_needed;
    s2_tag_valid <= capture_valid;
    s2_tags <= capture_tag;
    s2_hit <= capture_hit;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      s2_valid <= 1'b0;
      s2_prefetch <= 1'b0;
    end else begin
      s2_valid <= s1_move || (s2_valid && !s2_leave);
      if (s1_move)
        s2_prefetch <= s1_prefetch;
    end
  end

  // Track pinned and pending ways of the set that s2 holds in the next cycle
  // Queue entries stay pinned at the next edge, in the queue or in the issue register, and the request
  // leaving s2 joins them, so the registered vectors are exact.
  always_ff @(posedge clk) begin
    if (s1_move) begin
      s2_pinned <= queue_ways_s1 | ((demand_leave && s2_set == s1_set) ? leave_way : 4'b0000);
      s2_pending <= buffer_ways_s1 | ((allocate && s2_set == s1_set) ? allocate_way_select : 4'b0000);
    end else begin
      s2_pinned <= queue_ways_s2;
      s2_pending <= buffer_ways_s2;
    end
  end

  assign buffer_ways_s1 = buffer_ways(s1_set, buffer_valid & ~buffer_freeing, buffer_set, buffer_way);
  assign buffer_ways_s2 = buffer_ways(s2_set, buffer_valid & ~buffer_freeing, buffer_set, buffer_way);

  // Reserve the way of a prefetch whose tag write still waits
  // A demand must not take it as a victim even after its fill has freed the miss buffer, because the delayed
  // write would later overwrite the demand's tag. It stays out of the pending vector, so hits on it still issue.
  // The vector is registered for the set that s2 holds in the next cycle, to keep a set compare out of the
  // decision. A commit finds no waiting write, since only one prefetch is in flight.
  always_ff @(posedge clk) begin
    if (core_reset)
      s2_reserved <= 4'b0000;
    else if (prefetch_commit)
      s2_reserved <= (s2_set == s1_set) ? allocate_way_select : 4'b0000;
    else if (prefetch_write)
      s2_reserved <= 4'b0000;
    else if (s1_move)
      s2_reserved <= (prefetch_write_valid && prefetch_write_set == s1_set) ? (4'b0001 << prefetch_write_way) : 4'b0000;
  end

  // Decide at E3
  assign s2_demand = s2_valid && !s2_prefetch;
  assign s2_hit_any = (s2_hit != '0);
  assign hit_leave = s2_demand && s2_hit_any && !queue_full;
  assign miss_leave = s2_demand && !s2_hit_any && demand_victim_found && buffer_available && credit_available &&
                      !queue_full;
  assign prefetch_resolve = s2_valid && s2_prefetch;
  assign prefetch_commit = prefetch_resolve && !prefetch_drop && buffer_available && credit_available;
  assign demand_leave = hit_leave || miss_leave;
  assign s2_leave = demand_leave || prefetch_resolve;
  assign demand_hit = hit_leave;
  assign demand_miss = miss_leave;

  assign leave_way = s2_hit_any ? s2_hit : demand_victim;
  assign allocate_way_select = s2_prefetch ? prefetch_victim : demand_victim;
  assign allocate = miss_leave || prefetch_commit;
  assign allocate_prefetch = s2_prefetch;
  assign allocate_line = s2_request.line;
  assign allocate_way = encode_way(allocate_way_select);

  // Bypass the queue only when it is empty and the line is not pending
  assign banks_free = !banks_busy;
  assign bypass = hit_leave && queue_empty && banks_free && ((s2_hit & s2_pending) == '0);
  assign enqueue = demand_leave && !bypass;

  // Tag write records

  always_ff @(posedge clk) begin
    if (core_reset)
      alloc_valid <= 1'b0;
    else
      alloc_valid <= miss_leave;
  end

  always_ff @(posedge clk) begin
    if (miss_leave) begin
      alloc_set <= s2_set;
      alloc_way <= allocate_way;
      alloc_tag <= s2_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      prefetch_write_valid <= 1'b0;
    else if (prefetch_commit)
      prefetch_write_valid <= 1'b1;
    else if (prefetch_write)
      prefetch_write_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (prefetch_commit) begin
      prefetch_write_set <= s2_set;
      prefetch_write_way <= allocate_way;
      prefetch_write_tag <= s2_tag;
    end
  end

  // Queue

  tl1_queue u_queue (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .push              (enqueue),
    .push_set          (s2_set),
    .push_way          (encode_way(leave_way)),
    .push_word_sel     (s2_request.word_sel),
    .push_lane_mask    (s2_request.lane_mask),
    .push_wave_id      (s2_request.wave_id),
    .push_req_id       (s2_request.req_id),
    .push_needed       (s2_needed),
    .pop               (head_issue),
    .empty             (queue_empty),
    .full              (queue_full),
    .head_set          (head_set),
    .head_way          (head_way),
    .head_word_sel     (head_word_sel),
    .head_lane_mask    (head_lane_mask),
    .head_wave_id      (head_wave_id),
    .head_req_id       (head_req_id),
    .head_needed       (head_needed),
    .query_set_first   (s1_set),
    .query_ways_first  (queue_ways_s1),
    .query_set_second  (s2_set),
    .query_ways_second (queue_ways_s2)
  );

  // Issue the head once its line is written and the banks are free
  always_comb begin
    head_pending = 1'b0;
    for (int m = 0; m < 8; m++)
      if (buffer_valid[m] && buffer_set[m] == head_set && buffer_way[m] == head_way)
        head_pending = 1'b1;
  end

  assign head_issue = !queue_empty && !head_pending && banks_free;
  assign issue_read = head_issue || bypass;
  assign issue_address = head_issue ? {head_set, head_way} : {s2_set, encode_way(s2_hit)};

  // Issue register copies, one per column pair

  for (genvar p = 0; p < Copies; p++) begin : g_copy
    (* keep *) logic       copy_read;
    (* keep *) logic       copy_write;
    (* keep *) logic       copy_beat;
    (* keep *) logic [7:0] copy_address;
    (* keep *) logic [3:0] copy_needed;

    // Keep the flops as well as the nets, because synthesis merges equal flops whatever their nets say
    (* keep *)
    always_ff @(posedge clk) begin
      if (core_reset) begin
        copy_read <= 1'b0;
        copy_write <= 1'b0;
      end else begin
        copy_read <= issue_read;
        copy_write <= write_valid;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      if (write_valid) begin
        copy_beat <= write_beat;
        copy_address <= write_address;
      end else if (issue_read) begin
        copy_address <= issue_address;
      end
    end

    // Take the pair's needed banks from the source that the sideband takes, chosen by the queue's empty flag
    (* keep *)
    always_ff @(posedge clk) begin
      if (issue_read) begin
        if (!queue_empty)
          copy_needed <= {head_needed[2 * p + 9], head_needed[2 * p + 8], head_needed[2 * p + 1], head_needed[2 * p]};
        else
          copy_needed <= {s2_needed[2 * p + 9], s2_needed[2 * p + 8], s2_needed[2 * p + 1], s2_needed[2 * p]};
      end
    end

    // Drive the four banks of the pair, 2p and 2p+1 in the low half of the line, 2p+8 and 2p+9 in the high half
    for (genvar b = 0; b < 4; b++) begin : g_bank_pin
      localparam int Bank = 2 * p + (b % 2) + 8 * (b / 2);
      localparam logic Half = 1'(b / 2);

      assign bank_chip_enable[Bank] = (copy_read && copy_needed[b]) || (copy_write && copy_beat == Half);
      assign bank_write_enable[Bank] = copy_write && copy_beat == Half;
      assign bank_address[Bank] = copy_address;
    end
  end

  // Register the sideband for the crossbar
  tl1_clock_gate u_sideband_gate (
    .clk         (clk),
    .enable      (issue_read),
    .test_enable (scan_en),
    .gated_clk   (sideband_clk)
  );

  // Keep the valid apart from the issue copies, which would otherwise absorb it
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_reset)
      read_valid <= 1'b0;
    else
      read_valid <= issue_read;
  end

  // Select the source with the queue's empty flag, not with head_issue
  // The gate opens only for an issue, and a head issue needs a filled queue while a bypass needs an empty one,
  // so both pick the same source. The flag is a flip-flop, which keeps the issue decision off these selects.
  always_ff @(posedge sideband_clk) begin
    if (!queue_empty) begin
      read_word_sel <= head_word_sel;
      read_lane_mask <= head_lane_mask;
      read_wave_id <= head_wave_id;
      read_req_id <= head_req_id;
      read_needed <= head_needed;
    end else begin
      read_word_sel <= s2_request.word_sel;
      read_lane_mask <= s2_request.lane_mask;
      read_wave_id <= s2_request.wave_id;
      read_req_id <= s2_request.req_id;
      read_needed <= s2_needed;
    end
  end

  // Sweep and invalidate

  // Start the invalidate sweep only when nothing is in flight
  assign drained = (skid_count == 2'd0) && !s0_valid && !s1_valid && !s2_valid && !alloc_valid &&
                   !prefetch_write_valid && queue_empty && !read_valid && (buffer_valid == '0);
  assign invalidate_take = invalidate_request && !invalidate_acknowledge && !invalidate_pending && !sweep_active;
  assign sweep_last = (sweep_set == 6'd63);
  assign sweep_active_next = (sweep_active && !sweep_last) || (invalidate_pending && !sweep_active && drained);
  assign invalidate_pending_next = invalidate_take || (invalidate_pending && !(sweep_active && sweep_last));
  assign clear_state = sweep_active && (sweep_set == 6'd0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sweep_active <= 1'b1;
      sweep_set <= 6'd0;
      invalidate_pending <= 1'b0;
      invalidate_acknowledge <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      sweep_active <= sweep_active_next;
      sweep_set <= sweep_active ? sweep_set + 6'd1 : 6'd0;
      invalidate_pending <= invalidate_pending_next;
      invalidate_acknowledge <= invalidate_take || (invalidate_acknowledge && invalidate_request);
      core_ready <= !sweep_active_next && !invalidate_pending_next;
    end
  end

endmodule
