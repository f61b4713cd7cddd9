// AXI4-Lite master

module tl1_axi_master (
  input  logic        clk,
  input  logic        axi_clk,
  input  longint      clk_edge,
  input  logic        axi_reset,
  input  logic        axi_reset_last,
  output logic        awvalid,
  input  logic        awready,
  output logic [11:0] awaddr,
  output logic        wvalid,
  input  logic        wready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  input  logic        bvalid,
  output logic        bready,
  input  logic [1:0]  bresp,
  output logic        arvalid,
  input  logic        arready,
  output logic [11:0] araddr,
  input  logic        rvalid,
  output logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp
);

  int     errors = 0;
  bit     checking = 0;
  real    quarter_ns = 0.2;
  longint last_write_accept = -1;
  longint last_read_accept = -1;
  int     timeout = 400;

  initial begin
    awvalid = 0;
    wvalid = 0;
    bready = 0;
    arvalid = 0;
    rready = 0;
    awaddr = '0;
    wdata = '0;
    wstrb = '0;
    araddr = '0;
  end

  function void error(string message);
    errors++;
    $display("BENCH FAIL axi, clk edge %0d: %s", clk_edge + 1, message);
  endfunction

  // Move to the clk falling edge before the next axi_clk rising edge
  task automatic step();
    do
      @(negedge clk);
    while (axi_clk !== 1'b0);
  endtask

  task automatic do_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                          output logic [1:0] response, input int bready_delay);
    int waited;
    step();
    awvalid = 1;
    wvalid = 1;
    awaddr = address;
    wdata = data;
    wstrb = strobe;
    waited = 0;
    while (!(awready && wready) && waited < timeout) begin
      step();
      waited++;
    end
    if (waited >= timeout)
      error($sformatf("write to %h never accepted", address));
    last_write_accept = clk_edge + 1;

    // response
    step();
    awvalid = 0;
    wvalid = 0;
    awaddr = 12'($urandom);
    wdata = $urandom;
    wstrb = 4'($urandom);
    response = 2'bxx;
    waited = 0;
    while (!bvalid && waited < 4) begin
      step();
      waited++;
    end
    if (!bvalid) begin
      error($sformatf("no write response for the write to %h", address));
      return;
    end
    repeat (bready_delay)
      step();
    bready = 1;
    response = bresp;
    step();
    bready = 0;
  endtask

  task automatic do_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                         input int rready_delay);
    int waited;
    step();
    arvalid = 1;
    araddr = address;
    waited = 0;
    while (!arready && waited < timeout) begin
      step();
      waited++;
    end
    if (waited >= timeout)
      error($sformatf("read of %h never accepted", address));
    last_read_accept = clk_edge + 1;

    // data
    step();
    arvalid = 0;
    araddr = 12'($urandom);
    data = 'x;
    response = 2'bxx;
    waited = 0;
    while (!rvalid && waited < 4) begin
      step();
      waited++;
    end
    if (!rvalid) begin
      error($sformatf("no read data for the read of %h", address));
      return;
    end
    repeat (rready_delay)
      step();
    rready = 1;
    data = rdata;
    response = rresp;
    step();
    rready = 0;
  endtask

  // One process makes every access, so that the tests' calls stay small
  int          issued = 0;
  int          completed = 0;
  bit          access_write;
  logic [11:0] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  int          access_delay;
  logic [31:0] result_data;
  logic [1:0]  result_response;

  task automatic write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       output logic [1:0] response, input int bready_delay = 0);
    int ticket;
    access_write = 1;
    access_address = address;
    access_data = data;
    access_strobe = strobe;
    access_delay = bready_delay;
    issued++;
    ticket = issued;
    wait (completed == ticket);
    response = result_response;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response,
                      input int rready_delay = 0);
    int ticket;
    access_write = 0;
    access_address = address;
    access_delay = rready_delay;
    issued++;
    ticket = issued;
    wait (completed == ticket);
    data = result_data;
    response = result_response;
  endtask

  always begin
    wait (issued > completed);
    if (access_write)
      do_write(access_address, access_data, access_strobe, result_response, access_delay);
    else
      do_read(access_address, result_data, result_response, access_delay);
    completed++;
  end

  // Offer a second write while the first response waits, and check that it waits for the handshake
  task automatic write_behind_response(input logic [11:0] first_address, input logic [31:0] first_data,
                                       input logic [11:0] second_address, input logic [31:0] second_data,
                                       input int hold);
    step();
    awvalid = 1;
    wvalid = 1;
    awaddr = first_address;
    wdata = first_data;
    wstrb = 4'hF;
    while (!(awready && wready))
      step();
    step();
    awaddr = second_address;
    wdata = second_data;
    while (!bvalid)
      step();
    repeat (hold)
      step();
    bready = 1;
    step();
    bready = 0;

    // the readys load at the edge after the handshake, and the write is taken at the next
    if (awready || wready)
      error("second write taken at the edge after the response handshake");
    step();
    if (!(awready && wready))
      error("second write not taken two edges after the response handshake");
    step();
    awvalid = 0;
    wvalid = 0;
    while (!bvalid)
      step();
    bready = 1;
    step();
    bready = 0;
  endtask

  // Offer a second read while the first data wait
  task automatic read_behind_data(input logic [11:0] first_address, input logic [11:0] second_address,
                                  input int hold, output logic [31:0] first_data, output logic [31:0] second_data);
    step();
    arvalid = 1;
    araddr = first_address;
    while (!arready)
      step();
    step();
    araddr = second_address;
    while (!rvalid)
      step();
    repeat (hold)
      step();
    rready = 1;
    first_data = rdata;
    step();
    rready = 0;
    if (arready)
      error("second read taken at the edge after the data handshake");
    step();
    if (!arready)
      error("second read not taken two edges after the data handshake");
    step();
    arvalid = 0;
    while (!rvalid)
      step();
    rready = 1;
    second_data = rdata;
    step();
    rready = 0;
  endtask

  // Check the slave's outputs before every axi_clk rising edge, against the specified handshake
  bit         write_ready_flop = 0;
  bit         read_ready_flop = 0;
  bit         write_accept_1 = 0;
  bit         write_accept_2 = 0;
  bit         read_accept_1 = 0;
  bit         read_accept_2 = 0;
  bit         last_bvalid = 0;
  bit         last_bready = 0;
  bit         last_rvalid = 0;
  bit         last_rready = 0;
  logic [1:0] last_bresp = '0;
  logic [1:0] last_rresp = '0;
  logic [31:0] last_rdata = '0;

  always begin
    step();
    #(quarter_ns);
    if (checking) begin
      // readys
      if (awready !== wready)
        error("awready and wready differ");
      if (awready !== (write_ready_flop && !axi_reset))
        error($sformatf("awready %0d, expected %0d", awready, write_ready_flop && !axi_reset));
      if (arready !== (read_ready_flop && !axi_reset))
        error($sformatf("arready %0d, expected %0d", arready, read_ready_flop && !axi_reset));

      // responses two edges after the accept, held until taken
      if (axi_reset_last) begin
        if (bvalid || rvalid)
          error("bvalid or rvalid high after the AXI reset acted");
        if (bresp !== '0 || rresp !== '0 || rdata !== '0)
          error("response fields not 0 after the AXI reset");
      end else begin
        if (bvalid !== (write_accept_2 || (last_bvalid && !last_bready)))
          error($sformatf("bvalid %0d, expected %0d", bvalid, write_accept_2 || (last_bvalid && !last_bready)));
        if (rvalid !== (read_accept_2 || (last_rvalid && !last_rready)))
          error($sformatf("rvalid %0d, expected %0d", rvalid, read_accept_2 || (last_rvalid && !last_rready)));
        if (!write_accept_2 && bresp !== last_bresp)
          error("bresp changed without a new response");
        if (!read_accept_2 && (rresp !== last_rresp || rdata !== last_rdata))
          error("rresp or rdata changed without a new response");
      end
    end

    // the flops loaded at the coming edge
    write_accept_2 = write_accept_1 && !axi_reset;
    read_accept_2 = read_accept_1 && !axi_reset;
    if (axi_reset) begin
      write_ready_flop = 0;
      read_ready_flop = 0;
      write_accept_1 = 0;
      read_accept_1 = 0;
      write_accept_2 = 0;
      read_accept_2 = 0;
    end else begin
      write_accept_1 = awvalid && wvalid && awready && wready;
      read_accept_1 = arvalid && arready;
      write_ready_flop = awvalid && wvalid && !write_ready_flop && !write_accept_2 && !bvalid;
      read_ready_flop = arvalid && !read_ready_flop && !read_accept_2 && !rvalid;
    end
    last_bvalid = bvalid;
    last_bready = bready;
    last_rvalid = rvalid;
    last_rready = rready;
    last_bresp = bresp;
    last_rresp = rresp;
    last_rdata = rdata;
  end

endmodule
