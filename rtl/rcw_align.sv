// Alignment buffer. Each block copied out of the search is written into the next of three
// slots and held there until its rate decision arrives, then its eight beats go to the encoder
// on consecutive cycles with the decision and address held beside them. Slots are used in
// order for writing and for reading, since every block takes the same number of cycles.
module rcw_align
  import rcw_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 copy_valid,
  input  logic [2:0]           copy_beat,
  input  logic [63:0]          copy_data,

  input  logic                 decision_valid,
  input  logic [3:0]           decision_exponent,
  input  logic [3:0]           decision_shift,
  input  logic                 decision_raw,
  input  logic [2:0]           decision_k,
  input  logic [ADDR_BITS-1:0] decision_addr,

  output logic                 enc_valid,
  output logic                 enc_first,
  output logic [63:0]          enc_data,
  output logic [3:0]           enc_exponent,
  output logic [3:0]           enc_shift,
  output logic                 enc_raw,
  output logic [2:0]           enc_k,
  output logic [ADDR_BITS-1:0] enc_addr,

  output logic                 align_busy
);

  localparam int SLOTS = 3;

  logic [SLOTS-1:0] write_slot;
  logic [SLOTS-1:0] read_slot;
  logic [2:0]       read_beat;
  logic             read_active;
  logic             read_now;
  logic             read_done;
  logic             write_first;
  logic [SLOTS-1:0] slot_busy;
  logic [63:0]      slot_data [SLOTS][BLOCK_BEATS];
  logic [63:0]      read_data;

  // Slot writes, pointers one-hot
  assign write_first = copy_valid & (copy_beat == 3'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_slot <= SLOTS'(1);
    end else if (copy_valid & (copy_beat == 3'(BLOCK_BEATS - 1))) begin
      write_slot <= {write_slot[SLOTS-2:0], write_slot[SLOTS-1]};
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    for (genvar beat = 0; beat < BLOCK_BEATS; beat++) begin : gen_beat
      logic slice_write;
      logic slice_clock;

      assign slice_write = copy_valid & write_slot[slot] & (copy_beat == 3'(beat));

      rcw_clock_gate u_gate (
        .clk         (clk),
        .enable      (slice_write),
        .test_enable (scan_en),
        .gated_clock (slice_clock)
      );

      logic [63:0] slice_data;

      always_ff @(posedge slice_clock) begin
        slice_data <= copy_data;
      end

      assign slot_data[slot][beat] = slice_data;
    end
  end

  // Encoder read-out, beat 0 in the cycle of the decision
  assign read_now = decision_valid | read_active;
  assign read_done = read_now & (read_beat == 3'(BLOCK_BEATS - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      read_active <= 1'b0;
      read_beat <= 3'd0;
      read_slot <= SLOTS'(1);
    end else if (read_now) begin
      read_active <= ~read_done;
      read_beat <= read_beat + 3'd1;
      if (read_done) begin
        read_slot <= {read_slot[SLOTS-2:0], read_slot[SLOTS-1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enc_valid <= 1'b0;
      enc_first <= 1'b0;
    end else begin
      enc_valid <= read_now;
      enc_first <= decision_valid;
    end
  end

  always_comb begin
    read_data = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      read_data = read_data | (read_slot[slot] ? slot_data[slot][read_beat] : 64'd0);
    end
  end

  // Loaded every cycle to keep the decision off the 64 enables; enc_valid qualifies it
  always_ff @(posedge clk) begin
    enc_data <= read_data;
  end

  // Block header, held for the eight beats
  logic header_clock;

  rcw_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (decision_valid),
    .test_enable (scan_en),
    .gated_clock (header_clock)
  );

  always_ff @(posedge header_clock) begin
    enc_exponent <= decision_exponent;
    enc_shift <= decision_shift;
    enc_raw <= decision_raw;
    enc_k <= decision_k;
    enc_addr <= decision_addr;
  end

  // Slot occupancy, from the first write until the eighth read
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_busy
    always_ff @(posedge clk) begin
      if (reset) begin
        slot_busy[slot] <= 1'b0;
      end else if (write_first & write_slot[slot]) begin
        slot_busy[slot] <= 1'b1;
      end else if (read_done & read_slot[slot]) begin
        slot_busy[slot] <= 1'b0;
      end
    end
  end

  assign align_busy = (|slot_busy) | enc_valid;

`ifndef SYNTHESIS
  // The checks start one edge after the first edge in reset, because a random
  // start state can hold a decision for an empty slot. The flag goes in the
  // antecedent, where it is sampled, since disable iff sees the values after that
  // edge's updates.
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  // No slot is written again before its block's eighth read
  slot_reuse: assert property (@(posedge clk) disable iff (reset) reset_seen && write_first |-> !(|(slot_busy & write_slot)));

  // A decision only arrives for a block that is in its slot and not yet read
  decision_order: assert property (@(posedge clk) disable iff (reset) reset_seen && decision_valid |-> (|(slot_busy & read_slot)) && !read_active);
`endif

endmodule
