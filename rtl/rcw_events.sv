// Event increments for the always-on counters. Each class is summed over the
// two core edges before every axi_clk edge and offered as a 0 to 2 increment
// in a register that the counters add at the next axi_clk edge. The axi_clk
// phase comes from the always-on toggle register.

module rcw_events #(
  parameter int CLASSES = 7
) (
  input  logic clk,
  input  logic reset,
  input  logic scan_en,
  input  logic axi_phase,

  input  logic [CLASSES-1:0] event_pulse,
  output logic [2*CLASSES-1:0] event_increment,
  output logic event_pending,
  output logic event_on_way
);

  logic phase_last;
  logic pair_end;
  logic [CLASSES-1:0] event_first;

  always_ff @(posedge clk) begin
    phase_last <= axi_phase;
  end

  // The phase toggled at the last edge, so the next edge closes the pair and
  // the axi_clk edge after it adds the increment
  assign pair_end = axi_phase != phase_last;

  // With no event and nothing pending both registers would load zero, so their clock
  // stops. Reset opens it.
  logic event_clock;

  rcw_clock_gate u_gate (
    .clk         (clk),
    .enable      (reset | (|event_pulse) | event_pending),
    .test_enable (scan_en),
    .gated_clock (event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (reset) begin
      event_first <= '0;
      event_increment <= '0;
    end else if (pair_end) begin
      event_first <= '0;
      for (int event_class = 0; event_class < CLASSES; event_class++) begin
        event_increment[2*event_class +: 2] <= 2'(event_first[event_class]) + 2'(event_pulse[event_class]);
      end
    end else begin
      event_first <= event_pulse;
    end
  end

  assign event_pending = |event_first | |event_increment;

  // For the idle status an event is on its way from the edge that raises it to the
  // axi_clk edge that adds it: its pulse, then its pair register, then the increment
  // until the edge that adds it. The gate above keeps the increment one edge longer,
  // until the pair's end clears it.
  assign event_on_way = |event_pulse | |event_first | (|event_increment & ~pair_end);

endmodule
