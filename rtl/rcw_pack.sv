// Packer, three register stages behind the encoder. The four codes of a beat are first joined
// into one group word, left-aligned, while the start pointer of the beat is summed from the
// lengths of the beats before it. The group is then moved to the pointer in a coarse step of
// whole bytes and a fine step of 0 to 7 bits, and ORed into the frame register, which takes
// the header at the first beat of a block.
module rcw_pack
  import rcw_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  input  logic         code_valid,
  input  logic         code_first,
  input  logic [63:0]  code_value,
  input  logic [19:0]  code_length,

  input  logic [3:0]   enc_exponent,
  input  logic [3:0]   enc_shift,
  input  logic         enc_raw,
  input  logic [2:0]   enc_k,
  input  logic [10:0]  enc_addr,

  output logic         frame_valid,
  output logic [10:0]  frame_addr,
  output logic [191:0] frame_data
);

  localparam int LANES = 4;
  localparam int SAMPLE_BITS = 16;
  localparam int LENGTH_BITS = 5;
  localparam int GROUP_BITS = 124;
  localparam int GROUP_LENGTH_BITS = 7;
  localparam int POINTER_BITS = 8;
  localparam int QUARTERS = 4;
  localparam int QUARTER_BITS = CODE_BUDGET / QUARTERS;

  // Group stage
  logic [GROUP_LENGTH_BITS-1:0] code_end [LANES];
  logic [GROUP_BITS-1:0] code_placed [LANES];
  logic [GROUP_BITS-1:0] group_next;
  logic [2:0] beat_count;
  logic group_first;
  logic group_last;
  logic [GROUP_BITS-1:0] group_word;
  logic [GROUP_LENGTH_BITS-1:0] group_length;
  logic [POINTER_BITS-1:0] start_pointer [QUARTERS];

  // Coarse and fine stages
  logic [CODE_BUDGET-1:0] coarse_next;
  logic place_first;
  logic place_last;
  logic [CODE_BUDGET-1:0] place_word;
  logic [2:0] place_fine [QUARTERS];
  logic [CODE_BUDGET-1:0] fine_word;

  // Code ends from the top of the group
  always_comb begin
    code_end[0] = GROUP_LENGTH_BITS'(code_length[LENGTH_BITS-1:0]);
    for (int lane = 1; lane < LANES; lane++) begin
      code_end[lane] = code_end[lane-1] + GROUP_LENGTH_BITS'(code_length[LENGTH_BITS*lane +: LENGTH_BITS]);
    end
  end

  // Each code ends at its own offset below the top
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign code_placed[lane] = GROUP_BITS'({code_value[SAMPLE_BITS*lane +: SAMPLE_BITS], {GROUP_BITS{1'b0}}} >> code_end[lane]);
  end

  assign group_next = code_placed[0] | code_placed[1] | code_placed[2] | code_placed[3];

  // Beat count for the last beat
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_count <= 3'd0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else begin
      if (code_valid) begin
        beat_count <= code_first ? 3'd1 : beat_count + 3'd1;
      end
      group_first <= code_first;
      group_last <= code_valid & ~code_first & (beat_count == 3'd7);
    end
  end

  // An idle beat adds nothing
  always_ff @(posedge clk) begin
    group_word <= group_next & {GROUP_BITS{code_valid}};
    group_length <= code_end[LANES-1] & {GROUP_LENGTH_BITS{code_valid}};
  end

  // Start pointer, one copy per quarter of the code field to share out the shift selects.
  // The copies are equal by design and must stay apart through synthesis.
  for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : gen_pointer
    always_ff @(posedge clk) begin
      if (code_first) begin
        start_pointer[quarter] <= '0;
      end else begin
        start_pointer[quarter] <= start_pointer[quarter] + POINTER_BITS'(group_length);
      end
    end
  end

  // Coarse shift by whole bytes
  always_comb begin
    logic [CODE_BUDGET-1:0] shifted;
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      shifted = {group_word, {(CODE_BUDGET-GROUP_BITS){1'b0}}} >> {start_pointer[quarter][POINTER_BITS-1:3], 3'b000};
      coarse_next[QUARTER_BITS*quarter +: QUARTER_BITS] = shifted[QUARTER_BITS*quarter +: QUARTER_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      place_first <= 1'b0;
      place_last <= 1'b0;
    end else begin
      place_first <= group_first;
      place_last <= group_last;
    end
  end

  always_ff @(posedge clk) begin
    place_word <= coarse_next;
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      place_fine[quarter] <= start_pointer[quarter][2:0];
    end
  end

  // Fine shift by 0 to 7 bits. Bits past the end of the frame fall off here.
  always_comb begin
    logic [CODE_BUDGET-1:0] shifted;
    for (int quarter = 0; quarter < QUARTERS; quarter++) begin
      shifted = place_word >> place_fine[quarter];
      fine_word[QUARTER_BITS*quarter +: QUARTER_BITS] = shifted[QUARTER_BITS*quarter +: QUARTER_BITS];
    end
  end

  // Frame register. The header and address come straight from the alignment buffer outputs,
  // which hold them for all eight beats of a block. When the first beat reaches this stage the
  // buffer shows the fourth beat of the same block, so no copy is kept here.
  always_ff @(posedge clk) begin
    if (place_first) begin
      frame_data <= {enc_exponent, enc_shift, enc_raw, enc_k, fine_word};
      frame_addr <= enc_addr;
    end else begin
      frame_data <= {frame_data[FRAME_BITS-1:CODE_BUDGET], frame_data[CODE_BUDGET-1:0] | fine_word};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= place_last;
    end
  end

endmodule
