// Tag-ahead queue

module tl1_queue (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         push,
  input  logic [5:0]   push_set,
  input  logic [1:0]   push_way,
  input  logic [79:0]  push_word_sel,
  input  logic [15:0]  push_lane_mask,
  input  logic [5:0]   push_wave_id,
  input  logic [7:0]   push_req_id,
  input  logic [15:0]  push_needed,
  input  logic         pop,
  output logic         empty,
  output logic         full,
  output logic [5:0]   head_set,
  output logic [1:0]   head_way,
  output logic [79:0]  head_word_sel,
  output logic [15:0]  head_lane_mask,
  output logic [5:0]   head_wave_id,
  output logic [7:0]   head_req_id,
  output logic [15:0]  head_needed,
  input  logic [5:0]   query_set_first,
  output logic [3:0]   query_ways_first,
  input  logic [5:0]   query_set_second,
  output logic [3:0]   query_ways_second
);

  localparam int Depth = 16;

  logic [Depth-1:0]       entry_valid;
  logic [Depth-1:0][5:0]  entry_set;
  logic [Depth-1:0][1:0]  entry_way;
  logic [Depth-1:0][79:0] entry_word_sel;
  logic [Depth-1:0][15:0] entry_lane_mask;
  logic [Depth-1:0][5:0]  entry_wave_id;
  logic [Depth-1:0][7:0]  entry_req_id;
  logic [Depth-1:0][15:0] entry_needed;
  logic [3:0]             write_pointer;
  logic [4:0]             count;
  logic [4:0]             count_next;
  logic [Depth-1:0]       write_select;
  logic [Depth-1:0]       read_select;
  logic [Depth-1:0]       next_select;
  logic [5:0]             next_set;
  logic [1:0]             next_way;
  logic                   head_load;

  // Decode the write pointer
  // The read pointer is kept one-hot, so that the head select starts from flip-flops.
  always_comb begin
    for (int i = 0; i < Depth; i++)
      write_select[i] = push && (write_pointer == 4'(i));
  end

  // Store entries
  for (genvar i = 0; i < Depth; i++) begin : g_entry
    logic entry_clk;

    tl1_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [5:0]  stored_set;
    logic [1:0]  stored_way;
    logic [79:0] stored_word_sel;
    logic [15:0] stored_lane_mask;
    logic [5:0]  stored_wave_id;
    logic [7:0]  stored_req_id;
    logic [15:0] stored_needed;

    always_ff @(posedge entry_clk) begin
      stored_set <= push_set;
      stored_way <= push_way;
      stored_word_sel <= push_word_sel;
      stored_lane_mask <= push_lane_mask;
      stored_wave_id <= push_wave_id;
      stored_req_id <= push_req_id;
      stored_needed <= push_needed;
    end

    assign entry_set[i] = stored_set;
    assign entry_way[i] = stored_way;
    assign entry_word_sel[i] = stored_word_sel;
    assign entry_lane_mask[i] = stored_lane_mask;
    assign entry_wave_id[i] = stored_wave_id;
    assign entry_req_id[i] = stored_req_id;
    assign entry_needed[i] = stored_needed;

    always_ff @(posedge clk) begin
      if (core_reset)
        entry_valid[i] <= 1'b0;
      else if (write_select[i])
        entry_valid[i] <= 1'b1;
      else if (pop && read_select[i])
        entry_valid[i] <= 1'b0;
    end
  end

  // Move pointers and count
  // The flags come from the old count, so they do not wait for the adder.
  assign count_next = count + 5'(push) - 5'(pop);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      write_pointer <= 4'd0;
      read_select <= Depth'(1);
      count <= 5'd0;
      empty <= 1'b1;
      full <= 1'b0;
    end else begin
      if (push)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_select <= {read_select[Depth-2:0], read_select[Depth-1]};
      count <= count_next;
      if (push && !pop) begin
        empty <= 1'b0;
        full <= (count == 5'(Depth - 1));
      end else if (pop && !push) begin
        empty <= (count == 5'd1);
        full <= 1'b0;
      end
    end
  end

  // Select the head payload
  always_comb begin
    head_word_sel = '0;
    head_lane_mask = '0;
    head_wave_id = '0;
    head_req_id = '0;
    head_needed = '0;
    for (int i = 0; i < Depth; i++) begin
      head_word_sel = head_word_sel | (entry_word_sel[i] & {80{read_select[i]}});
      head_lane_mask = head_lane_mask | (entry_lane_mask[i] & {16{read_select[i]}});
      head_wave_id = head_wave_id | (entry_wave_id[i] & {6{read_select[i]}});
      head_req_id = head_req_id | (entry_req_id[i] & {8{read_select[i]}});
      head_needed = head_needed | (entry_needed[i] & {16{read_select[i]}});
    end
  end

  // Select the entry behind the head
  assign next_select = {read_select[Depth-2:0], read_select[Depth-1]};

  always_comb begin
    next_set = '0;
    next_way = '0;
    for (int i = 0; i < Depth; i++) begin
      next_set = next_set | (entry_set[i] & {6{next_select[i]}});
      next_way = next_way | (entry_way[i] & {2{next_select[i]}});
    end
  end

  // Register the head's set and way
  // Load them a cycle ahead, so that the pending check and the issue decision start from flip-flops. A pop
  // that leaves one entry, or a push into an empty queue, takes the pushed fields, which reach their entry at
  // the same edge. What an empty queue loads without a push is never read, as only a filled queue issues.
  assign head_load = pop || empty;

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (count > 5'd1) begin
        head_set <= next_set;
        head_way <= next_way;
      end else begin
        head_set <= push_set;
        head_way <= push_way;
      end
    end
  end

  // Find the ways that entries hold in two sets
  always_comb begin
    query_ways_first = '0;
    query_ways_second = '0;
    for (int i = 0; i < Depth; i++) begin
      for (int w = 0; w < 4; w++) begin
        if (entry_valid[i] && entry_way[i] == 2'(w) && entry_set[i] == query_set_first)
          query_ways_first[w] = 1'b1;
        if (entry_valid[i] && entry_way[i] == 2'(w) && entry_set[i] == query_set_second)
          query_ways_second[w] = 1'b1;
      end
    end
  end

endmodule
