// Directed cases of the idle status, the self-test start and its aborts, one case per +case=NAME

`timescale 1ns / 1ps

module directed_tb;
  import rcw_pkg::*;

  localparam logic [31:0] START = {MBIST_KEY, 16'h0001};
  localparam logic [31:0] BUSY = 32'h01;
  localparam logic [31:0] ABORTED = 32'h10;
  localparam logic [31:0] REFUSED = 32'h20;
  localparam logic [6:0] ODD_BIN = 7'd1;
  localparam logic [6:0] BLOCK_BIN = 7'd16;
  localparam int DIRECTED = 128;
  localparam int EDGE_LIMIT = 20000;

  // Ports
  logic         clk;
  logic         rst_n = 1'b0;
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
  logic         axi_clk;
  logic         axi_rst_n = 1'b0;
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

  // Clocks
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #3.333;
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #3.334;
      clk = 1'b0;
    end
  end

  // Edge k is the k-th rising edge of clk, and axi_clk rises at the odd ones
  int edge_count = 0;

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  function automatic bit axi_edge(int k);
    return k % 2 == 1;
  endfunction

  function automatic int next_axi_edge(int k);
    return axi_edge(k) ? k : k + 1;
  endfunction

  // An event raised at core edge e reaches its counter at e + 2 or e + 3, whichever is an
  // axi_clk edge
  function automatic int counter_edge(int raise_edge);
    return axi_edge(raise_edge + 2) ? raise_edge + 2 : raise_edge + 3;
  endfunction

  function automatic string offset(string name, int value);
    return value < 0 ? $sformatf("%s%0d", name, value) : $sformatf("%s+%0d", name, value);
  endfunction

  // Checks and verdict
  string case_name = "";
  int checks = 0;
  int failures = 0;

  function automatic void check(bit ok, string text);
    checks++;
    if (ok) begin
      $display("CHECK PASS %s", text);
    end else begin
      failures++;
      $display("CHECK FAIL %s", text);
      $error("%s: %s", case_name, text);
    end
  endfunction

  function automatic void expect_word(string what, logic [31:0] seen, logic [31:0] wanted);
    check(seen === wanted, $sformatf("%s: 0x%08h, expected 0x%08h", what, seen, wanted));
  endfunction

  // A transfer that a port did not take where the interface says it must. Such checks are
  // printed only when they fail.
  function automatic void port_fault(string text);
    check(1'b0, text);
  endfunction

  // A schedule that the testbench itself could not keep gives no verdict
  task automatic give_up(string text);
    $display("DIRECTED ERROR %s: %s", case_name, text);
    $fatal(1, "%s", text);
  endtask

  always @(posedge clk) begin
    if (edge_count == EDGE_LIMIT) begin
      $display("DIRECTED TIME-OUT %s at edge %0d", case_name, edge_count);
      $fatal(1, "time-out");
    end
  end

  // Port samples
  // Taken 1 ns after each falling edge of clk, where the inputs and the registered outputs
  // have settled, and filed under the rising edge that follows
  logic rfft_ready_seen [int];
  logic dop_ready_seen [int];
  logic ack_seen [int];
  bit beat_taken [int];
  bit request_taken [int];
  bit write_taken [int];
  bit read_taken [int];
  int response_edges [$];
  logic [191:0] response_frames [$];

  always @(negedge clk) begin
    int upcoming;
    #1;
    upcoming = edge_count + 1;
    if ((axi_clk === 1'b0) != axi_edge(upcoming)) begin
      give_up($sformatf("axi_clk is %b before edge %0d", axi_clk, upcoming));
    end
    rfft_ready_seen[upcoming] = rfft_ready;
    dop_ready_seen[upcoming] = dop_req_ready;
    ack_seen[upcoming] = pwr_down_ack;
    if (rfft_valid === 1'b1 && rfft_ready === 1'b1) begin
      beat_taken[upcoming] = 1'b1;
    end
    if (dop_req_valid === 1'b1 && dop_req_ready === 1'b1) begin
      request_taken[upcoming] = 1'b1;
    end
    if (axi_edge(upcoming) && s_axi_awvalid && s_axi_wvalid && s_axi_awready === 1'b1 && s_axi_wready === 1'b1) begin
      write_taken[upcoming] = 1'b1;
    end
    if (axi_edge(upcoming) && s_axi_arvalid && s_axi_arready === 1'b1) begin
      read_taken[upcoming] = 1'b1;
    end
    if (dop_rsp_valid !== 1'b0) begin
      response_edges.push_back(upcoming);
      response_frames.push_back(dop_rsp_data);
    end
  end

  // Vectors
  logic [63:0] samples [DIRECTED * 8];
  logic [191:0] frames [DIRECTED];

  task automatic load_vectors();
    string folder;
    if (!$value$plusargs("cases=%s", folder)) begin
      give_up("no +cases=FOLDER with the vector files");
    end
    foreach (samples[i]) begin
      samples[i] = 'x;
    end
    foreach (frames[i]) begin
      frames[i] = 'x;
    end
    $readmemh({folder, "/directed_samples.hex"}, samples);
    $readmemh($sformatf("%s/directed_frames_t%0d_b%0d_s%0d.hex", folder, TRUNC_STEPS, KEEP_BASE_RESET,
                        KEEP_STEP_RESET), frames);
    if ($isunknown(samples[DIRECTED * 8 - 1]) || $isunknown(frames[DIRECTED - 1])) begin
      give_up($sformatf("vector files missing or short in %s", folder));
    end
  endtask

  // Drivers
  // Every driver works at falling edges of clk. The inputs for edge n are set at the falling
  // edge just before it.
  task automatic before_edge(int n);
    if (edge_count > n - 1) begin
      give_up($sformatf("edge %0d already passed (now %0d)", n, edge_count));
    end
    while (edge_count < n - 1) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_edges(int count);
    before_edge(edge_count + 1 + count);
  endtask

  // The slave raises its readies in the cycle after it sees the valids, so valids first
  // seen at axi_clk edge H - 2 complete the handshake at H
  task automatic write_at(logic [11:0] address, logic [31:0] data, int handshake);
    if (!axi_edge(handshake)) begin
      give_up($sformatf("write handshake planned at edge %0d, not an axi_clk edge", handshake));
    end
    before_edge(handshake - 2);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    before_edge(handshake + 1);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!write_taken.exists(handshake)) begin
      port_fault($sformatf("write of 0x%08h to 0x%03h: no handshake at edge %0d", data, address, handshake));
    end else if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== RESP_OKAY) begin
      port_fault($sformatf("write of 0x%08h to 0x%03h: response %b %b", data, address, s_axi_bvalid, s_axi_bresp));
    end
  endtask

  task automatic read_at(logic [11:0] address, int handshake, output logic [31:0] data);
    if (!axi_edge(handshake)) begin
      give_up($sformatf("read handshake planned at edge %0d, not an axi_clk edge", handshake));
    end
    before_edge(handshake - 2);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    before_edge(handshake + 1);
    s_axi_arvalid = 1'b0;
    data = s_axi_rdata;
    if (!read_taken.exists(handshake)) begin
      port_fault($sformatf("read of 0x%03h: no handshake at edge %0d", address, handshake));
      data = 'x;
    end else if (s_axi_rvalid !== 1'b1 || s_axi_rresp !== RESP_OKAY) begin
      port_fault($sformatf("read of 0x%03h: response %b %b", address, s_axi_rvalid, s_axi_rresp));
    end
  endtask

  task automatic expect_read(logic [11:0] address, int handshake, logic [31:0] wanted, string what);
    logic [31:0] data;
    read_at(address, handshake, data);
    expect_word(what, data, wanted);
  endtask

  task automatic beat_at(int accept_edge, logic [1:0] chan, logic [6:0] bin, logic [5:0] chirp, logic [63:0] data);
    before_edge(accept_edge);
    rfft_valid = 1'b1;
    rfft_chan = chan;
    rfft_bin = bin;
    rfft_chirp = chirp;
    rfft_data = data;
    before_edge(accept_edge + 1);
    rfft_valid = 1'b0;
    if (!beat_taken.exists(accept_edge)) begin
      port_fault($sformatf("beat with bin %0d not accepted at edge %0d", bin, accept_edge));
    end
  endtask

  // The first beats of a directed block, one each edge
  task automatic block_at(int first_edge, int address, int index, int beats = BLOCK_BEATS);
    for (int beat = 0; beat < beats; beat++) begin
      beat_at(first_edge + beat, 2'(address >> 9), {3'(address >> 6), 3'(beat), 1'b0}, 6'(address),
              samples[index * BLOCK_BEATS + beat]);
    end
  endtask

  // A read request held valid from first_edge until it is taken, at the latest at last_edge
  task automatic request_from(int first_edge, int address, int last_edge, output int accept_edge);
    before_edge(first_edge);
    dop_req_valid = 1'b1;
    dop_req_addr = 11'(address);
    accept_edge = -1;
    for (int k = first_edge; k <= last_edge && accept_edge < 0; k++) begin
      before_edge(k + 1);
      if (request_taken.exists(k)) begin
        accept_edge = k;
      end
    end
    dop_req_valid = 1'b0;
  endtask

  // The response of a read accepted at A with nothing in its way is sampled at A + 4
  task automatic expect_response(int accept_edge, logic [191:0] frame, string what);
    int found;
    before_edge(accept_edge + 6);
    found = -1;
    foreach (response_edges[i]) begin
      if (response_edges[i] == accept_edge + 4) begin
        found = i;
      end
    end
    if (found < 0) begin
      check(1'b0, $sformatf("%s: no response sampled at A+4", what));
    end else begin
      check(response_frames[found] === frame, $sformatf("%s: frame %h, expected %h", what, response_frames[found],
                                                        frame));
    end
  endtask

  task automatic read_frame(int address, int index, string what);
    int accept_edge;
    request_from(edge_count + 2, address, edge_count + 12, accept_edge);
    if (accept_edge < 0) begin
      port_fault($sformatf("%s: read of frame address 0x%03h not accepted", what, address));
    end else begin
      expect_response(accept_edge, frames[index], what);
    end
  endtask

  // rst_n first sampled low at edge first_low and sampled high again at first_low + cycles
  task automatic core_reset_at(int first_low, int cycles);
    before_edge(first_low);
    rst_n = 1'b0;
    before_edge(first_low + cycles);
    rst_n = 1'b1;
  endtask

  task automatic wait_running(string what);
    for (int waited = 0; !(pwr_down_ack === 1'b0 && rfft_ready === 1'b1 && dop_req_ready === 1'b1); waited++) begin
      if (waited == 400) begin
        port_fault($sformatf("%s: ports not running (ack %b, rfft_ready %b, dop_req_ready %b)", what, pwr_down_ack,
                             rfft_ready, dop_req_ready));
        return;
      end
      @(negedge clk);
    end
  endtask

  // A run that the case started by mistake holds both readies for about 41,000 cycles, so
  // we stop it with a core reset to keep the case short. The returned flag tells whether
  // one was needed.
  task automatic stop_stray_run(output bit stopped);
    stopped = 1'b0;
    for (int waited = 0; waited < 24 && !(rfft_ready === 1'b1 && dop_req_ready === 1'b1); waited++) begin
      @(negedge clk);
    end
    if (!(rfft_ready === 1'b1 && dop_req_ready === 1'b1)) begin
      stopped = 1'b1;
      core_reset_at(edge_count + 2, 4);
      wait_running("after the core reset that stops a run");
    end
  endtask

  // Reset, wake and the registers of a running, idle block
  task automatic bring_up();
    wait_edges(12);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_running("first wake");
    wait_edges(8);
    expect_read(REG_STATUS, next_axi_edge(edge_count + 3), 32'h0000_0411, "STATUS of the running, idle block");
    expect_read(REG_CONFIG, next_axi_edge(edge_count + 3), 32'h0000_020A, "CONFIG at its reset value");
  endtask

  function automatic logic [31:0] status_word(bit idle, bit lost);
    return (32'(TRUNC_STEPS) << 8) | (32'(lost) << 5) | (32'(idle) << 4) | 32'h1;
  endfunction

  // Case idle_drop
  // An odd bin is dropped at edge e, and STATUS or DROP_COUNT is read at H around it. While
  // the event is on its way, edges e to a - 1, cube_idle reads 0 two edges later.
  task automatic case_idle_drop();
    int offsets [2][6] = '{'{-2, 0, 2, 4, 6, 8}, '{-1, 1, 3, 5, 7, 9}};
    string places [2] = '{"an axi_clk edge", "a core edge between axi_clk edges"};
    logic [31:0] data;

    for (int parity = 0; parity < 2; parity++) begin
      string seen_low;
      string rule_low;

      seen_low = "";
      rule_low = "";
      for (int i = 0; i < 6; i++) begin
        for (int word = 0; word < 2; word++) begin
          int clear_edge;
          int drop_edge;
          int read_edge;
          int add_edge;
          bit idle;
          bit lost;
          string what;

          clear_edge = next_axi_edge(edge_count + 4);
          drop_edge = clear_edge + 8 + parity;
          read_edge = drop_edge + offsets[parity][i];
          add_edge = counter_edge(drop_edge);
          idle = !(read_edge - 2 >= drop_edge && read_edge - 2 <= add_edge - 1);
          lost = read_edge > add_edge;

          write_at(REG_DROP_COUNT, 32'h0, clear_edge);
          fork
            beat_at(drop_edge, 2'd0, ODD_BIN, 6'd0, 64'h0);
            read_at(word == 0 ? REG_STATUS : REG_DROP_COUNT, read_edge, data);
          join
          what = $sformatf("drop at %s e, %s read at %s", places[parity], word == 0 ? "STATUS" : "DROP_COUNT",
                           offset("e", read_edge - drop_edge));
          if (word == 0) begin
            expect_word(what, data, status_word(idle, lost));
            if (data[4] === 1'b0) begin
              seen_low = {seen_low, $sformatf(" %0d", read_edge - drop_edge)};
            end
            if (!idle) begin
              rule_low = {rule_low, $sformatf(" %0d", read_edge - drop_edge)};
            end
          end else begin
            expect_word(what, data, lost ? 32'h1 : 32'h0);
          end
          before_edge(add_edge + 8);
        end
      end
      $display("FIGURE drop at %s: cube_idle read 0 at H - e =%s (rule:%s)", places[parity],
               seen_low == "" ? " none" : seen_low, rule_low);
    end
  endtask

  // Case idle_start
  // A keyed start at W with a drop at W - 2 or W - 3 is refused, and one with a drop at
  // W - 4 or W - 5 is accepted
  task automatic case_idle_start();
    int leads [4] = '{2, 3, 4, 5};
    bit aborted;

    aborted = 1'b0;
    foreach (leads[i]) begin
      int clear_edge;
      int start_edge;
      int drop_edge;
      int add_edge;
      bit accept;
      bit stopped;
      logic [31:0] status;
      logic [31:0] result;
      logic [31:0] wanted;
      string what;

      clear_edge = next_axi_edge(edge_count + 4);
      start_edge = clear_edge + 12;
      drop_edge = start_edge - leads[i];
      add_edge = counter_edge(drop_edge);
      accept = !(start_edge - 2 >= drop_edge && start_edge - 2 <= add_edge - 1);
      what = $sformatf("drop at %s, keyed start at W", offset("W", -leads[i]));

      write_at(REG_DROP_COUNT, 32'h0, clear_edge);
      fork
        beat_at(drop_edge, 2'd0, ODD_BIN, 6'd0, 64'h0);
        write_at(REG_MBIST_CTRL, START, start_edge);
        begin
          read_at(REG_STATUS, start_edge, status);
          read_at(REG_MBIST_STATUS, start_edge + 4, result);
        end
      join
      expect_word({what, ", STATUS read at W"}, status, status_word(accept, start_edge > add_edge));
      wanted = accept ? BUSY : (REFUSED | (aborted ? ABORTED : 32'h0));
      expect_word($sformatf("%s, MBIST_STATUS read at W+4 (%s)", what, accept ? "accepted" : "refused"), result,
                  wanted);

      stop_stray_run(stopped);
      if (stopped) begin
        wait_edges(8);
        expect_read(REG_MBIST_STATUS, next_axi_edge(edge_count + 3), ABORTED,
                    {what, ", MBIST_STATUS after the core reset that stops the run"});
        aborted = 1'b1;
      end
      wait_edges(8);
    end
  endtask

  // Case idle_discard
  // A partial block is discarded at e by the first beat of another block, which then
  // completes. The discard reaches DISCARD_COUNT and DATA_LOST as a drop would, and
  // cube_idle stays 0 for the new block.
  task automatic case_idle_discard();
    int offsets [2][6] = '{'{-2, 0, 2, 4, 6, 8}, '{-1, 1, 3, 5, 7, 9}};
    string places [2] = '{"an axi_clk edge", "a core edge between axi_clk edges"};
    int first_address = 11'h285;
    int block_address = 11'h549;
    logic [31:0] data;

    for (int parity = 0; parity < 2; parity++) begin
      for (int i = 0; i < 6; i++) begin
        for (int word = 0; word < 2; word++) begin
          int clear_edge;
          int discard_edge;
          int read_edge;
          int add_edge;
          int index;
          bit idle;
          bit lost;
          string what;

          clear_edge = next_axi_edge(edge_count + 4);
          discard_edge = clear_edge + 8 + parity;
          read_edge = discard_edge + offsets[parity][i];
          add_edge = counter_edge(discard_edge);
          index = 20 + 2 * i + word;
          idle = read_edge - 2 < discard_edge - 3;
          lost = read_edge > add_edge;

          write_at(REG_DISCARD_COUNT, 32'h0, clear_edge);
          fork
            begin
              block_at(discard_edge - 3, first_address, index + 40, 2);
              block_at(discard_edge, block_address, index);
            end
            read_at(word == 0 ? REG_STATUS : REG_DISCARD_COUNT, read_edge, data);
          join
          what = $sformatf("discard at %s e, %s read at %s", places[parity], word == 0 ? "STATUS" : "DISCARD_COUNT",
                           offset("e", read_edge - discard_edge));
          if (word == 0) begin
            expect_word(what, data, status_word(idle, lost));
          end else begin
            expect_word(what, data, lost ? 32'h1 : 32'h0);
          end

          before_edge(discard_edge + 7 + WRITE_LATENCY + 2);
          read_frame(block_address, index, $sformatf("%s, frame of the new block", what));
          wait_edges(8);
        end
      end
    end
  endtask

  // Case park_discard
  // A keyed start at W, the first beat of a block at W - 1 held in staging through the run,
  // and a park request first seen at X = W + 8. Each round reads other words at its edges.
  task automatic case_park_discard();
    logic [11:0] plan_address [3][4] = '{'{REG_MBIST_STATUS, REG_DISCARD_COUNT, REG_STATUS, REG_DROP_COUNT},
                                         '{REG_DISCARD_COUNT, REG_STATUS, 12'h0, 12'h0},
                                         '{REG_DISCARD_COUNT, REG_MBIST_STATUS, 12'h0, 12'h0}};
    int plan_offset [3][4] = '{'{4, 8, 12, 16}, '{4, 8, -1, -1}, '{6, 10, -1, -1}};
    logic [31:0] plan_value [3][4] = '{'{ABORTED, 32'h1, 32'h0000_042E, 32'h0},
                                       '{32'h0, 32'h0000_0422, 32'h0, 32'h0},
                                       '{32'h1, ABORTED, 32'h0, 32'h0}};
    string plan_name [3][4] = '{'{"MBIST_STATUS", "DISCARD_COUNT", "STATUS", "DROP_COUNT"},
                                '{"DISCARD_COUNT", "STATUS", "", ""},
                                '{"DISCARD_COUNT", "MBIST_STATUS", "", ""}};

    for (int round = 0; round < 3; round++) begin
      int clear_edge;
      int start_edge;
      int park_edge;
      int rise_edge;
      bit held;

      clear_edge = next_axi_edge(edge_count + 4);
      start_edge = clear_edge + 8;
      park_edge = start_edge + 8;

      write_at(REG_DISCARD_COUNT, 32'h0, clear_edge);
      fork
        beat_at(start_edge - 1, 2'd0, BLOCK_BIN, 6'd0, samples[0]);
        write_at(REG_MBIST_CTRL, START, start_edge);
        begin
          before_edge(park_edge);
          pwr_down_req = 1'b1;
        end
        begin
          expect_read(REG_MBIST_STATUS, start_edge + 2, BUSY, $sformatf("round %0d, MBIST_STATUS read at W+2", round));
          for (int i = 0; i < 4; i++) begin
            if (plan_offset[round][i] >= 0) begin
              expect_read(plan_address[round][i], park_edge + plan_offset[round][i], plan_value[round][i],
                          $sformatf("round %0d, %s read at X+%0d", round, plan_name[round][i],
                                    plan_offset[round][i]));
            end
          end
        end
      join
      before_edge(park_edge + 40);

      held = 1'b1;
      for (int k = start_edge + 2; k <= park_edge + 1; k++) begin
        held &= rfft_ready_seen[k] === 1'b0;
      end
      check(held, $sformatf("round %0d, rfft_ready low from W+2 to X+1", round));

      rise_edge = -1;
      for (int k = park_edge; k < park_edge + 38 && rise_edge < 0; k++) begin
        if (ack_seen[k] === 1'b0 && ack_seen[k + 1] === 1'b1) begin
          rise_edge = k;
        end
      end
      check(rise_edge == park_edge + 10,
            $sformatf("round %0d, pwr_down_ack rises at %s, expected X+10", round,
                      rise_edge < 0 ? "no edge up to X+38" : offset("X", rise_edge - park_edge)));

      before_edge(edge_count + 2);
      pwr_down_req = 1'b0;
      wait_running($sformatf("round %0d, wake", round));
      wait_edges(16);
    end
  endtask

  // Case reset_start_short
  // Frames in the banks, a keyed start at W and rst_n low for two cycles from t = W - 3,
  // so s = W - 1, with a read request held valid from the first cycle after s
  task automatic case_reset_start_short();
    int addresses [2] = '{11'h0A5, 11'h6C3};
    int indexes [2] = '{10, 21};
    int first_edge;
    int start_edge;
    int accept_edge;

    first_edge = edge_count + 4;
    for (int i = 0; i < 2; i++) begin
      block_at(first_edge + 8 * i, addresses[i], indexes[i]);
    end
    before_edge(first_edge + 15 + WRITE_LATENCY + 4);
    for (int i = 0; i < 2; i++) begin
      read_frame(addresses[i], indexes[i], $sformatf("frame address 0x%03h before the reset", addresses[i]));
    end
    wait_edges(24);
    expect_read(REG_STATUS, next_axi_edge(edge_count + 3), 32'h0000_0411, "STATUS before the start");

    start_edge = next_axi_edge(edge_count + 12);
    fork
      core_reset_at(start_edge - 3, 2);
      write_at(REG_MBIST_CTRL, START, start_edge);
      request_from(start_edge, addresses[0], start_edge + 12, accept_edge);
      expect_read(REG_MBIST_STATUS, start_edge + 4, ABORTED, "MBIST_STATUS read at W+4");
    join

    check(rfft_ready_seen[start_edge + 2] === 1'b0 && rfft_ready_seen[start_edge + 3] === 1'b1,
          $sformatf("rfft_ready %b at W+2 and %b at W+3, expected 0 and 1", rfft_ready_seen[start_edge + 2],
                    rfft_ready_seen[start_edge + 3]));
    check(dop_ready_seen[start_edge + 2] === 1'b0 && dop_ready_seen[start_edge + 3] === 1'b1,
          $sformatf("dop_req_ready %b at W+2 and %b at W+3, expected 0 and 1", dop_ready_seen[start_edge + 2],
                    dop_ready_seen[start_edge + 3]));
    check(accept_edge == start_edge + 3,
          $sformatf("read request accepted at %s, expected W+3",
                    accept_edge < 0 ? "no edge up to W+12" : offset("W", accept_edge - start_edge)));
    if (accept_edge >= 0) begin
      expect_response(accept_edge, frames[indexes[0]], "frame read after the reset");
    end else begin
      check(1'b0, "frame read after the reset: no read was accepted");
    end

    expect_read(REG_MBIST_STATUS, start_edge + 24, ABORTED, "MBIST_STATUS read at W+24");
    check(rfft_ready_seen[start_edge + 24] === 1'b1 && dop_ready_seen[start_edge + 24] === 1'b1,
          "both readies still high at W+24");
  endtask

  // Cases reset_stop_*
  // A keyed start at W and rst_n first sampled low at t = W - lead for four cycles, with one
  // MBIST_STATUS read per trial
  task automatic case_reset_stop(int lead, int read_offsets [2], logic [31:0] values [2]);
    for (int trial = 0; trial < 2; trial++) begin
      int start_edge;
      int reset_edge;
      int release_edge;
      bit stopped;

      start_edge = next_axi_edge(edge_count + 12);
      reset_edge = start_edge - lead;
      release_edge = reset_edge + 4;
      fork
        core_reset_at(reset_edge, 4);
        write_at(REG_MBIST_CTRL, START, start_edge);
        expect_read(REG_MBIST_STATUS, start_edge + read_offsets[trial], values[trial],
                    $sformatf("t = W-%0d, MBIST_STATUS read at W+%0d", lead, read_offsets[trial]));
      join
      before_edge(release_edge + 6);
      check(rfft_ready_seen[release_edge + 3] === 1'b0 && rfft_ready_seen[release_edge + 4] === 1'b1 &&
            dop_ready_seen[release_edge + 3] === 1'b0 && dop_ready_seen[release_edge + 4] === 1'b1,
            $sformatf("t = W-%0d, both readies low at s+3 and high at s+4", lead));
      stop_stray_run(stopped);
      if (stopped) begin
        port_fault($sformatf("t = W-%0d, a self-test run went on after the reset", lead));
      end
      wait_edges(16);
    end
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    load_vectors();
    bring_up();
    case (case_name)
      "idle_drop": case_idle_drop();
      "idle_start": case_idle_start();
      "idle_discard": case_idle_discard();
      "park_discard": case_park_discard();
      "reset_start_short": case_reset_start_short();
      "reset_stop_w": case_reset_stop(3, '{2, 4}, '{BUSY, ABORTED});
      "reset_stop_w_plus_1": case_reset_stop(2, '{2, 4}, '{BUSY, ABORTED});
      "reset_stop_w_plus_2": case_reset_stop(1, '{4, 6}, '{BUSY, ABORTED});
      default: give_up($sformatf("no case named '%s'", case_name));
    endcase

    if (failures == 0) begin
      $display("DIRECTED PASS %s: %0d checks in %0d edges", case_name, checks, edge_count);
    end else begin
      $display("DIRECTED FAIL %s: %0d of %0d checks failed in %0d edges", case_name, failures, checks, edge_count);
    end
    $finish;
  end

endmodule
