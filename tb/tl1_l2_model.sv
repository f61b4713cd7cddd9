// L2 link model

module tl1_l2_model
  import tl1_ref_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset,
  input  logic         l2_req_valid,
  input  logic [32:0]  l2_req_line_addr,
  input  logic [2:0]   l2_req_id,
  input  logic         l2_req_prefetch,
  output logic         l2_req_credit,
  output logic         l2_fill_valid,
  output logic [2:0]   l2_fill_id,
  output logic         l2_fill_beat,
  output logic [511:0] l2_fill_data
);

  typedef struct {
    line_t  line;
    int     id;
    bit     prefetch;
    longint request_edge;
  } l2_request_t;

  // settings, written by the tests
  int latency_min = 4;
  int latency_max = 20;
  int beat_gap_max = 4;
  int beat_order = 2;
  int credit_delay_min = 1;
  int credit_delay_max = 6;
  bit hold_credits = 0;
  bit hold_fills = 0;
  bit checking = 0;
  int unsigned epoch = 0;
  int latency_of_line [line_t];

  // miss buffers as L2 sees them
  bit          busy       [8];
  line_t       line_of    [8];
  int unsigned epoch_of   [8];
  bit          first_beat [8];
  bit          beat_done  [8][2];
  longint      beat_time  [8][2];
  longint      freed_at   [8];

  longint      edge_count = 0;
  longint      credit_time [$];
  int          owed = 0;
  int          requests_sent = 0;
  int          credits_usable = 0;
  longint      credit_edges [$];
  int          errors = 0;
  l2_request_t requests [$];
  bit          fill_edge [longint];
  int          beats_sent = 0;

  initial begin
    for (int i = 0; i < 8; i++) begin
      busy[i] = 0;
      freed_at[i] = 0;
    end
    l2_req_credit = 0;
    l2_fill_valid = 0;
    l2_fill_id = '0;
    l2_fill_beat = 0;
    l2_fill_data = '0;
  end

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function void error(string message);
    errors++;
    $display("BENCH FAIL l2 edge %0d: %s", edge_count + 1, message);
  endfunction

  function bit idle();
    for (int i = 0; i < 8; i++)
      if (busy[i])
        return 0;
    return owed == 0 && credit_time.size() == 0;
  endfunction

  function int outstanding();
    int count;
    count = 0;
    for (int i = 0; i < 8; i++)
      count += busy[i];
    return count;
  endfunction

  function bit beat_at(longint clock_edge);
    return fill_edge.exists(clock_edge);
  endfunction

  // Forget the link state once L2 has drained during a core reset
  function void restart();
    credit_time.delete();
    credit_edges.delete();
    owed = 0;
    requests_sent = 0;
    credits_usable = 0;
  endfunction

  always @(posedge clk)
    edge_count <= edge_count + 1;

  // Take requests and drive beats and credits for the coming edge
  always @(negedge clk) begin
    longint coming;
    int     id;
    int     latency;
    int     chosen_id;
    int     chosen_beat;
    int     ready_count;
    coming = edge_count + 1;

    // request
    if (checking && l2_req_valid) begin
      id = int'(l2_req_id);
      if (core_reset)
        error("l2_req_valid while the core is in reset");
      // a credit captured at edge k can be used by an allocation at k+2, whose request L2 samples at k+4
      while (credit_edges.size() > 0 && credit_edges[0] <= coming - 4) begin
        void'(credit_edges.pop_front());
        credits_usable++;
      end
      if (requests_sent - credits_usable >= 8)
        error($sformatf("request for line %h without a credit", l2_req_line_addr));
      if (busy[id])
        error($sformatf("request id %0d while its fill is outstanding", id));
      for (int j = 0; j < id; j++)
        if (!busy[j] && freed_at[j] + 5 <= coming)
          error($sformatf("request id %0d while lower id %0d has been free since edge %0d", id, j, freed_at[j]));
      for (int j = 0; j < 8; j++)
        if (busy[j] && line_of[j] == l2_req_line_addr)
          error($sformatf("line %h requested again while id %0d fetches it", l2_req_line_addr, j));
      busy[id] = 1;
      line_of[id] = l2_req_line_addr;
      epoch_of[id] = epoch;
      first_beat[id] = (beat_order == 2) ? bit'($urandom % 2) : bit'(beat_order);
      latency = latency_of_line.exists(l2_req_line_addr) ? latency_of_line[l2_req_line_addr] : pick(latency_min, latency_max);
      beat_time[id][first_beat[id]] = coming + latency;
      beat_time[id][!first_beat[id]] = coming + latency + pick(1, beat_gap_max);
      beat_done[id][0] = 0;
      beat_done[id][1] = 0;
      requests.push_back('{line: l2_req_line_addr, id: id, prefetch: l2_req_prefetch, request_edge: coming});
      owed++;
      requests_sent++;
      credit_time.push_back(coming + pick(credit_delay_min, credit_delay_max));
    end

    // beat
    chosen_id = -1;
    chosen_beat = 0;
    ready_count = 0;
    if (!hold_fills)
      for (int i = 0; i < 8; i++)
        for (int b = 0; b < 2; b++)
          if (busy[i] && !beat_done[i][b] && beat_time[i][b] <= coming
              && (b == first_beat[i] || beat_done[i][first_beat[i]])) begin
            ready_count++;
            if ($urandom % ready_count == 0) begin
              chosen_id = i;
              chosen_beat = b;
            end
          end
    if (chosen_id >= 0) begin
      l2_fill_valid = 1;
      l2_fill_id = 3'(chosen_id);
      l2_fill_beat = chosen_beat[0];
      l2_fill_data = memory_beat(line_of[chosen_id], chosen_beat[0], epoch_of[chosen_id]);
      beat_done[chosen_id][chosen_beat] = 1;
      fill_edge[coming] = 1;
      beats_sent++;
      if (beat_done[chosen_id][0] && beat_done[chosen_id][1]) begin
        busy[chosen_id] = 0;
        freed_at[chosen_id] = coming;
      end
    end else begin
      l2_fill_valid = 0;
      l2_fill_id = 3'($urandom);
      l2_fill_beat = 1'($urandom);
      for (int j = 0; j < 16; j++)
        l2_fill_data[32*j +: 32] = $urandom;
    end

    // credit
    if (!hold_credits && credit_time.size() > 0 && credit_time[0] <= coming) begin
      l2_req_credit = 1;
      credit_edges.push_back(coming);
      void'(credit_time.pop_front());
      owed--;
    end else begin
      l2_req_credit = 0;
    end
  end

endmodule
