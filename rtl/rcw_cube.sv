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

  logic datapath_busy;
  logic [3:0] datapath_history;
  logic datapath_clock;
  logic read_active;
  logic read_clock;

  logic [1:0] packing_blocks;
  logic [EVENT_CLASSES-1:0] event_pulse;
  logic event_pending;
  logic event_on_way;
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
    .scan_en          (scan_en),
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

  // Datapath clock
  // The search, rate control, alignment, encoder and packer share one gated branch,
  // opened from staging's block-open state. A block opens at least seven edges before
  // its read-out reaches the search, and the branch passes the second edge after it.
  // It closes four edges after the last stage has emptied, when every register of the
  // branch loads the value it holds.
  assign datapath_busy = partial_busy | block_busy | search_busy | align_busy | packing_blocks != 2'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      datapath_history <= '1;
    end else begin
      datapath_history <= {datapath_history[2:0], datapath_busy};
    end
  end

  rcw_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (reset | (|datapath_history)),
    .test_enable (scan_en),
    .gated_clock (datapath_clock)
  );

  rcw_search u_search (
    .clk              (datapath_clock),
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
    .clk               (datapath_clock),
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
    .clk               (datapath_clock),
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
    .clk         (datapath_clock),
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
    .clk          (datapath_clock),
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

  // Read path clock
  // The group registers, compares and response register load only behind a bank read,
  // so their branch opens on the bank control registers that the accept loads and
  // stays open while anything is on its way to the port or the compares.
  rcw_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (reset | read_active | dop_rsp_valid),
    .test_enable (scan_en),
    .gated_clock (read_clock)
  );

  // Banks and read port
  rcw_banks u_banks (
    .clk              (clk),
    .read_clock       (read_clock),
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
    .read_active      (read_active),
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
    .read_clock    (read_clock),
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
    .scan_en          (scan_en),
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
    .scan_en         (scan_en),
    .axi_phase       (axi_phase),
    .event_pulse     (event_pulse),
    .event_increment (event_increment),
    .event_pending   (event_pending),
    .event_on_way    (event_on_way)
  );

  // Idle status: nothing in any stage, no read outstanding, no event left to count
  // and no self-test. A core in reset holds nothing, so it reports idle.
  assign busy = partial_busy | block_busy | search_busy | align_busy |
                packing_blocks != 2'd0 | write_busy | ~read_idle | event_on_way |
                mbist_hold | mbist_select;

  always_ff @(posedge clk) begin
    if (reset) begin
      cube_idle <= 1'b1;
    end else begin
      cube_idle <= ~busy;
    end
  end

`ifndef SYNTHESIS
  // Ungated copies of the datapath branch and the MBIST controller, on the same inputs.
  // Their outputs must equal the gated ones wherever those are used, which shows that
  // each gate only stops registers that would load the value they hold, or whose value
  // is not read before they load again. Checked from one edge after the first edge in
  // reset, since a random start state need not agree.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  logic shadow_copy_valid;
  logic [2:0] shadow_copy_beat;
  logic [63:0] shadow_copy_data;
  logic shadow_sums_valid;
  logic [TRUNC_STEPS-1:0][SEARCH_ORDERS-1:0][SEARCH_COST_BITS-1:0] shadow_sums_cost;
  logic [3:0] shadow_sums_exponent;
  logic [TRUNC_STEPS-1:0][3:0] shadow_sums_step_shift;
  logic [3:0] shadow_sums_raw_shift;
  logic [ADDR_BITS-1:0] shadow_sums_addr;
  logic shadow_search_busy;
  logic shadow_decision_valid;
  logic [3:0] shadow_decision_exponent;
  logic [3:0] shadow_decision_shift;
  logic shadow_decision_raw;
  logic [2:0] shadow_decision_k;
  logic [ADDR_BITS-1:0] shadow_decision_addr;
  logic [TRUNC_STEPS-1:0] shadow_evt_step;
  logic shadow_evt_raw;
  logic shadow_enc_valid;
  logic shadow_enc_first;
  logic [63:0] shadow_enc_data;
  logic [3:0] shadow_enc_exponent;
  logic [3:0] shadow_enc_shift;
  logic shadow_enc_raw;
  logic [2:0] shadow_enc_k;
  logic [ADDR_BITS-1:0] shadow_enc_addr;
  logic shadow_align_busy;
  logic shadow_code_valid;
  logic shadow_code_first;
  logic [63:0] shadow_code_value;
  logic [19:0] shadow_code_length;
  logic shadow_frame_valid;
  logic [ADDR_BITS-1:0] shadow_frame_addr;
  logic [FRAME_BITS-1:0] shadow_frame_data;

  rcw_search u_shadow_search (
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
    .copy_valid       (shadow_copy_valid),
    .copy_beat        (shadow_copy_beat),
    .copy_data        (shadow_copy_data),
    .sums_valid       (shadow_sums_valid),
    .sums_cost        (shadow_sums_cost),
    .sums_exponent    (shadow_sums_exponent),
    .sums_step_shift  (shadow_sums_step_shift),
    .sums_raw_shift   (shadow_sums_raw_shift),
    .sums_addr        (shadow_sums_addr),
    .search_busy      (shadow_search_busy)
  );

  rcw_rate u_shadow_rate (
    .clk               (clk),
    .reset             (reset),
    .sums_valid        (shadow_sums_valid),
    .sums_cost         (shadow_sums_cost),
    .sums_exponent     (shadow_sums_exponent),
    .sums_step_shift   (shadow_sums_step_shift),
    .sums_raw_shift    (shadow_sums_raw_shift),
    .sums_addr         (shadow_sums_addr),
    .decision_valid    (shadow_decision_valid),
    .decision_exponent (shadow_decision_exponent),
    .decision_shift    (shadow_decision_shift),
    .decision_raw      (shadow_decision_raw),
    .decision_k        (shadow_decision_k),
    .decision_addr     (shadow_decision_addr),
    .evt_step          (shadow_evt_step),
    .evt_raw           (shadow_evt_raw)
  );

  rcw_align u_shadow_align (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .copy_valid        (shadow_copy_valid),
    .copy_beat         (shadow_copy_beat),
    .copy_data         (shadow_copy_data),
    .decision_valid    (shadow_decision_valid),
    .decision_exponent (shadow_decision_exponent),
    .decision_shift    (shadow_decision_shift),
    .decision_raw      (shadow_decision_raw),
    .decision_k        (shadow_decision_k),
    .decision_addr     (shadow_decision_addr),
    .enc_valid         (shadow_enc_valid),
    .enc_first         (shadow_enc_first),
    .enc_data          (shadow_enc_data),
    .enc_exponent      (shadow_enc_exponent),
    .enc_shift         (shadow_enc_shift),
    .enc_raw           (shadow_enc_raw),
    .enc_k             (shadow_enc_k),
    .enc_addr          (shadow_enc_addr),
    .align_busy        (shadow_align_busy)
  );

  rcw_encode u_shadow_encode (
    .clk         (clk),
    .reset       (reset),
    .enc_valid   (shadow_enc_valid),
    .enc_first   (shadow_enc_first),
    .enc_data    (shadow_enc_data),
    .enc_shift   (shadow_enc_shift),
    .enc_raw     (shadow_enc_raw),
    .enc_k       (shadow_enc_k),
    .code_valid  (shadow_code_valid),
    .code_first  (shadow_code_first),
    .code_value  (shadow_code_value),
    .code_length (shadow_code_length)
  );

  rcw_pack u_shadow_pack (
    .clk          (clk),
    .reset        (reset),
    .code_valid   (shadow_code_valid),
    .code_first   (shadow_code_first),
    .code_value   (shadow_code_value),
    .code_length  (shadow_code_length),
    .enc_exponent (shadow_enc_exponent),
    .enc_shift    (shadow_enc_shift),
    .enc_raw      (shadow_enc_raw),
    .enc_k        (shadow_enc_k),
    .enc_addr     (shadow_enc_addr),
    .frame_valid  (shadow_frame_valid),
    .frame_addr   (shadow_frame_addr),
    .frame_data   (shadow_frame_data)
  );

  datapath_gate_hidden: assert property (@(posedge clk) disable iff (reset)
    reset_seen |-> frame_valid == shadow_frame_valid && evt_step == shadow_evt_step && evt_raw == shadow_evt_raw &&
                   search_busy == shadow_search_busy && align_busy == shadow_align_busy &&
                   enc_valid == shadow_enc_valid && enc_first == shadow_enc_first &&
                   (!frame_valid || (frame_addr == shadow_frame_addr && frame_data == shadow_frame_data)));

  logic shadow_port_hold;
  logic shadow_active;
  logic shadow_request;
  logic shadow_op_valid;
  logic shadow_op_write;
  logic [1:0] shadow_op_group;
  logic [ROW_BITS-1:0] shadow_op_row;
  logic shadow_op_background;
  logic shadow_op_polarity;
  logic shadow_check_background;
  logic shadow_check_polarity;
  logic shadow_check_row_0;
  logic shadow_check_row_2;
  logic [SLICES-1:0] shadow_check_invert;
  logic shadow_ready;
  logic shadow_done;
  logic [ROW_BITS-1:0] shadow_first_row;
  logic [3:0] shadow_first_bank;
  logic [2:0] shadow_first_element;
  logic shadow_first_background;
  logic shadow_first_valid;
  logic [15:0] shadow_fail_count;

  rcw_mbist #(
    .CLOCK_GATING (1'b0)
  ) u_shadow_mbist (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .port_enable      (port_enable),
    .start            (mbist_start),
    .diag_enable      (mbist_diag_enable),
    .diag_bank        (mbist_diag_bank),
    .diag_row         (mbist_diag_row),
    .port_hold        (shadow_port_hold),
    .active           (shadow_active),
    .bank_work        (bank_work),
    .bank_select      (mbist_select),
    .request          (shadow_request),
    .op_valid         (shadow_op_valid),
    .op_write         (shadow_op_write),
    .op_group         (shadow_op_group),
    .op_row           (shadow_op_row),
    .op_background    (shadow_op_background),
    .op_polarity      (shadow_op_polarity),
    .check_background (shadow_check_background),
    .check_polarity   (shadow_check_polarity),
    .check_row_0      (shadow_check_row_0),
    .check_row_2      (shadow_check_row_2),
    .check_invert     (shadow_check_invert),
    .bank_fail        (bank_fail),
    .ready            (shadow_ready),
    .done             (shadow_done),
    .first_row        (shadow_first_row),
    .first_bank       (shadow_first_bank),
    .first_element    (shadow_first_element),
    .first_background (shadow_first_background),
    .first_valid      (shadow_first_valid),
    .fail_count       (shadow_fail_count)
  );

  // The compare values are used only where a bank compare is due
  mbist_gate_hidden: assert property (@(posedge clk) disable iff (reset)
    reset_seen |-> mbist_hold == shadow_port_hold && mbist_busy == shadow_active && mbist_request == shadow_request &&
                   mbist_valid == shadow_op_valid && mbist_ready == shadow_ready && mbist_done == shadow_done &&
                   mbist_first_row == shadow_first_row && mbist_first_bank == shadow_first_bank &&
                   mbist_first_element == shadow_first_element && mbist_first_background == shadow_first_background &&
                   mbist_first_valid == shadow_first_valid && mbist_fail_count == shadow_fail_count &&
                   (!mbist_valid || (mbist_write == shadow_op_write && mbist_group == shadow_op_group &&
                                     mbist_row == shadow_op_row && mbist_background == shadow_op_background &&
                                     mbist_polarity == shadow_op_polarity)) &&
                   (!(|u_banks.check_valid) || (check_background == shadow_check_background &&
                                                check_polarity == shadow_check_polarity &&
                                                check_row_0 == shadow_check_row_0 && check_row_2 == shadow_check_row_2 &&
                                                check_invert == shadow_check_invert)));
`endif

endmodule
