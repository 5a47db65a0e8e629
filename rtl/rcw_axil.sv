// AXI4-Lite slave for the register block. A write is taken when AWVALID and
// WVALID are both high: the shared AWREADY/WREADY register rises for one
// cycle, the register block is written at that edge, and BVALID follows from
// the same edge. Reads work alike on AR and R. Only one write and one read are
// in flight at a time, and every ready and response comes from a register.

module rcw_axil (
  input  logic        clk,
  input  logic        reset,
  input  logic        reset_next,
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

  output logic        write_enable,
  output logic        write_window,
  output logic [11:0] write_address,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  input  logic        write_error,

  output logic [11:0] read_address,
  input  logic [31:0] read_data,
  input  logic        read_error
);

  import rcw_pkg::*;

  logic write_ready;
  logic read_ready;
  logic read_enable;

  assign s_axi_awready = write_ready;
  assign s_axi_wready = write_ready;
  assign s_axi_arready = read_ready;

  // Register block access at the handshake edge
  assign write_enable = write_ready & s_axi_awvalid & s_axi_wvalid;
  assign write_address = s_axi_awaddr;
  assign write_data = s_axi_wdata;
  assign write_strobe = s_axi_wstrb;
  assign read_enable = read_ready & s_axi_arvalid;
  assign read_address = s_axi_araddr;

  // The ready registers are high in every cycle that can take a transfer
  assign write_window = write_ready;

  // Write channels
  always_ff @(posedge clk) begin
    if (reset) begin
      write_ready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      write_ready <= ~write_ready & s_axi_awvalid & s_axi_wvalid & (~s_axi_bvalid | s_axi_bready) & ~reset_next;
      if (write_enable) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= write_error ? RESP_SLVERR : RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  // Read channels
  always_ff @(posedge clk) begin
    if (reset) begin
      read_ready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end else begin
      read_ready <= ~read_ready & s_axi_arvalid & (~s_axi_rvalid | s_axi_rready) & ~reset_next;
      if (read_enable) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  // Read data, loaded only in a cycle with the read ready high
  logic response_clock;

  rcw_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (reset | read_ready),
    .test_enable (scan_en),
    .gated_clock (response_clock)
  );

  always_ff @(posedge response_clock) begin
    if (reset) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else if (read_enable) begin
      s_axi_rdata <= read_data;
      s_axi_rresp <= read_error ? RESP_SLVERR : RESP_OKAY;
    end
  end

endmodule
