// Scan shift bench on the netlist

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam int CHAINS = 16;
  localparam int MARGIN = 64;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Hold every functional input low and leave the outputs open
  // The reset pins stay high, so with scan_mode on, both synchronized resets are low throughout the shift.
  tl1 dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(1'b1),
    .axi_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_ready(),
    .req_line_addr(33'd0),
    .req_word_sel(80'd0),
    .req_lane_mask(16'd0),
    .req_wave_id(6'd0),
    .req_id(8'd0),
    .tex_valid(),
    .tex_data(),
    .tex_lane_mask(),
    .tex_wave_id(),
    .tex_req_id(),
    .l2_req_valid(),
    .l2_req_line_addr(),
    .l2_req_id(),
    .l2_req_prefetch(),
    .l2_req_credit(1'b0),
    .l2_fill_valid(1'b0),
    .l2_fill_id(3'd0),
    .l2_fill_beat(1'b0),
    .l2_fill_data(512'd0),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr(12'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr(12'd0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp()
  );

  // Run both shift clocks at 5 ns with aligned rising edges
  always begin
    #2.5;
    clk = ~clk;
    axi_clk = ~axi_clk;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("scan_shift: FAIL time-out");
    $fatal(1, "time-out");
  end

  int cycles;
  logic [CHAINS-1:0] stream [];
  int checked [CHAINS];
  int errors [CHAINS];
  int failed_chains;
  logic [31:0] state;
  logic [CHAINS-1:0] sent;
  logic expected;

  initial begin
    // Size the run by the longest chain
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain_length(chain) + MARGIN > cycles)
        cycles = chain_length(chain) + MARGIN;
    end
    cycles = cycles + MARGIN;
    $display("scan_shift: %0d shift cycles on %0d chains", cycles, CHAINS);

    // Draw the stream from a fixed xorshift sequence
    stream = new[cycles];
    state = 32'h1ead_5eed;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      stream[cycle] = state[CHAINS-1:0] ^ state[31:32-CHAINS];
    end

    // Shift, comparing each scan output with its input a chain length earlier
    // Inputs change and outputs are sampled at the falling edge, half a cycle away from every capture.
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      errors[chain] = 0;
    end
    scan_in = stream[0];
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= chain_length(chain)) begin
          sent = stream[cycle - chain_length(chain)];
          expected = sent[chain] ^ chain_inverts(chain);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("scan_shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
          end
        end
      end
      scan_in = stream[cycle];
      if (cycle % 200 == 0)
        $display("scan_shift: cycle %0d of %0d", cycle, cycles);
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= MARGIN) begin
        $display("chain %0d: %0d flops, %0d bits checked, ok", chain, chain_length(chain), checked[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d bits checked, FAIL (%0d wrong)", chain, chain_length(chain),
                 checked[chain], errors[chain]);
        failed_chains++;
      end
    end
    if (failed_chains > 0) begin
      $display("scan_shift: FAIL %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("scan_shift: PASS, %0d chains shifted %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
