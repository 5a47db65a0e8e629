// Miter of rcw_stage (golden, u_golden) and its beat_last mutant (rcw_stage_mutant,
// u_mutant), for the beat_last proof (tests/formal/README.rst). Both take the same
// inputs; their registers power up alike (power_up_equal, assumed at the first step),
// while the block buffers' slices and their clock-gate latches may power up apart. The goals are outputs_equal (every output but
// the read data) and read_data_when_valid; the rest are the invariants that carry them.
// Each is a wire ok_NAME, which the proof's script makes an assertion, enabled by
// reset_seen (from the first clock edge at which reset is applied), but for those named
// ok_always_NAME, which hold from power-up.

module stage_miter
  import rcw_pkg::*;
(
  input logic        clk,
  input logic        first_step,
  input logic        reset,
  input logic        port_enable,
  input logic        ready_hold,
  input logic [3:0]  cfg_keep_base,
  input logic [2:0]  cfg_keep_step,
  input logic        rfft_valid,
  input logic [63:0] rfft_data,
  input logic [1:0]  rfft_chan,
  input logic [6:0]  rfft_bin,
  input logic [5:0]  rfft_chirp
);
  typedef struct packed {
    logic                 rfft_ready;
    logic                 block_start;
    logic [14:0]          block_magnitude;
    logic [3:0]           block_keep_base;
    logic [2:0]           block_keep_step;
    logic [ADDR_BITS-1:0] block_addr;
    logic                 read_valid;
    logic [2:0]           read_beat;
    logic [63:0]          read_data;
    logic                 evt_drop;
    logic                 evt_discard;
    logic                 partial_busy;
    logic                 block_busy;
  } ports_t;

  ports_t g;
  ports_t m;

  rcw_stage u_golden (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .port_enable (port_enable), .ready_hold (ready_hold),
    .cfg_keep_base (cfg_keep_base), .cfg_keep_step (cfg_keep_step),
    .rfft_valid (rfft_valid), .rfft_ready (g.rfft_ready), .rfft_data (rfft_data),
    .rfft_chan (rfft_chan), .rfft_bin (rfft_bin), .rfft_chirp (rfft_chirp),
    .block_start (g.block_start), .block_magnitude (g.block_magnitude),
    .block_keep_base (g.block_keep_base), .block_keep_step (g.block_keep_step),
    .block_addr (g.block_addr), .read_valid (g.read_valid), .read_beat (g.read_beat),
    .read_data (g.read_data), .evt_drop (g.evt_drop), .evt_discard (g.evt_discard),
    .partial_busy (g.partial_busy), .block_busy (g.block_busy)
  );

  rcw_stage_mutant u_mutant (
    .clk (clk), .reset (reset), .scan_en (1'b0),
    .port_enable (port_enable), .ready_hold (ready_hold),
    .cfg_keep_base (cfg_keep_base), .cfg_keep_step (cfg_keep_step),
    .rfft_valid (rfft_valid), .rfft_ready (m.rfft_ready), .rfft_data (rfft_data),
    .rfft_chan (rfft_chan), .rfft_bin (rfft_bin), .rfft_chirp (rfft_chirp),
    .block_start (m.block_start), .block_magnitude (m.block_magnitude),
    .block_keep_base (m.block_keep_base), .block_keep_step (m.block_keep_step),
    .block_addr (m.block_addr), .read_valid (m.read_valid), .read_beat (m.read_beat),
    .read_data (m.read_data), .evt_drop (m.evt_drop), .evt_discard (m.evt_discard),
    .partial_busy (m.partial_busy), .block_busy (m.block_busy)
  );

  (* keep *) logic reset_seen = 1'b0;
  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  // A block has completed since reset
  logic completed;
  always_ff @(posedge clk)
    if (reset)
      completed <= 1'b0;
    else if (u_golden.beat_last)
      completed <= 1'b1;

  // The slices that a fill state arms, as in rcw_stage
  function automatic logic [15:0] armed_of(logic buffer, logic partial, logic [2:0] expected);
    armed_of = '0;
    for (int beat = 0; beat < 8; beat++) begin
      armed_of[buffer*8 + beat] = (beat == 0) || (partial && expected == 3'(beat));
    end
  endfunction

  // State of both copies
  wire       g_fb   = u_golden.fill_buffer;
  wire       m_fb   = u_mutant.fill_buffer;
  wire       g_rbuf = u_golden.read_buffer;
  wire       m_rbuf = u_mutant.read_buffer;
  wire       fp     = u_golden.fill_partial;
  wire [2:0] fe     = u_golden.fill_expected;
  wire       rv     = u_golden.read_valid;
  wire [2:0] rb     = u_golden.read_beat;

  // Every register but the slices, as one word per copy, for the power-up assumption
  wire [95:0] g_registers = {u_golden.rfft_ready, u_golden.fill_partial, u_golden.fill_expected,
                             u_golden.fill_buffer, u_golden.slice_armed, u_golden.fill_addr,
                             u_golden.fill_keep_base, u_golden.fill_keep_step, u_golden.fill_magnitude,
                             u_golden.evt_drop, u_golden.evt_discard, u_golden.block_start,
                             u_golden.block_magnitude, u_golden.block_keep_base,
                             u_golden.block_keep_step, u_golden.block_addr, u_golden.read_buffer,
                             u_golden.read_valid, u_golden.read_beat};
  wire [95:0] m_registers = {u_mutant.rfft_ready, u_mutant.fill_partial, u_mutant.fill_expected,
                             u_mutant.fill_buffer, u_mutant.slice_armed, u_mutant.fill_addr,
                             u_mutant.fill_keep_base, u_mutant.fill_keep_step, u_mutant.fill_magnitude,
                             u_mutant.evt_drop, u_mutant.evt_discard, u_mutant.block_start,
                             u_mutant.block_magnitude, u_mutant.block_keep_base,
                             u_mutant.block_keep_step, u_mutant.block_addr, u_mutant.read_buffer,
                             u_mutant.read_valid, u_mutant.read_beat};
  (* keep *) wire power_up_equal = g_registers == m_registers;

  // Reachability, for the cover task
  (* keep *) wire cover_fill_during_read = reset_seen && !reset && rv && fp && fe == rb && rb == 3'd5;
  (* keep *) wire cover_back_to_back = reset_seen && !reset && u_golden.beat_last && rv && rb == 3'd7;

  // Goals: the outputs are equal, but for the read data, which is equal while it is valid
  ports_t g_masked;
  ports_t m_masked;
  always_comb begin
    g_masked = g;
    m_masked = m;
    g_masked.read_data = '0;
    m_masked.read_data = '0;
  end
  (* keep *) wire ok_outputs_equal = g_masked == m_masked;
  (* keep *) wire ok_read_data_when_valid = !g.read_valid || g.read_data == m.read_data;

  // Every register but the fill and read buffer selects is shared, from power-up on; the
  // mutant always fills buffer 0
  (* keep *) wire ok_always_same_fill = u_golden.rfft_ready == u_mutant.rfft_ready
                              && fp == u_mutant.fill_partial && fe == u_mutant.fill_expected
                              && u_golden.fill_addr == u_mutant.fill_addr
                              && u_golden.fill_keep_base == u_mutant.fill_keep_base
                              && u_golden.fill_keep_step == u_mutant.fill_keep_step
                              && u_golden.fill_magnitude == u_mutant.fill_magnitude;
  (* keep *) wire ok_always_same_block = u_golden.block_start == u_mutant.block_start
                               && u_golden.block_magnitude == u_mutant.block_magnitude
                               && u_golden.block_keep_base == u_mutant.block_keep_base
                               && u_golden.block_keep_step == u_mutant.block_keep_step
                               && u_golden.block_addr == u_mutant.block_addr
                               && u_golden.evt_drop == u_mutant.evt_drop
                               && u_golden.evt_discard == u_mutant.evt_discard
                               && rv == u_mutant.read_valid && rb == u_mutant.read_beat;
  (* keep *) wire ok_mutant_buffer = !m_fb;
  (* keep *) wire ok_golden_armed = u_golden.slice_armed == armed_of(g_fb, fp, fe);
  (* keep *) wire ok_mutant_armed = u_mutant.slice_armed == armed_of(1'b0, fp, fe);

  // Read-out against the fill
  (* keep *) wire ok_fill_behind_read = !(rv && fp) || fe <= rb;
  (* keep *) wire ok_read_after_completion = !rv || completed;

  // Until the first completion after reset both copies fill buffer 0; after it, the
  // golden reads the buffer that it does not fill, and the mutant reads buffer 0
  (* keep *) wire ok_before = completed || !g_fb;
  (* keep *) wire ok_after = !completed || (!m_rbuf && g_rbuf == !g_fb);

  // The mutant's buffer 0 holds the beats of the read-out still to come and those of the
  // block being filled
  logic [7:0] slice_related;
  for (genvar k = 0; k < 8; k++) begin : gen_relation
    wire [63:0] mutant_slice = u_mutant.buffer_data[0][k];
    wire        pending = rv && 3'(k) >= rb;
    wire        filled = fp && 3'(k) < fe;
    assign slice_related[k] = (!pending || mutant_slice == u_golden.buffer_data[g_rbuf][k])
                              && (!filled || mutant_slice == u_golden.buffer_data[g_fb][k]);
  end
  (* keep *) wire ok_slices = &slice_related;
endmodule
