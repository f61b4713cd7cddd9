// Stride table

module tl1_stride (
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        prefetch_enable,
  input  logic [1:0]  prefetch_threshold,
  input  logic [1:0]  prefetch_distance,
  input  logic        event_valid,
  input  logic [5:0]  event_wave_id,
  input  logic [32:0] event_line,
  output logic        candidate_valid,
  output logic [32:0] candidate_line
);

  localparam int Waves = 16;

  // Table
  logic [Waves-1:0]             wave_valid;
  logic [Waves-1:0][5:0]        wave_id;
  logic [Waves-1:0][32:0]       wave_last;
  logic [Waves-1:0][15:0]       wave_stride;
  logic [Waves-1:0][1:0]        wave_confidence;
  localparam int AgeBits = Waves * (Waves - 1) / 2;

  logic [AgeBits-1:0]           older;
  logic [Waves-1:0][Waves-1:0]  older_than;

  // Lookup stage
  logic                         lookup_valid;
  logic [5:0]                   lookup_wave_id;
  logic [32:0]                  lookup_line;
  logic [Waves-1:0]             lookup_match;
  logic                         lookup_present;
  logic [Waves-1:0]             lookup_invalid_first;
  logic [Waves-1:0]             lookup_oldest;
  logic [Waves-1:0]             lookup_select;
  logic [32:0]                  lookup_last;

  // Delta stage
  logic                         delta_valid;
  logic                         delta_present;
  logic [Waves-1:0]             delta_select;
  logic [32:0]                  delta_last;
  logic [32:0]                  delta_line;
  logic [32:0]                  delta;
  logic                         delta_fits;

  // Update stage
  logic                         update_valid;
  logic [Waves-1:0]             update_select;
  logic [15:0]                  update_delta;
  logic                         update_fits;
  logic [32:0]                  update_line;
  logic [15:0]                  update_old_stride;
  logic [1:0]                   update_old_confidence;
  logic                         update_match;
  logic [15:0]                  update_stride;
  logic [1:0]                   update_confidence;
  logic                         update_trigger;

  // Offset and candidate stages
  logic                         offset_valid;
  logic [15:0]                  offset_stride;
  logic [32:0]                  offset_line;
  logic [17:0]                  offset_next;
  logic                         sum_valid;
  logic [17:0]                  sum_offset;
  logic [32:0]                  sum_line;
  logic [5:0]                   page_low_sum;
  logic                         page_carry;
  logic                         offset_high_zero;
  logic                         offset_high_one;
  logic                         candidate_in_page;

  // Or each bit with all bits below it, in four levels
  function automatic logic [Waves-1:0] prefix_or(input logic [Waves-1:0] bits);
    prefix_or = bits;
    for (int span = 1; span < Waves; span = span * 2)
      prefix_or = prefix_or | (prefix_or << span);
  endfunction

  // Register the demand event
  always_ff @(posedge clk) begin
    if (core_reset)
      lookup_valid <= 1'b0;
    else
      lookup_valid <= event_valid;
  end

  always_ff @(posedge clk) begin
    if (event_valid) begin
      lookup_wave_id <= event_wave_id;
      lookup_line <= event_line;
    end
  end

  // Match the wave
  always_comb begin
    for (int i = 0; i < Waves; i++)
      lookup_match[i] = wave_valid[i] && (wave_id[i] == lookup_wave_id);
  end

  assign lookup_present = |lookup_match;

  // Choose a victim, the lowest invalid entry or else the least recent
  assign lookup_invalid_first = ~wave_valid & ~(prefix_or(~wave_valid) << 1);

  always_comb begin
    for (int i = 0; i < Waves; i++)
      lookup_oldest[i] = &(older_than[i] | (Waves'(1) << i));
  end

  always_comb begin
    if (lookup_present)
      lookup_select = lookup_match;
    else if (|lookup_invalid_first)
      lookup_select = lookup_invalid_first;
    else
      lookup_select = lookup_oldest;
  end

  always_comb begin
    lookup_last = '0;
    for (int i = 0; i < Waves; i++)
      lookup_last = lookup_last | (wave_last[i] & {33{lookup_select[i]}});
  end

  // Write the wave and last line
  for (genvar i = 0; i < Waves; i++) begin : g_wave
    logic wave_clk;
    logic wave_write;

    assign wave_write = lookup_valid && lookup_select[i];

    tl1_clock_gate u_wave_gate (
      .clk         (clk),
      .enable      (wave_write),
      .test_enable (scan_en),
      .gated_clk   (wave_clk)
    );

    logic [5:0]  stored_id;
    logic [32:0] stored_last;

    always_ff @(posedge wave_clk) begin
      stored_id <= lookup_wave_id;
      stored_last <= lookup_line;
    end

    assign wave_id[i] = stored_id;
    assign wave_last[i] = stored_last;

    always_ff @(posedge clk) begin
      if (core_reset)
        wave_valid[i] <= 1'b0;
      else if (wave_write)
        wave_valid[i] <= 1'b1;
    end

    // Clear the stride of a new wave, else take the update stage's result
    always_ff @(posedge clk) begin
      if (core_reset) begin
        wave_stride[i] <= '0;
        wave_confidence[i] <= '0;
      end else if (wave_write && !lookup_present) begin
        wave_stride[i] <= '0;
        wave_confidence[i] <= '0;
      end else if (update_valid && update_select[i]) begin
        wave_stride[i] <= update_stride;
        wave_confidence[i] <= update_confidence;
      end
    end
  end

  // Number the pairs i < j
  function automatic int age_index(input int i, input int j);
    return i * Waves - i * (i + 1) / 2 + j - i - 1;
  endfunction

  // Expand the age bits, which are stored for i < j only
  always_comb begin
    for (int i = 0; i < Waves; i++) begin
      for (int j = 0; j < Waves; j++) begin
        if (i < j)
          older_than[i][j] = older[age_index(i, j)];
        else if (i > j)
          older_than[i][j] = !older[age_index(j, i)];
        else
          older_than[i][j] = 1'b0;
      end
    end
  end

  // Make the touched entry the most recent
  for (genvar i = 0; i < Waves; i++) begin : g_age_row
    for (genvar j = i + 1; j < Waves; j++) begin : g_age_column
      always_ff @(posedge clk) begin
        if (core_reset)
          older[age_index(i, j)] <= 1'b0;
        else if (lookup_valid && lookup_select[i])
          older[age_index(i, j)] <= 1'b0;
        else if (lookup_valid && lookup_select[j])
          older[age_index(i, j)] <= 1'b1;
      end
    end
  end

  // Register the old last line
  always_ff @(posedge clk) begin
    if (core_reset)
      delta_valid <= 1'b0;
    else
      delta_valid <= lookup_valid;
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      delta_present <= lookup_present;
      delta_select <= lookup_select;
      delta_last <= lookup_last;
      delta_line <= lookup_line;
    end
  end

  // Subtract the last line
  // A delta outside 16-bit signed range is stored as stride 0, which never matches and never prefetches.
  assign delta = delta_line - delta_last;
  assign delta_fits = (delta[32:15] == '0) || (delta[32:15] == '1);

  always_ff @(posedge clk) begin
    if (core_reset)
      update_valid <= 1'b0;
    else
      update_valid <= delta_valid && delta_present && (delta_line != delta_last);
  end

  always_ff @(posedge clk) begin
    if (delta_valid) begin
      update_select <= delta_select;
      update_delta <= delta[15:0];
      update_fits <= delta_fits;
      update_line <= delta_line;
    end
  end

  // Compare with the stored stride
  always_comb begin
    update_old_stride = '0;
    update_old_confidence = '0;
    for (int i = 0; i < Waves; i++) begin
      update_old_stride = update_old_stride | (wave_stride[i] & {16{update_select[i]}});
      update_old_confidence = update_old_confidence | (wave_confidence[i] & {2{update_select[i]}});
    end
  end

  assign update_match = update_fits && (update_delta == update_old_stride);

  always_comb begin
    if (update_match) begin
      update_stride = update_old_stride;
      update_confidence = (update_old_confidence == 2'd3) ? 2'd3 : update_old_confidence + 2'd1;
    end else begin
      update_stride = update_fits ? update_delta : '0;
      update_confidence = 2'd0;
    end
  end

  assign update_trigger = prefetch_enable && (update_confidence >= prefetch_threshold) && (update_stride != '0);

  // Scale the stride by the distance
  always_ff @(posedge clk) begin
    if (core_reset)
      offset_valid <= 1'b0;
    else
      offset_valid <= update_valid && update_trigger;
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      offset_stride <= update_stride;
      offset_line <= update_line;
    end
  end

  always_comb begin
    case (prefetch_distance)
      2'd0: offset_next = 18'(signed'(offset_stride));
      2'd1: offset_next = 18'(signed'(offset_stride)) <<< 1;
      2'd2: offset_next = 18'(signed'(offset_stride)) + (18'(signed'(offset_stride)) <<< 1);
      default: offset_next = 18'(signed'(offset_stride)) <<< 2;
    endcase
  end

  always_ff @(posedge clk) begin
    if (core_reset)
      sum_valid <= 1'b0;
    else
      sum_valid <= offset_valid;
  end

  always_ff @(posedge clk) begin
    if (offset_valid) begin
      sum_offset <= offset_next;
      sum_line <= offset_line;
    end
  end

  // Keep the candidate within the demand line's 4 KB page
  // Decide from the stage registers beside the adder: the carry out of the line's place in the page plus the
  // offset's low five bits must cancel the offset's high bits, so the page number is unchanged. A wrap at 33
  // bits changes the page number and is discarded with the others.
  assign page_low_sum = {1'b0, sum_line[4:0]} + {1'b0, sum_offset[4:0]};
  assign page_carry = page_low_sum[5];
  assign offset_high_zero = (sum_offset[17:5] == '0);
  assign offset_high_one = (sum_offset[17:5] == '1);
  assign candidate_in_page = page_carry ? offset_high_one : offset_high_zero;

  // Add the offset to the line
  always_ff @(posedge clk) begin
    if (core_reset)
      candidate_valid <= 1'b0;
    else
      candidate_valid <= sum_valid && candidate_in_page;
  end

  always_ff @(posedge clk) begin
    if (sum_valid)
      candidate_line <= sum_line + 33'(signed'(sum_offset));
  end

endmodule
