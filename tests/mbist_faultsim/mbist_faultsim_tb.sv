// One MBIST run of a gate-level gyantse_rcw on the kit's bank models, with every AXI read compared to the fault-free run
`timescale 1ns/1ps

module mbist_faultsim_tb;

  localparam logic [11:0] MBIST_CTRL = 12'h044;
  localparam logic [11:0] MBIST_STATUS = 12'h048;
  localparam logic [11:0] MBIST_FAIL = 12'h04C;
  localparam logic [31:0] START = {16'h4D42, 16'h0001};

  localparam int POLL_GAP = 32;
  localparam int POLL_LIMIT = 1400;
  localparam int WAKE_CYCLES = 40;
  localparam int HANDSHAKE_LIMIT = 16;
  localparam int STROBE_LIMIT = 65536;

  // Strobe kinds
  localparam logic [3:0] WRITE_READY = 4'd1;
  localparam logic [3:0] WRITE_RESPONSE = 4'd2;
  localparam logic [3:0] READ_READY = 4'd3;
  localparam logic [3:0] READ_VALID = 4'd4;
  localparam logic [3:0] READ_DATA = 4'd5;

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

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) $display("ERROR at %0t: %s", $time, message);
  endfunction

  // Power-up content of the banks' storage
  // The kit's model starts its rows and read register unknown. With +bank_init=0 or 1 every
  // bank starts with that value in each bit, which stands for one power-up state of the silicon.
  // The names below are the model's own, so a new model release may need them changed.
  int bank_init = -1;

  task automatic fill_bank(ref logic [63:0] memory [0:511], ref logic [63:0] read_register, input logic value);
    foreach (memory[row]) memory[row] = {64{value}};
    read_register = {64{value}};
  endtask

  initial begin
    if ($value$plusargs("bank_init=%d", bank_init) && bank_init >= 0) begin
      #1ps;
      fill_bank(dut.\u_cube.u_banks.u_bank_g0_s0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g0_s0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g0_s1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g0_s1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g0_s2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g0_s2.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g1_s0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g1_s0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g1_s1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g1_s1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g1_s2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g1_s2.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g2_s0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g2_s0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g2_s1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g2_s1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g2_s2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g2_s2.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g3_s0.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g3_s0.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g3_s1.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g3_s1.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
      fill_bank(dut.\u_cube.u_banks.u_bank_g3_s2.u_macro .i_SRAM_1P_behavioral_bm_bist.memory,
                dut.\u_cube.u_banks.u_bank_g3_s2.u_macro .i_SRAM_1P_behavioral_bm_bist.dr_r, bank_init[0]);
    end
  end

  // Bank fail registers
  // The netlist copy brings each fail register's own output out as rcw_fail_seen, and with
  // +fail_hold it gives the rest of the design the fault-free value 0 in its place. Then the logic
  // outside the faults' cones stays fault-free, whatever a fail register does, and the faults of a
  // group run act on their own cones alone. For each bank we print the first edge at which its
  // register leaves 0, and how: a known 1 while the controller counts, unknown while it counts, or
  // anything but 0 while it does not.
  localparam int BANKS = 12;
  logic [BANKS-1:0] fail_bits;
  logic counting;
  assign fail_bits = dut.rcw_fail_seen;
  assign counting = dut.\u_cube.u_mbist.active ;

  longint core_edges = 0;
  bit watching = 1'b0;
  longint first_edge [BANKS];
  string first_kind [BANKS];
  logic [BANKS-1:0] fault_masks [$];
  bit group_stop = 1'b0;
  bit active_unknown = 1'b0;

  always @(posedge clk) core_edges++;

  initial begin
    logic [BANKS-1:0] mask;
    foreach (first_edge[bank]) begin
      first_edge[bank] = -1;
      first_kind[bank] = "none";
    end
    for (int index = 0; $value$plusargs($sformatf("mask%0d=%%h", index), mask); index++) fault_masks.push_back(mask);
    group_stop = fault_masks.size() != 0;
  end

  function automatic void print_banks();
    foreach (first_edge[bank]) begin
      $display("MBIST_FAULTSIM BANK %0d edge=%0d kind=%s", bank, first_edge[bank], first_kind[bank]);
    end
  endfunction

  // Sampled where the registers have settled, for the rising edge that follows
  always @(negedge clk) begin
    bit all_found;
    logic [BANKS-1:0] found;
    #1.5ns;
    if (watching) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (first_edge[bank] < 0 && fail_bits[bank] !== 1'b0) begin
          first_edge[bank] = core_edges + 1;
          if (counting !== 1'b1) first_kind[bank] = "outside";
          else if (fail_bits[bank] === 1'b1) first_kind[bank] = "one";
          else first_kind[bank] = "unknown";
        end
        found[bank] = first_edge[bank] >= 0;
      end
      if (counting !== 1'b1 && counting !== 1'b0 && !active_unknown) begin
        active_unknown = 1'b1;
        $display("MBIST_FAULTSIM ACTIVE unknown at edge %0d", core_edges + 1);
      end
      all_found = group_stop;
      foreach (fault_masks[index]) if ((fault_masks[index] & found) == 0) all_found = 1'b0;
      if (all_found) begin
        print_banks();
        $display("MBIST_FAULTSIM GROUP every fault decided by edge %0d", core_edges + 1);
        $display("MBIST_FAULTSIM END");
        $finish;
      end
    end
  end

  // Strobes at the AXI port
  // The fault-free run writes every strobe to +record=FILE. A faulty run reads that file with
  // +reference=FILE and follows the recorded handshakes rather than its own, as a tester applies
  // fixed vectors, so both runs strobe at the same edges.
  logic [39:0] reference [STROBE_LIMIT];
  int reference_count = 0;
  bit comparing = 1'b0;
  bit axi_stop = 1'b1;
  int axi_differs = -1;
  int record = 0;
  int strobes = 0;
  int unknown_strobe = -1;
  logic [31:0] last_status;
  logic [31:0] last_fail;
  bit status_read = 1'b0;
  bit fail_read = 1'b0;

  initial begin
    string path;
    if ($value$plusargs("reference=%s", path)) begin
      int file;
      logic [39:0] value;
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("ERROR: cannot read %s", path);
        $fatal(1);
      end
      while (reference_count < STROBE_LIMIT && $fscanf(file, "%h\n", value) == 1) begin
        reference[reference_count] = value;
        reference_count++;
      end
      $fclose(file);
      comparing = 1'b1;
    end
    if ($value$plusargs("record=%s", path)) record = $fopen(path, "w");
  end

  function automatic string hex(logic [39:0] value);
    return $sformatf("%h", value);
  endfunction

  // Returns the bit that steers the next step: the recorded one when comparing, else our own
  function automatic logic strobe(logic [3:0] kind, logic [31:0] value, logic [1:0] extra = 2'b00);
    logic [39:0] seen;
    logic [39:0] expected;
    logic [39:0] difference;
    seen = {kind, 2'b00, extra, value};
    if (record != 0) $fdisplay(record, "%h", seen);
    if (!comparing) begin
      strobes++;
      return value[0];
    end

    if (strobes >= reference_count) begin
      $display("ERROR: strobe %0d is past the %0d of the fault-free run", strobes, reference_count);
      $fatal(1);
    end
    expected = reference[strobes];
    if (expected[39:36] != kind) begin
      $display("ERROR: strobe %0d is of kind %0d, the fault-free run's is %h", strobes, kind, expected);
      $fatal(1);
    end
    difference = seen ^ expected;
    if (|difference === 1'b1 && !axi_stop) begin
      if (axi_differs < 0) begin
        axi_differs = strobes;
        $display("MBIST_FAULTSIM DIFFERS strobe=%0d time=%0t seen=%s expected=%s", strobes, $time, hex(seen),
                 hex(expected));
      end
    end else if (|difference === 1'b1) begin
      print_banks();
      $display("MBIST_FAULTSIM DETECTED strobe=%0d time=%0t seen=%s expected=%s", strobes, $time, hex(seen),
               hex(expected));
      $display("MBIST_FAULTSIM RESULT status=%s fail=%s strobes=%0d unknown=%0d differs=%0d",
               status_read ? $sformatf("%h", last_status) : "-", fail_read ? $sformatf("%h", last_fail) : "-",
               strobes + 1, unknown_strobe, strobes);
      $display("MBIST_FAULTSIM END");
      $finish;
    end
    if ($isunknown(difference) && unknown_strobe < 0) begin
      unknown_strobe = strobes;
      $display("MBIST_FAULTSIM UNKNOWN strobe=%0d time=%0t seen=%s expected=%s", strobes, $time, hex(seen),
               hex(expected));
    end
    strobes++;
    return expected[0];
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
    for (int cycle = 0; strobe(WRITE_READY, {29'b0, s_axi_awready, s_axi_wready, s_axi_awready & s_axi_wready}) !== 1'b1; cycle++) begin
      if (cycle == HANDSHAKE_LIMIT) begin
        fail($sformatf("write of 0x%03h not accepted", address));
        break;
      end
      axi_tick();
    end
    axi_tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    for (int cycle = 0; strobe(WRITE_RESPONSE, {31'b0, s_axi_bvalid}, s_axi_bresp) !== 1'b1; cycle++) begin
      if (cycle == HANDSHAKE_LIMIT) begin
        fail($sformatf("no response to the write of 0x%03h", address));
        break;
      end
      axi_tick();
    end
    axi_tick();
  endtask

  task automatic axi_read(logic [11:0] address, output logic [31:0] data);
    axi_tick();
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    for (int cycle = 0; strobe(READ_READY, {31'b0, s_axi_arready}) !== 1'b1; cycle++) begin
      if (cycle == HANDSHAKE_LIMIT) begin
        fail($sformatf("read of 0x%03h not accepted", address));
        break;
      end
      axi_tick();
    end
    axi_tick();
    s_axi_arvalid = 1'b0;
    for (int cycle = 0; strobe(READ_VALID, {31'b0, s_axi_rvalid}) !== 1'b1; cycle++) begin
      if (cycle == HANDSHAKE_LIMIT) begin
        fail($sformatf("no response to the read of 0x%03h", address));
        break;
      end
      axi_tick();
    end
    data = s_axi_rdata;
    if (address == MBIST_STATUS) begin
      last_status = data;
      status_read = 1'b1;
    end
    if (address == MBIST_FAIL) begin
      last_fail = data;
      fail_read = 1'b1;
    end
    void'(strobe(READ_DATA, s_axi_rdata, s_axi_rresp));
    axi_tick();
  endtask

  // Time-out of the harness itself, far beyond any run
  initial begin
    #2ms;
    $display("ERROR: MBIST_FAULTSIM time-out at %0t", $time);
    $fatal(1);
  end

  initial begin
    logic [31:0] status;
    logic [31:0] first;
    int polls;
    int margin;
    int poll;
    int fault;
    string kind;

    if (!$value$plusargs("polls=%d", polls)) polls = -1;
    if (!$value$plusargs("margin=%d", margin)) margin = 1024;
    if ($test$plusargs("no_axi_stop") || group_stop) axi_stop = 1'b0;
    if (!$value$plusargs("fault=%d", fault)) fault = -1;
    $display("MBIST_FAULTSIM START fault=%0d polls=%0d margin=%0d bank_init=%0d reference=%0d", fault, polls, margin,
             bank_init, reference_count);

    // Power-up content of the registers
    // With +bank_init the chains are shifted full of the same value before the reset, so the
    // registers without a reset start from it like the banks' rows. Chain 0 shifts on axi_clk,
    // at half the rate.
    if (bank_init >= 0) begin
      scan_mode = 1'b1;
      scan_en = 1'b1;
      scan_in = {16{bank_init[0]}};
      core_cycles(800);
      scan_en = 1'b0;
      scan_mode = 1'b0;
      scan_in = '0;
    end

    // Reset, then a fixed wait for the wake that follows it with pwr_down_req low
    axi_cycles(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    watching = 1'b1;
    axi_cycles(WAKE_CYCLES);
    if (!comparing && pwr_down_ack !== 1'b0) fail("pwr_down_ack not low after the wake");
    core_cycles(8);

    axi_read(MBIST_STATUS, status);
    axi_write(MBIST_CTRL, START);
    axi_read(MBIST_STATUS, status);

    // With a negative count the run is polled until busy falls, to find the run's length
    if (polls < 0) begin
      for (poll = 0; poll < POLL_LIMIT && status[0] === 1'b1; poll++) begin
        axi_cycles(POLL_GAP);
        axi_read(MBIST_STATUS, status);
      end
      $display("MBIST_FAULTSIM LENGTH polls=%0d busy=%b", poll, status[0]);
    end else begin
      for (poll = 0; poll < polls; poll++) begin
        axi_cycles(POLL_GAP);
        axi_read(MBIST_STATUS, status);
      end
      axi_cycles(POLL_GAP + margin);
      axi_read(MBIST_STATUS, status);
    end

    axi_read(MBIST_FAIL, first);
    watching = 1'b0;
    if (record != 0) $fclose(record);
    print_banks();
    kind = strobes == reference_count || !comparing ? "" : " (strobe count differs from the fault-free run)";
    if (comparing && strobes != reference_count) fail("strobe count differs from the fault-free run");
    $display("MBIST_FAULTSIM RESULT status=%h fail=%h strobes=%0d unknown=%0d differs=%0d%s", status, first, strobes,
             unknown_strobe, axi_differs, kind);
    if (errors != 0) $display("ERROR: MBIST_FAULTSIM %0d errors", errors);
    $display("MBIST_FAULTSIM END");
    $finish;
  end

endmodule
