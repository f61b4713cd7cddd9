// L2 fill path

module tl1_fill (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            l2_req_credit,
  input  logic            l2_fill_valid,
  input  logic [2:0]      l2_fill_id,
  input  logic            l2_fill_beat,
  input  logic [511:0]    l2_fill_data,
  output logic            l2_req_valid,
  output logic [32:0]     l2_req_line_addr,
  output logic [2:0]      l2_req_id,
  output logic            l2_req_prefetch,
  input  logic            allocate,
  input  logic            allocate_prefetch,
  input  logic [32:0]     allocate_line,
  input  logic [1:0]      allocate_way,
  output logic [7:0]      buffer_valid,
  output logic [7:0][5:0] buffer_set,
  output logic [7:0][1:0] buffer_way,
  output logic [7:0]      buffer_freeing,
  output logic            buffer_available,
  output logic            credit_available,
  output logic [3:0]      credits,
  output logic [3:0]      buffers_busy,
  output logic            banks_busy,
  output logic            write_valid,
  output logic            write_beat,
  output logic [7:0]      write_address,
  output logic [511:0]    staging_data
);

  // South input register
  logic            input_valid;
  logic [2:0]      input_id;
  logic            input_beat;
  logic [511:0]    input_data;
  logic            input_credit;

  // Staging register
  logic            staging_valid;
  logic [2:0]      staging_id;
  logic            staging_beat;
  logic            staging_clk;

  // Miss buffers
  logic [7:0][1:0] buffer_written;
  logic [7:0]      free_ways;
  logic [7:0]      allocate_select;
  logic [7:0]      buffer_valid_next;
  logic [3:0]      credits_next;
  logic [2:0]      allocate_index;

  // Request record, sent on the next edge
  logic            record_valid;
  logic [32:0]     record_line;
  logic [2:0]      record_id;
  logic            record_prefetch;

  // Capture the fill beat and credit
  always_ff @(posedge clk) begin
    if (core_reset) begin
      input_valid <= 1'b0;
      input_credit <= 1'b0;
    end else begin
      input_valid <= l2_fill_valid;
      input_credit <= l2_req_credit;
    end
  end

  // Gate the beat in 64-bit slices
  // Keep each gate to about 64 flops so that the tree builder places it among its leaves. A gate for the
  // whole register sits near the root, and its early clock leaves the enable no setup within the south budget.
  for (genvar s = 0; s < 8; s++) begin : g_input_slice
    logic        slice_clk;
    logic [63:0] slice_data;

    tl1_clock_gate u_input_gate (
      .clk         (clk),
      .enable      (l2_fill_valid),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk)
      slice_data <= l2_fill_data[64 * s +: 64];

    assign input_data[64 * s +: 64] = slice_data;

    if (s == 0) begin : g_header
      always_ff @(posedge slice_clk) begin
        input_id <= l2_fill_id;
        input_beat <= l2_fill_beat;
      end
    end
  end

  // Hand the bank write to the issue register
  // A beat for a miss buffer that is not allocated still blocks the banks for a cycle but is not written.
  assign banks_busy = input_valid;
  assign write_valid = input_valid && buffer_valid[input_id];
  assign write_beat = input_beat;
  assign write_address = {buffer_set[input_id], buffer_way[input_id]};

  // Stage the beat for its bank write
  tl1_clock_gate u_staging_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (staging_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      staging_valid <= 1'b0;
    else
      staging_valid <= write_valid;
  end

  always_ff @(posedge staging_clk) begin
    staging_id <= input_id;
    staging_beat <= input_beat;
    staging_data <= input_data;
  end

  // Find the lowest free miss buffer
  assign free_ways = ~buffer_valid;
  assign allocate_select = free_ways & ~(free_ways - 8'd1);

  always_comb begin
    allocate_index = '0;
    for (int m = 0; m < 8; m++)
      if (allocate_select[m])
        allocate_index = 3'(m);
  end

  // Free a buffer when its second beat is written
  always_comb begin
    for (int m = 0; m < 8; m++)
      buffer_freeing[m] = staging_valid && (staging_id == 3'(m)) && buffer_written[m][!staging_beat];
  end

  assign buffer_valid_next = (buffer_valid & ~buffer_freeing) | (allocate ? allocate_select : 8'b0);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      buffer_valid <= '0;
      buffer_available <= 1'b1;
      buffer_written <= '0;
    end else begin
      buffer_valid <= buffer_valid_next;
      buffer_available <= (buffer_valid_next != '1);
      for (int m = 0; m < 8; m++) begin
        if (allocate && allocate_select[m])
          buffer_written[m] <= 2'b00;
        else if (staging_valid && staging_id == 3'(m))
          buffer_written[m][staging_beat] <= 1'b1;
      end
    end
  end

  // Write the set and way into the lowest free buffer in every cycle
  // A free buffer's set and way are read by nothing, so the allocation does not need to enable the write.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 8; m++) begin
      if (allocate_select[m]) begin
        buffer_set[m] <= allocate_line[5:0];
        buffer_way[m] <= allocate_way;
      end
    end
  end

  // Count busy buffers
  always_ff @(posedge clk) begin
    if (core_reset)
      buffers_busy <= 4'd0;
    else
      buffers_busy <= buffers_busy + 4'(allocate) - 4'(buffer_freeing != '0);
  end

  // Count credits
  // The count falls at the allocation edge, a cycle before the request leaves, so that back-to-back
  // allocations never spend the same credit.
  assign credits_next = credits + 4'(input_credit) - 4'(allocate);

  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits <= 4'd8;
      credit_available <= 1'b1;
    end else begin
      credits <= credits_next;
      credit_available <= (credits_next != 4'd0);
    end
  end

  // Record the request
  always_ff @(posedge clk) begin
    if (core_reset)
      record_valid <= 1'b0;
    else
      record_valid <= allocate;
  end

  // Load the record in every cycle, since it is sent only after an allocation
  always_ff @(posedge clk) begin
    record_line <= allocate_line;
    record_id <= allocate_index;
    record_prefetch <= allocate_prefetch;
  end

  // Send the request
  always_ff @(posedge clk) begin
    if (core_reset)
      l2_req_valid <= 1'b0;
    else
      l2_req_valid <= record_valid;
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      l2_req_line_addr <= '0;
      l2_req_id <= '0;
      l2_req_prefetch <= 1'b0;
    end else if (record_valid) begin
      l2_req_line_addr <= record_line;
      l2_req_id <= record_id;
      l2_req_prefetch <= record_prefetch;
    end
  end

endmodule
