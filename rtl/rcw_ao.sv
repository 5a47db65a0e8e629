// Always-on control: AXI4-Lite registers, event counters, the memory self-test
// words and the power controller, all on axi_clk, with the AXI reset synchronizer
// and the axi_clk phase register that the core reads.

module rcw_ao
  import rcw_pkg::*;
(
  input  logic        axi_clk,
  input  logic        axi_rst_n,
  input  logic        scan_mode,
  input  logic        scan_en,

  // AXI4-Lite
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

  // Power handshake
  input  logic        pwr_down_req,
  output logic        pwr_down_ack,

  // From u_cube through the clamps
  input  logic        cube_idle,
  input  logic [2*EVENT_CLASSES-1:0] event_increment,
  input  logic        mbist_ready,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [ROW_BITS-1:0] mbist_first_row,
  input  logic [3:0]  mbist_first_bank,
  input  logic [2:0]  mbist_first_element,
  input  logic        mbist_first_background,
  input  logic        mbist_first_valid,
  input  logic [15:0] mbist_fail_count,

  // To u_iso and u_cube
  output logic        isolate,
  output logic        port_enable,
  output logic        cube_reset,
  output logic        axi_phase,
  output logic [3:0]  cfg_keep_base,
  output logic [2:0]  cfg_keep_step,
  output logic        mbist_start,
  output logic        mbist_diag_enable,
  output logic [3:0]  mbist_diag_bank,
  output logic [ROW_BITS-1:0] mbist_diag_row
);

  logic reset_sync_n;
  logic reset_next;
  logic reset_delayed;
  logic reset;
  logic write_enable;
  logic write_window;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic write_error;
  logic [11:0] read_address;
  logic [31:0] read_data;
  logic read_error;

  // AXI reset
  rcw_sync u_reset_sync (
    .clk      (axi_clk),
    .data_in  (axi_rst_n),
    .data_out (reset_sync_n)
  );

  // The logic enters reset one edge after the synchronizer output falls, so
  // that the AXI readies are already low at the first edge in reset
  assign reset_next = scan_mode ? ~axi_rst_n : ~reset_sync_n;

  always_ff @(posedge axi_clk) begin
    reset_delayed <= reset_next;
  end

  assign reset = scan_mode ? ~axi_rst_n : reset_delayed;

  // Phase of axi_clk for the core's event counting
  always_ff @(posedge axi_clk) begin
    if (reset) begin
      axi_phase <= 1'b0;
    end else begin
      axi_phase <= ~axi_phase;
    end
  end

  rcw_axil u_axil (
    .clk           (axi_clk),
    .reset         (reset),
    .reset_next    (reset_next),
    .scan_en       (scan_en),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .write_enable  (write_enable),
    .write_window  (write_window),
    .write_address (write_address),
    .write_data    (write_data),
    .write_strobe  (write_strobe),
    .write_error   (write_error),
    .read_address  (read_address),
    .read_data     (read_data),
    .read_error    (read_error)
  );

  rcw_regs u_regs (
    .clk                    (axi_clk),
    .reset                  (reset),
    .scan_en                (scan_en),
    .write_enable           (write_enable),
    .write_window           (write_window),
    .write_address          (write_address),
    .write_data             (write_data),
    .write_strobe           (write_strobe),
    .write_error            (write_error),
    .read_address           (read_address),
    .read_data              (read_data),
    .read_error             (read_error),
    .event_increment        (event_increment),
    .port_enable            (port_enable),
    .isolate                (isolate),
    .cube_reset             (cube_reset),
    .pwr_down_ack           (pwr_down_ack),
    .cube_idle              (cube_idle),
    .keep_base              (cfg_keep_base),
    .keep_step              (cfg_keep_step),
    .mbist_ready            (mbist_ready),
    .mbist_busy             (mbist_busy),
    .mbist_done             (mbist_done),
    .mbist_first_row        (mbist_first_row),
    .mbist_first_bank       (mbist_first_bank),
    .mbist_first_element    (mbist_first_element),
    .mbist_first_background (mbist_first_background),
    .mbist_first_valid      (mbist_first_valid),
    .mbist_fail_count       (mbist_fail_count),
    .mbist_start            (mbist_start),
    .mbist_diag_enable      (mbist_diag_enable),
    .mbist_diag_bank        (mbist_diag_bank),
    .mbist_diag_row         (mbist_diag_row)
  );

  rcw_power u_power (
    .clk          (axi_clk),
    .reset        (reset),
    .scan_mode    (scan_mode),
    .pwr_down_req (pwr_down_req),
    .pwr_down_ack (pwr_down_ack),
    .cube_idle    (cube_idle),
    .port_enable  (port_enable),
    .isolate      (isolate),
    .cube_reset   (cube_reset)
  );

endmodule
