// One MBIST run of gyantse_rcw (RTL or netlist) on the faulty bank model, with its results read over AXI
`timescale 1ns/1ps

module mbist_faults_tb;

  localparam logic [11:0] MBIST_CTRL = 12'h044;
  localparam logic [11:0] MBIST_STATUS = 12'h048;
  localparam logic [11:0] MBIST_FAIL = 12'h04C;
  localparam logic [31:0] START = {16'h4D42, 16'h0001};

  // A run takes 40,960 operations and a few cycles of pipeline; status is polled every POLL_GAP axi cycles
  localparam int RUN_LIMIT = 42000;
  localparam int POLL_GAP = 32;

  logic         clk = 1'b0;
  logic         axi_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         rfft_valid = 1'b0;
  logic         rfft_ready;
  logic [63:0]  rfft_data = '0;
  logic [1:0]   rfft_chan = '0;
  logic [6:0]   rfft_bin = '0;
  logic [5:0]   rfft_chirp = '0;
  logic         dop_req_valid = 1'b0;
  logic         dop_req_ready;
  logic [10:0]  dop_req_addr = '0;
  logic         dop_rsp_valid;
  logic [191:0] dop_rsp_data;
  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b1;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b1;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         pwr_down_req = 1'b0;
  logic         pwr_down_ack;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  gyantse_rcw dut (.*);

  // core_clk at 6.667 ns; axi_clk rises on every other core_clk rising edge
  initial begin
    forever begin
      #3.333ns;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #3.334ns;
      clk = 1'b0;
    end
  end

  int errors = 0;
  longint core_edges = 0;

  always @(posedge clk) core_edges++;

  // Run edges at the ports
  logic [31:0] control = START;
  int delay = 0;
  bit watching = 1'b0;
  longint start_edge = -1;
  longint read_edge = -1;
  longint response_edge = -1;
  longint ready_low_edge = -1;
  longint ready_back_edge = -1;
  int responses = 0;
  int split_readies = 0;

  // Ports are sampled 1.5 ns after the falling edge, where the drivers and the registered
  // outputs have settled, and each sample stands for the rising edge that follows. That edge
  // is an axi_clk edge when axi_clk is low here.
  always @(negedge clk) begin
    longint upcoming;
    #1.5ns;
    upcoming = core_edges + 1;
    if (watching) begin
      if (axi_clk === 1'b0 && s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
          && s_axi_awaddr == MBIST_CTRL && s_axi_wdata == control) begin
        start_edge = upcoming;
      end
      if (dop_req_valid === 1'b1 && dop_req_ready === 1'b1) read_edge = upcoming;
      if (dop_rsp_valid === 1'b1) begin
        responses++;
        response_edge = upcoming;
      end
      if (start_edge >= 0 && rfft_ready !== dop_req_ready) split_readies++;
      if (start_edge >= 0 && ready_low_edge < 0 && rfft_ready === 1'b0 && dop_req_ready === 1'b0) begin
        ready_low_edge = upcoming;
      end
      if (ready_low_edge >= 0 && ready_back_edge < 0 && rfft_ready === 1'b1 && dop_req_ready === 1'b1) begin
        ready_back_edge = upcoming;
      end
    end
  end

  initial begin
    #2ms;
    $error("MBIST_FAULTS time-out at %0t", $time);
    $finish;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endfunction

  // Inputs change at falling edges of clk. An axi_clk cycle is taken at the clk falling edge
  // while axi_clk is high, because axi_clk falls together with clk rising.

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_tick();
    do @(negedge clk); while (axi_clk !== 1'b1);
  endtask

  task automatic axi_cycles(int count);
    repeat (count) axi_tick();
  endtask

  task automatic axi_write(logic [11:0] address, logic [31:0] data);
    axi_tick();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    for (int cycle = 0; !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1); cycle++) begin
      if (cycle == 16) begin
        fail($sformatf("write of 0x%03h not accepted", address));
        break;
      end
      axi_tick();
    end
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int cycle = 0; s_axi_bvalid !== 1'b1; cycle++) begin
      if (cycle == 16) begin
        fail($sformatf("no response to the write of 0x%03h", address));
        break;
      end
      axi_tick();
    end
    if (s_axi_bresp !== 2'b00) fail($sformatf("write of 0x%03h answered %b", address, s_axi_bresp));
    axi_tick();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_tick();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    for (int cycle = 0; s_axi_arready !== 1'b1; cycle++) begin
      if (cycle == 16) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        break;
      end
      axi_tick();
    end
    axi_tick();
    s_axi_arvalid = 1'b0;
    for (int cycle = 0; s_axi_rvalid !== 1'b1; cycle++) begin
      if (cycle == 16) begin
        fail($sformatf("no response to the read of 0x%03h", address));
        break;
      end
      axi_tick();
    end
    data = s_axi_rdata;
    if (s_axi_rresp !== 2'b00) fail($sformatf("read of 0x%03h answered %b", address, s_axi_rresp));
    axi_tick();
  endtask

  initial begin
    logic [31:0] status;
    logic [31:0] first;
    longint started;
    int polls;

    // Reset, then the wake that follows it with pwr_down_req low
    axi_cycles(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int cycle = 0; cycle < 40 && pwr_down_ack !== 1'b0; cycle++) axi_tick();
    if (pwr_down_ack !== 1'b0) fail("pwr_down_ack not low after the wake");
    core_cycles(8);

    axi_read(MBIST_STATUS, status);
    if (status !== 32'h0) fail($sformatf("MBIST_STATUS 0x%08h after reset", status));

    // Keyed start, with a read of frame address 0 accepted d - 2 edges from the start's handshake
    void'($value$plusargs("mbist_ctrl=%h", control));
    void'($value$plusargs("mbist_delay=%d", delay));
    if (!(delay inside {[0:2]})) fail($sformatf("start delay %0d, the test drives 0 to 2", delay));
    watching = 1'b1;
    fork
      axi_write(MBIST_CTRL, control);
      if (delay != 0) begin
        // The write's handshake comes at the second rising edge after the falling edge at which
        // the driver first sees both readies high
        do @(negedge clk);
        while (!(axi_clk === 1'b1 && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1 && s_axi_wready === 1'b1));
        if (delay == 2) @(negedge clk);
        dop_req_valid = 1'b1;
        dop_req_addr = '0;
        @(negedge clk);
        dop_req_valid = 1'b0;
      end
    join
    started = core_edges;
    axi_read(MBIST_STATUS, status);
    if (status[0] !== 1'b1) fail($sformatf("MBIST_STATUS 0x%08h after the start, not busy", status));
    for (polls = 0; status[0] === 1'b1 && core_edges - started < RUN_LIMIT + 2 * POLL_GAP; polls++) begin
      axi_cycles(POLL_GAP);
      axi_read(MBIST_STATUS, status);
    end
    if (status[0] !== 1'b0) fail($sformatf("still busy %0d core cycles after the start", core_edges - started));
    $display("MBIST_FAULTS busy fell within %0d core cycles of the start write (%0d polls)", core_edges - started,
             polls);

    axi_read(MBIST_FAIL, first);
    watching = 1'b0;
    $display("MBIST_RESULT status=%08h fail=%08h", status, first);
    if (start_edge < 0) fail("no handshake of the start write was seen");
    if (split_readies != 0) fail($sformatf("rfft_ready and dop_req_ready differed at %0d edges", split_readies));
    $display("MBIST_EDGES start=%0d read=%0d response=%0d responses=%0d ready_low=%0d ready_back=%0d", start_edge,
             read_edge, response_edge, responses, ready_low_edge, ready_back_edge);
    $display("MBIST_FAULTS %s%s%s%s count %0d, first: valid %b bank %0d row %0d element %0d background %0d",
             status[1] ? "DONE" : "not done", status[2] ? " PASS" : "", status[3] ? " FAIL" : "",
             status[4] ? " ABORTED" : "", status[31:16], first[17], first[12:9], first[8:0], first[15:13], first[16]);
    if ($isunknown({status, first})) fail("unknown bits in MBIST_STATUS or MBIST_FAIL");

    if (errors != 0) $error("MBIST_FAULTS ERROR: %0d errors", errors);
    else $display("MBIST_FAULTS END");
    $finish;
  end

endmodule
