// Configuration, status, event counters and the memory self-test words. Each
// counter adds the core's 0 to 2 increment for its event class at every edge, and
// a write to the counter clears it at that edge while the increment is still
// added. The sticky DATA_LOST flag follows the drop and discard counters in the
// same way. A keyed self-test start is taken or refused at its write edge, and the
// results are captured from the core when its busy level falls. Reads and write
// decodes are combinational and are registered in the AXI slave.

module rcw_regs
  import rcw_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic        write_window,
  input  logic [11:0] write_address,
  input  logic [31:0] write_data,
  input  logic [3:0]  write_strobe,
  output logic        write_error,

  input  logic [11:0] read_address,
  output logic [31:0] read_data,
  output logic        read_error,

  input  logic [2*EVENT_CLASSES-1:0] event_increment,

  input  logic        port_enable,
  input  logic        isolate,
  input  logic        cube_reset,
  input  logic        pwr_down_ack,
  input  logic        cube_idle,

  output logic [3:0]  keep_base,
  output logic [2:0]  keep_step,

  // Memory self-test, from u_cube through the clamps and back
  input  logic        mbist_ready,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [ROW_BITS-1:0] mbist_first_row,
  input  logic [3:0]  mbist_first_bank,
  input  logic [2:0]  mbist_first_element,
  input  logic        mbist_first_background,
  input  logic        mbist_first_valid,
  input  logic [15:0] mbist_fail_count,
  output logic        mbist_start,
  output logic        mbist_diag_enable,
  output logic [3:0]  mbist_diag_bank,
  output logic [ROW_BITS-1:0] mbist_diag_row
);

  localparam logic [3:0] BASE_MIN = 4'(KEEP_BASE_MIN);
  localparam logic [3:0] BASE_MAX = 4'(KEEP_BASE_MAX);
  localparam logic [2:0] STEP_MIN = 3'(KEEP_STEP_MIN);
  localparam logic [2:0] STEP_MAX = 3'(KEEP_STEP_MAX);

  // Word address of each register (byte address bits 1:0 are ignored)
  localparam logic [9:0] CONFIG_WORD = REG_CONFIG[11:2];
  localparam logic [9:0] STATUS_WORD = REG_STATUS[11:2];
  localparam logic [9:0] MBIST_CTRL_WORD = REG_MBIST_CTRL[11:2];
  localparam logic [9:0] MBIST_STATUS_WORD = REG_MBIST_STATUS[11:2];
  localparam logic [9:0] MBIST_FAIL_WORD = REG_MBIST_FAIL[11:2];

  function automatic logic [9:0] counter_word(int event_class);
    if (event_class < TRUNC_STEPS) begin
      counter_word = 10'(int'(REG_STEP_COUNT[11:2]) + event_class);
    end else begin
      counter_word = 10'(int'(REG_RAW_COUNT[11:2]) + event_class - TRUNC_STEPS);
    end
  endfunction

  logic [9:0] write_word;
  logic [9:0] read_word;
  logic write_config;
  logic [EVENT_CLASSES-1:0] write_counter;
  logic [31:0] event_count [EVENT_CLASSES];
  logic [31:0] event_count_plus_one [EVENT_CLASSES];
  logic [31:0] event_count_plus_two [EVENT_CLASSES];
  logic data_lost;
  logic mbist_request;
  logic mbist_accept;
  logic run_end;
  logic run_busy;
  logic run_done;
  logic run_aborted;
  logic run_refused;
  logic [ROW_BITS-1:0] result_row;
  logic [3:0] result_bank;
  logic [2:0] result_element;
  logic result_background;
  logic result_valid;
  logic [15:0] result_count;

  assign write_word = write_address[11:2];
  assign read_word = read_address[11:2];

  // Write decode
  always_comb begin
    write_config = write_enable && write_word == CONFIG_WORD;
    write_error = !(write_word == CONFIG_WORD || write_word == STATUS_WORD || write_word == MBIST_CTRL_WORD ||
                    write_word == MBIST_STATUS_WORD || write_word == MBIST_FAIL_WORD);
    for (int event_class = 0; event_class < EVENT_CLASSES; event_class++) begin
      write_counter[event_class] = write_enable && write_word == counter_word(event_class);
      if (write_word == counter_word(event_class)) begin
        write_error = 1'b0;
      end
    end
  end

  // Control words
  // Configuration, data loss flag and self-test words load only at an AXI write, from
  // a self-test start to its end, or on a drop or discard increment. Their clock runs
  // only then, opened by the write ready and the increments, which are registers.
  logic control_clock;

  rcw_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (reset | write_window | mbist_start | run_busy |
                  (|event_increment[2*EVENT_DROP +: 2]) | (|event_increment[2*EVENT_DISCARD +: 2])),
    .test_enable (scan_en),
    .gated_clock (control_clock)
  );

  // Configuration, saturated to the supported ranges on write
  always_ff @(posedge control_clock) begin
    if (reset) begin
      keep_base <= KEEP_BASE_RESET;
      keep_step <= KEEP_STEP_RESET;
    end else begin
      if (write_config && write_strobe[0]) begin
        if (write_data[3:0] < BASE_MIN) begin
          keep_base <= BASE_MIN;
        end else if (write_data[3:0] > BASE_MAX) begin
          keep_base <= BASE_MAX;
        end else begin
          keep_base <= write_data[3:0];
        end
      end
      if (write_config && write_strobe[1]) begin
        if (write_data[10:8] < STEP_MIN) begin
          keep_step <= STEP_MIN;
        end else if (write_data[10:8] > STEP_MAX) begin
          keep_step <= STEP_MAX;
        end else begin
          keep_step <= write_data[10:8];
        end
      end
    end
  end

  // Event counters
  // The increment comes from a core_clk register and has one core period to land.
  // At 150 MHz the carry from an increment into bit 31 took longer than that, so
  // both sums are formed from the count alone and the increment, at most 2, only
  // selects one. Each counter's clock runs only with an increment or a write ready.
  for (genvar event_class = 0; event_class < EVENT_CLASSES; event_class++) begin : gen_counter
    logic [1:0] increment;
    logic counter_clock;
    logic [31:0] count;

    assign increment = event_increment[2*event_class +: 2];
    assign event_count[event_class] = count;

    rcw_clock_gate u_gate (
      .clk         (clk),
      .enable      (reset | write_window | (|increment)),
      .test_enable (scan_en),
      .gated_clock (counter_clock)
    );

    always_ff @(posedge counter_clock) begin
      if (reset) begin
        count <= '0;
      end else if (write_counter[event_class]) begin
        count <= 32'(increment);
      end else if (increment == 2'd1) begin
        count <= event_count_plus_one[event_class];
      end else if (increment != 2'd0) begin
        count <= event_count_plus_two[event_class];
      end
    end
  end

  always_comb begin
    for (int event_class = 0; event_class < EVENT_CLASSES; event_class++) begin
      event_count_plus_one[event_class] = event_count[event_class] + 32'd1;
      event_count_plus_two[event_class] = event_count[event_class] + 32'd2;
    end
  end

  // Data loss since the last clear. An increment at the clearing edge sets the
  // flag, so no loss goes unseen.
  always_ff @(posedge control_clock) begin
    if (reset) begin
      data_lost <= 1'b0;
    end else if (|event_increment[2*EVENT_DROP +: 2] || |event_increment[2*EVENT_DISCARD +: 2]) begin
      data_lost <= 1'b1;
    end else if (write_counter[EVENT_DROP] || write_counter[EVENT_DISCARD]) begin
      data_lost <= 1'b0;
    end
  end

  // Memory self-test start. A write without the key does nothing, and a keyed start
  // is refused unless the core is running, idle, out of reset and not under test.
  assign mbist_request = write_enable && write_word == MBIST_CTRL_WORD && write_data[31:16] == MBIST_KEY &&
                         write_data[0];
  assign mbist_accept = mbist_request && port_enable && cube_idle && mbist_ready && !run_busy;

  // The core's busy is high by the first edge after the start, so it is looked at from
  // the second edge on, once the start register has fallen. A core that is in reset can
  // no longer take the start, so then it need not wait for the start register.
  assign run_end = run_busy && (!mbist_start || !mbist_ready) && !mbist_busy;

  always_ff @(posedge control_clock) begin
    if (reset) begin
      mbist_start <= 1'b0;
      mbist_diag_enable <= 1'b0;
      mbist_diag_bank <= 4'd0;
      mbist_diag_row <= '0;
      run_busy <= 1'b0;
      run_done <= 1'b0;
      run_aborted <= 1'b0;
      run_refused <= 1'b0;
      result_row <= '0;
      result_bank <= 4'd0;
      result_element <= 3'd0;
      result_background <= 1'b0;
      result_valid <= 1'b0;
      result_count <= '0;
    end else if (mbist_accept) begin
      mbist_start <= 1'b1;
      mbist_diag_enable <= write_data[1];
      mbist_diag_bank <= write_data[5:2];
      mbist_diag_row <= write_data[14:6];
      run_busy <= 1'b1;
      run_done <= 1'b0;
      run_aborted <= 1'b0;
      run_refused <= 1'b0;
      result_row <= '0;
      result_bank <= 4'd0;
      result_element <= 3'd0;
      result_background <= 1'b0;
      result_valid <= 1'b0;
      result_count <= '0;
    end else begin
      mbist_start <= 1'b0;
      if (mbist_request) begin
        run_refused <= 1'b1;
      end
      if (run_end) begin
        run_busy <= 1'b0;
        run_done <= mbist_done;
        run_aborted <= ~mbist_done;
        result_row <= mbist_first_row;
        result_bank <= mbist_first_bank;
        result_element <= mbist_first_element;
        result_background <= mbist_first_background;
        result_valid <= mbist_first_valid;
        result_count <= mbist_fail_count;
      end
    end
  end

  // Read mux
  always_comb begin
    read_data = '0;
    read_error = 1'b1;
    if (read_word == CONFIG_WORD) begin
      read_data[3:0] = keep_base;
      read_data[10:8] = keep_step;
      read_error = 1'b0;
    end
    if (read_word == STATUS_WORD) begin
      read_data[0] = port_enable;
      read_data[1] = isolate;
      read_data[2] = cube_reset;
      read_data[3] = pwr_down_ack;
      read_data[4] = cube_idle;
      read_data[5] = data_lost;
      read_data[15:8] = 8'(TRUNC_STEPS);
      read_error = 1'b0;
    end
    for (int event_class = 0; event_class < EVENT_CLASSES; event_class++) begin
      if (read_word == counter_word(event_class)) begin
        read_data = event_count[event_class];
        read_error = 1'b0;
      end
    end
    if (read_word == MBIST_CTRL_WORD) begin
      read_data[1] = mbist_diag_enable;
      read_data[5:2] = mbist_diag_bank;
      read_data[14:6] = mbist_diag_row;
      read_error = 1'b0;
    end
    if (read_word == MBIST_STATUS_WORD) begin
      read_data[0] = run_busy;
      read_data[1] = run_done;
      read_data[2] = run_done & ~result_valid;
      read_data[3] = run_done & result_valid;
      read_data[4] = run_aborted;
      read_data[5] = run_refused;
      read_data[31:16] = result_count;
      read_error = 1'b0;
    end
    if (read_word == MBIST_FAIL_WORD) begin
      read_data[8:0] = result_row;
      read_data[12:9] = result_bank;
      read_data[15:13] = result_element;
      read_data[16] = result_background;
      read_data[17] = result_valid;
      read_error = 1'b0;
    end
  end

endmodule
