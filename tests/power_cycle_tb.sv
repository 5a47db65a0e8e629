// Park, power-off and wake of the gyantse_rcw netlist, with VDD_CUBE unknown while off
`timescale 1ns/1ps

module power_cycle_tb;

  `include "gate_harness.svh"
  `include "power_lists.svh"

  localparam int KEEP_BASE = 10;
  localparam int KEEP_STEP = 2;
  localparam int OFF_CYCLES = 24;

  // Blocks before the park (the last one still in the pipeline when the park starts) and after the wake
  localparam logic [10:0] BEFORE [4] = '{11'h000, 11'h285, 11'h4C3, 11'h7FF};
  localparam logic [10:0] AFTER [2] = '{11'h5A7, 11'h285};

  // Partial block that the park discards, which sets DATA_LOST (STATUS bit 5)
  localparam logic [10:0] PARTIAL = 11'h13C;
  localparam int PARTIAL_BEATS = 3;

  logic [63:0] samples [16384];
  logic [191:0] frames [2048];
  int steps;
  int expected_count [8];

  wire [$bits(dop_rsp_data) + $bits(s_axi_rdata) + $bits(scan_out) + 12:0] outputs = {
    rfft_ready, dop_req_ready, dop_rsp_valid, dop_rsp_data, s_axi_awready, s_axi_wready, s_axi_bvalid,
    s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp, pwr_down_ack, scan_out};

  bit watch_clamps = 1'b0;
  bit watch_registers = 1'b0;
  bit watch_controls = 1'b0;
  logic [$bits(ao_state)-1:0] ao_known;
  logic [$bits(cube_state)-1:0] reset_known;
  logic [$bits(cube_state)-1:0] reset_value;
  int clamp_faults = 0;
  int register_faults = 0;
  int scan_faults = 0;
  int isolated_cycles = 0;

  // Clamps and ports from the power-off to the wake, while pwr_down_ack says isolation is on
  always @(negedge clk) begin
    if (watch_clamps && pwr_down_ack === 1'b1) begin
      if (clamp_out !== '0) begin
        for (int index = 0; index < $bits(clamp_out); index++) begin
          if (clamp_out[index] !== 1'b0) begin
            clamp_faults++;
            if (clamp_faults <= 10)
              fail($sformatf("%s, driven from VDD_CUBE, outputs %b instead of its clamp value 0", CLAMP_NAMES[index], clamp_out[index]));
          end
        end
      end
      if ($isunknown(outputs)) fail("an output port is unknown while VDD_CUBE is isolated");

      // PD_CUBE scan outputs at their clamp value. Chain 0 is always-on and keeps its last flop's value.
      if (scan_out[$bits(scan_out)-1:1] !== '0) begin
        scan_faults++;
        if (scan_faults <= 10)
          fail($sformatf("scan_out[%0d:1] is %b while VDD_CUBE is isolated, expected all 0", $bits(scan_out) - 1,
                         scan_out[$bits(scan_out)-1:1]));
      end
      isolated_cycles++;
    end
  end

  // Always-on registers that held a value before the power-off must never turn unknown
  always @(negedge clk) begin
    if (watch_registers && $isunknown(ao_state & ao_known)) begin
      for (int index = 0; index < $bits(ao_state); index++) begin
        if (ao_known[index] && $isunknown(ao_state[index])) begin
          register_faults++;
          ao_known[index] = 1'b0;
          if (register_faults <= 10) fail($sformatf("always-on register %s turned unknown", AO_NAMES[index]));
        end
      end
    end
    if (watch_controls && $isunknown(control)) fail($sformatf("unknown control outputs:%s", unknown_controls()));
  end

  // Event class of a frame: the first step whose shift equals the header's, or raw
  function automatic int event_class(logic [191:0] frame);
    int exponent = frame[191:188];
    int shift = frame[187:184];
    if (frame[183]) return steps;
    for (int step = 0; step < steps; step++) begin
      int keep = KEEP_BASE - step * KEEP_STEP;
      keep = keep < 1 ? 1 : keep;
      if ((exponent > keep ? exponent - keep : 0) == shift) return step;
    end
    return -1;
  endfunction

  task automatic send_block(logic [10:0] address);
    for (int beat = 0; beat < 8; beat++) begin
      send_beat(samples[address * 8 + beat], address[10:9], {address[8:6], 3'(beat), 1'b0}, address[5:0]);
    end
    if (event_class(frames[address]) < 0) fail($sformatf("frame 0x%03h has no event class", address));
    else expected_count[event_class(frames[address])]++;
  endtask

  task automatic check_frame(logic [10:0] address, string when);
    logic [191:0] frame;
    bit seen;
    send_read(address);
    take_response(frame, seen);
    if (!seen) fail($sformatf("%s: no response for frame 0x%03h", when, address));
    else if (frame !== frames[address])
      fail($sformatf("%s: frame 0x%03h is %h, expected %h", when, address, frame, frames[address]));
  endtask

  initial begin
    logic [31:0] data;
    logic [11:0] address;
    logic [191:0] frame;
    bit seen;
    int unknown;

    // Reset, wake and the files for this netlist's truncation steps
    axi_cycles(8);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_ack(1'b0, 40);
    watch_controls = 1'b1;
    core_cycles(4);
    axi_read(STATUS, data);
    steps = data[15:8];
    if (data[5] !== 1'b0) fail($sformatf("DATA_LOST is %b after reset", data[5]));
    $readmemh({CASES, "/cube_samples.hex"}, samples);
    $readmemh($sformatf("%s/cube_frames_t%0d.hex", CASES, steps), frames);
    if ($isunknown(frames[11'h7FF]) || $isunknown(samples[16383])) begin
      $error("POWER FAIL: test vectors for %0d steps not read from %s", steps, CASES);
      $finish;
    end

    // Traffic, then a park with the last block and a read still in flight
    for (int index = 0; index < 3; index++) send_block(BEFORE[index]);
    core_cycles(32);
    for (int index = 0; index < 3; index++) check_frame(BEFORE[index], "before the park");
    axi_read(STATUS, data);
    if (data[5] !== 1'b0) fail($sformatf("DATA_LOST is %b with no beat lost", data[5]));
    send_block(BEFORE[3]);
    for (int beat = 0; beat < PARTIAL_BEATS; beat++) begin
      send_beat(samples[PARTIAL * 8 + beat], PARTIAL[10:9], {PARTIAL[8:6], 3'(beat), 1'b0}, PARTIAL[5:0]);
    end
    send_read(BEFORE[0]);
    fork
      begin
        axi_tick();
        pwr_down_req = 1'b1;
      end
      begin
        take_response(frame, seen);
        if (!seen || frame !== frames[BEFORE[0]]) fail("read accepted before the park was not answered with its frame");
      end
    join
    wait_ack(1'b1, 200);
    axi_cycles(2);

    // Reset values, with the core parked in reset: every PD_CUBE register and bank made unknown
    // with the gates held open, then two edges. The first loads the core reset from the power
    // controller's request, the second every register whose next value the reset alone decides.
    // Registers loaded from other state or from the data inputs, which are unknown meanwhile, stay
    // unknown and are not compared in the wake.
    begin
      logic [$bits(rfft_data) + $bits(rfft_chan) + $bits(rfft_bin) + $bits(rfft_chirp) + $bits(dop_req_addr)
             + $bits(scan_in) - 1:0] held;
      held = {rfft_data, rfft_chan, rfft_bin, rfft_chirp, dop_req_addr, scan_in};
      {rfft_data, rfft_chan, rfft_bin, rfft_chirp, dop_req_addr, scan_in} = 'x;
      force_latches_open();
      scramble_cube();
      core_cycles(2);
      for (int index = 0; index < $bits(cube_state); index++) reset_known[index] = !$isunknown(cube_state[index]);
      reset_value = cube_state;

      // A register that follows the axi_clk phase or another always-on signal changes in the next
      // edges, and one with a reset does not
      repeat (3) begin
        core_cycles(1);
        for (int index = 0; index < $bits(cube_state); index++) begin
          if (cube_state[index] !== reset_value[index]) reset_known[index] = 1'b0;
        end
      end
      release_latches();
      {rfft_data, rfft_chan, rfft_bin, rfft_chirp, dop_req_addr, scan_in} = held;
    end
    if ($countones(reset_known) == 0) fail("no PD_CUBE register took a reset value with the core parked");
    core_cycles(2);

    // Power-off: every VDD_CUBE output and state unknown
    for (int index = 0; index < $bits(ao_state); index++) ao_known[index] = !$isunknown(ao_state[index]);
    unknown = $bits(ao_state) - $countones(ao_known);
    if (unknown != 0) fail($sformatf("%0d always-on registers unknown before the power-off", unknown));
    watch_clamps = 1'b1;
    watch_registers = 1'b1;
    force_cube();
    force_latches_unknown();
    scramble_cube();
    #1;
    if ((cube_state ^ cube_state) !== {$bits(cube_state){1'bx}}) fail("forces did not reach every PD_CUBE register output");
    axi_cycles(OFF_CYCLES / 2);
    if ((latch_state ^ latch_state) !== {$bits(latch_state){1'bx}}) fail("a clock gate latch on VDD_CUBE is known while off");
    axi_read(STATUS, data);
    if (data !== {16'h0, 8'(steps), 8'h2E}) fail($sformatf("STATUS 0x%08h while off", data));
    axi_cycles(OFF_CYCLES / 2);

    // Supply back: the forces go, the registers, latches and banks stay unknown as after power-up
    if ((latch_state ^ latch_state) !== {$bits(latch_state){1'bx}}) fail("a clock gate latch on VDD_CUBE is known at the end of the off time");
    release_cube();
    release_latches();
    scramble_cube();
    #1;
    unknown = 0;
    for (int index = 0; index < $bits(cube_state); index++) begin
      if ($isunknown(cube_state[index])) unknown++;
      else fail($sformatf("PD_CUBE register %s known after the power-off", CUBE_NAMES[index]));
    end
    $display("POWER %0d instances on VDD_CUBE forced (%0d nets), %0d of %0d registers unknown after release, %0d banks cleared",
             CUBE_INSTANCES, CUBE_NETS, unknown, $bits(cube_state), MEMORIES);
    axi_cycles(4);

    // Eight edges after the supply returned the core is still in reset, so every register with a
    // reset must hold its reset value
    unknown = 0;
    for (int index = 0; index < $bits(cube_state); index++) begin
      if (reset_known[index] && cube_state[index] !== reset_value[index]) begin
        unknown++;
        if (unknown <= 10)
          fail($sformatf("PD_CUBE register %s is %b in the wake, its reset value is %b", CUBE_NAMES[index],
                         cube_state[index], reset_value[index]));
      end
    end
    $display("POWER %0d of %0d PD_CUBE registers have a reset value, %0d differ from it in the wake, %0d gate latches",
             $countones(reset_known), $bits(cube_state), unknown, CUBE_LATCHES);

    // Wake, then blocks compressed on the woken core
    pwr_down_req = 1'b0;
    wait_ack(1'b0, 40);
    watch_clamps = 1'b0;
    core_cycles(4);
    axi_read(STATUS, data);
    if (data !== {16'h0, 8'(steps), 8'h31}) fail($sformatf("STATUS 0x%08h after the wake", data));
    for (int index = 0; index < 2; index++) send_block(AFTER[index]);
    core_cycles(32);
    for (int index = 0; index < 2; index++) check_frame(AFTER[index], "after the wake");

    // A frame written before the park is gone with the banks
    send_read(BEFORE[0]);
    take_response(frame, seen);
    if (!seen || !$isunknown(frame)) fail("frame written before the power-off survived it; the banks were not cleared");

    // Events of both sides of the park
    for (int class_index = 0; class_index <= steps; class_index++) begin
      address = class_index == steps ? RAW_COUNT : STEP_COUNT + 12'(4 * class_index);
      axi_read(address, data);
      if (data !== expected_count[class_index])
        fail($sformatf("counter at 0x%03h is %0d, expected %0d", address, data, expected_count[class_index]));
    end
    axi_read(DROP_COUNT, data);
    if (data !== 0) fail($sformatf("DROP_COUNT %0d", data));
    axi_read(DISCARD_COUNT, data);
    if (data !== 1) fail($sformatf("DISCARD_COUNT %0d, expected 1", data));

    // A write to the counter of the loss clears DATA_LOST
    axi_write(DISCARD_COUNT, 32'h0);
    axi_read(STATUS, data);
    if (data !== {16'h0, 8'(steps), 8'h11}) fail($sformatf("STATUS 0x%08h after DISCARD_COUNT was written", data));
    axi_read(DISCARD_COUNT, data);
    if (data !== 0) fail($sformatf("DISCARD_COUNT %0d after its write", data));
    core_cycles(16);

    $display("POWER %0d clamps watched, %0d always-on registers watched, %0d clamp faults, %0d register faults",
             $bits(clamp_out), $bits(ao_state), clamp_faults, register_faults);
    $display("POWER scan_out[%0d:1] watched over %0d isolated cycles, %0d scan output faults",
             $bits(scan_out) - 1, isolated_cycles, scan_faults);
    if (isolated_cycles == 0) fail("no cycle with VDD_CUBE isolated was watched");
    if (errors != 0) $error("POWER FAIL: %0d errors", errors);
    else $display("POWER PASS");
    $finish;
  end

endmodule
