// Prefetch filter

module tl1_filter #(
  parameter int ENTRIES = 48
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

  localparam int GroupSize = 8;
  localparam int Groups = (ENTRIES + GroupSize - 1) / GroupSize;

  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0]        entry_valid_next;
  logic [ENTRIES-1:0][32:0]  entry_line;
  logic [Groups-1:0]         free_group;

  // Command stage, one decision behind
  logic                      command_remove;
  logic                      command_refresh;
  logic                      command_insert;
  logic [32:0]               command_line;
  logic [32:0]               command_insert_line;
  logic [ENTRIES-1:0]        command_match;
  logic [Groups-1:0]         command_group;

  // Command as applied
  logic [ENTRIES-1:0]        match_below;
  logic                      lookup_match;
  logic                      lookup_repeated;
  logic [ENTRIES-1:0]        up_to_match;
  logic [ENTRIES-1:0]        up_to_free;
  logic [ENTRIES-1:0]        shift;
  logic [ENTRIES-1:0]        kill;
  logic                      to_front;
  logic [32:0]               front_line;
  logic                      table_full;

  // Lookup against the table as it stands after the command
  logic [ENTRIES-1:0]        lookup_hit;
  logic [ENTRIES-1:0]        lookup_next;
  logic [ENTRIES-1:0]        probe_hit;
  logic [ENTRIES-1:0]        probe_kept;
  logic                      probe_lost;

  // Or the bits of each group of entries
  function automatic logic [Groups-1:0] group_any(input logic [ENTRIES-1:0] bits);
    group_any = '0;
    for (int i = 0; i < ENTRIES; i++)
      group_any[i / GroupSize] = group_any[i / GroupSize] | bits[i];
  endfunction

  // Find, for each entry, whether any entry below it has its bit set
  // The groups' bits come from registers, so that the search is a short chain within a group and a short
  // chain across groups rather than one chain over all entries, which synthesis would otherwise build.
  function automatic logic [ENTRIES-1:0] any_below(input logic [ENTRIES-1:0] bits, input logic [Groups-1:0] groups);
    for (int i = 0; i < ENTRIES; i++) begin
      any_below[i] = 1'b0;
      for (int g = 0; g < i / GroupSize; g++)
        any_below[i] = any_below[i] | groups[g];
      for (int j = (i / GroupSize) * GroupSize; j < i; j++)
        any_below[i] = any_below[i] | bits[j];
    end
  endfunction

  // Register the command with its match vector
  // A command decided at edge E3 changes the table at E3+1. Its match vector is found in the decision cycle
  // and its shift in the next, so that no path holds both the compare and the shift. Commands still take
  // effect in decision order, each against the table that the previous one left.
  always_ff @(posedge clk) begin
    if (core_reset || clear) begin
      command_remove <= 1'b0;
      command_refresh <= 1'b0;
      command_insert <= 1'b0;
    end else begin
      command_remove <= remove;
      command_refresh <= refresh;
      command_insert <= insert;
    end
  end

  always_ff @(posedge clk) begin
    command_line <= lookup_line;
    command_insert_line <= insert_line;
    command_match <= lookup_next;
    command_group <= group_any(lookup_next);
  end

  // Choose the positions that shift toward the back
  // The front insertion shifts every position up to the lowest match, or else up to the lowest invalid entry,
  // so the order of recency holds without an age table. With no hole, the last (least recent) entry drops.
  // A match selects the first form only for a refresh or a demand miss, because a committed prefetch never
  // matches while the filter is enabled.
  assign match_below = any_below(command_match, command_group);
  assign lookup_match = command_group != '0;
  assign lookup_repeated = (command_match & match_below) != '0;
  assign up_to_match = ~match_below;
  assign up_to_free = ~any_below(~entry_valid, free_group);
  assign table_full = free_group == '0;

  assign to_front = command_refresh || command_insert;
  assign front_line = command_refresh ? command_line : command_insert_line;
  assign shift = !to_front ? '0 : (lookup_match ? up_to_match : up_to_free);
  assign kill = command_remove ? command_match : '0;

  // Match the next command's line against the table after this command
  // Each position takes the entry that the shift moves into it, as the store below does.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      lookup_hit[i] = entry_valid[i] && (entry_line[i] == lookup_line);
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (!shift[i])
        lookup_next[i] = lookup_hit[i] && !kill[i];
      else if (i == 0)
        lookup_next[i] = (front_line == lookup_line);
      else
        lookup_next[i] = lookup_hit[i-1] && !kill[i-1];
    end
  end

  // Probe for the next decision, as the table stands after the command
  // The command kills its line's entries on a removal. Its shift loses the last entry of a full table, or
  // else the lowest entry of its line, which survives only in a second copy or at the front.
  always_comb begin
    for (int i = 0; i < ENTRIES; i++)
      probe_hit[i] = entry_valid[i] && (entry_line[i] == probe_line);
  end

  assign probe_kept = probe_hit & ~kill & ~((to_front && !lookup_match && table_full) ? (ENTRIES'(1) << (ENTRIES - 1)) : '0);
  assign probe_lost = to_front && lookup_match && !lookup_repeated && (probe_line == command_line);
  assign probe_match = ((probe_kept != '0) && !probe_lost) || (to_front && front_line == probe_line);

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

      assign entry_valid_next[i] = shift[i] || (entry_valid[i] && !kill[i]);
    end else begin : g_rest
      always_ff @(posedge entry_clk)
        stored_line <= entry_line[i-1];

      assign entry_valid_next[i] = shift[i] ? (entry_valid[i-1] && !kill[i-1]) : (entry_valid[i] && !kill[i]);
    end
  end

  // Update the valid bits and the groups that hold a free entry
  always_ff @(posedge clk) begin
    if (core_reset || clear) begin
      entry_valid <= '0;
      free_group <= '1;
    end else begin
      entry_valid <= entry_valid_next;
      free_group <= group_any(~entry_valid_next);
    end
  end

endmodule
