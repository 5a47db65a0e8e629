// Ports, clocks and port tasks shared by the functional netlist testbenches

  localparam realtime CLOCK_PERIOD = 8.333ns;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] STEP_COUNT = 12'h010;
  localparam logic [11:0] RAW_COUNT = 12'h028;
  localparam logic [11:0] DROP_COUNT = 12'h02C;
  localparam logic [11:0] DISCARD_COUNT = 12'h030;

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

  // axi_clk rises on every other clk rising edge
  initial begin
    forever begin
      #(CLOCK_PERIOD / 2);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CLOCK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  // Control outputs that must never be unknown once reset has acted
  wire [12:0] control = {rfft_ready, dop_req_ready, dop_rsp_valid, s_axi_awready, s_axi_wready, s_axi_bvalid,
                         s_axi_arready, s_axi_rvalid, s_axi_bresp, s_axi_rresp, pwr_down_ack};
  localparam string CONTROL_NAMES [13] = '{"rfft_ready", "dop_req_ready", "dop_rsp_valid", "s_axi_awready",
    "s_axi_wready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid", "s_axi_bresp[1]", "s_axi_bresp[0]",
    "s_axi_rresp[1]", "s_axi_rresp[0]", "pwr_down_ack"};

  int errors = 0;

  // A stuck handshake ends the run, which then fails
  initial begin
    #200us;
    $error("time-out at %0t", $time);
    $finish;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endfunction

  function automatic string unknown_controls();
    string names = "";
    for (int index = 0; index < 13; index++) begin
      if ($isunknown(control[12 - index])) names = {names, " ", CONTROL_NAMES[index]};
    end
    return names;
  endfunction

  // Inputs change and outputs are read at falling edges of clk, away from both clocks' rising
  // edges. An axi_clk cycle is taken at the clk falling edge while axi_clk is high, because
  // axi_clk falls together with clk rising.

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

  // One beat, held until the edge that accepts it
  task automatic send_beat(logic [63:0] data, logic [1:0] channel, logic [6:0] bin, logic [5:0] chirp);
    rfft_valid = 1'b1;
    rfft_data = data;
    rfft_chan = channel;
    rfft_bin = bin;
    rfft_chirp = chirp;
    for (int cycle = 0; ; cycle++) begin
      logic accepted;
      accepted = rfft_ready === 1'b1;
      if (cycle == 64) begin
        fail("beat not accepted");
        break;
      end
      @(negedge clk);
      if (accepted) break;
    end
    rfft_valid = 1'b0;
  endtask

  // One read request, held until accepted
  task automatic send_read(logic [10:0] address);
    dop_req_valid = 1'b1;
    dop_req_addr = address;
    for (int cycle = 0; ; cycle++) begin
      logic accepted;
      accepted = dop_req_ready === 1'b1;
      if (cycle == 64) begin
        fail("read request not accepted");
        break;
      end
      @(negedge clk);
      if (accepted) break;
    end
    dop_req_valid = 1'b0;
  endtask

  // The next response, within a bound
  task automatic take_response(output logic [191:0] data, output bit seen);
    seen = 0;
    for (int cycle = 0; cycle < 40 && !seen; cycle++) begin
      if (dop_rsp_valid === 1'b1) begin
        data = dop_rsp_data;
        seen = 1;
      end
      @(negedge clk);
    end
  endtask

  task automatic wait_ack(logic value, int limit);
    for (int cycle = 0; cycle < limit && pwr_down_ack !== value; cycle++) axi_tick();
    if (pwr_down_ack !== value) fail($sformatf("pwr_down_ack not %b after %0d axi_clk cycles", value, limit));
  endtask
