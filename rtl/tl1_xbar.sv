// Return crossbar

module tl1_xbar (
  input  logic          clk,
  input  logic          core_reset,
  input  logic          scan_en,
  input  logic          read_valid,
  input  logic [79:0]   read_word_sel,
  input  logic [15:0]   read_lane_mask,
  input  logic [5:0]    read_wave_id,
  input  logic [7:0]    read_req_id,
  input  logic [15:0]   read_needed,
  input  logic [1023:0] bank_data,
  output logic          tex_valid,
  output logic [511:0]  tex_data,
  output logic [15:0]   tex_lane_mask,
  output logic [5:0]    tex_wave_id,
  output logic [7:0]    tex_req_id
);

  logic                  bank_valid;
  logic [15:0]           bank_read;
  logic [15:0][4:0]      bank_word_sel;
  logic [15:0]           bank_lane_mask;
  logic [5:0]            bank_wave_id;
  logic [7:0]            bank_req_id;

  logic                  line_clk;
  logic                  line_valid;
  logic [31:0][31:0]     line_words;
  logic [15:0][4:0]      line_word_sel;
  logic [15:0]           line_lane_mask;
  logic [5:0]            line_wave_id;
  logic [7:0]            line_req_id;

  logic                  texel_clk;
  logic                  texel_enable;
  logic [15:0][31:0]     texel_next;

  // Track the bank read at E4
  always_ff @(posedge clk) begin
    if (core_reset)
      bank_valid <= 1'b0;
    else
      bank_valid <= read_valid;
  end

  // Note which banks the E4 edge reads
  always_ff @(posedge clk)
    bank_read <= read_needed & {16{read_valid}};

  // Delay the sideband by the bank read
  always_ff @(posedge clk) begin
    bank_word_sel <= read_word_sel;
    bank_lane_mask <= read_lane_mask;
    bank_wave_id <= read_wave_id;
    bank_req_id <= read_req_id;
  end

  // Line register at E5
  tl1_clock_gate u_line_clock_gate (
    .clk         (clk),
    .enable      (bank_valid),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      line_valid <= 1'b0;
    else
      line_valid <= bank_valid;
  end

  always_ff @(posedge line_clk) begin
    line_word_sel <= bank_word_sel;
    line_lane_mask <= bank_lane_mask;
    line_wave_id <= bank_wave_id;
    line_req_id <= bank_req_id;
  end

  // Load each bank's slice only after a read of that bank
  // A bank left unread sees no clock edge and holds its last output, which no active lane selects.
  for (genvar k = 0; k < 16; k++) begin : g_slice
    logic             slice_clk;
    logic [1:0][31:0] slice_words;

    tl1_clock_gate u_slice_gate (
      .clk         (clk),
      .enable      (bank_read[k]),
      .test_enable (scan_en),
      .gated_clk   (slice_clk)
    );

    always_ff @(posedge slice_clk)
      slice_words <= bank_data[64 * k +: 64];

    assign line_words[2 * k +: 2] = slice_words;
  end

  // Select one word per lane
  // Written as an AND-OR over the decoded select, which maps to about half the cells of a mux tree.
  always_comb begin
    for (int lane = 0; lane < 16; lane++) begin
      texel_next[lane] = 32'd0;
      for (int word = 0; word < 32; word++) begin
        if (line_lane_mask[lane] & (line_word_sel[lane] == 5'(word)))
          texel_next[lane] = texel_next[lane] | line_words[word];
      end
    end
  end

  // Texel register at E6
  // The gate also opens during reset, so that the synchronous reset reaches the texel fields.
  assign texel_enable = line_valid | core_reset;

  tl1_clock_gate u_texel_clock_gate (
    .clk         (clk),
    .enable      (texel_enable),
    .test_enable (scan_en),
    .gated_clk   (texel_clk)
  );

  always_ff @(posedge clk) begin
    if (core_reset)
      tex_valid <= 1'b0;
    else
      tex_valid <= line_valid;
  end

  always_ff @(posedge texel_clk) begin
    if (core_reset) begin
      tex_data <= '0;
      tex_lane_mask <= '0;
      tex_wave_id <= '0;
      tex_req_id <= '0;
    end else begin
      tex_data <= texel_next;
      tex_lane_mask <= line_lane_mask;
      tex_wave_id <= line_wave_id;
      tex_req_id <= line_req_id;
    end
  end

endmodule
