// Clock edge counters bound into the design under the locked testbench
`timescale 1ns/1ps

package activity_pkg;

  // Domain resets as seen by the registers at the coming rising edge of their root clock
  bit core_reset_at_edge = 1'b0;
  bit axi_reset_at_edge = 1'b0;
  realtime from_ns = 0.0;
  realtime to_ns = -1.0;

  function automatic bit in_window();
    return $realtime >= from_ns && $realtime < to_ns;
  endfunction

endpackage

// One in every rcw_clock_gate
module activity_gate_probe (
  input logic clk,
  input logic gated_clock
);

  import activity_pkg::*;

  logic last = 1'b0;
  longint window_passed = 0;
  longint window_unknown = 0;
  longint core_reset_passed = 0;
  longint axi_reset_passed = 0;
  longint total_passed = 0;
  realtime window_last = -1.0;

  // Only a clean 0 to 1 step counts as a passed edge; one through an unknown is counted apart
  always @(gated_clock) begin
    if (last === 1'b0 && gated_clock === 1'b1) begin
      total_passed++;
      if (in_window()) begin
        window_passed++;
        window_last = $realtime;
      end
      if (core_reset_at_edge) core_reset_passed++;
      if (axi_reset_at_edge) axi_reset_passed++;
    end else if (gated_clock !== last && (last === 1'bx || gated_clock === 1'bx) && in_window()) begin
      window_unknown++;
    end
    last = gated_clock;
  end

  final begin
    $display("ACTIVITY_GATE %m passed=%0d window=%0d window_unknown=%0d core_reset=%0d axi_reset=%0d last=%0.3f",
             total_passed, window_passed, window_unknown, core_reset_passed, axi_reset_passed, window_last);
  end

endmodule

// One in gyantse_rcw, for the root clocks, the resets and the idle state of the ports
module activity_top_probe (
  input logic clk,
  input logic axi_clk,
  input logic core_reset,
  input logic axi_reset,
  input logic port_enable,
  input logic cube_idle,
  input logic rfft_valid,
  input logic rfft_ready,
  input logic dop_req_valid,
  input logic dop_req_ready,
  input logic dop_rsp_valid,
  input logic s_axi_awvalid,
  input logic s_axi_awready,
  input logic s_axi_arvalid,
  input logic s_axi_arready
);

  import activity_pkg::*;

  longint core_edges = 0;
  longint axi_edges = 0;
  longint core_window = 0;
  longint axi_window = 0;
  longint core_reset_edges = 0;
  longint axi_reset_edges = 0;
  longint core_reset_unknown = 0;
  longint axi_reset_unknown = 0;
  longint window_writes = 0;
  longint window_reads = 0;
  bit idle_open = 1'b0;
  realtime idle_start = 0.0;

  initial begin
    real value;
    if ($value$plusargs("activity_from_ns=%f", value)) from_ns = value;
    if ($value$plusargs("activity_to_ns=%f", value)) to_ns = value;
  end

  // Resets are sampled at the falling edge, half a cycle before the rising edge they act at
  always @(negedge clk) begin
    core_reset_at_edge = core_reset === 1'b1;
    if (core_reset === 1'bx) core_reset_unknown++;
  end

  always @(negedge axi_clk) begin
    axi_reset_at_edge = axi_reset === 1'b1;
    if (axi_reset === 1'bx) axi_reset_unknown++;
  end

  always @(posedge clk) begin
    core_edges++;
    if (in_window()) core_window++;
    if (core_reset_at_edge) core_reset_edges++;
  end

  always @(posedge axi_clk) begin
    axi_edges++;
    if (in_window()) axi_window++;
    if (axi_reset_at_edge) axi_reset_edges++;
    if (in_window() && s_axi_awvalid === 1'b1 && s_axi_awready === 1'b1) window_writes++;
    if (in_window() && s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) window_reads++;
  end

  // Idle stretches for the window search: port enabled, core idle, both readies high, and no
  // beat, request or response at the ports. Each is printed as the times of its first and last
  // idle rising edge.
  always @(posedge clk) begin
    bit idle;
    idle = port_enable === 1'b1 && cube_idle === 1'b1 && rfft_ready === 1'b1 && dop_req_ready === 1'b1
           && rfft_valid === 1'b0 && dop_req_valid === 1'b0 && dop_rsp_valid === 1'b0
           && core_reset === 1'b0 && axi_reset === 1'b0;
    if (idle && !idle_open) begin
      idle_open = 1'b1;
      idle_start = $realtime;
    end else if (!idle && idle_open) begin
      idle_open = 1'b0;
      $display("ACTIVITY_IDLE from=%0.3f to=%0.3f", idle_start, $realtime);
    end
  end

  final begin
    if (idle_open) $display("ACTIVITY_IDLE from=%0.3f to=%0.3f open", idle_start, $realtime);
    $display("ACTIVITY_ROOT clk edges=%0d window=%0d reset=%0d reset_unknown=%0d", core_edges, core_window,
             core_reset_edges, core_reset_unknown);
    $display("ACTIVITY_ROOT axi_clk edges=%0d window=%0d reset=%0d reset_unknown=%0d", axi_edges, axi_window,
             axi_reset_edges, axi_reset_unknown);
    $display("ACTIVITY_AXI window writes=%0d reads=%0d", window_writes, window_reads);
    $display("ACTIVITY_END");
  end

endmodule
