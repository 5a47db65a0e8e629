// Rate control, combinational from the search's accumulators to the alignment buffer's
// registers, which capture the decision with the first beat. For every step we check whether
// some order fits the budget and find the cheapest order by comparing all pairs at once. The
// first fitting step wins unless its shift exceeds the raw format's, in which case the block
// is stored raw.
module rcw_rate
  import rcw_pkg::*;
(
  input  logic                                                       clk,
  input  logic                                                       reset,

  input  logic                                                       sums_valid,
  input  logic [TRUNC_STEPS-1:0][SEARCH_ORDERS-1:0][SEARCH_COST_BITS-1:0] sums_cost,
  input  logic [3:0]                                                 sums_exponent,
  input  logic [TRUNC_STEPS-1:0][3:0]                                sums_step_shift,
  input  logic [3:0]                                                 sums_raw_shift,
  input  logic [ADDR_BITS-1:0]                                       sums_addr,

  output logic                                                       decision_valid,
  output logic [3:0]                                                 decision_exponent,
  output logic [3:0]                                                 decision_shift,
  output logic                                                       decision_raw,
  output logic [2:0]                                                 decision_k,
  output logic [ADDR_BITS-1:0]                                       decision_addr,

  output logic [TRUNC_STEPS-1:0]                                     evt_step,
  output logic                                                       evt_raw
);

  logic [TRUNC_STEPS-1:0]      step_fits;
  logic [TRUNC_STEPS-1:0]      step_below_raw;
  logic [TRUNC_STEPS-1:0][2:0] step_order;
  logic [TRUNC_STEPS-1:0]      first_fit;
  logic                        coded;
  logic [3:0]                  chosen_shift;
  logic [2:0]                  chosen_order;

  // Per step: fit and cheapest order
  for (genvar step = 0; step < TRUNC_STEPS; step++) begin : gen_step
    logic [SEARCH_ORDERS-1:0] order_fits;
    logic [SEARCH_ORDERS-1:0] order_best;

    for (genvar order = 0; order < SEARCH_ORDERS; order++) begin : gen_order
      assign order_fits[order] = sums_cost[step][order] <= SEARCH_COST_BITS'(SEARCH_FIT_LIMIT);
    end

    // All pairs compared at once; ties go to the smaller order
    always_comb begin
      for (int order = 0; order < SEARCH_ORDERS; order++) begin
        order_best[order] = 1'b1;
        for (int other = 0; other < SEARCH_ORDERS; other++) begin
          if (other < order) begin
            order_best[order] = order_best[order] & (sums_cost[step][order] < sums_cost[step][other]);
          end else if (other > order) begin
            order_best[order] = order_best[order] & (sums_cost[step][order] <= sums_cost[step][other]);
          end
        end
      end
    end

    always_comb begin
      step_order[step] = 3'd0;
      for (int order = 0; order < SEARCH_ORDERS; order++) begin
        step_order[step] = step_order[step] | (order_best[order] ? 3'(order) : 3'd0);
      end
    end

    assign step_fits[step] = |order_fits;
    assign step_below_raw[step] = sums_step_shift[step] <= sums_raw_shift;
  end

  // Decision
  always_comb begin
    first_fit = '0;
    for (int step = TRUNC_STEPS - 1; step >= 0; step--) begin
      if (step_fits[step]) begin
        first_fit = '0;
        first_fit[step] = 1'b1;
      end
    end
  end

  always_comb begin
    coded = 1'b0;
    chosen_shift = 4'd0;
    chosen_order = 3'd0;
    for (int step = 0; step < TRUNC_STEPS; step++) begin
      coded = coded | (first_fit[step] & step_below_raw[step]);
      chosen_shift = chosen_shift | (first_fit[step] ? sums_step_shift[step] : 4'd0);
      chosen_order = chosen_order | (first_fit[step] ? step_order[step] : 3'd0);
    end
  end

  assign decision_valid = sums_valid;
  assign decision_exponent = sums_exponent;
  assign decision_shift = coded ? chosen_shift : sums_raw_shift;
  assign decision_raw = ~coded;
  assign decision_k = coded ? chosen_order : 3'd0;
  assign decision_addr = sums_addr;

  // Block events
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_step <= '0;
      evt_raw <= 1'b0;
    end else begin
      evt_step <= (sums_valid & coded) ? first_fit : '0;
      evt_raw <= sums_valid & ~coded;
    end
  end

endmodule
