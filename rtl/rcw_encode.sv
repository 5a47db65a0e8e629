// Encoder, one register stage for the four components of a beat. Each component is shifted
// right by the block's r and folded to an unsigned value u, which becomes the exp-Golomb word
// u + 2^k with its length. A raw block keeps the low five bits of the shifted value instead.
module rcw_encode
  import rcw_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        enc_valid,
  input  logic        enc_first,
  input  logic [63:0] enc_data,
  input  logic [3:0]  enc_shift,
  input  logic        enc_raw,
  input  logic [2:0]  enc_k,

  output logic        code_valid,
  output logic        code_first,
  output logic [63:0] code_value,
  output logic [19:0] code_length
);

  localparam int LANES = 4;
  localparam int SAMPLE_BITS = 16;
  localparam int LENGTH_BITS = 5;

  // Beat flags
  always_ff @(posedge clk) begin
    if (reset) begin
      code_valid <= 1'b0;
      code_first <= 1'b0;
    end else begin
      code_valid <= enc_valid;
      code_first <= enc_valid & enc_first;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic signed [SAMPLE_BITS-1:0] sample;
    logic [SAMPLE_BITS-1:0] shifted;
    logic [SAMPLE_BITS-1:0] folded;
    logic [SAMPLE_BITS-1:0] word;
    logic [3:0] top;
    logic [LENGTH_BITS-1:0] word_length;

    assign sample = enc_data[SAMPLE_BITS*lane +: SAMPLE_BITS];
    assign shifted = sample >>> enc_shift;

    // u = 2v for v >= 0, -2v - 1 for v < 0
    assign folded = {shifted[SAMPLE_BITS-2:0] ^ {(SAMPLE_BITS-1){shifted[SAMPLE_BITS-1]}}, shifted[SAMPLE_BITS-1]};
    assign word = folded + (SAMPLE_BITS'(1) << enc_k);

    // Leading one of the code word
    always_comb begin
      top = 4'd0;
      for (int b = 1; b < SAMPLE_BITS; b++) begin
        if (word[b]) begin
          top = 4'(b);
        end
      end
    end

    // 2 * top + 1 - k
    assign word_length = {top, 1'b1} - {2'b00, enc_k};

    always_ff @(posedge clk) begin
      if (enc_raw) begin
        code_value[SAMPLE_BITS*lane +: SAMPLE_BITS] <= {{(SAMPLE_BITS-RAW_BITS){1'b0}}, shifted[RAW_BITS-1:0]};
        code_length[LENGTH_BITS*lane +: LENGTH_BITS] <= LENGTH_BITS'(RAW_BITS);
      end else begin
        code_value[SAMPLE_BITS*lane +: SAMPLE_BITS] <= word;
        code_length[LENGTH_BITS*lane +: LENGTH_BITS] <= word_length;
      end
    end
  end

endmodule
