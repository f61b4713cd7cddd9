// Control and status registers

module tl1_csr (
  input  logic        axi_clk,
  input  logic        axi_reset,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        scan_en,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        prefetch_enable,
  output logic        filter_enable,
  output logic [1:0]  prefetch_threshold,
  output logic [1:0]  prefetch_distance,
  output logic        invalidate_request,
  input  logic        invalidate_acknowledge,
  input  logic        invalidate_active,
  input  logic        core_ready,
  input  logic [3:0]  credits,
  input  logic [3:0]  miss_buffers_busy,
  input  logic        event_hit,
  input  logic        event_miss,
  input  logic        event_prefetch_issued,
  input  logic        event_drop_present,
  input  logic        event_drop_pinned,
  input  logic        event_drop_filtered
);

  localparam logic [31:0] ID_VALUE = 32'h0054_4C31;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CONTROL = 10'd1;
  localparam logic [9:0] INDEX_PREFETCH = 10'd2;
  localparam logic [9:0] INDEX_COMMAND = 10'd3;
  localparam logic [9:0] INDEX_STATUS = 10'd4;
  localparam logic [9:0] INDEX_HIT_COUNT = 10'd8;
  localparam logic [9:0] INDEX_MISS_COUNT = 10'd9;
  localparam logic [9:0] INDEX_PREFETCH_ISSUED = 10'd10;
  localparam logic [9:0] INDEX_DROP_PRESENT = 10'd11;
  localparam logic [9:0] INDEX_DROP_PINNED = 10'd12;
  localparam logic [9:0] INDEX_DROP_FILTERED = 10'd13;

  logic        write_ready;
  logic        write_accept;
  logic        write_pending;
  logic [9:0]  write_index;
  logic [1:0]  write_low_field;
  logic [1:0]  write_high_field;
  logic        write_strobe;
  logic        write_in_map;
  logic        write_byte;
  logic        control_write;
  logic        prefetch_write;
  logic        command_write;
  logic        invalidate_start;
  logic        invalidate_busy;
  logic        clear_counters;

  logic        read_ready;
  logic        read_accept;
  logic        read_pending;
  logic [9:0]  read_index;
  logic [31:0] read_value;
  logic        read_in_map;
  logic        read_clk;
  logic        read_enable;

  logic [5:0]  event_pulse;
  logic [31:0] event_count [6];

  // Check an index against the register map
  function automatic logic index_in_map(input logic [9:0] index);
    index_in_map = (index <= INDEX_STATUS) | ((index >= INDEX_HIT_COUNT) & (index <= INDEX_DROP_FILTERED));
  endfunction

  // Ready outputs
  assign s_axi_awready = write_ready & ~axi_reset;
  assign s_axi_wready = write_ready & ~axi_reset;
  assign s_axi_arready = read_ready & ~axi_reset;

  // Raise the write ready for one cycle once AW and W are both valid
  // The ready waits a cycle for both valids, so that AW is never accepted without W.
  assign write_accept = write_ready & s_axi_awvalid & s_axi_wvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      write_ready <= 1'b0;
    else
      write_ready <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~write_pending & ~s_axi_bvalid;
  end

  // Capture the write
  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      write_pending <= 1'b0;
    else
      write_pending <= write_accept;
  end

  always_ff @(posedge axi_clk) begin
    if (write_accept) begin
      write_index <= s_axi_awaddr[11:2];
      write_low_field <= s_axi_wdata[1:0];
      write_high_field <= s_axi_wdata[5:4];
      write_strobe <= s_axi_wstrb[0];
    end
  end

  // Decode the captured write
  assign write_in_map = index_in_map(write_index);
  assign write_byte = write_pending & write_strobe;
  assign control_write = write_byte & (write_index == INDEX_CONTROL);
  assign prefetch_write = write_byte & (write_index == INDEX_PREFETCH);
  assign command_write = write_byte & (write_index == INDEX_COMMAND);

  // Write response
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else if (write_pending) begin
      s_axi_bvalid <= 1'b1;
      s_axi_bresp <= write_in_map ? RESP_OKAY : RESP_SLVERR;
    end else if (s_axi_bready) begin
      s_axi_bvalid <= 1'b0;
    end
  end

  // Configuration registers
  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      prefetch_enable <= 1'b1;
      filter_enable <= 1'b1;
    end else if (control_write) begin
      prefetch_enable <= write_low_field[0];
      filter_enable <= write_low_field[1];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      prefetch_threshold <= 2'd2;
      prefetch_distance <= 2'd0;
    end else if (prefetch_write) begin
      prefetch_threshold <= write_low_field;
      prefetch_distance <= write_high_field;
    end
  end

  // Invalidate request
  // Drop a command while another is requested or running, since that one still clears every line present now.
  assign invalidate_busy = invalidate_request | invalidate_acknowledge | invalidate_active;
  assign invalidate_start = command_write & write_low_field[0] & ~invalidate_busy;

  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      invalidate_request <= 1'b0;
    else if (invalidate_acknowledge)
      invalidate_request <= 1'b0;
    else if (invalidate_start)
      invalidate_request <= 1'b1;
  end

  // Counter clear pulse
  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      clear_counters <= 1'b0;
    else
      clear_counters <= command_write & write_low_field[1];
  end

  // Raise the read ready for one cycle once AR is valid
  assign read_accept = read_ready & s_axi_arvalid;

  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      read_ready <= 1'b0;
    else
      read_ready <= s_axi_arvalid & ~read_ready & ~read_pending & ~s_axi_rvalid;
  end

  // Capture the read address
  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      read_pending <= 1'b0;
    else
      read_pending <= read_accept;
  end

  always_ff @(posedge axi_clk) begin
    if (read_accept)
      read_index <= s_axi_araddr[11:2];
  end

  // Select the read data
  // Counters and status come from the clk domain as plain timed paths, since the two clocks are related.
  assign read_in_map = index_in_map(read_index);

  always_comb begin
    read_value = 32'd0;
    case (read_index)
      INDEX_ID: read_value = ID_VALUE;
      INDEX_CONTROL: read_value[1:0] = {filter_enable, prefetch_enable};
      INDEX_PREFETCH: read_value[5:0] = {prefetch_distance, 2'b00, prefetch_threshold};
      INDEX_COMMAND: read_value[0] = invalidate_busy;
      INDEX_STATUS: read_value[11:0] = {miss_buffers_busy, credits, 3'b000, core_ready};
      INDEX_HIT_COUNT: read_value = event_count[0];
      INDEX_MISS_COUNT: read_value = event_count[1];
      INDEX_PREFETCH_ISSUED: read_value = event_count[2];
      INDEX_DROP_PRESENT: read_value = event_count[3];
      INDEX_DROP_PINNED: read_value = event_count[4];
      INDEX_DROP_FILTERED: read_value = event_count[5];
      default: read_value = 32'd0;
    endcase
  end

  // Read data register
  // The gate also opens during reset, so that the synchronous reset reaches the read data.
  assign read_enable = read_pending | axi_reset;

  tl1_clock_gate u_read_clock_gate (
    .clk         (axi_clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (axi_reset) begin
      s_axi_rdata <= 32'd0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= read_in_map ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // Read response
  always_ff @(posedge axi_clk) begin
    if (axi_reset)
      s_axi_rvalid <= 1'b0;
    else if (read_pending)
      s_axi_rvalid <= 1'b1;
    else if (s_axi_rready)
      s_axi_rvalid <= 1'b0;
  end

  // Event counters
  // Each counter clocks only on its event, a clear or a reset. The clear lasts one axi_clk cycle, two clk cycles,
  // and wins over an event in either of them.
  assign event_pulse = {event_drop_filtered, event_drop_pinned, event_drop_present,
                        event_prefetch_issued, event_miss, event_hit};

  for (genvar counter = 0; counter < 6; counter++) begin : g_counter
    logic        count_clk;
    logic        count_enable;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        low_full;

    assign count_enable = event_pulse[counter] | clear_counters | core_reset;

    tl1_clock_gate u_count_clock_gate (
      .clk         (clk),
      .enable      (count_enable),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    // Count in two halves
    // The high half steps on a registered flag that the low half is full, so no 32-bit carry chain
    // has to settle in one cycle. The flag follows the low half, which moves only on a counted event.
    always_ff @(posedge count_clk) begin
      if (core_reset | clear_counters) begin
        count_low <= 16'd0;
        count_high <= 16'd0;
        low_full <= 1'b0;
      end else begin
        count_low <= count_low + 16'd1;
        low_full <= (count_low == 16'hFFFE);
        if (low_full)
          count_high <= count_high + 16'd1;
      end
    end

    assign event_count[counter] = {count_high, count_low};
  end

endmodule
