// Texture L1 cache

module tl1 #(
  parameter int FILTER_ENTRIES = 48
) (
  input  logic          clk,
  input  logic          axi_clk,
  input  logic          rst_n,
  input  logic          axi_rst_n,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,
  input  logic          req_valid,
  output logic          req_ready,
  input  logic [32:0]   req_line_addr,
  input  logic [79:0]   req_word_sel,
  input  logic [15:0]   req_lane_mask,
  input  logic [5:0]    req_wave_id,
  input  logic [7:0]    req_id,
  output logic          tex_valid,
  output logic [511:0]  tex_data,
  output logic [15:0]   tex_lane_mask,
  output logic [5:0]    tex_wave_id,
  output logic [7:0]    tex_req_id,
  output logic          l2_req_valid,
  output logic [32:0]   l2_req_line_addr,
  output logic [2:0]    l2_req_id,
  output logic          l2_req_prefetch,
  input  logic          l2_req_credit,
  input  logic          l2_fill_valid,
  input  logic [2:0]    l2_fill_id,
  input  logic          l2_fill_beat,
  input  logic [511:0]  l2_fill_data,
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

  // Resets
  logic                 core_reset;
  logic                 axi_reset;

  // Tag macros
  logic [3:0]           tag_chip_enable;
  logic [3:0]           tag_write_enable;
  logic [5:0]           tag_address;
  logic [27:0]          tag_write_data;
  logic [3:0][27:0]     tag_read_data;

  // Data banks
  logic [15:0]          bank_chip_enable;
  logic [15:0]          bank_write_enable;
  logic [15:0][7:0]     bank_address;
  logic [1023:0]        bank_data;
  logic [511:0]         staging_data;

  // Issue sideband
  logic                 read_valid;
  logic [79:0]          read_word_sel;
  logic [15:0]          read_lane_mask;
  logic [5:0]           read_wave_id;
  logic [7:0]           read_req_id;
  logic [15:0]          read_needed;

  // Tag pipeline to controller
  logic [32:0]          s1_line;
  logic                 s2_load;
  logic                 s2_valid;
  logic                 s2_prefetch;
  logic [32:0]          s2_line;
  logic [5:0]           s2_wave_id;
  logic [3:0]           s2_tag_valid;
  logic [3:0][26:0]     s2_tags;
  logic [3:0]           s2_hit;
  logic [3:0]           s2_pinned;
  logic [3:0]           s2_pending;
  logic [3:0]           s2_reserved;
  logic                 demand_hit;
  logic                 demand_miss;
  logic                 prefetch_commit;
  logic                 candidate_take;
  logic                 invalidate_pending;
  logic                 clear_state;
  logic [3:0]           demand_victim;
  logic                 demand_victim_found;
  logic [3:0]           prefetch_victim;
  logic                 prefetch_drop;
  logic                 candidate_valid;
  logic [32:0]          candidate_line;

  // Tag pipeline to fill path
  logic                 allocate;
  logic                 allocate_prefetch;
  logic [32:0]          allocate_line;
  logic [1:0]           allocate_way;
  logic [7:0]           buffer_valid;
  logic [7:0][5:0]      buffer_set;
  logic [7:0][1:0]      buffer_way;
  logic [7:0]           buffer_freeing;
  logic                 buffer_available;
  logic                 credit_available;
  logic [3:0]           credits;
  logic [3:0]           buffers_busy;
  logic                 banks_busy;
  logic                 write_valid;
  logic                 write_beat;
  logic [7:0]           write_address;

  // Registers and events
  logic                 prefetch_enable;
  logic                 filter_enable;
  logic [1:0]           prefetch_threshold;
  logic [1:0]           prefetch_distance;
  logic                 invalidate_request;
  logic                 invalidate_acknowledge;
  logic                 core_ready;
  logic                 event_hit;
  logic                 event_miss;
  logic                 event_prefetch_issued;
  logic                 event_drop_present;
  logic                 event_drop_pinned;
  logic                 event_drop_filtered;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Synchronize the resets
  tl1_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_in_n (rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (core_reset)
  );

  tl1_reset_sync u_axi_reset_sync (
    .clk        (axi_clk),
    .reset_in_n (axi_rst_n),
    .scan_mode  (scan_mode),
    .reset_out  (axi_reset)
  );

  // Tag pipeline
  tl1_tag_pipe u_tag_pipe (
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .req_valid              (req_valid),
    .req_ready              (req_ready),
    .req_line_addr          (req_line_addr),
    .req_word_sel           (req_word_sel),
    .req_lane_mask          (req_lane_mask),
    .req_wave_id            (req_wave_id),
    .req_id                 (req_id),
    .tag_chip_enable        (tag_chip_enable),
    .tag_write_enable       (tag_write_enable),
    .tag_address            (tag_address),
    .tag_write_data         (tag_write_data),
    .tag_read_data          (tag_read_data),
    .bank_chip_enable       (bank_chip_enable),
    .bank_write_enable      (bank_write_enable),
    .bank_address           (bank_address),
    .read_valid             (read_valid),
    .read_word_sel          (read_word_sel),
    .read_lane_mask         (read_lane_mask),
    .read_wave_id           (read_wave_id),
    .read_req_id            (read_req_id),
    .read_needed            (read_needed),
    .s1_line                (s1_line),
    .s2_load                (s2_load),
    .s2_valid               (s2_valid),
    .s2_prefetch            (s2_prefetch),
    .s2_line                (s2_line),
    .s2_wave_id             (s2_wave_id),
    .s2_tag_valid           (s2_tag_valid),
    .s2_tags                (s2_tags),
    .s2_hit                 (s2_hit),
    .s2_pinned              (s2_pinned),
    .s2_pending             (s2_pending),
    .s2_reserved            (s2_reserved),
    .demand_hit             (demand_hit),
    .demand_miss            (demand_miss),
    .prefetch_commit        (prefetch_commit),
    .candidate_take         (candidate_take),
    .invalidate_pending     (invalidate_pending),
    .clear_state            (clear_state),
    .demand_victim          (demand_victim),
    .demand_victim_found    (demand_victim_found),
    .prefetch_victim        (prefetch_victim),
    .prefetch_drop          (prefetch_drop),
    .candidate_valid        (candidate_valid),
    .candidate_line         (candidate_line),
    .allocate               (allocate),
    .allocate_prefetch      (allocate_prefetch),
    .allocate_line          (allocate_line),
    .allocate_way           (allocate_way),
    .buffer_valid           (buffer_valid),
    .buffer_set             (buffer_set),
    .buffer_way             (buffer_way),
    .buffer_freeing         (buffer_freeing),
    .buffer_available       (buffer_available),
    .credit_available       (credit_available),
    .banks_busy             (banks_busy),
    .write_valid            (write_valid),
    .write_beat             (write_beat),
    .write_address          (write_address),
    .prefetch_enable        (prefetch_enable),
    .invalidate_request     (invalidate_request),
    .invalidate_acknowledge (invalidate_acknowledge),
    .core_ready             (core_ready)
  );

  // Prefetch and insertion controller
  tl1_pfctl #(
    .FILTER_ENTRIES (FILTER_ENTRIES)
  ) u_pfctl (
    .clk                   (clk),
    .core_reset            (core_reset),
    .scan_en               (scan_en),
    .prefetch_enable       (prefetch_enable),
    .filter_enable         (filter_enable),
    .prefetch_threshold    (prefetch_threshold),
    .prefetch_distance     (prefetch_distance),
    .invalidate_pending    (invalidate_pending),
    .clear_state           (clear_state),
    .s1_line               (s1_line),
    .s2_load               (s2_load),
    .s2_valid              (s2_valid),
    .s2_prefetch           (s2_prefetch),
    .s2_line               (s2_line),
    .s2_wave_id            (s2_wave_id),
    .s2_tag_valid          (s2_tag_valid),
    .s2_tags               (s2_tags),
    .s2_hit                (s2_hit),
    .s2_pinned             (s2_pinned),
    .s2_pending            (s2_pending),
    .s2_reserved           (s2_reserved),
    .demand_hit            (demand_hit),
    .demand_miss           (demand_miss),
    .prefetch_commit       (prefetch_commit),
    .buffer_available      (buffer_available),
    .credit_available      (credit_available),
    .candidate_take        (candidate_take),
    .demand_victim         (demand_victim),
    .demand_victim_found   (demand_victim_found),
    .prefetch_victim       (prefetch_victim),
    .prefetch_drop         (prefetch_drop),
    .candidate_valid       (candidate_valid),
    .candidate_line        (candidate_line),
    .event_hit             (event_hit),
    .event_miss            (event_miss),
    .event_prefetch_issued (event_prefetch_issued),
    .event_drop_present    (event_drop_present),
    .event_drop_pinned     (event_drop_pinned),
    .event_drop_filtered   (event_drop_filtered)
  );

  // L2 fill path
  tl1_fill u_fill (
    .clk               (clk),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .l2_req_credit     (l2_req_credit),
    .l2_fill_valid     (l2_fill_valid),
    .l2_fill_id        (l2_fill_id),
    .l2_fill_beat      (l2_fill_beat),
    .l2_fill_data      (l2_fill_data),
    .l2_req_valid      (l2_req_valid),
    .l2_req_line_addr  (l2_req_line_addr),
    .l2_req_id         (l2_req_id),
    .l2_req_prefetch   (l2_req_prefetch),
    .allocate          (allocate),
    .allocate_prefetch (allocate_prefetch),
    .allocate_line     (allocate_line),
    .allocate_way      (allocate_way),
    .buffer_valid      (buffer_valid),
    .buffer_set        (buffer_set),
    .buffer_way        (buffer_way),
    .buffer_freeing    (buffer_freeing),
    .buffer_available  (buffer_available),
    .credit_available  (credit_available),
    .credits           (credits),
    .buffers_busy      (buffers_busy),
    .banks_busy        (banks_busy),
    .write_valid       (write_valid),
    .write_beat        (write_beat),
    .write_address     (write_address),
    .staging_data      (staging_data)
  );

  // Tag macros, one per way
  for (genvar w = 0; w < 4; w++) begin : g_tag
    tl1_tag_sram u_tag_way (
      .clk          (clk),
      .chip_enable  (tag_chip_enable[w]),
      .write_enable (tag_write_enable[w]),
      .address      (tag_address),
      .write_data   (tag_write_data),
      .read_data    (tag_read_data[w])
    );
  end

  // Data banks, bank k holding bytes 8k to 8k+7 of each line
  // Banks k and k+8 take the same 64 bits of the staged beat.
  for (genvar k = 0; k < 16; k++) begin : g_bank
    tl1_data_sram u_data_bank (
      .clk          (clk),
      .test_enable  (scan_en),
      .chip_enable  (bank_chip_enable[k]),
      .write_enable (bank_write_enable[k]),
      .address      (bank_address[k]),
      .write_data   (staging_data[64 * (k % 8) +: 64]),
      .read_data    (bank_data[64 * k +: 64])
    );
  end

  // Return crossbar
  tl1_xbar u_xbar (
    .clk            (clk),
    .core_reset     (core_reset),
    .scan_en        (scan_en),
    .read_valid     (read_valid),
    .read_word_sel  (read_word_sel),
    .read_lane_mask (read_lane_mask),
    .read_wave_id   (read_wave_id),
    .read_req_id    (read_req_id),
    .read_needed    (read_needed),
    .bank_data      (bank_data),
    .tex_valid      (tex_valid),
    .tex_data       (tex_data),
    .tex_lane_mask  (tex_lane_mask),
    .tex_wave_id    (tex_wave_id),
    .tex_req_id     (tex_req_id)
  );

  // Registers and counters
  tl1_csr u_csr (
    .axi_clk                (axi_clk),
    .axi_reset              (axi_reset),
    .clk                    (clk),
    .core_reset             (core_reset),
    .scan_en                (scan_en),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .prefetch_enable        (prefetch_enable),
    .filter_enable          (filter_enable),
    .prefetch_threshold     (prefetch_threshold),
    .prefetch_distance      (prefetch_distance),
    .invalidate_request     (invalidate_request),
    .invalidate_acknowledge (invalidate_acknowledge),
    .invalidate_active      (invalidate_pending),
    .core_ready             (core_ready),
    .credits                (credits),
    .miss_buffers_busy      (buffers_busy),
    .event_hit              (event_hit),
    .event_miss             (event_miss),
    .event_prefetch_issued  (event_prefetch_issued),
    .event_drop_present     (event_drop_present),
    .event_drop_pinned      (event_drop_pinned),
    .event_drop_filtered    (event_drop_filtered)
  );

endmodule
