// Prefetch filter

module tl1_filter #(
  parameter int ENTRIES = 32
) (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic [32:0] probe_line,
  output logic        probe_match,
  input  logic [32:0] lookup_line,
  input  logic        remove,
  input  logic        refresh,
  input  logic        insert,
  input  logic [32:0] insert_line
);

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][32:0]  entry_line;
  logic [ENTRIES-1:0]        match;
  logic [ENTRIES-1:0]        probe_hit;
  logic                      lookup_match;
  logic [ENTRIES-1:0]        up_to_match;
  logic [ENTRIES-1:0]        up_to_free;
  logic [ENTRIES-1:0]        shift;
  logic [ENTRIES-1:0]        kill;
  logic                      to_front;
  logic [32:0]               front_line;

  // Or each bit with all bits below it, in log2(ENTRIES) levels
  function automatic logic [ENTRIES-1:0] prefix_or(input logic [ENTRIES-1:0] bits);
    prefix_or = bits;
    for (int span = 1; span < ENTRIES; span = span * 2)
      prefix_or = prefix_or | (prefix_or << span);
  endfunction

  // Compare every entry
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      match[i] = entry_valid[i] && (entry_line[i] == lookup_line);
  end

  assign lookup_match = |match;

  // Probe for the next decision
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      probe_hit[i] = entry_valid[i] && (entry_line[i] == probe_line);
  end

  assign probe_match = |probe_hit;

  // Choose the positions that shift toward the back
  // The front insertion shifts every position up to the lowest match, or else up to the lowest invalid entry,
  // so the order of recency holds without an age table. With no hole, the last (least recent) entry drops.
  // A match selects the first form only for a refresh or a demand miss, because a committed prefetch never
  // matches while the filter is enabled.
  assign up_to_match = ~(prefix_or(match) << 1);
  assign up_to_free = ~(prefix_or(~entry_valid) << 1);

  assign to_front = refresh || insert;
  assign front_line = refresh ? lookup_line : insert_line;
  assign shift = !to_front ? '0 : (lookup_match ? up_to_match : up_to_free);
  assign kill = remove ? match : '0;

  // Store addresses
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    tl1_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (shift[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [32:0] stored_line;

    assign entry_line[i] = stored_line;

    if (i == 0) begin : g_front
      always_ff @(posedge entry_clk)
        stored_line <= front_line;

      always_ff @(posedge clk) begin
        if (core_reset || clear)
          entry_valid[i] <= 1'b0;
        else if (shift[i])
          entry_valid[i] <= 1'b1;
        else if (kill[i])
          entry_valid[i] <= 1'b0;
      end
    end else begin : g_rest
      always_ff @(posedge entry_clk)
        stored_line <= entry_line[i-1];

      always_ff @(posedge clk) begin
        if (core_reset || clear)
          entry_valid[i] <= 1'b0;
        else if (shift[i])
          entry_valid[i] <= entry_valid[i-1] && !kill[i-1];
        else if (kill[i])
          entry_valid[i] <= 1'b0;
      end
    end
  end

endmodule
