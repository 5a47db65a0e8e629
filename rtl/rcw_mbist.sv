// Memory self-test controller. A start from the always-on side holds both ports,
// waits until no frame or read is on its way to the banks and then asks the banks
// for their source select. From the edge after the select it issues one March C-
// operation per cycle, group by group and with the solid and then the checkerboard
// background, and it counts the twelve fail bits that the banks' compares return
// three edges after each read. Busy, done and the results are levels that hold
// until the next start.

module rcw_mbist
  import rcw_pkg::*;
#(
  parameter bit CLOCK_GATING = 1'b1
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,

  // From u_ao
  input  logic port_enable,
  input  logic start,
  input  logic diag_enable,
  input  logic [3:0] diag_bank,
  input  logic [ROW_BITS-1:0] diag_row,

  // Run state for the ports and the idle status
  output logic port_hold,
  output logic active,

  // Source select and operations to the banks
  input  logic bank_work,
  input  logic bank_select,
  output logic request,
  output logic op_valid,
  output logic op_write,
  output logic [1:0] op_group,
  output logic [ROW_BITS-1:0] op_row,
  output logic op_background,
  output logic op_polarity,

  // Expected data of the compares, two edges after the operation
  output logic check_background,
  output logic check_polarity,
  output logic check_row_0,
  output logic check_row_2,
  output logic [SLICES-1:0] check_invert,

  // Compare results, one per bank, three edges after the operation
  input  logic [BANKS-1:0] bank_fail,

  // Results to u_ao
  output logic ready,
  output logic done,
  output logic [ROW_BITS-1:0] first_row,
  output logic [3:0] first_bank,
  output logic [2:0] first_element,
  output logic first_background,
  output logic first_valid,
  output logic [15:0] fail_count
);

  localparam int STAGES = 4;
  localparam logic [2:0] LAST_ELEMENT = 3'(MARCH_ELEMENTS - 1);
  localparam logic [ROW_BITS-1:0] LAST_ROW = '1;

  logic start_last;
  logic start_pulse;
  logic issuing;
  logic [1:0] group;
  logic background;
  logic [2:0] element;
  logic phase;
  logic [ROW_BITS-1:0] step;

  logic op_descending;
  logic op_row_done;
  logic op_last;
  logic [SLICES-1:0] op_invert;

  logic [STAGES-1:0] track_last;
  logic [STAGES-1:0][ROW_BITS-1:0] track_row;
  logic [STAGES-1:0][2:0] track_element;
  logic [STAGES-1:0] track_background;
  logic [STAGES-2:0][SLICES-1:0] track_invert;

  logic [3:0] fail_number;
  logic [16:0] fail_sum;
  logic [3:0] fail_lowest;

  logic run_level;
  logic [STAGES-1:0] run_history;
  logic run_clock;

  // Out of reset
  always_ff @(posedge clk) begin
    if (reset) begin
      ready <= 1'b0;
    end else begin
      ready <= 1'b1;
    end
  end

  // Start: the always-on register is high for two core edges, and we act on the first.
  // A start level still high when the reset ends belongs to a start that the reset
  // aborted, so the last level resets high.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_last <= 1'b1;
    end else begin
      start_last <= start;
    end
  end

  assign start_pulse = start & ~start_last;

  // Controller clock
  // Everything below loads only from a start on. The start level opens the branch one
  // edge before the start pulse acts, and the branch stays open four edges after the
  // run, so that the operation tags have shifted their last values through.
  assign run_level = start | active | issuing;

  always_ff @(posedge clk) begin
    if (reset) begin
      run_history <= '1;
    end else begin
      run_history <= {run_history[STAGES-2:0], run_level};
    end
  end

  rcw_clock_gate u_gate (
    .clk         (clk),
    .enable      (!CLOCK_GATING || reset || run_level || |run_history),
    .test_enable (scan_en),
    .gated_clock (run_clock)
  );

  // The readies fall from the start edge on, as they do in reset
  assign port_hold = active | start_pulse;

  // Operation of the current state
  // Elements 0 to 5: up w0, up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up r0
  assign op_valid = issuing & bank_select;
  assign op_write = element == 3'd0 || (element != LAST_ELEMENT && phase);
  assign op_descending = element == 3'd3 || element == 3'd4;
  assign op_row = op_descending ? ~step : step;
  assign op_group = group;
  assign op_background = background;
  assign op_polarity = op_write ? element[0] : ~element[0];
  assign op_row_done = element == 3'd0 || element == LAST_ELEMENT || phase;
  assign op_last = group == 2'(GROUPS - 1) && background && element == LAST_ELEMENT && step == LAST_ROW;

  always_comb begin
    for (int slice = 0; slice < SLICES; slice++) begin
      op_invert[slice] = diag_enable && op_row == diag_row && diag_bank == 4'(SLICES * int'(group) + slice);
    end
  end

  // Once the select is set it stays for the whole run, since the run's own writes
  // keep the banks busy
  assign request = issuing & (bank_select | ~bank_work);

  // Run control and operation order
  always_ff @(posedge run_clock) begin
    if (reset) begin
      active <= 1'b0;
      issuing <= 1'b0;
      group <= 2'd0;
      background <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      step <= '0;
    end else if (start_pulse) begin
      active <= port_enable;
      issuing <= port_enable;
      group <= 2'd0;
      background <= 1'b0;
      element <= 3'd0;
      phase <= 1'b0;
      step <= '0;
    end else if (active && !port_enable) begin
      active <= 1'b0;
      issuing <= 1'b0;
    end else begin
      if (active && track_last[STAGES-1]) begin
        active <= 1'b0;
      end
      if (op_valid) begin
        if (!op_row_done) begin
          phase <= 1'b1;
        end else begin
          phase <= 1'b0;
          step <= step + 1'b1;
          if (step == LAST_ROW) begin
            if (element == LAST_ELEMENT) begin
              element <= 3'd0;
              background <= ~background;
              group <= group + 2'(background);
            end else begin
              element <= element + 3'd1;
            end
          end
        end
        if (op_last) begin
          issuing <= 1'b0;
        end
      end
    end
  end

  // Operation tags, alongside the banks' pipeline
  always_ff @(posedge run_clock) begin
    if (reset) begin
      track_last <= '0;
    end else begin
      track_last <= {track_last[STAGES-2:0], op_valid & op_last};
    end
  end

  always_ff @(posedge run_clock) begin
    track_row <= {track_row[STAGES-2:0], op_row};
    track_element <= {track_element[STAGES-2:0], element};
    track_background <= {track_background[STAGES-2:0], background};
    track_invert <= {track_invert[STAGES-3:0], op_invert};
  end

  // A read's polarity is the opposite of its element's lowest bit
  assign check_background = track_background[2];
  assign check_polarity = ~track_element[2][0];
  assign check_row_0 = track_row[2][0];
  assign check_row_2 = track_row[2][2];
  assign check_invert = track_invert[2];

  // Failures
  always_comb begin
    fail_number = 4'd0;
    fail_lowest = 4'd0;
    for (int bank = BANKS - 1; bank >= 0; bank--) begin
      fail_number = fail_number + 4'(bank_fail[bank]);
      if (bank_fail[bank]) begin
        fail_lowest = 4'(bank);
      end
    end
  end

  assign fail_sum = {1'b0, fail_count} + 17'(fail_number);

  // Results, cleared by a start and held after the run. Compares still on their way
  // at an abort are not counted.
  always_ff @(posedge run_clock) begin
    if (reset) begin
      done <= 1'b0;
      first_valid <= 1'b0;
      first_row <= '0;
      first_bank <= 4'd0;
      first_element <= 3'd0;
      first_background <= 1'b0;
      fail_count <= '0;
    end else if (start_pulse) begin
      done <= 1'b0;
      first_valid <= 1'b0;
      first_row <= '0;
      first_bank <= 4'd0;
      first_element <= 3'd0;
      first_background <= 1'b0;
      fail_count <= '0;
    end else if (active && port_enable) begin
      if (track_last[STAGES-1]) begin
        done <= 1'b1;
      end
      if (|bank_fail && !first_valid) begin
        first_valid <= 1'b1;
        first_row <= track_row[STAGES-1];
        first_bank <= fail_lowest;
        first_element <= track_element[STAGES-1];
        first_background <= track_background[STAGES-1];
      end
      fail_count <= fail_sum[16] ? 16'hFFFF : fail_sum[15:0];
    end
  end

endmodule
