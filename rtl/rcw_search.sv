// Parameter search. The block comes from staging one beat (four components) a cycle and is
// passed on to the alignment buffer. We map each component unshifted, m = map(x), and keep its
// bit length L and the flags Z[q] that m has a zero from bit q up to below its leading one.
// Because map(x >>> r) = 2 * (m >> (r + 1)) + sign, each step then needs only t = L - r and
// Z[k + r] to form floor(log2((u >> k) + 1)) = max(0, t - k) - Z[k + r], and the block sums of
// these plus 16k are the costs (S(i,k) - 32) / 2 that rate control compares.
module rcw_search
  import rcw_pkg::*;
(
  input  logic                                                       clk,
  input  logic                                                       reset,
  input  logic                                                       scan_en,

  input  logic                                                       read_valid,
  input  logic [2:0]                                                 read_beat,
  input  logic [63:0]                                                read_data,

  input  logic [3:0]                                                 scale_exponent,
  input  logic [TRUNC_STEPS-1:0][3:0]                                scale_step_shift,
  input  logic [3:0]                                                 scale_raw_shift,
  input  logic [ADDR_BITS-1:0]                                       scale_addr,

  output logic                                                       copy_valid,
  output logic [2:0]                                                 copy_beat,
  output logic [63:0]                                                copy_data,

  output logic                                                       sums_valid,
  output logic [TRUNC_STEPS-1:0][SEARCH_ORDERS-1:0][SEARCH_COST_BITS-1:0] sums_cost,
  output logic [3:0]                                                 sums_exponent,
  output logic [TRUNC_STEPS-1:0][3:0]                                sums_step_shift,
  output logic [3:0]                                                 sums_raw_shift,
  output logic [ADDR_BITS-1:0]                                       sums_addr,

  output logic                                                       search_busy
);

  localparam int LANES = 4;
  localparam int MAPPED_BITS = 16;
  localparam int BEAT_SUM_BITS = 6;

  logic                                                    beat_valid;
  logic [2:0]                                              beat_index;
  logic [63:0]                                             beat_data;

  logic                                                    mapped_valid;
  logic                                                    mapped_first;
  logic                                                    mapped_last;
  logic [LANES-1:0]                                        mapped_sign;
  logic [LANES-1:0][4:0]                                   mapped_length;
  logic [LANES-1:0][MAPPED_BITS-2:1]                       mapped_gap;

  logic [3:0]                                              block_exponent;
  logic [TRUNC_STEPS-1:0][3:0]                             block_step_shift;
  logic [3:0]                                              block_raw_shift;
  logic [ADDR_BITS-1:0]                                    block_addr;

  logic                                                    length_valid;
  logic                                                    length_first;
  logic                                                    length_last;
  logic [TRUNC_STEPS-1:0][LANES-1:0][3:0]                  length_top;
  logic [TRUNC_STEPS-1:0][LANES-1:0][SEARCH_ORDERS-1:0]    length_gap;

  logic                                                    beat_sum_valid;
  logic                                                    beat_sum_first;
  logic                                                    beat_sum_last;
  logic [TRUNC_STEPS-1:0][SEARCH_ORDERS-1:0][BEAT_SUM_BITS-1:0] beat_sum;

  // Every bit at and below the leading one set, in four OR levels
  function automatic logic [MAPPED_BITS-1:0] smear(input logic [MAPPED_BITS-1:0] value);
    smear = value;
    for (int distance = 1; distance < MAPPED_BITS; distance = distance * 2) begin
      smear = smear | (smear >> distance);
    end
  endfunction

  // Length of a smeared value, from the position of its top edge
  function automatic logic [4:0] ones_count(input logic [MAPPED_BITS-1:0] ones);
    logic [MAPPED_BITS:0] extended;
    extended = {1'b0, ones};
    ones_count = 5'd0;
    for (int b = 0; b < MAPPED_BITS; b++) begin
      ones_count = ones_count | ((extended[b] & ~extended[b+1]) ? 5'(b + 1) : 5'd0);
    end
  endfunction

  // Beat from staging
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= read_valid;
    end
  end

  // Pipeline data registers load every cycle and are qualified by the valid bits beside them
  always_ff @(posedge clk) begin
    beat_index <= read_beat;
    beat_data <= read_data;
  end

  assign copy_valid = beat_valid;
  assign copy_beat = beat_index;
  assign copy_data = beat_data;

  // Length and zero flags of the unshifted values
  always_ff @(posedge clk) begin
    if (reset) begin
      mapped_valid <= 1'b0;
      mapped_first <= 1'b0;
      mapped_last <= 1'b0;
    end else begin
      mapped_valid <= beat_valid;
      mapped_first <= beat_valid & (beat_index == 3'd0);
      mapped_last <= beat_valid & (beat_index == 3'(BLOCK_BEATS - 1));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_mapped_lane
    logic [MAPPED_BITS-1:0] sample;
    logic [MAPPED_BITS-1:0] mapped;
    logic [MAPPED_BITS-1:0] ones;
    logic [MAPPED_BITS-2:1] zeros_above;

    assign sample = beat_data[16*lane +: 16];
    assign mapped = {sample[14:0], 1'b0} ^ {MAPPED_BITS{sample[15]}};
    assign ones = smear(mapped);

    // A zero bit of m at or above each position and below the leading one
    always_comb begin
      zeros_above = ~mapped[MAPPED_BITS-2:1] & ones[MAPPED_BITS-1:2];
      for (int distance = 1; distance < MAPPED_BITS; distance = distance * 2) begin
        zeros_above = zeros_above | (zeros_above >> distance);
      end
    end

    always_ff @(posedge clk) begin
      mapped_sign[lane] <= sample[15];
      mapped_length[lane] <= ones_count(ones);
      mapped_gap[lane] <= zeros_above;
    end
  end

  // Block context. The scale moves on to the next block eight cycles after it started, so the
  // shifts are copied here for the step lengths, and copied again for rate control.
  logic context_clock;
  logic sums_context_clock;

  rcw_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (beat_valid & (beat_index == 3'd0)),
    .test_enable (scan_en),
    .gated_clock (context_clock)
  );

  always_ff @(posedge context_clock) begin
    block_exponent <= scale_exponent;
    block_step_shift <= scale_step_shift;
    block_raw_shift <= scale_raw_shift;
    block_addr <= scale_addr;
  end

  rcw_clock_gate u_sums_context_gate (
    .clk         (clk),
    .enable      (mapped_last),
    .test_enable (scan_en),
    .gated_clock (sums_context_clock)
  );

  always_ff @(posedge sums_context_clock) begin
    sums_exponent <= block_exponent;
    sums_step_shift <= block_step_shift;
    sums_raw_shift <= block_raw_shift;
    sums_addr <= block_addr;
  end

  // Length and zero flags of each step
  always_ff @(posedge clk) begin
    if (reset) begin
      length_valid <= 1'b0;
      length_first <= 1'b0;
      length_last <= 1'b0;
    end else begin
      length_valid <= mapped_valid;
      length_first <= mapped_first;
      length_last <= mapped_last;
    end
  end

  for (genvar step = 0; step < TRUNC_STEPS; step++) begin : gen_length_step
    for (genvar lane = 0; lane < LANES; lane++) begin : gen_length_lane
      logic [3:0]               shift;
      logic [4:0]               length;
      logic                     wide;
      logic [3:0]               top;
      logic [MAPPED_BITS+SEARCH_ORDERS-1:0] gap_field;
      logic [SEARCH_ORDERS-1:0] gap_shifted;
      logic [SEARCH_ORDERS-1:0] gap;

      assign shift = block_step_shift[step];
      assign length = mapped_length[lane];

      // u keeps more than its sign bit when L > r + 1
      assign wide = length > ({1'b0, shift} + 5'd1);
      assign top = wide ? 4'(length - {1'b0, shift}) : {3'b000, mapped_sign[lane]};

      assign gap_field = {{(SEARCH_ORDERS+1){1'b0}}, mapped_gap[lane], 1'b0};
      assign gap_shifted = SEARCH_ORDERS'(gap_field >> shift);

      // Bit 0 of u is the sign, a zero below the leading one when u is positive and wide
      always_comb begin
        gap = gap_shifted[SEARCH_ORDERS-1:0];
        gap[0] = gap_shifted[1] | (~mapped_sign[lane] & wide);
      end

      always_ff @(posedge clk) begin
        length_top[step][lane] <= top;
        length_gap[step][lane] <= gap;
      end
    end
  end

  // Sum of the four components for each order
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_sum_valid <= 1'b0;
      beat_sum_first <= 1'b0;
      beat_sum_last <= 1'b0;
    end else begin
      beat_sum_valid <= length_valid;
      beat_sum_first <= length_first;
      beat_sum_last <= length_last;
    end
  end

  for (genvar step = 0; step < TRUNC_STEPS; step++) begin : gen_sum_step
    for (genvar order = 0; order < SEARCH_ORDERS; order++) begin : gen_sum_order
      logic [LANES-1:0][3:0]    level;
      logic [BEAT_SUM_BITS-1:0] total;

      for (genvar lane = 0; lane < LANES; lane++) begin : gen_level
        logic [3:0] top;
        logic       gap;

        assign top = length_top[step][lane];
        assign gap = length_gap[step][lane][order];
        assign level[lane] = (top > 4'(order)) ? top - 4'(order) - {3'b000, gap} : 4'd0;
      end

      assign total = BEAT_SUM_BITS'(level[0]) + BEAT_SUM_BITS'(level[1]) + BEAT_SUM_BITS'(level[2]) + BEAT_SUM_BITS'(level[3]);

      always_ff @(posedge clk) begin
        beat_sum[step][order] <= total;
      end
    end
  end

  // Block accumulators, loaded with 16k on the first beat
  always_ff @(posedge clk) begin
    if (reset) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= beat_sum_valid & beat_sum_last;
    end
  end

  for (genvar step = 0; step < TRUNC_STEPS; step++) begin : gen_cost_step
    logic cost_clock;

    rcw_clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_sum_valid),
      .test_enable (scan_en),
      .gated_clock (cost_clock)
    );

    for (genvar order = 0; order < SEARCH_ORDERS; order++) begin : gen_cost_order
      logic [SEARCH_COST_BITS-1:0] base;
      logic [SEARCH_COST_BITS-1:0] cost;

      assign base = beat_sum_first ? SEARCH_COST_BITS'(order * BLOCK_COMPONENTS / 2) : cost;

      always_ff @(posedge cost_clock) begin
        cost <= base + SEARCH_COST_BITS'(beat_sum[step][order]);
      end

      assign sums_cost[step][order] = cost;
    end
  end

  assign search_busy = beat_valid | mapped_valid | length_valid | beat_sum_valid | sums_valid;

endmodule
