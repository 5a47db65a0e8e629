// gyantse_rcw: compressing radar-cube writer, always-on control, clamps and switched core

module gyantse_rcw
  import rcw_pkg::*;
(
  // Core clock and reset
  input  logic         clk,
  input  logic         rst_n,

  // Sample stream from the range FFT
  input  logic         rfft_valid,
  output logic         rfft_ready,
  input  logic [63:0]  rfft_data,
  input  logic [1:0]   rfft_chan,
  input  logic [6:0]   rfft_bin,
  input  logic [5:0]   rfft_chirp,

  // Doppler read port
  input  logic         dop_req_valid,
  output logic         dop_req_ready,
  input  logic [10:0]  dop_req_addr,
  output logic         dop_rsp_valid,
  output logic [191:0] dop_rsp_data,

  // AXI4-Lite configuration port
  input  logic         axi_clk,
  input  logic         axi_rst_n,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Power handshake
  input  logic         pwr_down_req,
  output logic         pwr_down_ack,

  // Test
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  logic isolate;
  logic port_enable;
  logic cube_reset;
  logic axi_phase;
  logic [3:0] cfg_keep_base;
  logic [2:0] cfg_keep_step;
  logic cube_idle;
  logic idle;
  logic [2*EVENT_CLASSES-1:0] cube_event_increment;
  logic [2*EVENT_CLASSES-1:0] event_increment;
  logic cube_rfft_ready;
  logic cube_dop_req_ready;
  logic cube_dop_rsp_valid;
  logic [FRAME_BITS-1:0] cube_dop_rsp_data;
  logic [SCAN_CHAINS-1:1] cube_scan_out;

  // Memory self-test: control into u_cube, and its status and results out through the clamps
  logic mbist_start;
  logic mbist_diag_enable;
  logic [3:0] mbist_diag_bank;
  logic [ROW_BITS-1:0] mbist_diag_row;
  logic cube_mbist_ready;
  logic cube_mbist_busy;
  logic cube_mbist_done;
  logic [ROW_BITS-1:0] cube_mbist_first_row;
  logic [3:0] cube_mbist_first_bank;
  logic [2:0] cube_mbist_first_element;
  logic cube_mbist_first_background;
  logic cube_mbist_first_valid;
  logic [15:0] cube_mbist_fail_count;
  logic mbist_ready;
  logic mbist_busy;
  logic mbist_done;
  logic [ROW_BITS-1:0] mbist_first_row;
  logic [3:0] mbist_first_bank;
  logic [2:0] mbist_first_element;
  logic mbist_first_background;
  logic mbist_first_valid;
  logic [15:0] mbist_fail_count;

  // Chains are stitched in layout. scan_in stays open here, and the AO chain's
  // output is tied low in place of its last flop.
  assign scan_out[0] = 1'b0;

  // Always-on control
  rcw_ao u_ao (
    .axi_clk                (axi_clk),
    .axi_rst_n              (axi_rst_n),
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .s_axi_awvalid          (s_axi_awvalid),
    .s_axi_awready          (s_axi_awready),
    .s_axi_awaddr           (s_axi_awaddr),
    .s_axi_wvalid           (s_axi_wvalid),
    .s_axi_wready           (s_axi_wready),
    .s_axi_wdata            (s_axi_wdata),
    .s_axi_wstrb            (s_axi_wstrb),
    .s_axi_bvalid           (s_axi_bvalid),
    .s_axi_bready           (s_axi_bready),
    .s_axi_bresp            (s_axi_bresp),
    .s_axi_arvalid          (s_axi_arvalid),
    .s_axi_arready          (s_axi_arready),
    .s_axi_araddr           (s_axi_araddr),
    .s_axi_rvalid           (s_axi_rvalid),
    .s_axi_rready           (s_axi_rready),
    .s_axi_rdata            (s_axi_rdata),
    .s_axi_rresp            (s_axi_rresp),
    .pwr_down_req           (pwr_down_req),
    .pwr_down_ack           (pwr_down_ack),
    .cube_idle              (idle),
    .event_increment        (event_increment),
    .mbist_ready            (mbist_ready),
    .mbist_busy             (mbist_busy),
    .mbist_done             (mbist_done),
    .mbist_first_row        (mbist_first_row),
    .mbist_first_bank       (mbist_first_bank),
    .mbist_first_element    (mbist_first_element),
    .mbist_first_background (mbist_first_background),
    .mbist_first_valid      (mbist_first_valid),
    .mbist_fail_count       (mbist_fail_count),
    .isolate                (isolate),
    .port_enable            (port_enable),
    .cube_reset             (cube_reset),
    .axi_phase              (axi_phase),
    .cfg_keep_base          (cfg_keep_base),
    .cfg_keep_step          (cfg_keep_step),
    .mbist_start            (mbist_start),
    .mbist_diag_enable      (mbist_diag_enable),
    .mbist_diag_bank        (mbist_diag_bank),
    .mbist_diag_row         (mbist_diag_row)
  );

  // Clamps on VDD_AO
  rcw_iso u_iso (
    .isolate                     (isolate),
    .cube_rfft_ready             (cube_rfft_ready),
    .cube_dop_req_ready          (cube_dop_req_ready),
    .cube_dop_rsp_valid          (cube_dop_rsp_valid),
    .cube_dop_rsp_data           (cube_dop_rsp_data),
    .cube_idle                   (cube_idle),
    .cube_event_increment        (cube_event_increment),
    .cube_mbist_ready            (cube_mbist_ready),
    .cube_mbist_busy             (cube_mbist_busy),
    .cube_mbist_done             (cube_mbist_done),
    .cube_mbist_first_row        (cube_mbist_first_row),
    .cube_mbist_first_bank       (cube_mbist_first_bank),
    .cube_mbist_first_element    (cube_mbist_first_element),
    .cube_mbist_first_background (cube_mbist_first_background),
    .cube_mbist_first_valid      (cube_mbist_first_valid),
    .cube_mbist_fail_count       (cube_mbist_fail_count),
    .cube_scan_out               (cube_scan_out),
    .rfft_ready                  (rfft_ready),
    .dop_req_ready               (dop_req_ready),
    .dop_rsp_valid               (dop_rsp_valid),
    .dop_rsp_data                (dop_rsp_data),
    .idle                        (idle),
    .event_increment             (event_increment),
    .mbist_ready                 (mbist_ready),
    .mbist_busy                  (mbist_busy),
    .mbist_done                  (mbist_done),
    .mbist_first_row             (mbist_first_row),
    .mbist_first_bank            (mbist_first_bank),
    .mbist_first_element         (mbist_first_element),
    .mbist_first_background      (mbist_first_background),
    .mbist_first_valid           (mbist_first_valid),
    .mbist_fail_count            (mbist_fail_count),
    .scan_out                    (scan_out[SCAN_CHAINS-1:1])
  );

  // Switched core on VDD_CUBE
  rcw_cube u_cube (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_mode              (scan_mode),
    .scan_en                (scan_en),
    .port_enable            (port_enable),
    .cube_reset             (cube_reset),
    .axi_phase              (axi_phase),
    .cfg_keep_base          (cfg_keep_base),
    .cfg_keep_step          (cfg_keep_step),
    .mbist_start            (mbist_start),
    .mbist_diag_enable      (mbist_diag_enable),
    .mbist_diag_bank        (mbist_diag_bank),
    .mbist_diag_row         (mbist_diag_row),
    .rfft_valid             (rfft_valid),
    .rfft_ready             (cube_rfft_ready),
    .rfft_data              (rfft_data),
    .rfft_chan              (rfft_chan),
    .rfft_bin               (rfft_bin),
    .rfft_chirp             (rfft_chirp),
    .dop_req_valid          (dop_req_valid),
    .dop_req_ready          (cube_dop_req_ready),
    .dop_req_addr           (dop_req_addr),
    .dop_rsp_valid          (cube_dop_rsp_valid),
    .dop_rsp_data           (cube_dop_rsp_data),
    .cube_idle              (cube_idle),
    .event_increment        (cube_event_increment),
    .mbist_ready            (cube_mbist_ready),
    .mbist_busy             (cube_mbist_busy),
    .mbist_done             (cube_mbist_done),
    .mbist_first_row        (cube_mbist_first_row),
    .mbist_first_bank       (cube_mbist_first_bank),
    .mbist_first_element    (cube_mbist_first_element),
    .mbist_first_background (cube_mbist_first_background),
    .mbist_first_valid      (cube_mbist_first_valid),
    .mbist_fail_count       (cube_mbist_fail_count),
    .scan_out               (cube_scan_out)
  );

endmodule
