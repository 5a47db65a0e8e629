// Formal harnesses of the search and alignment miters for the beat_last proof: every
// input is free, and reset too, so that a reset may come at any time. The clock is a
// toggle of the solver's global step, so that the clock gates run as in the design.

module search_formal (
  input         reset,
  input         read_valid,
  input  [2:0]  read_beat,
  input  [63:0] read_data_a,
  input  [63:0] read_data_b,
  input  [3:0]  scale_exponent,
  input  [15:0] scale_step_shift,
  input  [3:0]  scale_raw_shift,
  input  [10:0] scale_addr
);
  reg clk = 1'b0;
  always @($global_clock)
    clk <= !clk;

  reg first_step = 1'b1;
  always @($global_clock)
    first_step <= 1'b0;

  search_miter u_miter (
    .clk              (clk),
    .first_step       (first_step),
    .reset            (reset),
    .read_valid       (read_valid),
    .read_beat        (read_beat),
    .read_data_a      (read_data_a),
    .read_data_b      (read_data_b),
    .scale_exponent   (scale_exponent),
    .scale_step_shift (scale_step_shift),
    .scale_raw_shift  (scale_raw_shift),
    .scale_addr       (scale_addr)
  );
endmodule

module align_formal (
  input         reset,
  input         copy_valid,
  input  [2:0]  copy_beat,
  input  [63:0] copy_data_a,
  input  [63:0] copy_data_b,
  input         decision_valid,
  input  [3:0]  decision_exponent,
  input  [3:0]  decision_shift,
  input         decision_raw,
  input  [2:0]  decision_k,
  input  [10:0] decision_addr
);
  reg clk = 1'b0;
  always @($global_clock)
    clk <= !clk;

  reg first_step = 1'b1;
  always @($global_clock)
    first_step <= 1'b0;

  align_miter u_miter (
    .clk               (clk),
    .first_step        (first_step),
    .reset             (reset),
    .copy_valid        (copy_valid),
    .copy_beat         (copy_beat),
    .copy_data_a       (copy_data_a),
    .copy_data_b       (copy_data_b),
    .decision_valid    (decision_valid),
    .decision_exponent (decision_exponent),
    .decision_shift    (decision_shift),
    .decision_raw      (decision_raw),
    .decision_k        (decision_k),
    .decision_addr     (decision_addr)
  );
endmodule
