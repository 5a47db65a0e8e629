// Input staging. Accepted beats are written straight from the port into one of two block
// buffers, while the beat rules decide whether a beat starts, continues or leaves alone the
// block being filled. A completed block swaps the buffers and is read out, one beat a cycle,
// during the eight cycles that the next block needs to fill the other buffer, so the port
// never has to wait for a buffer and rfft_ready follows the port enable, held low only by
// a memory self-test.
module rcw_stage
  import rcw_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 port_enable,
  input  logic                 ready_hold,
  input  logic [3:0]           cfg_keep_base,
  input  logic [2:0]           cfg_keep_step,

  input  logic                 rfft_valid,
  output logic                 rfft_ready,
  input  logic [63:0]          rfft_data,
  input  logic [1:0]           rfft_chan,
  input  logic [6:0]           rfft_bin,
  input  logic [5:0]           rfft_chirp,

  output logic                 block_start,
  output logic [14:0]          block_magnitude,
  output logic [3:0]           block_keep_base,
  output logic [2:0]           block_keep_step,
  output logic [ADDR_BITS-1:0] block_addr,

  output logic                 read_valid,
  output logic [2:0]           read_beat,
  output logic [63:0]          read_data,

  output logic                 evt_drop,
  output logic                 evt_discard,
  output logic                 partial_busy,
  output logic                 block_busy
);

  localparam int BUFFERS = 2;
  localparam int LANES = 4;

  logic                 accept;
  logic [2:0]           beat_index;
  logic                 beat_odd;
  logic                 beat_restart;
  logic                 beat_match;
  logic                 beat_continue;
  logic                 beat_keep;
  logic                 beat_last;
  logic                 park_discard;
  logic [14:0]          beat_magnitude;
  logic [ADDR_BITS-1:0] beat_addr;

  logic                 fill_partial;
  logic [2:0]           fill_expected;
  logic                 fill_buffer;
  logic                 fill_partial_next;
  logic [2:0]           fill_expected_next;
  logic                 fill_buffer_next;
  logic [BUFFERS*BLOCK_BEATS-1:0] slice_armed;
  logic [ADDR_BITS-1:0] fill_addr;
  logic [14:0]          fill_magnitude;
  logic [3:0]           fill_keep_base;
  logic [2:0]           fill_keep_step;

  logic                 read_buffer;
  logic [63:0]          buffer_data [BUFFERS][BLOCK_BEATS];

  // Port handshake. The memory self-test holds the ready low without a park, so a
  // partial block stays and completes after the run.
  always_ff @(posedge clk) begin
    if (reset) begin
      rfft_ready <= 1'b0;
    end else begin
      rfft_ready <= port_enable & ~ready_hold;
    end
  end

  assign accept = rfft_valid & rfft_ready;

  // Beat rules
  assign beat_odd = rfft_bin[0];
  assign beat_index = rfft_bin[3:1];
  assign beat_addr = {rfft_chan, rfft_bin[6:4], rfft_chirp};
  assign beat_restart = ~beat_odd & (beat_index == 3'd0);
  assign beat_match = (beat_addr == fill_addr) & (beat_index == fill_expected);
  assign beat_continue = ~beat_odd & (beat_index != 3'd0) & fill_partial & beat_match;
  assign beat_keep = accept & (beat_restart | beat_continue);
  assign beat_last = accept & beat_continue & (beat_index == 3'(BLOCK_BEATS - 1));
  assign park_discard = ~port_enable & ~rfft_ready & fill_partial;

  // Magnitude bits of the beat
  always_comb begin
    beat_magnitude = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      beat_magnitude = beat_magnitude | (rfft_data[16*lane +: 15] ^ {15{rfft_data[16*lane + 15]}});
    end
  end

  // Fill state
  always_comb begin
    fill_partial_next = fill_partial;
    fill_expected_next = fill_expected;
    fill_buffer_next = fill_buffer;
    if (beat_last) begin
      fill_partial_next = 1'b0;
      fill_expected_next = 3'd0;
      fill_buffer_next = ~fill_buffer;
    end else if (beat_keep) begin
      fill_partial_next = 1'b1;
      fill_expected_next = beat_index + 3'd1;
    end else if (park_discard) begin
      fill_partial_next = 1'b0;
      fill_expected_next = 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_partial <= 1'b0;
      fill_expected <= 3'd0;
      fill_buffer <= 1'b0;
    end else begin
      fill_partial <= fill_partial_next;
      fill_expected <= fill_expected_next;
      fill_buffer <= fill_buffer_next;
    end
  end

  // Slice arming
  // At 150 MHz the slice clock-gate enables missed their setup when they waited for the
  // expected-beat compare and the buffer select behind the port inputs. The part of each
  // enable that depends only on the fill state is therefore registered here, one bit per
  // slice, from the same next state as the fill registers, so it always equals
  // slice_armed_of(fill_buffer, fill_partial, fill_expected).
  function automatic logic [BUFFERS*BLOCK_BEATS-1:0] slice_armed_of(logic buffer, logic partial, logic [2:0] expected);
    slice_armed_of = '0;
    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      slice_armed_of[buffer*BLOCK_BEATS + beat] = (beat == 0) || (partial && expected == 3'(beat));
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_armed <= slice_armed_of(1'b0, 1'b0, 3'd0);
    end else begin
      slice_armed <= slice_armed_of(fill_buffer_next, fill_partial_next, fill_expected_next);
    end
  end

`ifndef SYNTHESIS
  // Checked from one edge after the first edge in reset, since a random start state
  // need not agree
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  slice_armed_state: assert property (@(posedge clk) disable iff (reset)
    reset_seen |-> slice_armed == slice_armed_of(fill_buffer, fill_partial, fill_expected));
`endif

  // Block tags and running magnitude
  always_ff @(posedge clk) begin
    if (accept & beat_restart) begin
      fill_addr <= beat_addr;
      fill_keep_base <= cfg_keep_base;
      fill_keep_step <= cfg_keep_step;
      fill_magnitude <= beat_magnitude;
    end else if (beat_keep) begin
      fill_magnitude <= fill_magnitude | beat_magnitude;
    end
  end

  // Events
  always_ff @(posedge clk) begin
    if (reset) begin
      evt_drop <= 1'b0;
      evt_discard <= 1'b0;
    end else begin
      evt_drop <= accept & ~beat_restart & ~beat_continue;
      evt_discard <= (accept & beat_restart & fill_partial) | park_discard;
    end
  end

  // Block buffers, one gated slice per beat
  for (genvar buffer = 0; buffer < BUFFERS; buffer++) begin : gen_buffer
    for (genvar beat = 0; beat < BLOCK_BEATS; beat++) begin : gen_beat
      logic slice_write;
      logic slice_clock;

      // Beat 0 starts a block; a later beat must also carry the block's tags
      if (beat == 0) begin : gen_start
        assign slice_write = accept & ~beat_odd & (beat_index == 3'd0) & slice_armed[buffer*BLOCK_BEATS];
      end else begin : gen_continue
        assign slice_write = accept & ~beat_odd & (beat_index == 3'(beat)) & (beat_addr == fill_addr)
                           & slice_armed[buffer*BLOCK_BEATS + beat];
      end

      rcw_clock_gate u_gate (
        .clk         (clk),
        .enable      (slice_write),
        .test_enable (scan_en),
        .gated_clock (slice_clock)
      );

      logic [63:0] slice_data;

      always_ff @(posedge slice_clock) begin
        slice_data <= rfft_data;
      end

      assign buffer_data[buffer][beat] = slice_data;
    end
  end

  // Completed block
  always_ff @(posedge clk) begin
    if (reset) begin
      block_start <= 1'b0;
    end else begin
      block_start <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_last) begin
      block_magnitude <= fill_magnitude | beat_magnitude;
      block_keep_base <= fill_keep_base;
      block_keep_step <= fill_keep_step;
      block_addr <= fill_addr;
      read_buffer <= fill_buffer;
    end
  end

  // Read-out to the search, beat 0 in the cycle after completion
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_beat <= 3'd0;
    end else if (beat_last) begin
      read_valid <= 1'b1;
      read_beat <= 3'd0;
    end else if (read_valid) begin
      read_valid <= (read_beat != 3'(BLOCK_BEATS - 1));
      read_beat <= read_beat + 3'd1;
    end
  end

  assign read_data = buffer_data[read_buffer][read_beat];

  // Idle status
  assign partial_busy = fill_partial;
  assign block_busy = read_valid;

  // A completion never falls inside the read-out of the previous block
  read_spacing: assert property (@(posedge clk) disable iff (reset) beat_last |-> !read_valid || read_beat == 3'(BLOCK_BEATS - 1));

endmodule
