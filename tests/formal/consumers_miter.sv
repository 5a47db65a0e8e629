// Miters of the two units that take the staging's read data onwards, for the beat_last
// proof (tests/formal/README.rst). Each puts two copies of one unit side by side with the
// same inputs, but for the data that the unit takes, which may differ while it is not
// valid (inputs_agree, assumed at every step). Both copies power up alike (power_up_equal,
// assumed at the first step). Each property is a wire ok_NAME, which the proof's script
// makes an assertion at every step.

// State of rcw_search, but for its clock-gate latches
`define SEARCH_STATE(u) {u.beat_valid, u.beat_index, u.beat_data, u.mapped_valid, u.mapped_first, \
  u.mapped_last, u.mapped_sign, u.mapped_length, u.mapped_gap, u.block_exponent, u.block_step_shift, \
  u.block_raw_shift, u.block_addr, u.length_valid, u.length_first, u.length_last, u.length_top, \
  u.length_gap, u.beat_sum_valid, u.beat_sum_first, u.beat_sum_last, u.beat_sum, u.sums_valid, \
  u.sums_cost, u.sums_exponent, u.sums_step_shift, u.sums_raw_shift, u.sums_addr}

// The search's registers that hold no sample data
`define SEARCH_CONTROL(u) {u.beat_valid, u.beat_index, u.mapped_valid, u.mapped_first, u.mapped_last, \
  u.block_exponent, u.block_step_shift, u.block_raw_shift, u.block_addr, u.length_valid, \
  u.length_first, u.length_last, u.beat_sum_valid, u.beat_sum_first, u.beat_sum_last, u.sums_valid, \
  u.sums_exponent, u.sums_step_shift, u.sums_raw_shift, u.sums_addr}

module search_miter
  import rcw_pkg::*;
(
  input logic                            clk,
  input logic                            first_step,
  input logic                            reset,
  input logic                            read_valid,
  input logic [2:0]                      read_beat,
  input logic [63:0]                     read_data_a,
  input logic [63:0]                     read_data_b,
  input logic [3:0]                      scale_exponent,
  input logic [TRUNC_STEPS-1:0][3:0]     scale_step_shift,
  input logic [3:0]                      scale_raw_shift,
  input logic [ADDR_BITS-1:0]            scale_addr
);
  typedef struct packed {
    logic                                                         copy_valid;
    logic [2:0]                                                   copy_beat;
    logic [63:0]                                                  copy_data;
    logic                                                         sums_valid;
    logic [TRUNC_STEPS-1:0][SEARCH_ORDERS-1:0][SEARCH_COST_BITS-1:0] sums_cost;
    logic [3:0]                                                   sums_exponent;
    logic [TRUNC_STEPS-1:0][3:0]                                  sums_step_shift;
    logic [3:0]                                                   sums_raw_shift;
    logic [ADDR_BITS-1:0]                                         sums_addr;
    logic                                                         search_busy;
  } ports_t;

  ports_t a;
  ports_t b;

  rcw_search u_a (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .read_valid (read_valid), .read_beat (read_beat), .read_data (read_data_a),
    .scale_exponent (scale_exponent), .scale_step_shift (scale_step_shift),
    .scale_raw_shift (scale_raw_shift), .scale_addr (scale_addr),
    .copy_valid (a.copy_valid), .copy_beat (a.copy_beat), .copy_data (a.copy_data),
    .sums_valid (a.sums_valid), .sums_cost (a.sums_cost), .sums_exponent (a.sums_exponent),
    .sums_step_shift (a.sums_step_shift), .sums_raw_shift (a.sums_raw_shift),
    .sums_addr (a.sums_addr), .search_busy (a.search_busy)
  );

  rcw_search u_b (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .read_valid (read_valid), .read_beat (read_beat), .read_data (read_data_b),
    .scale_exponent (scale_exponent), .scale_step_shift (scale_step_shift),
    .scale_raw_shift (scale_raw_shift), .scale_addr (scale_addr),
    .copy_valid (b.copy_valid), .copy_beat (b.copy_beat), .copy_data (b.copy_data),
    .sums_valid (b.sums_valid), .sums_cost (b.sums_cost), .sums_exponent (b.sums_exponent),
    .sums_step_shift (b.sums_step_shift), .sums_raw_shift (b.sums_raw_shift),
    .sums_addr (b.sums_addr), .search_busy (b.search_busy)
  );

  logic [TRUNC_STEPS-1:0] a_latches;
  logic [TRUNC_STEPS-1:0] b_latches;
  for (genvar step = 0; step < TRUNC_STEPS; step++) begin : gen_latch
    assign a_latches[step] = u_a.gen_cost_step[step].u_gate.u_cell.enable_latched;
    assign b_latches[step] = u_b.gen_cost_step[step].u_gate.u_cell.enable_latched;
  end

  // Assumptions
  (* keep *) wire inputs_agree = !read_valid || read_data_a == read_data_b;
  (* keep *) wire power_up_equal = `SEARCH_STATE(u_a) == `SEARCH_STATE(u_b) && a_latches == b_latches;

  // Goals: the outputs are equal, but for the copy data, which is equal while it is valid
  ports_t a_masked;
  ports_t b_masked;
  always_comb begin
    a_masked = a;
    b_masked = b;
    a_masked.copy_data = '0;
    b_masked.copy_data = '0;
  end
  (* keep *) wire ok_outputs_equal = a_masked == b_masked;
  (* keep *) wire ok_copy_data_when_valid = !a.copy_valid || a.copy_data == b.copy_data;

  // Invariants: control, costs and latches equal; each data stage equal while valid
  (* keep *) wire ok_control = `SEARCH_CONTROL(u_a) == `SEARCH_CONTROL(u_b);
  (* keep *) wire ok_costs = a.sums_cost == b.sums_cost && a_latches == b_latches;
  (* keep *) wire ok_beat = !u_a.beat_valid || u_a.beat_data == u_b.beat_data;
  (* keep *) wire ok_mapped = !u_a.mapped_valid || (u_a.mapped_sign == u_b.mapped_sign
                                                   && u_a.mapped_length == u_b.mapped_length
                                                   && u_a.mapped_gap == u_b.mapped_gap);
  (* keep *) wire ok_length = !u_a.length_valid || (u_a.length_top == u_b.length_top
                                                   && u_a.length_gap == u_b.length_gap);
  (* keep *) wire ok_sum = !u_a.beat_sum_valid || u_a.beat_sum == u_b.beat_sum;

  // Reachability, for the cover task: a block's sums leave after a reset
  logic reset_seen = 1'b0;
  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;
  (* keep *) wire cover_sums = reset_seen && !reset && a.sums_valid;
endmodule

// State of rcw_align, but for its slots and their clock-gate latches
`define ALIGN_STATE(u) {u.write_slot, u.read_slot, u.read_beat, u.read_active, u.slot_busy, \
  u.enc_valid, u.enc_first, u.enc_data, u.enc_exponent, u.enc_shift, u.enc_raw, u.enc_k, u.enc_addr}

module align_miter
  import rcw_pkg::*;
(
  input logic                 clk,
  input logic                 first_step,
  input logic                 reset,
  input logic                 copy_valid,
  input logic [2:0]           copy_beat,
  input logic [63:0]          copy_data_a,
  input logic [63:0]          copy_data_b,
  input logic                 decision_valid,
  input logic [3:0]           decision_exponent,
  input logic [3:0]           decision_shift,
  input logic                 decision_raw,
  input logic [2:0]           decision_k,
  input logic [ADDR_BITS-1:0] decision_addr
);
  typedef struct packed {
    logic                 enc_valid;
    logic                 enc_first;
    logic [63:0]          enc_data;
    logic [3:0]           enc_exponent;
    logic [3:0]           enc_shift;
    logic                 enc_raw;
    logic [2:0]           enc_k;
    logic [ADDR_BITS-1:0] enc_addr;
    logic                 align_busy;
  } ports_t;

  ports_t a;
  ports_t b;

  rcw_align u_a (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .copy_valid (copy_valid), .copy_beat (copy_beat), .copy_data (copy_data_a),
    .decision_valid (decision_valid), .decision_exponent (decision_exponent),
    .decision_shift (decision_shift), .decision_raw (decision_raw), .decision_k (decision_k),
    .decision_addr (decision_addr),
    .enc_valid (a.enc_valid), .enc_first (a.enc_first), .enc_data (a.enc_data),
    .enc_exponent (a.enc_exponent), .enc_shift (a.enc_shift), .enc_raw (a.enc_raw),
    .enc_k (a.enc_k), .enc_addr (a.enc_addr), .align_busy (a.align_busy)
  );

  rcw_align u_b (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .copy_valid (copy_valid), .copy_beat (copy_beat), .copy_data (copy_data_b),
    .decision_valid (decision_valid), .decision_exponent (decision_exponent),
    .decision_shift (decision_shift), .decision_raw (decision_raw), .decision_k (decision_k),
    .decision_addr (decision_addr),
    .enc_valid (b.enc_valid), .enc_first (b.enc_first), .enc_data (b.enc_data),
    .enc_exponent (b.enc_exponent), .enc_shift (b.enc_shift), .enc_raw (b.enc_raw),
    .enc_k (b.enc_k), .enc_addr (b.enc_addr), .align_busy (b.align_busy)
  );

  logic [3*8*64-1:0] a_slots;
  logic [3*8*64-1:0] b_slots;
  logic [3*8-1:0]    a_latches;
  logic [3*8-1:0]    b_latches;
  for (genvar slot = 0; slot < 3; slot++) begin : gen_slot
    for (genvar beat = 0; beat < 8; beat++) begin : gen_beat
      assign a_slots[64*(8*slot+beat) +: 64] = u_a.slot_data[slot][beat];
      assign b_slots[64*(8*slot+beat) +: 64] = u_b.slot_data[slot][beat];
      assign a_latches[8*slot+beat] = u_a.gen_slot[slot].gen_beat[beat].u_gate.u_cell.enable_latched;
      assign b_latches[8*slot+beat] = u_b.gen_slot[slot].gen_beat[beat].u_gate.u_cell.enable_latched;
    end
  end

  // Assumptions
  (* keep *) wire inputs_agree = !copy_valid || copy_data_a == copy_data_b;
  (* keep *) wire power_up_equal = `ALIGN_STATE(u_a) == `ALIGN_STATE(u_b) && a_slots == b_slots
                                   && a_latches == b_latches;

  // Goal: the outputs are equal; invariant: so is every register and latch
  (* keep *) wire ok_outputs_equal = a == b;
  (* keep *) wire ok_state = `ALIGN_STATE(u_a) == `ALIGN_STATE(u_b) && a_slots == b_slots
                             && a_latches == b_latches;

  // Reachability, for the cover task: a block's first beat leaves for the encoder after a
  // reset
  logic reset_seen = 1'b0;
  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;
  (* keep *) wire cover_encoder = reset_seen && !reset && a.enc_valid && a.enc_first;
endmodule
