// Formal harness of the staging miter for the beat_last proof: every input is free, but
// for scan_en, held off as in the functional modes, and reset, held high from the first
// step for the first ten cycles of the clock. The clock is a toggle of the solver's global
// step, so that the slices' clock gates run as in the design.

module stage_formal (
  input         reset,
  input         port_enable,
  input         ready_hold,
  input  [3:0]  cfg_keep_base,
  input  [2:0]  cfg_keep_step,
  input         rfft_valid,
  input  [63:0] rfft_data,
  input  [1:0]  rfft_chan,
  input  [6:0]  rfft_bin,
  input  [5:0]  rfft_chirp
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
      assume (reset);

  stage_miter u_miter (
    .clk           (clk),
    .first_step    (steps == 5'd0),
    .reset         (reset),
    .port_enable   (port_enable),
    .ready_hold    (ready_hold),
    .cfg_keep_base (cfg_keep_base),
    .cfg_keep_step (cfg_keep_step),
    .rfft_valid    (rfft_valid),
    .rfft_data     (rfft_data),
    .rfft_chan     (rfft_chan),
    .rfft_bin      (rfft_bin),
    .rfft_chirp    (rfft_chirp)
  );
endmodule
