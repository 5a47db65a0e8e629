// Switched core: staging, search, rate control, encoder and packer, the twelve
// banks and the read port, with the core reset and the status for the
// always-on side, and the memory self-test of the banks. The core reset comes
// from rst_n or the power controller and releases through a synchronizer. Both
// ports stop accepting one edge before the logic enters reset, and the idle
// flag, the event increments and the self-test results leave from registers.

module rcw_cube
  import rcw_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic scan_en,

  // From u_ao
  input  logic port_enable,
  input  logic cube_reset,
  input  logic axi_phase,
  input  logic [3:0] cfg_keep_base,
  input  logic [2:0] cfg_keep_step,
  input  logic mbist_start,
  input  logic mbist_diag_enable,
  input  logic [3:0] mbist_diag_bank,
  input  logic [ROW_BITS-1:0] mbist_diag_row,

  // Sample stream
  input  logic rfft_valid,
  output logic rfft_ready,
  input  logic [63:0] rfft_data,
  input  logic [1:0] rfft_chan,
  input  logic [6:0] rfft_bin,
  input  logic [5:0] rfft_chirp,

  // Doppler read port
  input  logic dop_req_valid,
  output logic dop_req_ready,
  input  logic [ADDR_BITS-1:0] dop_req_addr,
  output logic dop_rsp_valid,
  output logic [FRAME_BITS-1:0] dop_rsp_data,

  // Status to u_ao
  output logic cube_idle,
  output logic [2*EVENT_CLASSES-1:0] event_increment,
  output logic mbist_ready,
  output logic mbist_busy,
  output logic mbist_done,
  output logic [ROW_BITS-1:0] mbist_first_row,
  output logic [3:0] mbist_first_bank,
  output logic [2:0] mbist_first_element,
  output logic mbist_first_background,
  output logic mbist_first_valid,
  output logic [15:0] mbist_fail_count,

  // Test
  output logic [SCAN_CHAINS-1:1] scan_out
);

  logic reset_sync_n;
  logic reset_next;
  logic reset_delayed;
  logic reset;
  logic accept_enable;

  logic block_start;
  logic [14:0] block_magnitude;
  logic [3:0] block_keep_base;
  logic [2:0] block_keep_step;
  logic [ADDR_BITS-1:0] block_addr;
  logic block_read_valid;
  logic [2:0] block_read_beat;
  logic [63:0] block_read_data;
  logic evt_drop;
  logic evt_discard;
  logic partial_busy;
  logic block_busy;

  logic [3:0] scale_exponent;
  logic [TRUNC_STEPS-1:0][3:0] scale_step_shift;
  logic [3:0] scale_raw_shift;
  logic [ADDR_BITS-1:0] scale_addr;

  logic copy_valid;
  logic [2:0] copy_beat;
  logic [63:0] copy_data;
  logic sums_valid;
  logic [TRUNC_STEPS-1:0][SEARCH_ORDERS-1:0][SEARCH_COST_BITS-1:0] sums_cost;
  logic [3:0] sums_exponent;
  logic [TRUNC_STEPS-1:0][3:0] sums_step_shift;
  logic [3:0] sums_raw_shift;
  logic [ADDR_BITS-1:0] sums_addr;
  logic search_busy;

  logic decision_valid;
  logic [3:0] decision_exponent;
  logic [3:0] decision_shift;
  logic decision_raw;
  logic [2:0] decision_k;
  logic [ADDR_BITS-1:0] decision_addr;
  logic [TRUNC_STEPS-1:0] evt_step;
  logic evt_raw;

  logic enc_valid;
  logic enc_first;
  logic [63:0] enc_data;
  logic [3:0] enc_exponent;
  logic [3:0] enc_shift;
  logic enc_raw;
  logic [2:0] enc_k;
  logic [ADDR_BITS-1:0] enc_addr;
  logic align_busy;

  logic code_valid;
  logic code_first;
  logic [63:0] code_value;
  logic [19:0] code_length;

  logic frame_valid;
  logic [ADDR_BITS-1:0] frame_addr;
  logic [FRAME_BITS-1:0] frame_data;

  logic bank_read_valid;
  logic [ADDR_BITS-1:0] bank_read_addr;
  logic bank_read_ready;
  logic [GROUPS-1:0] group_loaded;
  logic [GROUPS-1:0][FRAME_BITS-1:0] group_data;
  logic write_busy;
  logic read_idle;

  logic mbist_hold;
  logic bank_work;
  logic mbist_request;
  logic mbist_select;
  logic mbist_valid;
  logic mbist_write;
  logic [1:0] mbist_group;
  logic [ROW_BITS-1:0] mbist_row;
  logic mbist_background;
  logic mbist_polarity;
  logic check_background;
  logic check_polarity;
  logic check_row_0;
  logic check_row_2;
  logic [SLICES-1:0] check_invert;
  logic [BANKS-1:0] bank_fail;

  logic [1:0] packing_blocks;
  logic [EVENT_CLASSES-1:0] event_pulse;
  logic event_pending;
  logic busy;

  // Chains are stitched in layout, which puts each chain's last flop in place
  // of this tie
  assign scan_out = '0;

  // Core reset
  // Only the port goes through the synchronizer. The power controller's
  // cube_reset is a register on the synchronous axi_clk, so it joins after it.
  rcw_sync u_reset_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (reset_sync_n)
  );

  assign reset_next = scan_mode ? ~rst_n : (~reset_sync_n | cube_reset);

  always_ff @(posedge clk) begin
    reset_delayed <= reset_next;
  end

  assign reset = scan_mode ? ~rst_n : reset_delayed;

  // The readies take the port enable as their next value, so dropping it
  // here with reset_next keeps both ports from accepting at the edge that
  // enters reset
  assign accept_enable = port_enable & ~reset_next;

  // Datapath
  rcw_stage u_stage (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .port_enable     (accept_enable),
    .ready_hold      (mbist_hold),
    .cfg_keep_base   (cfg_keep_base),
    .cfg_keep_step   (cfg_keep_step),
    .rfft_valid      (rfft_valid),
    .rfft_ready      (rfft_ready),
    .rfft_data       (rfft_data),
    .rfft_chan       (rfft_chan),
    .rfft_bin        (rfft_bin),
    .rfft_chirp      (rfft_chirp),
    .block_start     (block_start),
    .block_magnitude (block_magnitude),
    .block_keep_base (block_keep_base),
    .block_keep_step (block_keep_step),
    .block_addr      (block_addr),
    .read_valid      (block_read_valid),
    .read_beat       (block_read_beat),
    .read_data       (block_read_data),
    .evt_drop        (evt_drop),
    .evt_discard     (evt_discard),
    .partial_busy    (partial_busy),
    .block_busy      (block_busy)
  );

  rcw_scale u_scale (
    .clk              (clk),
    .block_start      (block_start),
    .block_magnitude  (block_magnitude),
    .block_keep_base  (block_keep_base),
    .block_keep_step  (block_keep_step),
    .block_addr       (block_addr),
    .scale_exponent   (scale_exponent),
    .scale_step_shift (scale_step_shift),
    .scale_raw_shift  (scale_raw_shift),
    .scale_addr       (scale_addr)
  );

  rcw_search u_search (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .read_valid       (block_read_valid),
    .read_beat        (block_read_beat),
    .read_data        (block_read_data),
    .scale_exponent   (scale_exponent),
    .scale_step_shift (scale_step_shift),
    .scale_raw_shift  (scale_raw_shift),
    .scale_addr       (scale_addr),
    .copy_valid       (copy_valid),
    .copy_beat        (copy_beat),
    .copy_data        (copy_data),
    .sums_valid       (sums_valid),
    .sums_cost        (sums_cost),
    .sums_exponent    (sums_exponent),
    .sums_step_shift  (sums_step_shift),
    .sums_raw_shift   (sums_raw_shift),
    .sums_addr        (sums_addr),
    .search_busy      (search_busy)
  );

  rcw_rate u_rate (
    .clk               (clk),
    .reset             (reset),
    .sums_valid        (sums_valid),
    .sums_cost         (sums_cost),
    .sums_exponent     (sums_exponent),
    .sums_step_shift   (sums_step_shift),
    .sums_raw_shift    (sums_raw_shift),
    .sums_addr         (sums_addr),
    .decision_valid    (decision_valid),
    .decision_exponent (decision_exponent),
    .decision_shift    (decision_shift),
    .decision_raw      (decision_raw),
    .decision_k        (decision_k),
    .decision_addr     (decision_addr),
    .evt_step          (evt_step),
    .evt_raw           (evt_raw)
  );

  rcw_align u_align (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .copy_valid        (copy_valid),
    .copy_beat         (copy_beat),
    .copy_data         (copy_data),
    .decision_valid    (decision_valid),
    .decision_exponent (decision_exponent),
    .decision_shift    (decision_shift),
    .decision_raw      (decision_raw),
    .decision_k        (decision_k),
    .decision_addr     (decision_addr),
    .enc_valid         (enc_valid),
    .enc_first         (enc_first),
    .enc_data          (enc_data),
    .enc_exponent      (enc_exponent),
    .enc_shift         (enc_shift),
    .enc_raw           (enc_raw),
    .enc_k             (enc_k),
    .enc_addr          (enc_addr),
    .align_busy        (align_busy)
  );

  rcw_encode u_encode (
    .clk         (clk),
    .reset       (reset),
    .enc_valid   (enc_valid),
    .enc_first   (enc_first),
    .enc_data    (enc_data),
    .enc_shift   (enc_shift),
    .enc_raw     (enc_raw),
    .enc_k       (enc_k),
    .code_valid  (code_valid),
    .code_first  (code_first),
    .code_value  (code_value),
    .code_length (code_length)
  );

  rcw_pack u_pack (
    .clk          (clk),
    .reset        (reset),
    .code_valid   (code_valid),
    .code_first   (code_first),
    .code_value   (code_value),
    .code_length  (code_length),
    .enc_exponent (enc_exponent),
    .enc_shift    (enc_shift),
    .enc_raw      (enc_raw),
    .enc_k        (enc_k),
    .enc_addr     (enc_addr),
    .frame_valid  (frame_valid),
    .frame_addr   (frame_addr),
    .frame_data   (frame_data)
  );

  // Banks and read port
  rcw_banks u_banks (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .frame_valid      (frame_valid),
    .frame_addr       (frame_addr),
    .frame_data       (frame_data),
    .read_valid       (bank_read_valid),
    .read_addr        (bank_read_addr),
    .read_ready       (bank_read_ready),
    .group_loaded     (group_loaded),
    .group_data       (group_data),
    .write_busy       (write_busy),
    .mbist_request    (mbist_request),
    .mbist_select     (mbist_select),
    .mbist_valid      (mbist_valid),
    .mbist_write      (mbist_write),
    .mbist_group      (mbist_group),
    .mbist_row        (mbist_row),
    .mbist_background (mbist_background),
    .mbist_polarity   (mbist_polarity),
    .check_background (check_background),
    .check_polarity   (check_polarity),
    .check_row_0      (check_row_0),
    .check_row_2      (check_row_2),
    .check_invert     (check_invert),
    .bank_fail        (bank_fail)
  );

  rcw_read u_read (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .port_enable   (accept_enable & ~mbist_hold),
    .dop_req_valid (dop_req_valid),
    .dop_req_ready (dop_req_ready),
    .dop_req_addr  (dop_req_addr),
    .dop_rsp_valid (dop_rsp_valid),
    .dop_rsp_data  (dop_rsp_data),
    .read_valid    (bank_read_valid),
    .read_addr     (bank_read_addr),
    .read_ready    (bank_read_ready),
    .group_loaded  (group_loaded),
    .group_data    (group_data),
    .read_idle     (read_idle)
  );

  // Memory self-test
  // The run waits for every frame and read on its way to the banks, but not for a
  // partial block in staging, which cannot complete while the ready is held low.
  assign bank_work = block_busy | search_busy | align_busy | packing_blocks != 2'd0 | write_busy | ~read_idle;

  rcw_mbist u_mbist (
    .clk              (clk),
    .reset            (reset),
    .port_enable      (port_enable),
    .start            (mbist_start),
    .diag_enable      (mbist_diag_enable),
    .diag_bank        (mbist_diag_bank),
    .diag_row         (mbist_diag_row),
    .port_hold        (mbist_hold),
    .active           (mbist_busy),
    .bank_work        (bank_work),
    .bank_select      (mbist_select),
    .request          (mbist_request),
    .op_valid         (mbist_valid),
    .op_write         (mbist_write),
    .op_group         (mbist_group),
    .op_row           (mbist_row),
    .op_background    (mbist_background),
    .op_polarity      (mbist_polarity),
    .check_background (check_background),
    .check_polarity   (check_polarity),
    .check_row_0      (check_row_0),
    .check_row_2      (check_row_2),
    .check_invert     (check_invert),
    .bank_fail        (bank_fail),
    .ready            (mbist_ready),
    .done             (mbist_done),
    .first_row        (mbist_first_row),
    .first_bank       (mbist_first_bank),
    .first_element    (mbist_first_element),
    .first_background (mbist_first_background),
    .first_valid      (mbist_first_valid),
    .fail_count       (mbist_fail_count)
  );

  // Blocks between the encoder's first beat and the packer's frame
  always_ff @(posedge clk) begin
    if (reset) begin
      packing_blocks <= 2'd0;
    end else begin
      packing_blocks <= packing_blocks + 2'(enc_valid & enc_first) - 2'(frame_valid);
    end
  end

  // Events
  always_comb begin
    event_pulse[TRUNC_STEPS-1:0] = evt_step;
    event_pulse[EVENT_RAW] = evt_raw;
    event_pulse[EVENT_DROP] = evt_drop;
    event_pulse[EVENT_DISCARD] = evt_discard;
  end

  rcw_events #(
    .CLASSES (EVENT_CLASSES)
  ) u_events (
    .clk             (clk),
    .reset           (reset),
    .axi_phase       (axi_phase),
    .event_pulse     (event_pulse),
    .event_increment (event_increment),
    .event_pending   (event_pending)
  );

  // Idle status: nothing in any stage, no read outstanding, no event left to count
  // and no self-test. A core in reset holds nothing, so it reports idle.
  assign busy = partial_busy | block_busy | search_busy | align_busy |
                packing_blocks != 2'd0 | write_busy | ~read_idle | event_pending |
                mbist_hold | mbist_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      cube_idle <= 1'b1;
    end else begin
      cube_idle <= ~busy;
    end
  end

endmodule
