// Texture L1 testbench

module tl1_tb;
  import tl1_ref_pkg::*;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_PREFETCH = 12'h008;
  localparam logic [11:0] ADDR_COMMAND = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_HIT_COUNT = 12'h020;
  localparam logic [11:0] ADDR_MISS_COUNT = 12'h024;
  localparam logic [11:0] ADDR_PREFETCH_ISSUED = 12'h028;
  localparam logic [11:0] ADDR_DROP_PRESENT = 12'h02C;
  localparam logic [11:0] ADDR_DROP_PINNED = 12'h030;
  localparam logic [11:0] ADDR_DROP_FILTERED = 12'h034;
  localparam logic [1:0]  OKAY = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;

  // run settings
  string test_name;
  int    seed;
  real   period_ns;
  real   half_ns;
  real   quarter_ns;
  int    errors = 0;

  // pins
  logic         clk = 0;
  logic         axi_clk = 0;
  logic         rst_n = 0;
  logic         axi_rst_n = 0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         req_valid = 0;
  logic         req_ready;
  logic [32:0]  req_line_addr = '0;
  logic [79:0]  req_word_sel = '0;
  logic [15:0]  req_lane_mask = '0;
  logic [5:0]   req_wave_id = '0;
  logic [7:0]   req_id = '0;
  logic         tex_valid;
  logic [511:0] tex_data;
  logic [15:0]  tex_lane_mask;
  logic [5:0]   tex_wave_id;
  logic [7:0]   tex_req_id;
  logic         l2_req_valid;
  logic [32:0]  l2_req_line_addr;
  logic [2:0]   l2_req_id;
  logic         l2_req_prefetch;
  logic         l2_req_credit;
  logic         l2_fill_valid;
  logic [2:0]   l2_fill_id;
  logic         l2_fill_beat;
  logic [511:0] l2_fill_data;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  // reset synchronizer copies, from the specified two-flop behaviour
  logic   core_stage_first = 0;
  logic   core_stage_second = 0;
  logic   core_reset_last = 1;
  logic   axi_stage_first = 0;
  logic   axi_stage_second = 0;
  logic   axi_reset_last = 1;
  wire    core_reset = ~core_stage_second;
  wire    axi_reset = ~axi_stage_second;
  longint cycle = 0;

  tl1 dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_line_addr    (req_line_addr),
    .req_word_sel     (req_word_sel),
    .req_lane_mask    (req_lane_mask),
    .req_wave_id      (req_wave_id),
    .req_id           (req_id),
    .tex_valid        (tex_valid),
    .tex_data         (tex_data),
    .tex_lane_mask    (tex_lane_mask),
    .tex_wave_id      (tex_wave_id),
    .tex_req_id       (tex_req_id),
    .l2_req_valid     (l2_req_valid),
    .l2_req_line_addr (l2_req_line_addr),
    .l2_req_id        (l2_req_id),
    .l2_req_prefetch  (l2_req_prefetch),
    .l2_req_credit    (l2_req_credit),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_beat     (l2_fill_beat),
    .l2_fill_data     (l2_fill_data),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp)
  );

  tl1_l2_model u_l2 (
    .clk              (clk),
    .core_reset       (core_reset),
    .l2_req_valid     (l2_req_valid),
    .l2_req_line_addr (l2_req_line_addr),
    .l2_req_id        (l2_req_id),
    .l2_req_prefetch  (l2_req_prefetch),
    .l2_req_credit    (l2_req_credit),
    .l2_fill_valid    (l2_fill_valid),
    .l2_fill_id       (l2_fill_id),
    .l2_fill_beat     (l2_fill_beat),
    .l2_fill_data     (l2_fill_data)
  );

  tl1_axi_master u_axi (
    .clk            (clk),
    .axi_clk        (axi_clk),
    .clk_edge       (cycle),
    .axi_reset      (axi_reset),
    .axi_reset_last (axi_reset_last),
    .awvalid        (s_axi_awvalid),
    .awready        (s_axi_awready),
    .awaddr         (s_axi_awaddr),
    .wvalid         (s_axi_wvalid),
    .wready         (s_axi_wready),
    .wdata          (s_axi_wdata),
    .wstrb          (s_axi_wstrb),
    .bvalid         (s_axi_bvalid),
    .bready         (s_axi_bready),
    .bresp          (s_axi_bresp),
    .arvalid        (s_axi_arvalid),
    .arready        (s_axi_arready),
    .araddr         (s_axi_araddr),
    .rvalid         (s_axi_rvalid),
    .rready         (s_axi_rready),
    .rdata          (s_axi_rdata),
    .rresp          (s_axi_rresp)
  );

  // Report a failure and stop after many
  function void fail(string message);
    errors++;
    $display("BENCH FAIL edge %0d (%0t): %s", cycle + 1, $realtime, message);
    if (errors > 30) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Clocks and edge count

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    half_ns = period_ns / 2.0;
    quarter_ns = period_ns / 4.0;
    u_axi.quarter_ns = quarter_ns;
    #(half_ns);
    forever begin
      clk = 1;
      axi_clk = ~axi_clk;
      #(half_ns);
      clk = 0;
      #(half_ns);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_stage_first <= rst_n;
    core_stage_second <= core_stage_first;
    core_reset_last <= ~core_stage_second;
  end

  always @(posedge axi_clk) begin
    axi_stage_first <= axi_rst_n;
    axi_stage_second <= axi_stage_first;
    axi_reset_last <= ~axi_stage_second;
  end

  // ---------------------------------------------------------------------------------------------
  // Request driver

  typedef struct {
    request_t request;
    int       gap;
    bit       timed;
    int       index;
  } offer_t;

  typedef struct {
    request_t    request;
    int unsigned epoch;
    longint      accept_edge;
    bit          timed;
    int          index;
  } expect_t;

  offer_t offers [$];
  offer_t current;
  bit     offering = 0;
  bit     offer_taken = 0;
  int     gap_count = 0;
  int     next_index = 0;
  int     last_index = 0;

  always @(negedge clk) begin
    if (offer_taken) begin
      offering = 0;
      offer_taken = 0;
    end
    if (!offering && offers.size() > 0) begin
      if (gap_count < offers[0].gap) begin
        gap_count++;
      end else begin
        current = offers.pop_front();
        offering = 1;
        gap_count = 0;
      end
    end
    req_valid = offering;
    if (offering) begin
      req_line_addr = current.request.line;
      req_word_sel = current.request.word_sel;
      req_lane_mask = current.request.lane_mask;
      req_wave_id = current.request.wave_id;
      req_id = current.request.req_id;
    end else begin
      req_line_addr = {1'($urandom), $urandom};
      req_word_sel = {16'($urandom), $urandom, $urandom};
      req_lane_mask = 16'($urandom);
      req_wave_id = 6'($urandom);
      req_id = 8'($urandom);
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Monitor, a quarter period before each rising edge of clk

  bit          checking = 0;
  expect_t     expected [$];
  int unsigned epoch = 0;
  longint      response_edge [int];
  int          latency_of [int];
  longint      last_response_edge = -100;
  longint      first_stream_response = -1;
  longint      last_stream_response = -1;
  int          accepted_total = 0;
  int          accepted_mark = 0;
  int          responses_total = 0;
  longint      release_edge = -1;
  int          ready_delays [$];
  bit          waiting_ready = 0;
  bit          invalidate_armed = 0;
  bit          sweep_seen = 0;
  int          ready_low_run = 0;
  bit          ready_at [longint];
  bit          ready_recording = 0;
  int          refused_total = 0;
  bit          valid_at_first_ready = 0;
  line_t       line_of_index [int];
  longint      invalidate_boundary = -1;
  int          max_timed_latency = 0;
  logic [511:0] last_tex_data = '0;
  logic [15:0]  last_tex_lane_mask = '0;
  logic [5:0]   last_tex_wave_id = '0;
  logic [7:0]   last_tex_req_id = '0;
  logic [32:0]  last_l2_line = '0;
  logic [2:0]   last_l2_id = '0;
  logic         last_l2_prefetch = 0;

  // candidates the stride rules can offer, for checking prefetch requests
  tl1_ref_model model;
  tl1_ref_model track;
  bit           candidate_seen [line_t];

  // Compare one response with the oldest accepted request
  function void check_response(longint coming);
    expect_t      head;
    logic [511:0] want;
    longint       issue;
    int           latency;
    if (expected.size() == 0) begin
      fail("tex_valid with no request outstanding");
      return;
    end
    head = expected.pop_front();
    want = expected_texels(head.request, head.epoch);
    if (tex_data !== want) begin
      for (int i = 0; i < 16; i++)
        if (tex_data[32*i +: 32] !== want[32*i +: 32]) begin
          fail($sformatf("request %0d line %h lane %0d word %0d: texel %h, expected %h", head.index,
                         head.request.line, i, head.request.word_sel[5*i +: 5], tex_data[32*i +: 32],
                         want[32*i +: 32]));
          break;
        end
    end
    if (tex_lane_mask !== head.request.lane_mask || tex_wave_id !== head.request.wave_id
        || tex_req_id !== head.request.req_id)
      fail($sformatf("request %0d: lane mask %h wave %0d id %0d, expected %h %0d %0d", head.index, tex_lane_mask,
                     tex_wave_id, tex_req_id, head.request.lane_mask, head.request.wave_id, head.request.req_id));
    latency = int'(coming - head.accept_edge);
    latency_of[head.index] = latency;
    line_of_index[head.index] = head.request.line;
    response_edge[head.index] = coming;

    // predicted edge of a hit that only the order and fill writes can delay
    if (head.timed) begin
      issue = head.accept_edge + 3;
      if (last_response_edge - 3 > issue)
        issue = last_response_edge - 3;
      while (u_l2.beat_at(issue - 1))
        issue++;
      if (coming != issue + 4)
        fail($sformatf("request %0d line %h accepted at edge %0d answered at edge %0d, expected edge %0d",
                       head.index, head.request.line, head.accept_edge, coming, issue + 4));
      if (latency > max_timed_latency)
        max_timed_latency = latency;
      if (first_stream_response < 0)
        first_stream_response = coming;
      last_stream_response = coming;
    end
    last_response_edge = coming;
    responses_total++;
  endfunction

  task automatic monitor_edge();
    longint coming;
    line_t  candidate;
    expect_t entry;
    coming = cycle + 1;

    // west handshake
    if (checking && req_ready && core_reset)
      fail("req_ready high while the core is in reset");
    if (req_valid && req_ready) begin
      if (sweep_seen) begin
        epoch++;
        u_l2.epoch = epoch;
        sweep_seen = 0;
        invalidate_boundary = coming;
      end
      entry.request = current.request;
      entry.epoch = epoch;
      entry.accept_edge = coming;
      entry.timed = current.timed;
      entry.index = current.index;
      expected.push_back(entry);
      offer_taken = 1;
      accepted_total++;
      if (track.stride_update(current.request.wave_id, current.request.line, candidate))
        candidate_seen[candidate] = 1;
    end
    if (req_valid && !req_ready)
      refused_total++;
    if (ready_recording)
      ready_at[coming] = req_ready;
    if (!req_ready && !core_reset)
      ready_low_run++;
    else if (req_ready)
      ready_low_run = 0;

    // an invalidate's sweep keeps req_ready low for at least 64 edges, and every request after it is new
    if (invalidate_armed && ready_low_run >= 60) begin
      sweep_seen = 1;
      invalidate_armed = 0;
    end

    // time from reset release to req_ready
    if (!core_reset && core_reset_last) begin
      release_edge = coming;
      waiting_ready = 1;
    end
    if (waiting_ready && req_ready) begin
      ready_delays.push_back(int'(coming - release_edge));
      valid_at_first_ready = req_valid;
      waiting_ready = 0;
    end

    // east and south outputs
    if (checking) begin
      if (core_reset_last) begin
        if (tex_valid !== 0 || tex_data !== '0 || tex_lane_mask !== '0 || tex_wave_id !== '0 || tex_req_id !== '0)
          fail("tex_* not cleared by the core reset");
        if (l2_req_valid !== 0)
          fail("l2_req_valid high after the core reset acted");
        if (req_ready !== 0)
          fail("req_ready high right after the core reset");
      end else begin
        if (tex_valid === 1)
          check_response(coming);
        else if (tex_valid !== 0)
          fail("tex_valid unknown");
        else if (tex_data !== last_tex_data || tex_lane_mask !== last_tex_lane_mask
                 || tex_wave_id !== last_tex_wave_id || tex_req_id !== last_tex_req_id)
          fail("tex_* changed while tex_valid is low");
      end
      if (core_reset_last && (l2_req_line_addr !== '0 || l2_req_id !== '0 || l2_req_prefetch !== 0))
        fail("l2_req_* not cleared by the core reset");
      else if (!core_reset_last && !l2_req_valid && (l2_req_line_addr !== last_l2_line || l2_req_id !== last_l2_id
               || l2_req_prefetch !== last_l2_prefetch))
        fail("l2_req_* changed while l2_req_valid is low");
      if ($isunknown(req_ready) || $isunknown(l2_req_valid))
        fail("req_ready or l2_req_valid unknown");
    end
    last_tex_data = tex_data;
    last_tex_lane_mask = tex_lane_mask;
    last_tex_wave_id = tex_wave_id;
    last_tex_req_id = tex_req_id;
    last_l2_line = l2_req_line_addr;
    last_l2_id = l2_req_id;
    last_l2_prefetch = l2_req_prefetch;

    // the core reset discards every request in flight
    if (core_reset && checking) begin
      if (expected.size() > 0)
        $display("  core reset discards %0d requests in flight", expected.size());
      expected.delete();
      last_response_edge = -100;
      track.reset();
    end
  endtask

  always begin
    @(negedge clk);
    #(quarter_ns);
    monitor_edge();
  end

  // ---------------------------------------------------------------------------------------------
  // Helpers for the tests, which act a quarter period after each rising edge of clk

  int l2_mark = 0;
  int l2_checked = 0;
  int fresh_next = 32;
  int pair_next = 8;
  int replay_wave = 0;

  typedef struct {
    line_t line;
    bit    prefetch;
  } l2_expect_t;

  l2_expect_t l2_expected [$];

  task automatic tick(int count = 1);
    repeat (count) @(posedge clk);
    #(quarter_ns);
  endtask

  // Give a wave that has left the stride table, so that its request offers no candidate
  function automatic int fresh_wave();
    int wave;
    wave = fresh_next;
    fresh_next = (fresh_next == 63) ? 32 : fresh_next + 1;
    return wave;
  endfunction

  // Give a wave for a pair that offers one candidate
  function automatic int pair_wave();
    int wave;
    wave = pair_next;
    pair_next = (pair_next == 31) ? 8 : pair_next + 1;
    return wave;
  endfunction

  function automatic line_t make_line(int tag, int set);
    return {27'(tag), 6'(set)};
  endfunction

  function automatic logic [79:0] random_word_sel();
    logic [79:0] select;
    for (int i = 0; i < 16; i++)
      select[5*i +: 5] = 5'($urandom);
    return select;
  endfunction

  task automatic send_request(line_t line, int wave, logic [79:0] select, logic [15:0] lanes, int gap = 0,
                              bit timed = 0);
    offer_t offer;
    offer.request.line = line;
    offer.request.word_sel = select;
    offer.request.lane_mask = lanes;
    offer.request.wave_id = 6'(wave);
    offer.request.req_id = 8'(next_index);
    offer.gap = gap;
    offer.timed = timed;
    offer.index = next_index;
    last_index = next_index;
    next_index++;
    offers.push_back(offer);
  endtask

  task automatic send(line_t line, int wave, int gap = 0, bit timed = 0);
    send_request(line, wave, random_word_sel(), 16'hFFFF, gap, timed);
  endtask

  task automatic wait_drained(int limit = 20000);
    int waited;
    waited = 0;
    while (offers.size() > 0 || offering || expected.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d requests not answered", expected.size() + offers.size()));
        return;
      end
    end
  endtask

  // Wait until no request, fill or credit is outstanding and the prefetcher has settled
  task automatic wait_idle(int settle = 24, int limit = 20000);
    int quiet;
    int waited;
    wait_drained(limit);
    quiet = 0;
    waited = 0;
    while (quiet < settle) begin
      tick();
      waited++;
      if (u_l2.idle() && expected.size() == 0 && offers.size() == 0 && !offering)
        quiet++;
      else
        quiet = 0;
      if (waited > limit) begin
        fail("L2 link not idle");
        return;
      end
    end
  endtask

  task automatic wait_ready(int limit = 2000);
    int waited;
    waited = 0;
    while (!(req_ready === 1'b1)) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail("req_ready does not rise");
        return;
      end
    end
  endtask

  // Check the time from a reset release to req_ready
  task automatic check_ready_delay(int low, int high, string where);
    int delay;
    tick(1);
    if (ready_delays.size() == 0) begin
      fail({where, ": req_ready never rose after the reset"});
      return;
    end
    delay = ready_delays.pop_back();
    $display("  %s: req_ready rises %0d edges after the core reset releases", where, delay);
    if (delay < low || delay > high)
      fail($sformatf("%s: req_ready rose %0d edges after the reset released, expected %0d to %0d", where, delay,
                     low, high));
  endtask

  task automatic reg_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                           logic [1:0] want = OKAY);
    logic [1:0] response;
    u_axi.write(address, data, strobe, response);
    if (response !== want)
      fail($sformatf("write %h to %h: response %b, expected %b", data, address, response, want));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data, input logic [1:0] want = OKAY);
    logic [1:0] response;
    u_axi.read(address, data, response);
    if (response !== want)
      fail($sformatf("read of %h: response %b, expected %b", address, response, want));
  endtask

  task automatic reg_expect(logic [11:0] address, logic [31:0] want, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== want)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, want));
  endtask

  task automatic set_control(bit prefetch_enable, bit filter_enable);
    reg_write(ADDR_CONTROL, {30'b0, filter_enable, prefetch_enable});
    model.prefetch_enable = prefetch_enable;
    model.filter_enable = filter_enable;
    track.prefetch_enable = prefetch_enable;
    track.filter_enable = filter_enable;
    tick(4);
  endtask

  task automatic set_prefetch(int threshold, int distance);
    reg_write(ADDR_PREFETCH, {26'b0, 2'(distance), 2'b0, 2'(threshold)});
    model.threshold = threshold;
    model.distance = distance;
    track.threshold = threshold;
    track.distance = distance;
    tick(4);
  endtask

  // Clear the counters, and the marks from which the invariants count
  task automatic clear_counters();
    reg_write(ADDR_COMMAND, 32'h2);
    tick(4);
    model.clear_counters();
    accepted_mark = accepted_total;
    l2_mark = u_l2.requests.size();
  endtask

  // Read the six counters and compare them with the reference model
  task automatic check_counters(string where);
    logic [31:0] value [6];
    int unsigned want [6];
    string names [6];
    names = '{"HIT_COUNT", "MISS_COUNT", "PREFETCH_ISSUED", "PREFETCH_DROP_PRESENT", "PREFETCH_DROP_PINNED",
              "PREFETCH_DROP_FILTERED"};
    want = '{model.hits, model.misses, model.issued, model.drop_present, model.drop_pinned, model.drop_filtered};
    for (int i = 0; i < 6; i++)
      reg_read(ADDR_HIT_COUNT + 12'(4 * i), value[i]);
    for (int i = 0; i < 6; i++)
      if (value[i] !== want[i])
        fail($sformatf("%s: %s is %0d, the reference model gives %0d", where, names[i], value[i], want[i]));
  endtask

  function automatic void expect_l2(line_t line, bit prefetch);
    l2_expected.push_back('{line: line, prefetch: prefetch});
  endfunction

  // Compare the L2 requests since the last check with the expected list
  task automatic check_l2(string where);
    int count;
    count = u_l2.requests.size() - l2_checked;
    if (count != l2_expected.size())
      fail($sformatf("%s: %0d L2 requests, expected %0d", where, count, l2_expected.size()));
    for (int i = 0; i < count && i < l2_expected.size(); i++)
      if (u_l2.requests[l2_checked + i].line !== l2_expected[i].line
          || u_l2.requests[l2_checked + i].prefetch !== l2_expected[i].prefetch)
        fail($sformatf("%s: L2 request %0d for line %h prefetch %0d, expected line %h prefetch %0d", where, i,
                       u_l2.requests[l2_checked + i].line, u_l2.requests[l2_checked + i].prefetch,
                       l2_expected[i].line, l2_expected[i].prefetch));
    l2_checked = u_l2.requests.size();
    l2_expected.delete();
  endtask

  // Check what holds for any traffic, at a quiet moment
  task automatic check_invariants(string where, bit credits_free = 1);
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] issued;
    int demand_requests;
    int prefetch_requests;
    demand_requests = 0;
    prefetch_requests = 0;
    for (int i = l2_mark; i < u_l2.requests.size(); i++)
      if (u_l2.requests[i].prefetch) begin
        prefetch_requests++;
        if (!candidate_seen.exists(u_l2.requests[i].line))
          fail($sformatf("%s: prefetch of line %h, which no stride offered", where, u_l2.requests[i].line));
      end else begin
        demand_requests++;
      end
    reg_read(ADDR_HIT_COUNT, hits);
    reg_read(ADDR_MISS_COUNT, misses);
    reg_read(ADDR_PREFETCH_ISSUED, issued);
    if (hits + misses != 32'(accepted_total - accepted_mark))
      fail($sformatf("%s: HIT_COUNT %0d + MISS_COUNT %0d, but %0d requests", where, hits, misses,
                     accepted_total - accepted_mark));
    if (misses != 32'(demand_requests))
      fail($sformatf("%s: MISS_COUNT %0d, but %0d demand requests to L2", where, misses, demand_requests));
    if (issued != 32'(prefetch_requests))
      fail($sformatf("%s: PREFETCH_ISSUED %0d, but %0d prefetch requests to L2", where, issued, prefetch_requests));
    if (credits_free)
      reg_expect(ADDR_STATUS, 32'h0000_0081, {where, ": STATUS when idle"});
    $display("  %s: %0d hits, %0d misses, %0d prefetches", where, hits, misses, issued);
  endtask

  // Replay a demand on the reference model, expecting its L2 request on a miss
  function automatic bit replay(line_t line, int wave, bit [3:0] pinned = '0, bit [3:0] pending = '0);
    bit    hit;
    line_t candidate;
    hit = model.demand(line, pinned, pending);
    if (!hit)
      expect_l2(line, 0);
    if (wave < 0) begin
      wave = 64 + replay_wave;
      replay_wave = (replay_wave + 1) % 32;
    end
    if (model.stride_update(wave, line, candidate))
      fail($sformatf("replay of line %h offers candidate %h, which the test did not plan", line, candidate));
    return hit;
  endfunction

  // Replay the two requests of a pair, giving its candidate
  function automatic line_t replay_pair(line_t first_line, line_t second_line, int wave);
    line_t candidate;
    void'(model.demand(first_line));
    if (model.stride_update(6'(wave), first_line, candidate))
      fail("pair: the first request offers a candidate");
    void'(model.demand(second_line));
    if (!model.stride_update(6'(wave), second_line, candidate))
      fail("pair: the second request offers no candidate");
    return candidate;
  endfunction

  // Demand a line alone, then replay it and its prefetch on the reference model
  prefetch_outcome_t last_outcome;
  bit                last_candidate_valid;
  line_t             last_candidate;
  bit                last_formed;
  line_t             last_formed_line;

  task automatic serial(line_t line, int wave, string where = "serial");
    bit       hit;
    int       way;
    bit [3:0] busy_way;
    send(line, wave);
    wait_idle();
    hit = model.demand(line);
    way = model.last_way;
    if (!hit)
      expect_l2(line, 0);
    last_candidate_valid = model.stride_update(6'(wave), line, last_candidate);
    last_formed = model.formed;
    last_formed_line = model.formed_line;
    last_outcome = PF_PRESENT;
    if (last_candidate_valid) begin
      busy_way = '0;
      if (!hit && set_of(last_candidate) == set_of(line))
        busy_way = 4'(1 << way);
      last_outcome = model.prefetch(last_candidate, busy_way, busy_way);
      if (last_outcome == PF_ISSUED)
        expect_l2(last_candidate, 1);
    end
    check_l2($sformatf("%s line %h", where, line));
  endtask

  task automatic warm(line_t lines [$]);
    foreach (lines[i])
      if (model.lookup(lines[i]) < 0)
        serial(lines[i], fresh_wave(), "warm");
  endtask

  // Give the two lines of a pair whose second request offers the target, and fetch them
  // Step by 17 lines towards the target's page offset, or by 15 from offsets 15 and 16, so that the second line
  // and the target share a page.
  task automatic prepare_pair(line_t target, output line_t first_line, output line_t second_line);
    line_t step;
    if (target[4:0] >= 17)
      step = 17;
    else if (target[4:0] <= 14)
      step = -33'sd17;
    else
      step = 15;
    first_line = target - 2 * step;
    second_line = target - step;
    if (model.lookup(first_line) < 0)
      serial(first_line, fresh_wave(), "pair line");
    if (model.lookup(second_line) < 0)
      serial(second_line, fresh_wave(), "pair line");
  endtask

  // Offer a target by a pair of requests alone, with threshold 0, and check the model's outcome
  task automatic prefetch_alone(line_t target, prefetch_outcome_t want, string where);
    line_t first_line;
    line_t second_line;
    int    wave;
    prepare_pair(target, first_line, second_line);
    wave = pair_wave();
    serial(first_line, wave, "pair first");
    serial(second_line, wave, "pair second");
    if (!last_candidate_valid || last_candidate != target)
      fail($sformatf("%s: the pair does not offer %h", where, target));
    else if (last_outcome != want)
      fail($sformatf("%s: the reference model gives %s, the test expects %s", where, last_outcome.name(),
                     want.name()));
  endtask

  // Demand new lines in a set until the reference model has evicted a line
  task automatic evict(line_t line, int tag_base);
    for (int n = 0; n < 24 && model.lookup(line) >= 0; n++)
      serial(make_line(tag_base + n, set_of(line)), fresh_wave(), "evict");
    if (model.lookup(line) >= 0)
      fail($sformatf("the test could not evict line %h", line));
  endtask

  // Apply both resets from power-up
  task automatic power_on();
    rst_n = 0;
    axi_rst_n = 0;
    tick(8);
    checking = 1;
    u_l2.checking = 1;
    u_axi.checking = 1;
    rst_n = 1;
    axi_rst_n = 1;
    wait_ready();
  endtask

  // ---------------------------------------------------------------------------------------------
  // latency: a hit in every way and every bank

  task automatic test_latency();
    line_t lines [4];
    int    table_latency [4][16];
    int    tags [4];
    int    worst;
    logic [79:0] select;
    tags = '{27'h7FF_FFFF, 27'h555_5555, 27'h2AA_AAAA, 27'h000_0001};
    set_control(0, 1);
    u_l2.latency_min = 12;
    u_l2.latency_max = 30;

    // ways 0 to 3 of set 37, filled in order
    $display("  filling set 37");
    for (int w = 0; w < 4; w++) begin
      lines[w] = make_line(tags[w], 37);
      serial(lines[w], fresh_wave(), "fill");
      if (model.last_way != w)
        fail("latency: the reference model did not fill the ways in order");
    end

    // one hit alone for each way and bank
    $display("  hits alone in each way and bank");
    for (int w = 0; w < 4; w++)
      for (int k = 0; k < 16; k++) begin
        for (int i = 0; i < 16; i++)
          select[5*i +: 5] = 5'(2 * k + (i % 2));
        send_request(lines[w], fresh_wave(), select, 16'hFFFF, 0, 1);
        wait_drained();
        tick(2);
        table_latency[w][k] = latency_of[last_index];
        void'(model.demand(lines[w]));
      end

    // back-to-back hits over ways, banks and lane masks
    $display("  back-to-back hits");
    for (int n = 0; n < 128; n++) begin
      for (int i = 0; i < 16; i++)
        select[5*i +: 5] = 5'(2 * (n % 16) + ((i + n / 16) % 2));
      send_request(lines[n % 4], fresh_wave(), select, (n < 64) ? 16'hFFFF : 16'($urandom), 0, 1);
    end
    wait_drained();
    for (int n = 0; n < 128; n++)
      void'(model.demand(lines[n % 4]));

    // one line in every set, then a hit stream over all sets
    $display("  hits in every set");
    for (int s = 0; s < 64; s++)
      if (s != 37)
        send(make_line(27'h123_4567 + s, s), fresh_wave());
    wait_idle();
    for (int s = 0; s < 64; s++)
      if (s != 37)
        void'(replay(make_line(27'h123_4567 + s, s), -1));
    check_l2("latency, one line in every set");
    for (int s = 0; s < 64; s++)
      send(s == 37 ? lines[s % 4] : make_line(27'h123_4567 + s, s), fresh_wave(), 0, 1);
    wait_drained();
    for (int s = 0; s < 64; s++)
      void'(model.demand(s == 37 ? lines[s % 4] : make_line(27'h123_4567 + s, s)));

    // table of latency per way and bank
    worst = 0;
    $display("  hit latency in cycles, rows are ways, columns banks 0 to 15");
    for (int w = 0; w < 4; w++) begin
      string row;
      row = $sformatf("  way %0d:", w);
      for (int k = 0; k < 16; k++) begin
        row = {row, $sformatf(" %0d", table_latency[w][k])};
        if (table_latency[w][k] > worst)
          worst = table_latency[w][k];
        if (table_latency[w][k] != 7)
          fail($sformatf("hit latency %0d in way %0d bank %0d, expected 7", table_latency[w][k], w, k));
      end
      $display("%s", row);
    end
    if (max_timed_latency > worst)
      worst = max_timed_latency;
    $display("FIGURE hit_latency_cycles %0d", worst);
    if (worst != 7)
      fail($sformatf("largest hit latency %0d, expected 7", worst));
    check_counters("latency");
  endtask

  // ---------------------------------------------------------------------------------------------
  // workload: a sustained hit stream

  task automatic test_workload();
    line_t lines [$];
    int    count;
    int    refused_before;
    real   bytes_per_cycle;
    count = 3000;
    u_l2.latency_min = 8;
    u_l2.latency_max = 40;

    // two lines in every set, fetched back-to-back
    $display("  fetching 128 lines");
    for (int s = 0; s < 64; s++) begin
      lines.push_back(make_line(27'h0AB_0000 + s, s));
      lines.push_back(make_line(27'h7C0_0000 + 3 * s, s));
    end
    foreach (lines[i])
      send(lines[i], fresh_wave());
    wait_idle();
    foreach (lines[i])
      void'(replay(lines[i], -1));
    check_l2("workload fetch");
    check_counters("workload fetch");
    clear_counters();

    // stream
    $display("  streaming %0d hits", count);
    $display("FIGURE stream_start_ns %0.1f", $realtime);
    first_stream_response = -1;
    refused_before = refused_total;
    for (int n = 0; n < count; n++) begin
      line_t line;
      line = lines[$urandom % lines.size()];
      send(line, fresh_wave(), 0, 1);
      void'(model.demand(line));
    end
    wait_drained(count + 200);
    $display("FIGURE stream_end_ns %0.1f", $realtime);
    bytes_per_cycle = 64.0 * count / real'(last_stream_response - first_stream_response + 1);
    $display("  %0d hits answered over edges %0d to %0d, %0d offers refused", count, first_stream_response,
             last_stream_response, refused_total - refused_before);
    $display("FIGURE hit_bytes_per_cycle %0.2f", bytes_per_cycle);
    if (last_stream_response - first_stream_response + 1 != count)
      fail($sformatf("hit stream took %0d cycles for %0d requests", last_stream_response - first_stream_response + 1,
                     count));
    if (refused_total != refused_before)
      fail("req_ready fell during the hit stream");
    wait_idle();
    check_counters("workload stream");
  endtask

  // ---------------------------------------------------------------------------------------------
  // misses: fills out of order, interleaved, in both beat orders

  task automatic miss_phase(string name, int tag_base, int beat_order, int latency_min, int latency_max, int gap_max);
    line_t lines [$];
    line_t order [$];
    $display("  %s", name);
    u_l2.beat_order = beat_order;
    u_l2.latency_min = latency_min;
    u_l2.latency_max = latency_max;
    u_l2.beat_gap_max = gap_max;
    for (int s = 0; s < 64; s++)
      lines.push_back(make_line(tag_base + 5 * s, s));
    for (int n = 0; n < 160; n++)
      order.push_back(lines[(n < 64) ? n : $urandom % 64]);
    order.shuffle();
    foreach (order[i]) begin
      send_request(order[i], fresh_wave(), random_word_sel(), (i % 3 == 0) ? 16'($urandom) : 16'hFFFF,
                   ($urandom % 4 == 0) ? 1 : 0, 0);
      void'(replay(order[i], -1));
    end
    wait_idle();
    check_l2(name);
    check_counters(name);
  endtask

  task automatic test_misses();
    set_control(0, 1);
    miss_phase("random beat order, out of order and interleaved", 27'h100_0000, 2, 2, 60, 12);
    miss_phase("beat 0 first", 27'h200_0000, 0, 1, 6, 3);
    miss_phase("beat 1 first", 27'h300_0000, 1, 1, 6, 3);

    // all miss buffers and credits in use
    $display("  eight misses outstanding");
    u_l2.beat_order = 2;
    u_l2.latency_min = 150;
    u_l2.latency_max = 150;
    u_l2.credit_delay_min = 300;
    u_l2.credit_delay_max = 300;
    for (int n = 0; n < 8; n++)
      send(make_line(27'h400_0000 + n, 8 * n + 3), fresh_wave());
    tick(60);
    reg_expect(ADDR_STATUS, 32'h0000_0801, "eight misses outstanding");
    wait_idle(24, 2000);
    for (int n = 0; n < 8; n++)
      void'(replay(make_line(27'h400_0000 + n, 8 * n + 3), -1));
    check_l2("eight misses");

    // back-to-back hits over everything fetched
    $display("  hits over every fetched line");
    u_l2.credit_delay_min = 1;
    u_l2.credit_delay_max = 6;
    for (int n = 0; n < 200; n++) begin
      line_t line;
      line = make_line(27'h100_0000 * (1 + n % 3) + 5 * (n % 64), n % 64);
      send(line, fresh_wave(), 0, 1);
      void'(replay(line, -1));
    end
    wait_idle();
    check_l2("hits");
    check_counters("misses");

    // replacement in every set, each set visited once in 64 requests so that no way is pinned or pending
    $display("  replacement in every set and way");
    u_l2.latency_min = 2;
    u_l2.latency_max = 12;
    u_l2.beat_gap_max = 3;

    // Static leaders miss in the first 20 rounds and bimodal leaders after them, so PSEL rises and then falls
    // back, and the other sets insert by both policies.
    for (int round = 0; round < 64; round++)
      for (int s = 0; s < 64; s++) begin
        line_t line;
        int    pick;
        pick = $urandom % 8;
        if ((s % 16 == 0 && round < 20) || (s % 16 == 8 && round >= 20))
          line = make_line(27'h6F0_0000 + round, s);
        else if (s % 8 == 0)
          line = make_line(27'h600_0000 + 27'h1_0000 * (pick % 2) + s, s);
        else
          line = make_line(27'h600_0000 + 27'h1_0000 * ((pick < 4) ? pick % 2 : pick - 2) + s, s);
        send(line, fresh_wave());
        void'(replay(line, -1));
      end
    wait_idle();
    check_l2("replacement");
    check_counters("replacement");
    $display("  replacement: %0d of %0d RRPV values seen in every way of full sets at demand misses",
             model.rrpv_seen_count(), SETS * WAYS * 4);
  endtask

  // ---------------------------------------------------------------------------------------------
  // prefetch_drops: each drop case, commits, and a wait for a credit

  task automatic test_prefetch_drops();
    line_t base;
    line_t held;
    line_t first_line;
    line_t second_line;
    line_t target;
    line_t candidate;
    line_t set_lines [$];
    int    wave;
    base = make_line(27'h031_0000, 0);
    u_l2.latency_min = 30;
    u_l2.latency_max = 40;

    // commit at the default threshold 2 and distance 0
    $display("  commit, threshold 2, distance 0");
    for (int n = 0; n < 4; n++)
      serial(base + 33'(3 * n), 1, "stride 3");
    if (last_outcome != PF_ISSUED || !last_candidate_valid)
      fail("threshold 2: the reference model does not commit");
    check_counters("threshold 2");

    // commit at threshold 1, distance 2
    $display("  commit, threshold 1, distance 2");
    set_prefetch(1, 2);
    for (int n = 0; n < 3; n++)
      serial(base + 33'(194 + 5 * n), 2, "stride 5");
    if (last_outcome != PF_ISSUED || last_candidate != base + 219)
      fail("threshold 1: the reference model does not commit line base+219");

    // threshold 0 and distance 3, then threshold 3
    $display("  commit, threshold 0, distance 3, and threshold 3");
    set_prefetch(0, 3);
    serial(base + 410, 3, "stride 7");
    serial(base + 417, 3, "stride 7");
    if (last_outcome != PF_ISSUED || last_candidate != base + 445)
      fail("threshold 0: the reference model does not commit line base+445");
    set_prefetch(3, 0);
    for (int n = 0; n < 5; n++)
      serial(base + 33'(600 + n), 4, "stride 1");
    if (last_outcome != PF_ISSUED || last_candidate != base + 605)
      fail("threshold 3: the reference model does not commit line base+605");
    check_counters("thresholds");

    // present: the candidate is already in the cache
    $display("  drop, present");
    set_prefetch(2, 0);
    serial(base + 808, fresh_wave(), "present target");
    for (int n = 0; n < 4; n++)
      serial(base + 33'(800 + 2 * n), 5, "stride 2");
    if (last_outcome != PF_PRESENT || !last_candidate_valid)
      fail("present: the reference model does not drop");
    check_counters("present");

    // present: the candidate is pending behind a long fill
    $display("  drop, present while pending");
    set_prefetch(0, 0);
    target = make_line(27'h055_0001, 44);
    prepare_pair(target, first_line, second_line);
    u_l2.latency_of_line[target] = 300;
    wave = pair_wave();
    send(target, fresh_wave());
    send(first_line, wave);
    send(second_line, wave);
    wait_idle(24, 3000);
    void'(replay(target, -1));
    candidate = replay_pair(first_line, second_line, wave);
    if (candidate != target || model.prefetch(candidate) != PF_PRESENT)
      fail("present while pending: the reference model disagrees");
    check_l2("present while pending");
    check_counters("present while pending");

    // pinned: every way of set 20 is held by queued hits behind a long miss
    $display("  drop, pinned by the queue");
    for (int w = 0; w < 4; w++)
      set_lines.push_back(make_line(27'h066_0000 + w, 20));
    warm(set_lines);
    target = make_line(27'h066_3000, 20);
    prepare_pair(target, first_line, second_line);
    held = make_line(27'h066_2000, 21);
    u_l2.latency_of_line[held] = 300;
    wave = pair_wave();
    send(held, fresh_wave());
    foreach (set_lines[w])
      send(set_lines[w], fresh_wave());
    send(first_line, wave);
    send(second_line, wave);
    wait_idle(24, 3000);
    void'(replay(held, -1));
    foreach (set_lines[w])
      void'(replay(set_lines[w], -1));
    candidate = replay_pair(first_line, second_line, wave);
    if (candidate != target || model.prefetch(candidate, 4'b1111, 4'b0000) != PF_PINNED)
      fail("pinned: the reference model disagrees");
    check_l2("pinned by the queue");
    check_counters("pinned by the queue");

    // pinned: every way of set 22 is pending
    $display("  drop, every way pending");
    target = make_line(27'h077_0009, 22);
    prepare_pair(target, first_line, second_line);
    wave = pair_wave();
    for (int w = 0; w < 4; w++) begin
      u_l2.latency_of_line[make_line(27'h077_0000 + w, 22)] = 300;
      send(make_line(27'h077_0000 + w, 22), fresh_wave());
    end
    send(first_line, wave);
    send(second_line, wave);
    wait_idle(24, 3000);
    for (int w = 0; w < 4; w++)
      void'(replay(make_line(27'h077_0000 + w, 22), -1));
    candidate = replay_pair(first_line, second_line, wave);
    if (candidate != target || model.prefetch(candidate, 4'b0000, 4'b1111) != PF_PINNED)
      fail("every way pending: the reference model disagrees");
    check_l2("every way pending");
    check_counters("every way pending");

    // filtered: a prefetched line evicted unused from bimodal leader set 24
    $display("  drop, filtered");
    target = make_line(27'h088_0000, 24);
    for (int w = 0; w < 4; w++)
      serial(make_line(27'h088_0100 + w, 24), fresh_wave(), "fill set 24");
    prefetch_alone(target, PF_ISSUED, "filtered setup");
    evict(target, 27'h088_0200);
    if (model.filter_find(target) < 0)
      fail("filtered: the evicted prefetch is not in the reference model's filter");
    prefetch_alone(target, PF_FILTERED, "filtered");
    check_counters("filtered");

    // with the filter disabled the same candidate commits
    $display("  filter disabled");
    set_control(1, 0);
    prefetch_alone(target, PF_ISSUED, "filter disabled");
    set_control(1, 1);
    check_counters("filter disabled");

    // prefetch disabled: no candidate
    $display("  prefetch disabled");
    set_control(0, 1);
    prepare_pair(make_line(27'h099_0000, 30), first_line, second_line);
    wave = pair_wave();
    serial(first_line, wave, "pair first");
    serial(second_line, wave, "pair second");
    if (last_candidate_valid)
      fail("prefetch disabled: the reference model offers a candidate");
    set_control(1, 1);

    // no credit: the candidate waits, and a demand miss takes the last credit ahead of it
    $display("  waiting for a credit");
    target = make_line(27'h0AA_0000, 50);
    prepare_pair(target, first_line, second_line);
    held = make_line(27'h0AA_1000, 51);
    u_l2.hold_credits = 1;
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
    for (int n = 0; n < 7; n++)
      send(make_line(27'h0AB_0000 + n, 52 + n), fresh_wave());
    wait_drained();
    tick(30);
    for (int n = 0; n < 7; n++)
      void'(replay(make_line(27'h0AB_0000 + n, 52 + n), -1));
    reg_expect(ADDR_STATUS, 32'h0000_0011, "one credit left");
    wave = pair_wave();
    send(first_line, wave);
    send(second_line, wave);
    send(held, fresh_wave());
    wait_drained();
    tick(100);
    reg_expect(ADDR_STATUS, 32'h0000_0001, "no credit left");
    candidate = replay_pair(first_line, second_line, wave);
    if (candidate != target)
      fail("credit: the pair does not aim at its target");
    void'(replay(held, -1));
    check_l2("no credit");
    check_counters("no credit");
    u_l2.hold_credits = 0;
    wait_idle();
    if (model.prefetch(target) != PF_ISSUED)
      fail("credit: the reference model disagrees");
    expect_l2(target, 1);
    check_l2("credit returned");
    check_counters("prefetch drops");
    hazard_prefetch_write_slot();
    check_invariants("prefetch drops");
  endtask

  // ---------------------------------------------------------------------------------------------
  // filter: insertion, drop, recency, removal and the enable

  int filter_added = 0;

  // Insert evicted prefetches of new lines in set 8 until the reference model's filter is full
  // A full filter has no free entry, so each line's place in the table is its place in the model.
  task automatic filter_fill_up();
    line_t target;
    while (model.filter.size() < FILTER_ENTRIES) begin
      target = make_line(27'h150_0000 + 27'(filter_added), 8);
      prefetch_alone(target, PF_ISSUED, "fill up");
      evict(target, 27'h160_0000 + 27'(32 * filter_added));
      filter_added++;
    end
  endtask

  // Send two demand misses that the block decides at consecutive edges, and replay them
  task automatic miss_pair(line_t first_line, line_t second_line, string where);
    int       waves [2];
    line_t    lines [2];
    line_t    candidate;
    bit [3:0] busy_way;
    int       count;
    lines = '{first_line, second_line};
    foreach (lines[i]) begin
      if (model.lookup(lines[i]) >= 0)
        fail($sformatf("%s: line %h is present, the test expects a miss", where, lines[i]));
      waves[i] = fresh_wave();
      send(lines[i], waves[i]);
    end
    wait_idle();

    // the second miss finds the first one's way pending and pinned when they share a set
    busy_way = '0;
    foreach (lines[i]) begin
      void'(model.demand(lines[i], busy_way, busy_way));
      expect_l2(lines[i], 0);
      if (model.stride_update(6'(waves[i]), lines[i], candidate))
        fail($sformatf("%s: line %h offers candidate %h", where, lines[i], candidate));
      if (i == 0 && set_of(lines[0]) == set_of(lines[1]))
        busy_way = 4'(1 << model.last_way);
    end

    // with nothing holding them, L2 samples the two requests at consecutive edges
    count = u_l2.requests.size();
    if (count >= 2 && u_l2.requests[count - 1].request_edge != u_l2.requests[count - 2].request_edge + 1)
      fail($sformatf("%s: L2 requests at edges %0d and %0d, expected consecutive edges", where,
                     u_l2.requests[count - 2].request_edge, u_l2.requests[count - 1].request_edge));
    check_l2(where);
  endtask

  // Check that a line has left the filter: evict it from the cache, and its prefetch commits
  // Hits on the other ways first leave the line alone at the highest RRPV, because a line inserted at
  // RRPV 2 outlives any number of insertions at 3.
  task automatic filter_absent(line_t line, int tag_base, string where);
    int set;
    int way;
    if (model.filter_find(line) >= 0)
      fail($sformatf("%s: line %h is still in the reference model's filter", where, line));
    set = set_of(line);
    way = model.lookup(line);
    for (int w = 0; w < WAYS; w++)
      if (way >= 0 && w != way && model.valid[set][w])
        serial(model.line_in(set, w), fresh_wave(), "use");
    evict(line, tag_base);
    prefetch_alone(line, PF_ISSUED, where);
  endtask

  // Insert a marked victim and remove the entry at a position of the full filter, at consecutive edges
  // The first command shifts the whole table, so the second one's line is one place further back
  // than where its match was found.
  task automatic filter_insert_then_remove(int position, int tag_base);
    line_t marked;
    line_t removed;
    int    set;
    $display("  insertion and removal at consecutive edges, entry at position %0d", position);
    filter_fill_up();
    set = 40;
    marked = make_line(tag_base, set);
    prefetch_alone(marked, PF_ISSUED, "marked victim");
    for (int n = 1; n < 24 && model.demand_victim(set) != model.lookup(marked); n++)
      serial(make_line(tag_base + n, set), fresh_wave(), "fill set 40");
    if (model.demand_victim(set) != model.lookup(marked) || model.filter.size() != FILTER_ENTRIES)
      fail($sformatf("filter: the test did not make line %h the next victim of a full filter", marked));
    removed = model.filter[position];
    miss_pair(make_line(tag_base + 27'h40, set), removed, $sformatf("insert, then remove position %0d", position));
    if (model.filter_find(marked) < 0 || model.filter_find(marked) > 1)
      fail($sformatf("filter: marked line %h is not among the two most recent entries of the reference model",
                     marked));
    filter_absent(removed, tag_base + 27'h80, $sformatf("removed behind an insertion from position %0d", position));
  endtask

  // Remove two entries of the full filter at consecutive edges, the second behind the first
  task automatic filter_remove_twice(int first_position, int second_position, int tag_base);
    line_t first_line;
    line_t second_line;
    $display("  two removals at consecutive edges, entries at positions %0d and %0d", first_position,
             second_position);
    filter_fill_up();
    first_line = model.filter[first_position];
    second_line = model.filter[second_position];
    miss_pair(first_line, second_line, "two removals");
    filter_absent(first_line, tag_base, "first removal");
    filter_absent(second_line, tag_base + 27'h40, "second removal");
  endtask

  // Remove an entry by a miss that inserts nothing, then refresh an entry behind the free place
  // The refresh moves the free place one step back, and the removed line must not come back with it.
  task automatic filter_hole(int position, int tag_base);
    line_t removed;
    line_t refreshed;
    line_t first_line;
    line_t second_line;
    int    set;
    int    victim;
    $display("  removal leaving a free entry at position %0d, then a refresh behind it", position);
    filter_fill_up();
    for (int n = 0; n < 24; n++) begin
      set = set_of(model.filter[position]);
      victim = model.demand_victim(set);
      if (!model.valid[set][victim] || !model.unused[set][victim])
        break;
      serial(make_line(tag_base + n, set), fresh_wave(), "evict a marked line");
    end
    removed = model.filter[position];
    refreshed = model.filter[position + 8];
    prepare_pair(refreshed, first_line, second_line);
    if (model.filter_find(removed) != position || model.filter.size() != FILTER_ENTRIES)
      fail($sformatf("filter: line %h is not at position %0d of a full filter", removed, position));
    serial(removed, fresh_wave(), "remove");
    if (model.filter.size() != FILTER_ENTRIES - 1)
      fail("filter: the test's demand miss did not leave a free entry");
    prefetch_alone(refreshed, PF_FILTERED, $sformatf("refresh behind a free entry at position %0d", position));
    if (model.filter.size() != FILTER_ENTRIES - 1)
      fail("filter: the free entry was taken before the refresh");
    filter_absent(removed, tag_base + 27'h40, $sformatf("removed from position %0d", position));
  endtask

  // Probe every entry of the reference model's filter, in order of recency
  task automatic filter_probe_all(string where);
    line_t lines [$];
    lines = model.filter;
    foreach (lines[i])
      if (model.filter_find(lines[i]) >= 0)
        prefetch_alone(lines[i], PF_FILTERED, where);
  endtask

  task automatic test_filter();
    line_t prefetched [$];
    line_t target;
    u_l2.latency_min = 30;
    u_l2.latency_max = 36;
    set_prefetch(0, 0);
    for (int w = 0; w < 4; w++)
      serial(make_line(27'h0D8_0000 + w, 8), fresh_wave(), "fill set 8");

    // insert one line more than the filter holds, each evicted unused from bimodal leader set 8
    // Each tag has every high bit set but one, and the zero walks, so that each entry compares bits of both values.
    $display("  inserting %0d evicted prefetches", FILTER_ENTRIES + 1);
    for (int n = 0; n < FILTER_ENTRIES + 1; n++) begin
      target = make_line((27'h7FF_FFC0 & ~(27'(1) << (6 + n % 21))) | 27'(n), 8);
      prefetched.push_back(target);
      prefetch_alone(target, PF_ISSUED, "insert");
      evict(target, 27'h0E0_0000 + 32 * n);
      if (model.filter_find(target) != 0)
        fail($sformatf("filter: the test did not evict prefetched line %h unused", target));
    end
    check_counters("filter insertion");

    // probe every position, most recent first, so that each drop moves the entry at the next position to the front
    $display("  probing filter positions 0 to %0d", FILTER_ENTRIES - 1);
    for (int position = 0; position < FILTER_ENTRIES; position++) begin
      target = prefetched[FILTER_ENTRIES - position];
      if (model.filter_find(target) != position)
        fail($sformatf("filter: line %h is at position %0d of the reference model, expected %0d", target,
                       model.filter_find(target), position));
      prefetch_alone(target, PF_FILTERED, $sformatf("position %0d", position));
    end
    check_counters("filter positions");

    // the first one was replaced as least recent, the second one is still there
    $display("  least recent replaced");
    prefetch_alone(prefetched[1], PF_FILTERED, "second entry");
    prefetch_alone(prefetched[0], PF_ISSUED, "first entry");
    check_counters("filter recency");

    // a demand miss removes its line from the filter
    $display("  removal by a demand miss");
    serial(prefetched[2], fresh_wave(), "demand");
    if (model.filter_find(prefetched[2]) >= 0)
      fail("filter: the reference model kept a demanded line");
    evict(prefetched[2], 27'h0F0_0000);
    prefetch_alone(prefetched[2], PF_ISSUED, "removed entry");
    check_counters("filter removal");

    // a prefetched line that a demand used is not inserted
    $display("  used prefetch not inserted");
    target = make_line(27'h0F8_0000, 32);
    prefetch_alone(target, PF_ISSUED, "used");
    serial(target, fresh_wave(), "use");
    evict(target, 27'h0F8_0100);
    prefetch_alone(target, PF_ISSUED, "used again");

    // with the filter disabled, a match commits
    $display("  filter disabled");
    set_control(1, 0);
    prefetch_alone(prefetched[5], PF_ISSUED, "disabled match");
    set_control(1, 1);
    prefetch_alone(prefetched[6], PF_FILTERED, "enabled again");
    check_counters("filter enable");

    // commands at consecutive edges, and a free entry passed by a refresh
    filter_insert_then_remove(0, 27'h170_0000);
    filter_insert_then_remove(15, 27'h171_0000);
    filter_insert_then_remove(36, 27'h172_0000);
    filter_insert_then_remove(FILTER_ENTRIES - 1, 27'h173_0000);
    filter_remove_twice(10, 22, 27'h174_0000);
    filter_hole(16, 27'h175_0000);
    filter_hole(33, 27'h176_0000);
    check_counters("consecutive commands");
    $display("  probing every entry");
    filter_probe_all("every entry");
    check_counters("filter contents");
    if (model.aging_cases != 0)
      $display("  note: %0d prefetch commits replaced a line below RRPV 3", model.aging_cases);
    check_invariants("filter");
  endtask

  // ---------------------------------------------------------------------------------------------
  // hazards

  // DR-1: back-to-back requests to one line and one set, and to a line just taken as a victim
  task automatic hazard_back_to_back();
    line_t line;
    line_t victim_line;
    line_t newcomer;
    int    victim_way;
    bit [3:0] busy_way;
    $display("  DR-1 back-to-back to one line");
    u_l2.latency_min = 10;
    u_l2.latency_max = 20;
    line = make_line(27'h111_0000, 5);
    for (int n = 0; n < 4; n++)
      send(line, fresh_wave());
    wait_idle();
    for (int n = 0; n < 4; n++)
      if (replay(line, -1) != (n > 0))
        fail("DR-1: the reference model disagrees on one line");
    check_l2("DR-1 one line");

    $display("  DR-1 back-to-back to one set");
    for (int n = 1; n < 4; n++)
      send(make_line(27'h111_0000 + n, 5), fresh_wave());
    send(make_line(27'h111_0001, 5), fresh_wave());
    wait_idle();
    for (int n = 1; n < 4; n++)
      void'(replay(make_line(27'h111_0000 + n, 5), -1));
    void'(replay(make_line(27'h111_0001, 5), -1));
    check_l2("DR-1 one set");

    // a miss takes a victim, and the victim's old line follows at once
    for (int round = 0; round < 4; round++) begin
      $display("  DR-1 a line just taken as a victim, round %0d", round);
      newcomer = make_line(27'h122_0000 + round, 5);
      victim_way = model.demand_victim(5);
      victim_line = model.line_in(5, victim_way);
      send(newcomer, fresh_wave());
      send(victim_line, fresh_wave());
      send(newcomer, fresh_wave());
      send(victim_line, fresh_wave());
      wait_idle();
      void'(replay(newcomer, -1));
      if (model.last_way != victim_way)
        fail("DR-1: the reference model chose another victim");
      busy_way = 4'(1 << victim_way);
      if (replay(victim_line, -1, busy_way, busy_way))
        fail("DR-1: the reference model hits on the evicted line");
      if (!replay(newcomer, -1) || !replay(victim_line, -1))
        fail("DR-1: the reference model misses on an allocated line");
      check_l2($sformatf("DR-1 victim round %0d", round));
    end
    check_counters("DR-1");
  endtask

  // R2-2: a request held at E3 behind an allocation
  task automatic hazard_held_behind_allocation();
    line_t newcomer;
    line_t victim_line;
    line_t other;
    int    victim_way;
    bit [3:0] busy_way;
    $display("  R2-2 a request held at E3 behind an allocation");
    u_l2.hold_credits = 1;
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
    for (int n = 0; n < 7; n++)
      send(make_line(27'h133_0000 + n, 40 + n), fresh_wave());
    wait_drained();
    tick(20);
    for (int n = 0; n < 7; n++)
      void'(replay(make_line(27'h133_0000 + n, 40 + n), -1));
    newcomer = make_line(27'h133_1000, 5);
    other = make_line(27'h133_1001, 5);
    victim_way = model.demand_victim(5);
    victim_line = model.line_in(5, victim_way);

    // the newcomer takes the last credit, and the evicted line holds at E3 behind it
    send(newcomer, fresh_wave());
    send(victim_line, fresh_wave());
    send(newcomer, fresh_wave());
    send(other, fresh_wave());
    tick(120);
    u_l2.hold_credits = 0;
    wait_idle();
    void'(replay(newcomer, -1));
    if (replay(victim_line, -1))
      fail("R2-2: the reference model hits on the evicted line");
    busy_way = 4'(1 << model.last_way);
    if (!replay(newcomer, -1, busy_way, busy_way))
      fail("R2-2: the reference model misses on the allocated line");
    busy_way = busy_way | 4'(1 << model.last_way);
    void'(replay(other, -1, busy_way, busy_way));
    check_l2("R2-2");
    check_counters("R2-2");
  endtask

  // DR-2: a demand after its prefetch, at L2 latencies below and above the pipeline depth
  task automatic hazard_demand_after_prefetch();
    set_prefetch(0, 0);
    for (int pass = 0; pass < 2; pass++) begin
      $display("  DR-2 demand after its prefetch, L2 latency %0d", pass == 0 ? 2 : 40);
      for (int delay = 0; delay < 12; delay++) begin
        line_t target;
        line_t first_line;
        line_t second_line;
        line_t candidate;
        int    wave;
        int    count_before;
        int    waited;
        u_l2.latency_min = 30;
        u_l2.latency_max = 30;
        target = make_line(27'h150_0000 + 16 * pass + delay, 9 + 2 * delay);
        prepare_pair(target, first_line, second_line);
        u_l2.latency_min = (pass == 0) ? 2 : 40;
        u_l2.latency_max = (pass == 0) ? 3 : 44;
        wave = pair_wave();
        count_before = u_l2.requests.size();
        send(first_line, wave);
        send(second_line, wave);

        // demand the line a set time after its prefetch request
        waited = 0;
        while (u_l2.requests.size() == count_before && waited < 200) begin
          tick();
          waited++;
        end
        if (u_l2.requests.size() == count_before)
          fail("DR-2: no prefetch request");
        tick(delay);
        send(target, fresh_wave());
        send(target, fresh_wave());
        wait_idle();
        candidate = replay_pair(first_line, second_line, wave);
        if (candidate != target || model.prefetch(target) != PF_ISSUED)
          fail("DR-2: the reference model does not commit the prefetch");
        expect_l2(target, 1);
        if (!replay(target, -1) || !replay(target, -1))
          fail("DR-2: the reference model misses on the prefetched line");
        check_l2($sformatf("DR-2 latency pass %0d delay %0d", pass, delay));
      end
    end
    check_counters("DR-2");
  endtask

  // R2-1: demands for the old line and the prefetched line while the prefetch's tag write waits
  task automatic hazard_delayed_prefetch_write();
    line_t fillers [$];
    set_prefetch(0, 0);
    u_l2.latency_min = 30;
    u_l2.latency_max = 40;
    for (int s = 0; s < 8; s++)
      fillers.push_back(make_line(27'h160_0000 + s, 10 + s));
    warm(fillers);
    for (int offset = 1; offset <= 6; offset++) begin
      line_t target;
      line_t first_line;
      line_t second_line;
      line_t old_line;
      line_t candidate;
      int    victim_way;
      int    target_set;
      int    wave;
      int    used;
      bit [3:0] busy_way;
      target_set = (offset % 2) ? 24 : 40;
      $display("  R2-1 old and new line %0d requests after the prefetch lookup", offset);

      // a full target set, and the pair's lines
      for (int w = 0; w < 4; w++)
        if (!model.valid[target_set][w])
          serial(make_line(27'h170_0000 + 8 * w + offset, target_set), fresh_wave(), "fill");
      target = make_line(27'h180_0000 + offset, target_set);
      prepare_pair(target, first_line, second_line);
      victim_way = model.prefetch_victim(target_set);
      old_line = model.line_in(target_set, victim_way);

      // pair, hits with one gap for the lookup, then the old and new lines in a gapless stream
      wave = pair_wave();
      send(first_line, wave);
      send(second_line, wave);
      used = 0;
      for (int n = 0; n < 10; n++)
        send(fillers[used++ % 8], fresh_wave());
      send(fillers[used++ % 8], fresh_wave(), 1);
      for (int n = 1; n < offset; n++)
        send(fillers[used++ % 8], fresh_wave());
      send(old_line, fresh_wave());
      send(target, fresh_wave());
      send(old_line, fresh_wave());
      for (int n = 0; n < 30; n++)
        send(fillers[(used + n) % 8], fresh_wave());
      wait_idle();

      // replay
      candidate = replay_pair(first_line, second_line, wave);
      if (candidate != target)
        fail("R2-1: the pair does not aim at its target");
      for (int n = 0; n < used; n++)
        void'(replay(fillers[n % 8], -1));
      if (model.prefetch(target) != PF_ISSUED)
        fail("R2-1: the reference model does not commit the prefetch");
      if (model.last_way != victim_way)
        fail("R2-1: the reference model's prefetch took another way");
      expect_l2(target, 1);
      busy_way = 4'(1 << victim_way);
      if (replay(old_line, -1, busy_way, busy_way))
        fail("R2-1: the reference model hits on the old line");
      if (!replay(target, -1))
        fail("R2-1: the reference model misses on the prefetched line");
      void'(replay(old_line, -1));
      for (int n = 0; n < 30; n++)
        void'(replay(fillers[(used + n) % 8], -1));
      check_l2($sformatf("R2-1 offset %0d", offset));
    end
    check_counters("R2-1");
  endtask

  // A prefetch's delayed tag write, or its lookup, must not take a cycle in which an allocation writes the tags
  // The stream ends with demand misses, so their tag writes fall in the first cycles with no read.
  task automatic hazard_prefetch_write_slot();
    line_t fillers [$];
    int    case_index;
    set_prefetch(0, 0);
    u_l2.latency_min = 30;
    u_l2.latency_max = 40;
    for (int s = 0; s < 8; s++)
      fillers.push_back(make_line(27'h190_0000 + s, 10 + s));
    warm(fillers);
    case_index = 0;
    for (int lookup_late = 0; lookup_late < 2; lookup_late++)
      for (int tail = 1; tail <= 3; tail++)
        for (int offset = 1; offset <= 3; offset++) begin
          line_t target;
          line_t first_line;
          line_t second_line;
          line_t candidate;
          line_t missing [$];
          int    target_set;
          int    wave;
          int    used;
          target_set = 20 + 2 * case_index;
          $display("  prefetch %s against %0d allocation writes, %0d more hits before them",
                   lookup_late ? "lookup" : "tag write", tail, offset);

          // the pair's lines, and new lines for the misses at the end of the stream
          target = make_line(27'h1A4_0000 + case_index, target_set);
          prepare_pair(target, first_line, second_line);
          missing.delete();
          for (int k = 0; k < tail; k++)
            missing.push_back(make_line(27'h1A6_0000 + 4 * case_index + k, 56 + k));

          // pair, hits, one gap for the lookup unless it must wait for the end of the stream, then the misses
          wave = pair_wave();
          send(first_line, wave);
          send(second_line, wave);
          used = 0;
          for (int n = 0; n < 10; n++)
            send(fillers[used++ % 8], fresh_wave());
          send(fillers[used++ % 8], fresh_wave(), lookup_late ? 0 : 1);
          for (int n = 0; n < offset; n++)
            send(fillers[used++ % 8], fresh_wave());
          foreach (missing[k])
            send(missing[k], fresh_wave());
          wait_idle();

          // replay, with the prefetch decided before or after the misses
          candidate = replay_pair(first_line, second_line, wave);
          if (candidate != target)
            fail("prefetch write slot: the pair does not aim at its target");
          for (int n = 0; n < used; n++)
            void'(replay(fillers[n % 8], -1));
          if (lookup_late)
            foreach (missing[k])
              void'(replay(missing[k], -1));
          if (model.prefetch(target) != PF_ISSUED)
            fail("prefetch write slot: the reference model does not commit the prefetch");
          expect_l2(target, 1);
          if (!lookup_late)
            foreach (missing[k])
              void'(replay(missing[k], -1));
          check_l2($sformatf("prefetch write slot case %0d", case_index));

          // the prefetched line hits with its own data, with no second L2 request
          if (model.lookup(target) < 0)
            fail("prefetch write slot: the reference model lost the prefetched line");
          serial(target, fresh_wave(), "prefetched line");
          case_index++;
        end
    check_counters("prefetch write slot");
  endtask

  // DR-3 and DR-5: hit streams with gaps that prefetches fill, and fill beats at every phase
  task automatic hazard_stream(int period, int count, bit all_phases, int tag, string name);
    line_t  present [$];
    bit     phase_seen [int];
    int     beats_before;
    int     refused_before;
    int     pairs;
    longint first_accept;
    longint last_accept;
    $display("  %s: hits with a gap every %0d cycles", name, period);
    set_prefetch(0, 0);
    u_l2.latency_min = 3;
    u_l2.latency_max = 40;
    u_l2.beat_order = 2;
    u_l2.beat_gap_max = 9;
    for (int s = 0; s < 32; s++)
      present.push_back(make_line(tag, (s < 16) ? s : s + 16));
    for (int s = 0; s < 32; s++)
      send(present[s], fresh_wave());
    wait_idle();

    // pairs from sets 0..14 and 15 of a page aim at new lines in sets 16..30 of the same page, each once in the
    // first 30 pairs
    beats_before = u_l2.beats_sent;
    refused_before = refused_total;
    first_accept = cycle + 1;
    pairs = 0;
    for (int n = 0; n < count; n++) begin
      int gap;
      gap = (n % (period - 1) == 0 && n > 0) ? 1 : 0;
      if (n % 24 == 5 && n % (period - 1) != (period - 2)) begin
        int wave;
        wave = pair_wave();
        send(make_line(tag, 32 * (pairs % 2) + 14 - (pairs / 2) % 15), wave, gap, 1);
        send(make_line(tag, 32 * (pairs % 2) + 15), wave, 0, 1);
        pairs++;
        n++;
      end else begin
        send(present[$urandom % 32], fresh_wave(), gap, 1);
      end
    end
    wait_drained();
    last_accept = response_edge[last_index] - latency_of[last_index];
    wait_idle();

    // every offer taken at once, and fill beats seen at every phase of the gap period
    if (refused_total != refused_before)
      fail($sformatf("%s: %0d offers refused during the stream", name, refused_total - refused_before));
    for (longint clock_edge = first_accept; clock_edge <= last_accept; clock_edge++)
      if (u_l2.beat_at(clock_edge))
        phase_seen[int'((clock_edge - first_accept) % period)] = 1;
    $display("  %s: %0d pairs, %0d fill beats, %0d of %0d phases", name, pairs, u_l2.beats_sent - beats_before,
             phase_seen.num(), period);
    if (all_phases && phase_seen.num() != period)
      fail($sformatf("%s: fill beats at %0d of %0d phases of the stream", name, phase_seen.num(), period));
  endtask

  // DR-8: holds from pinned sets, no credit and a full queue, under back-to-back traffic
  task automatic hazard_holds();
    line_t set_lines [$];
    line_t held;
    line_t newcomer;
    int    accepted_before;
    int    accepted_during;
    bit [3:0] pinned;
    set_control(0, 1);
    u_l2.latency_min = 6;
    u_l2.latency_max = 12;

    // a miss into a set whose four ways are pinned by hits queued behind a long miss
    $display("  DR-8 hold from a pinned set, in 16 rounds");
    for (int w = 0; w < 4; w++)
      set_lines.push_back(make_line(27'h1B0_0000 + w, 12));
    warm(set_lines);

    // Repeat the hold so that the queued hits stand in every queue entry
    // A round pushes 19 entries when it goes as the reference model says (the long miss, four hits, the
    // newcomer, 12 new misses and one refetch), so the four hits start 3 entries further on in each round and
    // every entry holds each of their ways in some round. The bench does not see the queue's pointer.
    for (int round = 0; round < 16; round++) begin
      held = make_line(27'h1B1_0000 + round, 13);
      newcomer = make_line(27'h1B2_0000 + round, 12);
      u_l2.latency_of_line[held] = 120;
      send(held, fresh_wave());
      foreach (set_lines[w])
        send(set_lines[w], fresh_wave());
      send(newcomer, fresh_wave());
      for (int n = 0; n < 12; n++)
        send(make_line(27'h1B3_0000 + 27'h100 * round + n, 14 + n), fresh_wave());
      wait_idle();
      void'(replay(held, -1));
      foreach (set_lines[w])
        void'(replay(set_lines[w], -1));

      // the hold ends when the first queued hit has left the issue register
      pinned = '0;
      for (int w = 1; w < 4; w++)
        pinned = pinned | 4'(1 << model.lookup(set_lines[w]));
      void'(replay(newcomer, -1, pinned, 4'b0));
      for (int n = 0; n < 12; n++)
        void'(replay(make_line(27'h1B3_0000 + 27'h100 * round + n, 14 + n), -1));
      check_l2($sformatf("DR-8 pinned set, round %0d", round));
      foreach (set_lines[w])
        serial(set_lines[w], fresh_wave(), "after the hold");
    end
    check_counters("DR-8 pinned set");

    // nine misses with no credit returned
    $display("  DR-8 hold with no credit");
    u_l2.hold_credits = 1;
    for (int n = 0; n < 9; n++)
      send(make_line(27'h1C0_0000 + n, 30 + n), fresh_wave());
    for (int n = 0; n < 10; n++)
      send(set_lines[n % 4], fresh_wave());
    tick(80);
    reg_expect(ADDR_STATUS, 32'h0000_0001, "no credit");
    if (u_l2.requests.size() - l2_checked != 8)
      fail($sformatf("DR-8: %0d L2 requests with 8 credits", u_l2.requests.size() - l2_checked));
    u_l2.hold_credits = 0;
    wait_idle();
    for (int n = 0; n < 9; n++)
      void'(replay(make_line(27'h1C0_0000 + n, 30 + n), -1));
    for (int n = 0; n < 10; n++)
      void'(replay(set_lines[n % 4], -1));
    check_l2("DR-8 no credit");

    // nine misses with no fill returned
    $display("  DR-8 hold with every miss buffer busy");
    u_l2.hold_fills = 1;
    for (int n = 0; n < 9; n++)
      send(make_line(27'h1D0_0000 + n, 39 + n), fresh_wave());
    for (int n = 0; n < 10; n++)
      send(set_lines[n % 4], fresh_wave());
    tick(80);
    reg_expect(ADDR_STATUS, 32'h0000_0881, "every miss buffer busy");
    u_l2.hold_fills = 0;
    wait_idle();
    for (int n = 0; n < 9; n++)
      void'(replay(make_line(27'h1D0_0000 + n, 39 + n), -1));
    for (int n = 0; n < 10; n++)
      void'(replay(set_lines[n % 4], -1));
    check_l2("DR-8 miss buffers");

    // a full queue behind a long miss: two skid entries, s0, s1, s2 and 16 queue entries take 21 requests
    $display("  DR-8 full queue");
    held = make_line(27'h1E0_0000, 60);
    u_l2.latency_of_line[held] = 150;
    send(held, fresh_wave());
    for (int n = 0; n < 40; n++)
      send(make_line(27'h1C0_0000 + n % 9, 30 + n % 9), fresh_wave());
    accepted_before = accepted_total;
    tick(100);
    accepted_during = accepted_total - accepted_before;
    wait_idle();
    $display("  DR-8: %0d requests accepted behind the long miss", accepted_during);
    if (accepted_during != 21)
      fail($sformatf("DR-8: %0d requests accepted behind a long miss, expected 21", accepted_during));
    void'(replay(held, -1));
    for (int n = 0; n < 40; n++)
      void'(replay(make_line(27'h1C0_0000 + n % 9, 30 + n % 9), -1));
    check_l2("DR-8 full queue");
    check_counters("DR-8");
  endtask

  task automatic test_hazards();
    set_control(0, 1);
    hazard_back_to_back();
    hazard_held_behind_allocation();
    set_control(1, 1);
    hazard_demand_after_prefetch();
    hazard_delayed_prefetch_write();
    hazard_holds();
    set_control(1, 1);
    hazard_stream(8, 600, 1, 27'h1A0_0000, "DR-3");
    hazard_stream(16, 400, 0, 27'h1A8_0000, "DR-5");
    check_invariants("hazards");
  endtask

  // ---------------------------------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic

  task automatic random_traffic(int count, int line_pool, int tag_base, int gap_max);
    for (int n = 0; n < count; n++) begin
      int pick;
      pick = $urandom % line_pool;
      send_request(make_line(tag_base + pick / 64 * 7, pick % 64), n % 40, random_word_sel(),
                   ($urandom % 4 == 0) ? 16'($urandom) : 16'hFFFF, (gap_max > 0) ? $urandom % (gap_max + 1) : 0, 0);
    end
  endtask

  // Forget what the core reset discards, once L2 has drained
  task automatic after_core_reset();
    u_l2.restart();
    model.reset();
    epoch++;
    u_l2.epoch = epoch;
    accepted_mark = accepted_total;
    l2_mark = u_l2.requests.size();
    l2_checked = l2_mark;
    l2_expected.delete();
  endtask

  task automatic core_reset_pulse(string where);
    int waited;
    $display("  %s: rst_n falls with %0d requests in flight and %0d fills outstanding", where, expected.size(),
             u_l2.outstanding());
    #(quarter_ns * 0.5);
    rst_n = 0;
    tick(4);

    // AXI keeps working while the core is in reset
    reg_expect(ADDR_STATUS, 32'h0000_0080, {where, ": STATUS during the core reset"});
    reg_expect(ADDR_HIT_COUNT, 32'h0, {where, ": HIT_COUNT during the core reset"});
    reg_write(ADDR_PREFETCH, 32'h0000_0012);
    reg_expect(ADDR_PREFETCH, 32'h0000_0012, {where, ": PREFETCH written during the core reset"});
    reg_write(ADDR_PREFETCH, 32'h0000_0002);

    // L2 drains while the core is in reset
    waited = 0;
    while (!u_l2.idle() && waited < 3000) begin
      tick();
      waited++;
    end
    $display("  %s: L2 drained %0d cycles after the AXI accesses in the reset", where, waited);
    tick(3);
    after_core_reset();
    rst_n = 1;
    wait_ready();
    check_ready_delay(64, 64, where);
  endtask

  task automatic test_core_reset();
    int count_before;
    u_l2.latency_min = 5;
    u_l2.latency_max = 60;

    // a reset with requests, fills and credits in flight and req_valid high
    random_traffic(300, 256, 27'h200_0000, 0);
    while (accepted_total < 200)
      tick();
    core_reset_pulse("reset one");
    if (!valid_at_first_ready)
      fail("core reset: no request offered at the first edge of req_ready");
    wait_idle();

    // every line of every set misses after the reset
    $display("  every line misses after the reset");
    for (int s = 0; s < 64; s++)
      send(make_line(27'h200_0000, s), s % 40);
    for (int s = 0; s < 64; s++)
      send(make_line(27'h200_0000, s), s % 40);
    wait_idle();
    check_invariants("after reset one");
    count_before = u_l2.requests.size();

    // exactly 8 credits after the reset
    $display("  eight credits after the reset");
    u_l2.hold_credits = 1;
    for (int n = 0; n < 9; n++)
      send(make_line(27'h210_0000 + n, n), 3);
    tick(100);
    if (u_l2.requests.size() - count_before != 8)
      fail($sformatf("core reset: %0d L2 requests with credits held, expected 8", u_l2.requests.size() - count_before));
    u_l2.hold_credits = 0;
    wait_idle();

    // a reset while L2 drains slowly
    u_l2.latency_min = 60;
    u_l2.latency_max = 200;
    random_traffic(200, 256, 27'h220_0000, 0);
    count_before = accepted_total;
    while (accepted_total < count_before + 100)
      tick();
    core_reset_pulse("reset two");
    u_l2.latency_min = 5;
    u_l2.latency_max = 60;
    wait_idle();
    check_invariants("after reset two");

    // an invalidate written while the core is in reset is taken after the reset sweep
    $display("  invalidate written during a core reset");
    random_traffic(100, 128, 27'h230_0000, 0);
    wait_idle();
    rst_n = 0;
    tick(4);
    reg_write(ADDR_COMMAND, 32'h1);
    reg_expect(ADDR_COMMAND, 32'h1, "INVALIDATE_BUSY during the core reset");
    after_core_reset();
    rst_n = 1;
    wait_ready(3000);
    check_ready_delay(64, 64, "invalidate after reset");
    tick(150);
    reg_expect(ADDR_COMMAND, 32'h0, "INVALIDATE_BUSY after the invalidate");
    random_traffic(100, 128, 27'h230_0000, 0);
    wait_idle();
    check_invariants("core reset");
  endtask

  // ---------------------------------------------------------------------------------------------
  // axi_reset: axi_rst_n alone in mid-traffic

  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0]  response;
    int          refused_before;
    u_l2.latency_min = 5;
    u_l2.latency_max = 30;
    set_control(0, 0);
    set_prefetch(1, 3);

    // warm the lines, then a hit stream across the AXI reset
    for (int s = 0; s < 64; s++)
      send(make_line(27'h300_0000, s), fresh_wave());
    wait_idle();
    clear_counters();
    refused_before = refused_total;
    for (int n = 0; n < 600; n++)
      send(make_line(27'h300_0000, n % 64), fresh_wave(), 0, 1);
    tick(50);

    // a read offered during the reset, taken after it
    $display("  axi_rst_n falls in mid-traffic, with a read offered during the reset");
    fork
      begin
        #(quarter_ns * 0.5);
        axi_rst_n = 0;
        tick(6);
        u_axi.read(ADDR_CONTROL, data, response);
        if (response !== OKAY || data !== 32'h3)
          fail($sformatf("read offered during the AXI reset: %h response %b, expected 3 OKAY", data, response));
      end
      begin
        tick(14);
        axi_rst_n = 1;
      end
    join
    $display("  read offered during the reset taken at clk edge %0d", u_axi.last_read_accept);

    // the configuration is back to its defaults
    reg_expect(ADDR_PREFETCH, 32'h2, "PREFETCH after the AXI reset");
    reg_expect(ADDR_COMMAND, 32'h0, "COMMAND after the AXI reset");
    model.reset_registers();
    track.reset_registers();
    wait_idle();

    // the cache ran on: every hit counted, none refused
    if (refused_total != refused_before)
      fail("req_ready fell during the AXI reset");
    check_invariants("AXI reset");

    // a write offered during a reset
    $display("  write offered during an AXI reset");
    fork
      begin
        #(quarter_ns * 0.5);
        axi_rst_n = 0;
        tick(6);
        reg_write(ADDR_CONTROL, 32'h1);
      end
      begin
        tick(12);
        axi_rst_n = 1;
      end
    join
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL written across the AXI reset");
    reg_write(ADDR_CONTROL, 32'h3);

    // an invalidate taken by the core completes across an AXI reset
    $display("  invalidate, then an AXI reset");
    for (int n = 0; n < 300; n++)
      send(make_line(27'h300_0000, n % 64), n % 40);
    tick(20);
    invalidate_armed = 1;
    ready_low_run = 0;
    reg_write(ADDR_COMMAND, 32'h1);
    axi_rst_n = 0;
    tick(8);
    axi_rst_n = 1;
    wait_idle(24, 4000);
    if (invalidate_armed)
      fail("the invalidate did not complete across the AXI reset");
    reg_expect(ADDR_COMMAND, 32'h0, "INVALIDATE_BUSY after the AXI reset");
    check_invariants("invalidate across the AXI reset");
  endtask

  // ---------------------------------------------------------------------------------------------
  // invalidate: in mid-traffic, then every line misses

  task automatic invalidate_now(string where, int limit = 5000);
    logic [31:0] data;
    int polls;
    invalidate_armed = 1;
    ready_low_run = 0;
    reg_write(ADDR_COMMAND, 32'h1);
    polls = 0;
    do begin
      reg_read(ADDR_COMMAND, data);
      polls++;
    end while (data[0] && polls < limit);
    if (data !== 32'h0)
      fail($sformatf("%s: COMMAND reads %h after the invalidate", where, data));
  endtask

  // Read STATUS and compare READY with req_ready in the cycle whose value the read returns
  // With no request offered the skid buffer is empty, so req_ready is exactly the core's accepting state.
  task automatic status_against_ready(output logic [31:0] data, input string where);
    longint sample;
    reg_read(ADDR_STATUS, data);
    sample = u_axi.last_read_accept + 2;
    if (!ready_at.exists(sample))
      fail($sformatf("%s: no req_ready record for edge %0d", where, sample));
    else if (data[0] !== ready_at[sample])
      fail($sformatf("%s: STATUS %h read at edge %0d has READY %0d, but req_ready was %0d in that cycle", where,
                     data, sample, data[0], ready_at[sample]));
  endtask

  // STATUS.READY is 0 from the edge an invalidate is taken until its sweep ends
  task automatic invalidate_status();
    logic [31:0] data;
    int          polls;
    int          draining_reads;
    int          sweeping_reads;
    $display("  STATUS while an invalidate waits for its fills and sweeps");
    set_control(0, 1);
    u_l2.latency_min = 4;
    u_l2.latency_max = 8;
    u_l2.hold_fills = 1;
    u_l2.hold_credits = 1;
    for (int n = 0; n < 3; n++)
      send(make_line(27'h430_0000 + n, 5 + 9 * n), fresh_wave());
    tick(60);
    ready_at.delete();
    ready_recording = 1;
    status_against_ready(data, "before the invalidate");
    if (data !== 32'h0000_0351)
      fail($sformatf("STATUS %h with three fills held, expected 00000351", data));

    // taken at once, then waiting for the three fills
    invalidate_armed = 1;
    ready_low_run = 0;
    reg_write(ADDR_COMMAND, 32'h1);
    for (int n = 0; n < 3; n++) begin
      status_against_ready(data, "invalidate waiting for fills");
      if (data !== 32'h0000_0350)
        fail($sformatf("STATUS %h while the invalidate waits for three fills, expected 00000350", data));
    end
    reg_expect(ADDR_COMMAND, 32'h1, "INVALIDATE_BUSY while waiting for fills");

    // the fills complete, the sweep runs, and READY rises with req_ready
    u_l2.hold_fills = 0;
    draining_reads = 0;
    sweeping_reads = 0;
    polls = 0;
    do begin
      status_against_ready(data, "invalidate draining or sweeping");
      polls++;
      if (data[0] === 1'b0 && data[11:8] != 0)
        draining_reads++;
      if (data[0] === 1'b0 && data[11:8] == 0)
        sweeping_reads++;
      if (data[7:4] != 4'd5)
        fail($sformatf("STATUS %h during the invalidate, expected 5 credits", data));
    end while (data[0] !== 1'b1 && polls < 200);
    if (data !== 32'h0000_0051)
      fail($sformatf("STATUS %h after the invalidate, expected 00000051", data));
    reg_expect(ADDR_COMMAND, 32'h0, "INVALIDATE_BUSY after READY rose");
    $display("  STATUS: %0d reads while fills completed, %0d while sweeping, READY after %0d reads", draining_reads,
             sweeping_reads, polls);
    if (sweeping_reads == 0)
      fail("no STATUS read fell inside the sweep");
    ready_recording = 0;
    u_l2.hold_credits = 0;
    wait_idle();
    if (invalidate_armed)
      fail("STATUS: no sweep seen");
  endtask

  task automatic test_invalidate();
    line_t lines [$];
    bit    fetched [line_t];
    int    first_index;
    u_l2.latency_min = 4;
    u_l2.latency_max = 20;

    // mid-traffic, twice, the second with a second command while busy
    for (int round = 0; round < 2; round++) begin
      $display("  invalidate %0d in mid-traffic", round);
      first_index = next_index;
      random_traffic(500, 256, 27'h400_0000, 1);
      while (accepted_total < accepted_mark + 150 + 500 * round)
        tick();
      invalidate_armed = 1;
      ready_low_run = 0;
      reg_write(ADDR_COMMAND, 32'h1);
      if (round == 1) begin
        reg_write(ADDR_COMMAND, 32'h1);
        reg_expect(ADDR_COMMAND, 32'h1, "INVALIDATE_BUSY while sweeping");
      end
      wait_idle(24, 8000);
      if (invalidate_armed || invalidate_boundary < 0)
        fail("invalidate: no sweep seen in mid-traffic");
      reg_expect(ADDR_COMMAND, 32'h0, "INVALIDATE_BUSY after the invalidate");

      // every line requested after the sweep came from L2 again
      fetched.delete();
      foreach (u_l2.requests[i])
        if (u_l2.requests[i].request_edge > invalidate_boundary)
          fetched[u_l2.requests[i].line] = 1;
      for (int index = first_index; index < next_index; index++)
        if (response_edge.exists(index) && response_edge[index] - latency_of[index] >= invalidate_boundary
            && !fetched.exists(line_of_index[index]))
          fail($sformatf("invalidate: line %h answered after the sweep without an L2 request", line_of_index[index]));
      check_invariants($sformatf("invalidate %0d", round));
    end

    invalidate_status();

    // after a quiet invalidate, every line misses
    $display("  quiet invalidate, then every line again");
    set_control(0, 1);
    for (int s = 0; s < 64; s++)
      for (int w = 0; w < 4; w++)
        lines.push_back(make_line(27'h410_0000 + w, s));
    foreach (lines[i])
      send(lines[i], fresh_wave());
    wait_idle();
    invalidate_now("quiet invalidate");
    clear_counters();
    model.sweep();
    l2_checked = u_l2.requests.size();
    foreach (lines[i])
      send(lines[i], fresh_wave(), 0, 0);
    wait_idle();
    foreach (lines[i])
      void'(replay(lines[i], -1));
    check_l2("every line after the invalidate");
    check_counters("every line after the invalidate");

    // the candidate buffer is emptied when the invalidate is taken
    $display("  candidate waiting for a credit is dropped by the invalidate");
    set_control(1, 1);
    set_prefetch(0, 0);
    u_l2.hold_credits = 1;
    for (int n = 0; n < 8; n++)
      send(make_line(27'h420_0000 + n, n), fresh_wave());
    send(make_line(27'h410_0000, 10), 20);
    send(make_line(27'h410_0000, 12), 20);
    wait_drained();
    tick(40);
    l2_checked = u_l2.requests.size();
    fork
      invalidate_now("invalidate with no credit");
      begin
        tick(150);
        u_l2.hold_credits = 0;
      end
    join
    wait_idle();
    for (int i = l2_checked; i < u_l2.requests.size(); i++)
      if (u_l2.requests[i].prefetch)
        fail("invalidate: a candidate survived the invalidate");
    l2_checked = u_l2.requests.size();
    check_invariants("invalidate");
  endtask

  // ---------------------------------------------------------------------------------------------
  // registers

  // Carry both HIT_COUNT and PREFETCH_DROP_PRESENT into their high halves
  // One wave walks up and down a run of present lines within one page, so each of its hits offers a present
  // candidate.
  // A request every third edge leaves one lookup slot per request, and a prefetch decision every three
  // edges is the most that one prefetch in flight allows.
  task automatic counters_carry(int requests);
    line_t base;
    line_t line;
    line_t candidate;
    int    wave;
    int    step;
    int    place;
    $display("  %0d hits, each offering a present candidate", requests);
    set_control(1, 1);
    set_prefetch(0, 0);
    u_l2.latency_min = 4;
    u_l2.latency_max = 10;
    base = make_line(27'h520_0000, 0);
    for (int n = 0; n < 64; n++) begin
      send(base + 33'(n), fresh_wave());
      void'(replay(base + 33'(n), -1));
    end
    wait_idle();
    check_l2("counter lines");
    clear_counters();
    wave = fresh_wave();
    place = 1;
    step = 1;
    for (int n = 0; n < requests; n++) begin
      line = base + 33'(place);
      send(line, wave, 2);
      if (!model.demand(line))
        fail($sformatf("counter stream: line %h is not present in the reference model", line));
      if (model.stride_update(wave, line, candidate) && model.prefetch(candidate) != PF_PRESENT)
        fail($sformatf("counter stream: candidate %h is not present in the reference model", candidate));
      if (place + step < 1 || place + step > 30)
        step = -step;
      place += step;
    end
    wait_drained(4 * requests);
    wait_idle();
    check_l2("counter stream");
    check_counters("high halves");
    if (model.hits < 65536 || model.drop_present < 65536)
      fail("counter stream: the test did not carry the counters into their high halves");
    clear_counters();
    set_control(0, 1);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] first_data;
    logic [31:0] second_data;
    logic [11:0] unmapped [$];
    logic [11:0] read_only [$];

    // reset values
    $display("  reset values");
    reg_expect(ADDR_ID, 32'h0054_4C31, "ID");
    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL reset");
    reg_expect(ADDR_PREFETCH, 32'h2, "PREFETCH reset");
    reg_expect(ADDR_COMMAND, 32'h0, "COMMAND reset");
    reg_expect(ADDR_STATUS, 32'h81, "STATUS reset");
    for (int i = 0; i < 6; i++)
      reg_expect(ADDR_HIT_COUNT + 12'(4 * i), 32'h0, "counter reset");

    // writable fields, reserved bits and WSTRB
    $display("  CONTROL and PREFETCH fields and strobes");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL all ones");
    reg_write(ADDR_CONTROL, 32'h0000_0001);
    reg_expect(ADDR_CONTROL, 32'h1, "CONTROL prefetch only");
    reg_write(ADDR_CONTROL, 32'h0000_0002);
    reg_expect(ADDR_CONTROL, 32'h2, "CONTROL filter only");
    reg_write(ADDR_CONTROL, 32'h0000_0001, 4'b1110);
    reg_expect(ADDR_CONTROL, 32'h2, "CONTROL byte 0 not strobed");
    reg_write(ADDR_CONTROL, 32'h0000_0000, 4'b0001);
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL byte 0 strobed");
    reg_write(ADDR_PREFETCH, 32'hFFFF_FFFF);
    reg_expect(ADDR_PREFETCH, 32'h33, "PREFETCH all ones");
    for (int value = 0; value < 16; value++) begin
      reg_write(ADDR_PREFETCH, {26'b0, 2'(value >> 2), 2'b0, 2'(value)});
      reg_expect(ADDR_PREFETCH, {26'b0, 2'(value >> 2), 2'b0, 2'(value)}, "PREFETCH fields");
    end
    reg_write(ADDR_PREFETCH, 32'h0000_0021, 4'b0000);
    reg_expect(ADDR_PREFETCH, 32'h33, "PREFETCH no strobe");
    reg_write(ADDR_PREFETCH, 32'hFFFF_FF00, 4'b1110);
    reg_expect(ADDR_PREFETCH, 32'h33, "PREFETCH upper bytes only");
    reg_write(ADDR_PREFETCH, 32'h0000_0002);
    reg_write(ADDR_CONTROL, 32'h0000_0003);

    // read-only registers ignore writes
    $display("  read-only registers");
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_HIT_COUNT, ADDR_MISS_COUNT, ADDR_PREFETCH_ISSUED, ADDR_DROP_PRESENT,
                  ADDR_DROP_PINNED, ADDR_DROP_FILTERED};
    foreach (read_only[i])
      reg_write(read_only[i], 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, 32'h0054_4C31, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h81, "STATUS after a write");
    for (int i = 0; i < 6; i++)
      reg_expect(ADDR_HIT_COUNT + 12'(4 * i), 32'h0, "counter after a write");

    // unmapped addresses
    $display("  unmapped addresses");
    unmapped = '{12'h014, 12'h018, 12'h01C, 12'h038, 12'h03C, 12'h040, 12'h100, 12'h800, 12'hFFC};
    foreach (unmapped[i]) begin
      reg_read(unmapped[i], data, SLVERR);
      if (data !== 32'h0)
        fail($sformatf("unmapped address %h reads %h", unmapped[i], data));
      reg_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    reg_expect(ADDR_CONTROL, 32'h3, "CONTROL after unmapped writes");
    reg_expect(ADDR_PREFETCH, 32'h2, "PREFETCH after unmapped writes");
    reg_expect(ADDR_COMMAND, 32'h0, "COMMAND after unmapped writes");

    // the two low address bits are ignored
    reg_expect(12'h007, 32'h3, "CONTROL at 0x007");
    reg_expect(12'h002, 32'h0054_4C31, "ID at 0x002");

    // COMMAND honours WSTRB
    $display("  COMMAND strobes");
    reg_write(ADDR_COMMAND, 32'h0000_0001, 4'b1110);
    reg_expect(ADDR_COMMAND, 32'h0, "INVALIDATE without strobe");
    if (req_ready !== 1'b1)
      fail("an unstrobed INVALIDATE stopped the core");

    // counters count and clear
    $display("  counters");
    set_prefetch(0, 0);
    u_l2.latency_min = 30;
    u_l2.latency_max = 34;
    serial(make_line(27'h500_0000, 1), 1);
    serial(make_line(27'h500_0000, 1), 2);
    serial(make_line(27'h500_0000, 3), 2);
    serial(make_line(27'h500_0000, 1), 3);
    serial(make_line(27'h500_0000, 2), 3);
    serial(make_line(27'h500_0001, 4), 3);
    check_counters("counters count");
    reg_write(ADDR_COMMAND, 32'h0000_0002, 4'b1110);
    tick(4);
    check_counters("CLEAR_COUNTERS without strobe");
    clear_counters();
    check_counters("CLEAR_COUNTERS");

    // a hit stream across CLEAR_COUNTERS
    $display("  CLEAR_COUNTERS during a hit stream");
    set_control(0, 1);
    for (int n = 0; n < 200; n++)
      send(make_line(27'h500_0000, 1 + n % 3), fresh_wave(), 0, 1);
    tick(100);
    begin
      int later;
      reg_write(ADDR_COMMAND, 32'h2);
      wait_drained();
      tick(10);
      reg_read(ADDR_HIT_COUNT, data);

      // hits count at E0+4, and the clear holds the counters at 0 at the two edges after its write edge
      later = 0;
      for (int index = next_index - 200; index < next_index; index++)
        if (response_edge[index] - latency_of[index] > u_axi.last_write_accept)
          later++;
      $display("  HIT_COUNT %0d after a clear accepted at edge %0d in a stream", data, u_axi.last_write_accept);
      if (data !== 32'(later))
        fail($sformatf("HIT_COUNT %0d after CLEAR_COUNTERS in a stream, expected %0d", data, later));
    end
    clear_counters();
    counters_carry(65600);

    // back-to-back access with the response held
    $display("  one outstanding write and read");
    u_axi.write_behind_response(ADDR_PREFETCH, 32'h11, ADDR_PREFETCH, 32'h22, 3);
    reg_expect(ADDR_PREFETCH, 32'h22, "second write");
    u_axi.read_behind_data(ADDR_PREFETCH, ADDR_ID, 2, first_data, second_data);
    if (first_data !== 32'h22 || second_data !== 32'h0054_4C31)
      fail($sformatf("reads behind held data: %h %h", first_data, second_data));
    reg_write(ADDR_PREFETCH, 32'h2);

    // STATUS fields with misses outstanding
    $display("  STATUS with misses outstanding");
    u_l2.latency_min = 200;
    u_l2.latency_max = 200;
    u_l2.credit_delay_min = 400;
    u_l2.credit_delay_max = 400;
    for (int n = 0; n < 3; n++)
      send(make_line(27'h510_0000 + n, 20 + n), fresh_wave());
    tick(40);
    reg_expect(ADDR_STATUS, 32'h0000_0351, "STATUS with 3 misses");
    wait_idle(24, 2000);
    reg_expect(ADDR_STATUS, 32'h81, "STATUS idle");
    check_invariants("registers");
  endtask

  // ---------------------------------------------------------------------------------------------
  // random: mixed traffic against the reference model

  task automatic test_random();
    int tag_bases [4];
    tag_bases = '{27'h000_0010, 27'h2AB_CDE0, 27'h555_0000, 27'h7FF_FF00};
    for (int phase = 0; phase < 8; phase++) begin
      int kind;
      u_l2.latency_min = 1 + $urandom % 10;
      u_l2.latency_max = u_l2.latency_min + $urandom % 60;
      u_l2.beat_order = $urandom % 3;
      u_l2.beat_gap_max = 1 + $urandom % 10;
      u_l2.credit_delay_min = 1 + $urandom % 4;
      u_l2.credit_delay_max = u_l2.credit_delay_min + $urandom % 30;
      set_control(phase % 4 != 3, phase % 3 != 2);
      set_prefetch($urandom % 4, $urandom % 4);
      $display("  random phase %0d: L2 latency %0d to %0d, threshold %0d, distance %0d", phase, u_l2.latency_min,
               u_l2.latency_max, model.threshold, model.distance);
      for (int n = 0; n < 250; n++) begin
        int    wave;
        line_t line;
        wave = $urandom % 24;
        if ($urandom % 8 < 3)
          line = make_line(tag_bases[wave % 4], (wave * 3) % 64) + 33'((n / 24) * (1 + wave % 5));
        else
          line = make_line(tag_bases[$urandom % 4] + $urandom % 6, $urandom % 64);
        send_request(line, wave, random_word_sel(), ($urandom % 3 == 0) ? 16'($urandom) : 16'hFFFF,
                     ($urandom % 3 == 0) ? $urandom % 4 : 0, 0);
      end
      kind = $urandom % 3;
      if (phase == 2 || phase == 6) begin
        tick(200);
        u_l2.latency_max = u_l2.latency_min + 20;
        invalidate_now($sformatf("random invalidate %0d", phase));
      end else if (kind == 1) begin
        tick(300);
        u_l2.hold_credits = 1;
        tick(100);
        u_l2.hold_credits = 0;
      end else if (kind == 2) begin
        tick(300);
        u_l2.hold_fills = 1;
        tick(80);
        u_l2.hold_fills = 0;
      end
      wait_idle(24, 20000);
      check_invariants($sformatf("random phase %0d", phase));
      if (phase == 4)
        clear_counters();
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // stride: large, negative and in-page strides in every table entry, waves interleaved

  // entries that formed a candidate with bit 10 of the stride set, positive and negative
  // Such a stride is 1,024 lines or more, so the page rule discards every one of these candidates.
  bit stride_fired [WAVES][2];
  int stride_entry_of [int];

  // entries whose candidate was kept in its page, with a positive and with a negative stride
  bit stride_kept [WAVES][2];

  // Train every wave by one request per round, in a new order each round, checking each prefetch request
  task automatic stride_phase(string name, int threshold, int distance, int rounds, line_t bases [WAVES],
                              int strides [WAVES]);
    int order [WAVES];
    $display("  %s: threshold %0d, distance %0d, %0d rounds", name, threshold, distance, rounds);
    set_prefetch(threshold, distance);
    foreach (order[i])
      order[i] = i;
    for (int round = 0; round < rounds; round++) begin
      order.shuffle();
      foreach (order[i]) begin
        int    wave;
        int    entry;
        line_t line;
        line_t stride;
        wave = 40 + order[i];
        line = bases[order[i]] + 33'(longint'(strides[order[i]]) * round);
        serial(line, wave, $sformatf("%s wave %0d round %0d", name, wave, round));

        // after the reset the waves take the entries in the order of their first requests
        if (!stride_entry_of.exists(wave))
          stride_entry_of[wave] = stride_entry_of.num();
        entry = stride_entry_of[wave];
        stride = 33'(signed'(strides[order[i]]));
        if (last_formed && stride[10] && round > 0)
          stride_fired[entry][stride[32]] = 1;
        if (last_candidate_valid)
          stride_kept[entry][stride[32]] = 1;
      end
    end
    check_counters(name);
  endtask

  task automatic test_stride();
    line_t bases [WAVES];
    int    strides [WAVES];
    int    missing;
    u_l2.latency_min = 4;
    u_l2.latency_max = 10;

    // small negative strides, whose bits 10 to 15 are all set
    for (int e = 0; e < WAVES; e++) begin
      bases[e] = make_line(27'h2C0_0000 + 27'h1_1111 * e, 3 * e + 1);
      strides[e] = -(3 + 61 * e);
    end
    stride_phase("negative strides", 1, 0, 4, bases, strides);

    // large positive strides, two strides ahead
    for (int e = 0; e < WAVES; e++) begin
      bases[e] = make_line(27'h3C0_0000 + 27'h0_2222 * e, 5 * e + 2);
      strides[e] = 32'h7C00 + 37 * e + 1;
    end
    stride_phase("large strides", 2, 1, 5, bases, strides);

    // both kinds, four strides ahead, and confidence must reach 3
    for (int e = 0; e < WAVES; e++) begin
      bases[e] = make_line(27'h4A0_0000 + 27'h0_3333 * e, 7 * e + 3);
      strides[e] = (e % 2) ? 1024 + 5 * e + 1 : -(16384 + 97 * e);
    end
    stride_phase("mixed strides", 3, 3, 6, bases, strides);

    // strides too large for 16 bits never prefetch
    for (int e = 0; e < WAVES; e++) begin
      bases[e] = make_line(27'h5A0_0000 + 27'h0_4444 * e, 11 * e + 4);
      strides[e] = (e % 3 == 0) ? 32768 + e : (e % 3 == 1) ? -(1025 + 3 * e) : 2047 - e;
    end
    stride_phase("strides out of range", 2, 2, 4, bases, strides);

    // strides of 1 to 6 lines in both directions, kept in their pages, so that each entry's stored stride and
    // confidence decide the prefetches that reach L2
    for (int e = 0; e < WAVES; e++) begin
      strides[e] = (e % 2) ? 1 + (e / 2) % 6 : -(1 + (e / 2 + 3) % 6);
      bases[e] = {28'(28'h350_0000 + 16 * e), (strides[e] > 0) ? 5'd0 : 5'd31};
    end
    stride_phase("strides within a page", 2, 0, 5, bases, strides);
    for (int e = 0; e < WAVES; e++)
      strides[e] = -strides[e];
    for (int e = 0; e < WAVES; e++)
      bases[e] = {28'(28'h350_0008 + 16 * e), (strides[e] > 0) ? 5'd0 : 5'd31};
    stride_phase("strides within a page, reversed", 1, 0, 5, bases, strides);

    // every entry formed a candidate with a negative and with a large positive stride
    missing = 0;
    for (int e = 0; e < WAVES; e++)
      if (!stride_fired[e][0] || !stride_fired[e][1]) begin
        fail($sformatf("stride: entry %0d formed a candidate with bit 10 set: positive %0d, negative %0d", e,
                       stride_fired[e][0], stride_fired[e][1]));
        missing++;
      end
    $display("  stride: %0d of %0d entries formed candidates with positive and negative strides of 1024 lines or more",
             WAVES - missing, WAVES);
    $display("  stride: the page rule discarded %0d candidates", model.page_discards);

    // every entry prefetched within a page in both directions
    missing = 0;
    for (int e = 0; e < WAVES; e++)
      if (!stride_kept[e][0] || !stride_kept[e][1]) begin
        fail($sformatf("stride: entry %0d kept a candidate in its page: positive %0d, negative %0d", e,
                       stride_kept[e][0], stride_kept[e][1]));
        missing++;
      end
    $display("  stride: %0d of %0d entries kept candidates in their pages with positive and negative strides",
             WAVES - missing, WAVES);
    check_invariants("stride");
  endtask


  // ---------------------------------------------------------------------------------------------
  // page: stride candidates stay in the demand line's 4 KB page

  int page_offered = 0;
  int page_discarded = 0;
  int page_outcomes [prefetch_outcome_t];

  // Give the first line of a page of 32 lines
  function automatic line_t page_start(logic [27:0] page);
    return {page, 5'd0};
  endfunction

  // Tally the last request's candidate and check it against the case's expectation
  task automatic page_judge(string where, bit want_offered);
    if (!last_formed) begin
      fail($sformatf("%s: the stride table formed no candidate", where));
      return;
    end
    if (last_candidate_valid != want_offered)
      fail($sformatf("%s: candidate %h %s, the test expects it %s", where, last_formed_line,
                     last_candidate_valid ? "offered" : "discarded", want_offered ? "offered" : "discarded"));
    if (last_candidate_valid) begin
      page_offered++;
      page_outcomes[last_outcome]++;
      $display("  %s: candidate %h kept, %s", where, last_candidate, last_outcome.name());
    end else begin
      page_discarded++;
      $display("  %s: candidate %h leaves the page, discarded", where, last_formed_line);
    end
  endtask

  // Demand two lines of one wave alone, the second offering its candidate at threshold 0
  task automatic page_pair(line_t first_line, line_t second_line, bit want_offered, string where);
    int wave;
    wave = pair_wave();
    serial(first_line, wave, {where, " first"});
    serial(second_line, wave, {where, " second"});
    page_judge(where, want_offered);
  endtask

  // Demand two lines a stride apart, the second at an offset in the page, and judge where the candidate lands
  task automatic page_step(logic [27:0] page, int stride, int distance, int offset, string where);
    line_t second_line;
    int    landing;
    second_line = page_start(page) + 33'(offset);
    landing = offset + stride * (distance + 1);
    page_pair(second_line - 33'(stride), second_line, landing >= 0 && landing < 32,
              $sformatf("%s, stride %0d, distance %0d, from offset %0d to %0d", where, stride, distance, offset,
                        landing));
  endtask

  // Two waves whose second requests, back to back, offer the same candidate in the page
  // The second candidate reaches the buffer one edge after the first, which waits there until its prefetch
  // is decided, so it is discarded as a duplicate and counted nowhere.
  task automatic page_duplicate(logic [27:0] page);
    int    waves [2];
    line_t firsts [2];
    line_t seconds [2];
    line_t candidate;
    firsts[0] = page_start(page) + 4;
    firsts[1] = page_start(page) + 2;
    seconds[0] = page_start(page) + 6;
    seconds[1] = page_start(page) + 5;
    foreach (waves[i]) begin
      waves[i] = pair_wave();
      serial(firsts[i], waves[i], "duplicate first");
    end
    foreach (seconds[i])
      send(seconds[i], waves[i]);
    wait_idle();
    foreach (seconds[i]) begin
      if (model.demand(seconds[i]))
        fail($sformatf("page duplicate: line %h hits in the reference model", seconds[i]));
      expect_l2(seconds[i], 0);
      if (!model.stride_update(6'(waves[i]), seconds[i], candidate) || candidate != page_start(page) + 8)
        fail($sformatf("page duplicate: wave %0d offers %h, not line %h", waves[i], candidate,
                       page_start(page) + 8));
    end
    if (model.prefetch(page_start(page) + 8) != PF_ISSUED)
      fail("page duplicate: the reference model does not commit the candidate");
    expect_l2(page_start(page) + 8, 1);
    check_l2("page duplicate");
    $display("  duplicate: candidate %h offered twice, prefetched once", page_start(page) + 8);
  endtask

  task automatic test_page();
    logic [27:0] page;
    line_t       line;
    int          wave;
    int          step_offered;
    u_l2.latency_min = 4;
    u_l2.latency_max = 12;
    set_control(1, 1);
    set_prefetch(0, 0);

    // page edges at stride 1, and the lines just inside them
    $display("  page edges at stride +1 and -1");
    page = 28'h2A0_0010;
    page_pair(page_start(page) + 30, page_start(page) + 31, 0, "last line, stride +1");
    page_pair(page_start(page + 1) + 1, page_start(page + 1), 0, "first line, stride -1");
    page_pair(page_start(page + 2) + 29, page_start(page + 2) + 30, 1, "candidate on the last line");
    page_pair(page_start(page + 3) + 2, page_start(page + 3) + 1, 1, "candidate on the first line");

    // each distance against one edge, from both sides and both directions
    $display("  distances 0 to 3 across one edge");
    for (int distance = 0; distance < 4; distance++) begin
      set_prefetch(0, distance);
      page = 28'h2A0_0100 + 28'(16 * distance);
      page_step(page, 3, distance, 31 - 3 * (distance + 1), "up, inside");
      page_step(page + 1, 3, distance, 32 - 3 * (distance + 1), "up, across");
      page_step(page + 2, -3, distance, 3 * (distance + 1), "down, inside");
      page_step(page + 3, -3, distance, 3 * (distance + 1) - 1, "down, across");
      page_step(page + 4, 5, distance, 26, "up");
      page_step(page + 5, -5, distance, 5, "down");
    end

    // stride 8 four strides ahead reaches 32 lines, always the next page
    $display("  stride 8 at distance 3, no prefetch at all");
    set_prefetch(0, 3);
    for (int start = 0; start < 8; start++) begin
      wave = pair_wave();
      for (int step = 0; step < 5; step++) begin
        line = page_start(28'h2A0_0200 + 28'(4 * start)) + 33'(start + 8 * step);
        serial(line, wave, $sformatf("stride 8 start %0d", start));
        if (step > 0)
          page_judge($sformatf("stride 8, distance 3, line %h", line), 0);
      end
    end
    wave = pair_wave();
    for (int step = 0; step < 5; step++) begin
      line = page_start(28'h2A0_0240) + 33'(60 - 8 * step);
      serial(line, wave, "stride -8");
      if (step > 0)
        page_judge($sformatf("stride -8, distance 3, line %h", line), 0);
    end

    // stride 8 one stride ahead keeps the candidates of the first 24 lines of a page
    $display("  stride 8 at distance 0, prefetches from the first 24 lines of a page");
    set_prefetch(0, 0);
    for (int start = 0; start < 8; start++) begin
      wave = pair_wave();
      step_offered = 0;
      for (int step = 0; step < 6; step++) begin
        line = page_start(28'h2A0_0300 + 28'(4 * start)) + 33'(start + 8 * step);
        serial(line, wave, $sformatf("stride 8 start %0d", start));
        if (step > 0) begin
          page_judge($sformatf("stride 8, distance 0, offset %0d", line[4:0]), line[4:0] < 24);
          step_offered += last_candidate_valid;
        end
      end
      if (step_offered != 4)
        fail($sformatf("stride 8 from offset %0d: %0d candidates kept, expected 4", start, step_offered));
    end

    // strides of a page and of the largest stored size
    $display("  strides of +32, -32, +32767 and -32767 lines");
    for (int distance = 0; distance < 4; distance += 3) begin
      set_prefetch(0, distance);
      page = 28'h2A0_0400 + 28'(16 * distance);
      page_step(page, 32, distance, 0, "page stride up");
      page_step(page + 1, -32, distance, 31, "page stride down");
      page_step(page + 2, 32767, distance, 0, "largest stride up");
      page_step(page + 3, 32767, distance, 31, "largest stride up");
      page_step(page + 4, -32767, distance, 0, "largest stride down");
      page_step(page + 5, -32767, distance, 31, "largest stride down");
    end

    // each bit of the offset above the page, alone against the all-zero check and as the one zero against
    // the all-one check, with a carry out of the low five bits in the second case
    $display("  each bit of the offset above the page");
    set_prefetch(0, 0);
    for (int bit_index = 5; bit_index < 15; bit_index++) begin
      page = 28'h2A0_0800 + 28'(16 * bit_index);
      page_step(page, 1 << bit_index, 0, 0, $sformatf("offset bit %0d alone", bit_index));
      page_step(page + 1, -(1 << bit_index) - 1, 0, 31, $sformatf("offset bit %0d the one zero", bit_index));
    end
    set_prefetch(0, 3);
    page_step(28'h2A0_0900, 8192, 3, 0, "offset bit 15 alone");
    page_step(28'h2A0_0901, 16384, 3, 0, "offset bit 16 alone");
    page_step(28'h2A0_0902, -16385, 3, 31, "offset bit 16 the one zero");
    set_prefetch(0, 1);
    page_step(28'h2A0_0903, -16385, 1, 31, "offset bit 15 the one zero");

    // 33-bit wrap in both directions, and a kept candidate in the last page
    $display("  wrap at 33 bits");
    set_prefetch(0, 0);
    page = 28'hFFF_FFFF;
    page_pair(page_start(page) + 29, page_start(page) + 31, 0, "wrap up from the last page");
    page_pair(page_start(page) + 28, page_start(page) + 29, 1, "last page, kept");
    page_pair(page_start(28'h0) + 3, page_start(28'h0) + 1, 0, "wrap down from the first page");
    page_pair(page_start(28'h0) + 6, page_start(28'h0) + 4, 1, "first page, kept");
    set_prefetch(0, 3);
    page_pair(page_start(page) + 20, page_start(page) + 23, 0, "wrap up at distance 3");

    // kept candidates that the drop order stops
    $display("  kept candidates dropped as present and as filtered");
    set_prefetch(0, 0);
    page = 28'h2A0_0600;
    serial(page_start(page) + 10, fresh_wave(), "present target");
    page_pair(page_start(page) + 6, page_start(page) + 8, 1, "kept, present");
    if (last_outcome != PF_PRESENT)
      fail("page: the present target is not dropped as present by the reference model");
    page_pair(page_start(page + 1) + 20, page_start(page + 1) + 22, 1, "kept, to be filtered");
    evict(page_start(page + 1) + 24, 27'h2A8_0000);
    page_pair(page_start(page + 1) + 20, page_start(page + 1) + 22, 1, "kept, filtered");
    if (last_outcome != PF_FILTERED)
      fail("page: the evicted prefetch is not dropped as filtered by the reference model");

    // two waves offer one kept candidate at consecutive edges, and the second is a duplicate in the buffer
    $display("  two waves offer one candidate, the second discarded as a duplicate");
    page_duplicate(page + 2);

    check_counters("page");
    $display("  page: %0d candidates kept and %0d discarded", page_offered, page_discarded);
    $display("  page: of the kept, %0d issued, %0d dropped present, %0d pinned, %0d filtered", page_outcomes[PF_ISSUED],
             page_outcomes[PF_PRESENT], page_outcomes[PF_PINNED], page_outcomes[PF_FILTERED]);
    if (page_outcomes[PF_ISSUED] == 0 || page_discarded == 0)
      fail("page: the test kept no candidate or discarded none");

    // a back-to-back stream through four pages, where the candidate buffer may fill and no prefetch may leave
    // its page
    $display("  back-to-back stride stream through four pages");
    set_prefetch(1, 1);
    wave = pair_wave();
    for (int n = 0; n < 64; n++)
      send(page_start(28'h2A0_0500) + 33'(2 * n), wave);
    wait_idle();
    check_invariants("page stream");

    // the same with gaps, so that lookups pop the buffer's head while new candidates arrive
    $display("  stride stream with gaps through four pages");
    wave = pair_wave();
    for (int n = 0; n < 96; n++)
      send(page_start(28'h2A0_0510) + 33'(2 * n), wave, n % 4);
    wait_idle();
    check_invariants("page");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run
  // +test= takes one test or a comma-separated list, run in order in one simulation after one power-on.

  string tests [$];
  string running = "";
  event  start_test;
  bit    test_done = 0;

  // Split a comma-separated list of tests
  function automatic void split_tests(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (i > first)
          tests.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  initial begin
    model = new();
    track = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "latency";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    split_tests(test_name);
    $display("tl1_tb: test %s, seed %0d", test_name, seed);
    power_on();
    check_ready_delay(64, 64, "power-on");
    foreach (tests[i]) begin
      if (!(tests[i] inside {"latency", "workload", "misses", "prefetch_drops", "filter", "hazards", "core_reset",
                             "axi_reset", "invalidate", "registers", "stride", "page", "random"})) begin
        fail({"unknown test ", tests[i]});
        continue;
      end
      $display("tl1_tb: running %s", tests[i]);
      test_done = 0;
      running = tests[i];
      -> start_test;
      wait (test_done);
      running = "";
    end
    wait_idle();
    if (expected.size() != 0)
      fail("requests left without a response");
    errors += u_l2.errors + u_axi.errors;
    $display("tl1_tb: %0d requests, %0d responses, %0d L2 requests, %0d cycles", accepted_total, responses_total,
             u_l2.requests.size(), cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // Give each test its own process, which keeps each compiled coroutine small
  initial begin
    forever begin
      @(start_test);
      if (running == "latency") begin
        test_latency();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "workload") begin
        test_workload();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "misses") begin
        test_misses();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "prefetch_drops") begin
        test_prefetch_drops();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "filter") begin
        test_filter();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "hazards") begin
        test_hazards();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "core_reset") begin
        test_core_reset();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "axi_reset") begin
        test_axi_reset();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "invalidate") begin
        test_invalidate();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "registers") begin
        test_registers();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "stride") begin
        test_stride();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "page") begin
        test_page();
        test_done = 1;
      end
    end
  end

  initial begin
    forever begin
      @(start_test);
      if (running == "random") begin
        test_random();
        test_done = 1;
      end
    end
  end

  // Stop a run that hangs
  initial begin
    #(1.0);
    forever begin
      tick(1000);
      if (cycle > ((test_name == "registers") ? 300000 : 150000)) begin
        $display("BENCH FAIL watchdog at edge %0d", cycle);
        $finish;
      end
    end
  end

endmodule
