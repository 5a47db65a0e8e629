// Port and idle-status trace of one run of the locked testbench, for the power windows
`timescale 1ns / 1ps

module window_probe;

  gyantse_rcw_tb tb ();

  logic [19:0] state;
  logic [19:0] state_last = '1;
  bit          started = 0;

  // One line at each core edge whose sampled state differs from the edge before
  always @(posedge tb.clk) begin
    state = {tb.rst_n, tb.axi_rst_n, tb.scan_mode, tb.scan_en, tb.pwr_down_req, tb.pwr_down_ack,
             tb.dut.port_enable, tb.dut.cube_idle, tb.dut.mbist_busy, tb.dut.u_ao.u_regs.run_busy,
             tb.rfft_valid, tb.rfft_ready, tb.dop_req_valid, tb.dop_req_ready, tb.dop_rsp_valid,
             tb.s_axi_awvalid | tb.s_axi_wvalid | tb.s_axi_bvalid, tb.s_axi_arvalid | tb.s_axi_rvalid,
             tb.dut.u_cube.u_banks.bank_enable != '0,
             tb.dut.u_cube.bank_work | tb.dut.u_cube.event_pending, tb.dut.u_cube.partial_busy};
    if (!started || state !== state_last)
      $display("PROBE state %0.3f %0d %b", $realtime, tb.cyc, state);
    started = 1;
    state_last = state;
  end

  final
    $display("PROBE end %0.3f %0d", $realtime, tb.cyc);

  // AXI handshakes at axi_clk edges
  always @(posedge tb.axi_clk) begin
    if (tb.s_axi_awvalid === 1'b1 && tb.s_axi_awready === 1'b1 && tb.s_axi_wvalid === 1'b1 && tb.s_axi_wready === 1'b1)
      $display("PROBE write %0.3f %0d %h %h", $realtime, tb.cyc, tb.s_axi_awaddr, tb.s_axi_wdata);
    if (tb.s_axi_arvalid === 1'b1 && tb.s_axi_arready === 1'b1)
      $display("PROBE read %0.3f %0d %h", $realtime, tb.cyc, tb.s_axi_araddr);
  end

endmodule
