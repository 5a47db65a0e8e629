// Four-state reset of the gyantse_rcw netlist from an unknown start
`timescale 1ns/1ps

module reset_x_tb;

  `include "gate_harness.svh"

  // Both domains take their reset values at the third edge after the first that sees the port low
  localparam int RESET_CYCLES = 8;
  localparam int RESET_ACTS = 4;

  bit in_reset = 1'b0;
  bit checking = 1'b0;
  int samples = 0;
  time first_known = 0;

  // Every control output, at every core clock falling edge from the time reset has acted
  always @(negedge clk) begin
    if (!$isunknown(control) && first_known == 0) first_known = $time;
    if (checking) begin
      samples++;
      if ($isunknown(control)) fail($sformatf("unknown control outputs:%s", unknown_controls()));
      if (in_reset && control !== 13'b0000000000001)
        fail($sformatf("control outputs %b in reset, expected only pwr_down_ack high", control));
    end
  end

  initial begin
    logic [31:0] data;
    logic [191:0] frame;
    bit seen;

    repeat (RESET_ACTS) @(posedge axi_clk);
    @(negedge clk);
    in_reset = 1'b1;
    checking = 1'b1;
    axi_cycles(RESET_CYCLES - RESET_ACTS);
    in_reset = 1'b0;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    // Wake from the parked reset state, then a little traffic on every port
    wait_ack(1'b0, 40);
    core_cycles(4);
    if (rfft_ready !== 1'b1 || dop_req_ready !== 1'b1) fail("port readies not high after the wake");
    axi_read(STATUS, data);
    if (data !== 32'h0000_0411) fail($sformatf("STATUS 0x%08h after the wake, expected 0x00000411", data));
    axi_write(12'h000, 32'h0000_0308);
    axi_read(12'h000, data);
    if (data !== 32'h0000_0308) fail($sformatf("CONFIG 0x%08h, expected 0x00000308", data));
    for (int beat = 0; beat < 8; beat++) begin
      send_beat({16'(beat), 16'(-beat), 16'(3 * beat), 16'(beat - 4)}, 2'd1, 7'(16 + 2 * beat), 6'd9);
    end
    core_cycles(40);
    send_read({2'd1, 3'd1, 6'd9});
    take_response(frame, seen);
    if (!seen) fail("no response to the read request");
    else if ($isunknown(frame)) fail($sformatf("frame of the block sent after reset holds unknown bits: %h", frame));
    axi_read(STEP_COUNT, data);
    if ($isunknown(data)) fail("STEP_COUNT_0 unknown");
    core_cycles(40);

    if (first_known == 0) fail("control outputs never all known");
    $display("RESET_X control outputs all known from %0t, %0d samples checked after %0d axi_clk edges in reset",
             first_known, samples, RESET_ACTS);
    if (errors != 0) $error("RESET_X FAIL: %0d errors", errors);
    else $display("RESET_X PASS");
    $finish;
  end

endmodule
