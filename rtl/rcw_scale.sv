// Block exponent and the shift of every truncation step
module rcw_scale
  import rcw_pkg::*;
(
  input  logic                                clk,
  input  logic                                scan_en,

  input  logic                                block_start,
  input  logic [14:0]                         block_magnitude,
  input  logic [3:0]                          block_keep_base,
  input  logic [2:0]                          block_keep_step,
  input  logic [ADDR_BITS-1:0]                block_addr,

  output logic [3:0]                          scale_exponent,
  output logic [TRUNC_STEPS-1:0][3:0]         scale_step_shift,
  output logic [3:0]                          scale_raw_shift,
  output logic [ADDR_BITS-1:0]                scale_addr
);

  logic [3:0]                  exponent;
  logic [TRUNC_STEPS-1:0][3:0] step_shift;
  logic [3:0]                  raw_shift;

  // Leading one of the magnitude bits
  always_comb begin
    exponent = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (block_magnitude[b]) begin
        exponent = 4'(b + 1);
      end
    end
  end

  // q = max(1, KEEP_BASE - i * KEEP_STEP), r = max(0, E - q)
  for (genvar step = 0; step < TRUNC_STEPS; step++) begin : gen_step
    logic [4:0] reduction;
    logic [3:0] keep;

    assign reduction = 5'(step) * {2'b00, block_keep_step};
    assign keep = ({1'b0, block_keep_base} > reduction) ? block_keep_base - reduction[3:0] : 4'd1;
    assign step_shift[step] = (exponent > keep) ? exponent - keep : 4'd0;
  end

  assign raw_shift = (exponent > 4'(RAW_KEEP)) ? exponent - 4'(RAW_KEEP) : 4'd0;

  // Held until the next block starts, eight cycles at the least
  logic scale_clock;

  rcw_clock_gate u_gate (
    .clk         (clk),
    .enable      (block_start),
    .test_enable (scan_en),
    .gated_clock (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    scale_exponent <= exponent;
    scale_step_shift <= step_shift;
    scale_raw_shift <= raw_shift;
    scale_addr <= block_addr;
  end

endmodule
