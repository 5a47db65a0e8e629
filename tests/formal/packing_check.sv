// Properties of rcw_cube for the packing_blocks proof (tests/formal/README.rst).
// The two goals are P1 and P2; the rest are the inductive invariants that carry them,
// over the staging, search, alignment, encoder and packer control registers.
// Each is a wire ok_NAME, which the proof's script makes an assertion, enabled by
// reset_seen: from the first clock edge at which the core reset is applied.

module packing_check (
  input logic       clk,
  input logic       reset,
  input logic [1:0] packing_blocks
);
  (* keep *) logic reset_seen = 1'b0;
  always_ff @(posedge clk)
    if (reset)
      reset_seen <= 1'b1;

  wire [1:0] pb  = packing_blocks;
  wire       rv  = u_stage.read_valid;
  wire [2:0] rb  = u_stage.read_beat;
  wire       fp  = u_stage.fill_partial;
  wire [2:0] fe  = u_stage.fill_expected;
  wire       bv  = u_search.beat_valid;
  wire [2:0] bi  = u_search.beat_index;
  wire       mv  = u_search.mapped_valid;
  wire       ml  = u_search.mapped_last;
  wire       lv  = u_search.length_valid;
  wire       ll  = u_search.length_last;
  wire       sv  = u_search.beat_sum_valid;
  wire       sl  = u_search.beat_sum_last;
  wire       sum = u_search.sums_valid;
  wire       ra  = u_align.read_active;
  wire [2:0] arb = u_align.read_beat;
  wire       ev  = u_align.enc_valid;
  wire       ef  = u_align.enc_first;
  wire       cv  = u_encode.code_valid;
  wire       cf  = u_encode.code_first;
  wire [2:0] bc  = u_pack.beat_count;
  wire       gl  = u_pack.group_last;
  wire       pl  = u_pack.place_last;
  wire       fv  = u_pack.frame_valid;

  // Reachability, for the cover task: the count at 2, and a second frame after reset
  logic [1:0] frames = 2'd0;
  always_ff @(posedge clk)
    if (reset_seen && !reset && fv && frames != 2'd2)
      frames <= frames + 2'd1;
  (* keep *) wire cover_two_blocks = reset_seen && !reset && pb == 2'd2;
  (* keep *) wire cover_second_frame = reset_seen && !reset && frames == 2'd2;

  // Goals
  (* keep *) wire ok_p1_count_below_3 = pb != 2'd3;
  (* keep *) wire ok_p2_two_only_when_aligning = pb != 2'd2 || u_align.align_busy;

  // Staging: a beat is written no earlier than the read-out has taken it
  (* keep *) wire ok_i01 = !(rv && fp) || fe <= rb;

  // Last beats through the search are eight edges apart
  (* keep *) wire ok_i02 = !ml || mv;
  (* keep *) wire ok_i03 = !ll || lv;
  (* keep *) wire ok_i04 = !sl || sv;
  (* keep *) wire ok_i05 = !(bv && bi == 3'd7 && rv) || rb == 3'd0;
  (* keep *) wire ok_i06 = !(ml && rv) || rb <= 3'd1;
  (* keep *) wire ok_i07 = !(ll && rv) || rb <= 3'd2;
  (* keep *) wire ok_i08 = !(sl && rv) || rb <= 3'd3;
  (* keep *) wire ok_i09 = !(sum && rv) || rb <= 3'd4;
  (* keep *) wire ok_i10 = !(ml && bv) || bi == 3'd0;
  (* keep *) wire ok_i11 = !(ll && bv) || bi <= 3'd1;
  (* keep *) wire ok_i12 = !(sl && bv) || bi <= 3'd2;
  (* keep *) wire ok_i13 = !(sum && bv) || bi <= 3'd3;
  (* keep *) wire ok_i14 = !(ml && ll) && !(ml && sl) && !(ml && sum) && !(ll && sl) && !(ll && sum) && !(sl && sum);

  // A decision never meets a read-out of the alignment buffer
  (* keep *) wire ok_i15 = !(rv && ra) || {1'b0, rb} <= {1'b0, arb} + 4'd4;
  (* keep *) wire ok_i16 = !(bv && bi == 3'd7 && ra) || arb >= 3'd4;
  (* keep *) wire ok_i17 = !(ml && ra) || arb >= 3'd5;
  (* keep *) wire ok_i18 = !(ll && ra) || arb >= 3'd6;
  (* keep *) wire ok_i19 = !(sl && ra) || arb == 3'd7;
  (* keep *) wire ok_i20 = !sum || !ra;

  // Alignment read-out phases
  (* keep *) wire ok_i21 = !ef || (ev && ra && arb == 3'd1);
  (* keep *) wire ok_i22 = !(ra && arb == 3'd1) || ef;
  (* keep *) wire ok_i23 = !ra || (ev && arb != 3'd0);
  (* keep *) wire ok_i24 = ra || arb == 3'd0;

  // Encoder and packer beat count follow the read-out
  (* keep *) wire ok_i25 = !(ra && arb == 3'd2) || (cv && cf);
  (* keep *) wire ok_i26 = !(ra && arb >= 3'd3) || (cv && !cf && {1'b0, bc} + 4'd2 == {1'b0, arb});
  (* keep *) wire ok_i27 = !(ev && !ra) || (cv && !cf && bc == 3'd6);
  (* keep *) wire ok_i28 = !(cv && !cf && bc == 3'd7) || !ev || ef;
  (* keep *) wire ok_i29 = !(cv && cf) || (ra && arb == 3'd2 && bc == 3'd0);
  (* keep *) wire ok_i30 = !(cv && !cf && bc <= 3'd5) || (ra && {1'b0, bc} + 4'd2 == {1'b0, arb});
  (* keep *) wire ok_i31 = !(cv && !cf && bc == 3'd6) || (ev && !ra);
  (* keep *) wire ok_i32 = !(cv && !cf) || bc != 3'd0;
  (* keep *) wire ok_i33 = cv || bc == 3'd0;

  // Frame stages of the earlier block against the beats of the later one
  (* keep *) wire ok_i34 = !gl || !cv || cf;
  (* keep *) wire ok_i35 = !pl || !cv || cf || bc == 3'd1;
  (* keep *) wire ok_i36 = !fv || !cv || cf || bc == 3'd1 || bc == 3'd2;
  (* keep *) wire ok_i37 = !(gl && pl) && !(gl && fv) && !(pl && fv);

  // The count is the number of blocks in the encoder and packer
  (* keep *) wire ok_i38 = pb == {1'b0, cv} + {1'b0, gl | pl | fv};
  (* keep *) wire ok_i39 = pb != 2'd2 || ev;
endmodule

bind rcw_cube packing_check u_packing_check (.clk(clk), .reset(reset), .packing_blocks(packing_blocks));
