// Four-state reset bench on the netlist

`timescale 1ps/100fs

module four_state_tb;

  localparam real CLK_HALF_PS = 444.5;
  localparam int RESET_EDGES = 3;
  localparam int RUN_CYCLES = 400;
  localparam int RESPONSE_LIMIT = 64;
  localparam int REPORT_LIMIT = 8;
  localparam logic [31:0] ID_VALUE = 32'h0054_4C31;

  // Clocks and resets
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // West, south and AXI4-Lite inputs, all idle
  logic req_valid = 1'b0;
  logic [32:0] req_line_addr = '0;
  logic [79:0] req_word_sel = '0;
  logic [15:0] req_lane_mask = '0;
  logic [5:0] req_wave_id = '0;
  logic [7:0] req_id = '0;
  logic l2_req_credit = 1'b0;
  logic l2_fill_valid = 1'b0;
  logic [2:0] l2_fill_id = '0;
  logic l2_fill_beat = 1'b0;
  logic [511:0] l2_fill_data = '0;
  logic s_axi_awvalid = 1'b0;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rready = 1'b0;

  // Outputs
  wire [15:0] scan_out;
  wire req_ready;
  wire tex_valid;
  wire [511:0] tex_data;
  wire [15:0] tex_lane_mask;
  wire [5:0] tex_wave_id;
  wire [7:0] tex_req_id;
  wire l2_req_valid;
  wire [32:0] l2_req_line_addr;
  wire [2:0] l2_req_id;
  wire l2_req_prefetch;
  wire s_axi_awready;
  wire s_axi_wready;
  wire s_axi_bvalid;
  wire [1:0] s_axi_bresp;
  wire s_axi_arready;
  wire s_axi_rvalid;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  tl1 dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_line_addr(req_line_addr),
    .req_word_sel(req_word_sel),
    .req_lane_mask(req_lane_mask),
    .req_wave_id(req_wave_id),
    .req_id(req_id),
    .tex_valid(tex_valid),
    .tex_data(tex_data),
    .tex_lane_mask(tex_lane_mask),
    .tex_wave_id(tex_wave_id),
    .tex_req_id(tex_req_id),
    .l2_req_valid(l2_req_valid),
    .l2_req_line_addr(l2_req_line_addr),
    .l2_req_id(l2_req_id),
    .l2_req_prefetch(l2_req_prefetch),
    .l2_req_credit(l2_req_credit),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_id(l2_fill_id),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_data(l2_fill_data),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // Run clk at 889 ps and axi_clk at half its rate, rising edges aligned
  always begin
    #(CLK_HALF_PS);
    clk = ~clk;
    if (clk)
      axi_clk = ~axi_clk;
  end

  int cycle = 0;
  always @(posedge clk)
    cycle++;

  // Stop a hung run
  initial begin
    #(2 * CLK_HALF_PS * (RUN_CYCLES + 200));
    $display("four_state: FAIL time-out at cycle %0d", cycle);
    $finish(0);
  end

  // Check the control outputs in the middle of every cycle once both resets are released
  // The data outputs are checked only while their valid is high, since they may hold unknown values before.
  localparam int OUTPUTS = 15;
  string names [OUTPUTS] = '{"req_ready", "tex_valid", "l2_req_valid", "l2_req_id", "l2_req_prefetch",
                             "s_axi_awready", "s_axi_wready", "s_axi_bvalid", "s_axi_bresp", "s_axi_arready",
                             "s_axi_rvalid", "s_axi_rresp", "tex_data, tex_lane_mask, tex_wave_id, tex_req_id",
                             "l2_req_line_addr", "s_axi_rdata"};
  logic unknown [OUTPUTS];
  int first_cycle [OUTPUTS];
  int unknown_cycles [OUTPUTS];
  int reports = 0;
  bit checking = 1'b0;

  always @(negedge clk) begin
    if (checking) begin
      unknown[0] = $isunknown(req_ready);
      unknown[1] = $isunknown(tex_valid);
      unknown[2] = $isunknown(l2_req_valid);
      unknown[3] = $isunknown(l2_req_id);
      unknown[4] = $isunknown(l2_req_prefetch);
      unknown[5] = $isunknown(s_axi_awready);
      unknown[6] = $isunknown(s_axi_wready);
      unknown[7] = $isunknown(s_axi_bvalid);
      unknown[8] = $isunknown(s_axi_bresp);
      unknown[9] = $isunknown(s_axi_arready);
      unknown[10] = $isunknown(s_axi_rvalid);
      unknown[11] = $isunknown(s_axi_rresp);
      unknown[12] = tex_valid === 1'b1 && $isunknown({tex_data, tex_lane_mask, tex_wave_id, tex_req_id});
      unknown[13] = l2_req_valid === 1'b1 && $isunknown(l2_req_line_addr);
      unknown[14] = s_axi_rvalid === 1'b1 && $isunknown(s_axi_rdata);
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (unknown[output_index]) begin
          if (unknown_cycles[output_index] == 0)
            first_cycle[output_index] = cycle;
          unknown_cycles[output_index]++;
          if (reports < REPORT_LIMIT)
            $display("four_state: cycle %0d, %0t ps: %s unknown", cycle, $time, names[output_index]);
          reports++;
        end
      end
    end
  end

  int errors = 0;

  // Write one AXI4-Lite register and wait for its response
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge axi_clk);
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge axi_clk);
      waited++;
    end while (s_axi_awready !== 1'b1 && waited < RESPONSE_LIMIT);
    @(negedge axi_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    while (s_axi_bvalid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge axi_clk);
      waited++;
    end
    if (waited >= RESPONSE_LIMIT) begin
      $display("four_state: ERROR write to 0x%03h got no response", address);
      errors++;
    end else if (s_axi_bresp !== 2'b00) begin
      $display("four_state: ERROR write to 0x%03h answered %b", address, s_axi_bresp);
      errors++;
    end else begin
      $display("four_state: cycle %0d: wrote 0x%08h to 0x%03h", cycle, data, address);
    end
    @(negedge axi_clk);
    s_axi_bready = 1'b0;
  endtask

  // Read one AXI4-Lite register and compare it
  task automatic axi_read(input logic [11:0] address, input logic [31:0] expected);
    int waited;
    @(negedge axi_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(negedge axi_clk);
      waited++;
    end while (s_axi_arready !== 1'b1 && waited < RESPONSE_LIMIT);
    @(negedge axi_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    while (s_axi_rvalid !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge axi_clk);
      waited++;
    end
    if (waited >= RESPONSE_LIMIT) begin
      $display("four_state: ERROR read of 0x%03h got no response", address);
      errors++;
    end else if (s_axi_rresp !== 2'b00 || s_axi_rdata !== expected) begin
      $display("four_state: ERROR read of 0x%03h gave 0x%08h %b, expected 0x%08h 00", address, s_axi_rdata,
               s_axi_rresp, expected);
      errors++;
    end else begin
      $display("four_state: cycle %0d: read 0x%08h from 0x%03h", cycle, s_axi_rdata, address);
    end
    @(negedge axi_clk);
    s_axi_rready = 1'b0;
  endtask

  // Offer one request with all lanes active until it is accepted
  task automatic send_request(input logic [32:0] line, input logic [7:0] identifier);
    int waited;
    @(negedge clk);
    req_line_addr = line;
    for (int lane = 0; lane < 16; lane++)
      req_word_sel[5*lane +: 5] = 5'(2 * lane + identifier[0]);
    req_lane_mask = 16'hFFFF;
    req_wave_id = 6'd1;
    req_id = identifier;
    req_valid = 1'b1;
    waited = 0;
    while (req_ready !== 1'b1 && waited < RESPONSE_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= RESPONSE_LIMIT) begin
      $display("four_state: ERROR request %0d not accepted", identifier);
      errors++;
    end else begin
      $display("four_state: cycle %0d: request %0d for line 0x%09h accepted", cycle + 1, identifier, line);
    end
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // Answer each L2 request a few cycles later with its credit and both beats, one line at a time
  logic [2:0] request_ids [8];
  logic [32:0] request_lines [8];
  int requested = 0;
  int served = 0;

  always @(negedge clk) begin
    if (checking && l2_req_valid === 1'b1 && requested - served < 8) begin
      request_ids[requested % 8] = l2_req_id;
      request_lines[requested % 8] = l2_req_line_addr;
      $display("four_state: cycle %0d: L2 request %0d for line 0x%09h", cycle, l2_req_id, l2_req_line_addr);
      requested++;
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (served != requested) begin
        repeat (3) @(negedge clk);
        for (int beat = 0; beat < 2; beat++) begin
          l2_req_credit = beat == 0;
          l2_fill_valid = 1'b1;
          l2_fill_id = request_ids[served % 8];
          l2_fill_beat = beat[0];
          for (int word = 0; word < 16; word++)
            l2_fill_data[32*word +: 32] = {request_lines[served % 8][23:0], 3'(beat), 5'(word)};
          @(negedge clk);
        end
        l2_req_credit = 1'b0;
        l2_fill_valid = 1'b0;
        served++;
      end
    end
  end

  // Count the texel outputs and their order
  int texels = 0;
  logic [7:0] expected_ids [3] = '{8'd1, 8'd2, 8'd3};

  always @(negedge clk) begin
    if (checking && tex_valid === 1'b1) begin
      $display("four_state: cycle %0d: texels for request %0d", cycle, tex_req_id);
      if (texels >= 3 || tex_req_id !== expected_ids[texels]) begin
        $display("four_state: ERROR texels for request %0d out of order", tex_req_id);
        errors++;
      end
      texels++;
    end
  end

  int failed;

  initial begin
    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      unknown_cycles[output_index] = 0;

    // Hold each reset pin low for the required edges of its own clock
    $display("four_state: both resets asserted, every flop unknown");
    fork
      begin
        repeat (RESET_EDGES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        $display("four_state: cycle %0d: rst_n released", cycle);
      end
      begin
        repeat (RESET_EDGES) @(posedge axi_clk);
        @(negedge clk);
        axi_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    $display("four_state: cycle %0d: axi_rst_n released, checking %0d control outputs every cycle", cycle,
             OUTPUTS - 3);

    // Wait for the reset sweep
    while (req_ready !== 1'b1 && cycle < 2 * RUN_CYCLES / 3) begin
      @(negedge clk);
    end
    $display("four_state: cycle %0d: req_ready %b", cycle, req_ready);
    $display("four_state: unknown bits while idle: tex_data %0d, l2_req_line_addr %0d, s_axi_rdata %0d, scan_out %0d",
             count_unknown(tex_data), count_unknown(l2_req_line_addr), count_unknown(s_axi_rdata),
             count_unknown(scan_out));

    // Exercise each port once
    axi_read(12'h000, ID_VALUE);
    axi_write(12'h004, 32'h0000_0003);
    axi_read(12'h004, 32'h0000_0003);
    send_request(33'h0_0000_1240, 8'd1);
    send_request(33'h0_0000_1240, 8'd2);
    send_request(33'h0_0000_1281, 8'd3);

    // Idle to the end of the run
    while (cycle < RUN_CYCLES) begin
      @(negedge clk);
      if (cycle % 100 == 0)
        $display("four_state: cycle %0d of %0d", cycle, RUN_CYCLES);
    end
    if (texels != 3) begin
      $display("four_state: ERROR %0d texel outputs, expected 3", texels);
      errors++;
    end

    // Report each unknown output
    failed = 0;
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_cycles[output_index] > 0) begin
        $display("four_state: %s unknown from cycle %0d, in %0d cycles", names[output_index],
                 first_cycle[output_index], unknown_cycles[output_index]);
        failed++;
      end
    end
    if (failed > 0 && errors > 0)
      $display("four_state: FAIL %0d unknown control outputs, %0d other errors", failed, errors);
    else if (failed > 0)
      $display("four_state: FAIL %0d unknown control outputs", failed);
    else if (errors > 0)
      $display("four_state: FAIL %0d errors", errors);
    else
      $display("four_state: PASS");
    $finish(0);
  end

  // Count unknown bits
  function automatic int count_unknown(input logic [511:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 512; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

endmodule
