// Formal harness of rcw_cube for the packing_blocks proof: every input is free, but for
// scan, held off as in the functional modes, and rst_n, held low for the first ten
// cycles of core_clk. The clock is a toggle of the solver's global step, so that the
// clock gates and their gated registers run as in the design.

module packing_formal (
  input         rst_n,
  input         port_enable,
  input         cube_reset,
  input         axi_phase,
  input  [3:0]  cfg_keep_base,
  input  [2:0]  cfg_keep_step,
  input         mbist_start,
  input         mbist_diag_enable,
  input  [3:0]  mbist_diag_bank,
  input  [8:0]  mbist_diag_row,
  input         rfft_valid,
  input  [63:0] rfft_data,
  input  [1:0]  rfft_chan,
  input  [6:0]  rfft_bin,
  input  [5:0]  rfft_chirp,
  input         dop_req_valid,
  input  [10:0] dop_req_addr
);
  reg clk = 1'b0;
  always @($global_clock)
    clk <= !clk;

  reg [4:0] steps = 5'd0;
  always @($global_clock)
    if (steps != 5'd31)
      steps <= steps + 5'd1;

  always @*
    if (steps < 5'd20)
      assume (!rst_n);

  wire         rfft_ready;
  wire         dop_req_ready;
  wire         dop_rsp_valid;
  wire [191:0] dop_rsp_data;
  wire         cube_idle;
  wire [13:0]  event_increment;
  wire         mbist_ready;
  wire         mbist_busy;
  wire         mbist_done;
  wire [8:0]   mbist_first_row;
  wire [3:0]   mbist_first_bank;
  wire [2:0]   mbist_first_element;
  wire         mbist_first_background;
  wire         mbist_first_valid;
  wire [15:0]  mbist_fail_count;
  wire [15:1]  scan_out;

  rcw_cube u_cube (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_mode              (1'b0),
    .scan_en                (1'b0),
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
    .rfft_ready             (rfft_ready),
    .rfft_data              (rfft_data),
    .rfft_chan              (rfft_chan),
    .rfft_bin               (rfft_bin),
    .rfft_chirp             (rfft_chirp),
    .dop_req_valid          (dop_req_valid),
    .dop_req_ready          (dop_req_ready),
    .dop_req_addr           (dop_req_addr),
    .dop_rsp_valid          (dop_rsp_valid),
    .dop_rsp_data           (dop_rsp_data),
    .cube_idle              (cube_idle),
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
    .scan_out               (scan_out)
  );
endmodule
