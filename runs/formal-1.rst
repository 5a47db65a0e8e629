formal-1: formal proofs of the two surviving mutants
=====================================================

``make formal`` (``tests/formal/run.sh``) from ``make ci`` in a clean clone of commit
``382977b`` with an empty home folder, twelve solver runs at once, one thread each, on a
machine that also ran the kit's extra DRC rules and an equivalence run. SBY v0.68, Yosys
0.69, Yices 2.7.0. The lines as the rule printed them, the times in seconds of wall clock:

.. code-block:: text

   PASS structure: rtl/rcw_cube.sv holds the facts that the proofs rest on
   PASS structure: FAIL as expected on a copy with one more reader of packing_blocks
   PASS packing_blocks prove: PASS as expected, 13 s (successful proof by k-induction)
   PASS packing_blocks cover: PASS as expected, 152 s (Reached cover statement in step 109 \u_cube.u_packing_check.cover_second_frame;Reached cover statement in step 87 \u_cube.u_packing_check.cover_two_blocks)
   PASS stage_beat_last prove: PASS as expected, 48 s (successful proof by k-induction)
   PASS stage_beat_last cover: PASS as expected, 34 s (Reached cover statement in step 47 \u_miter.cover_fill_during_read;Reached cover statement in step 51 \u_miter.cover_back_to_back)
   PASS consumers search: PASS as expected, 120 s (successful proof by k-induction)
   PASS consumers search_cover: PASS as expected, 16 s (Reached cover statement in step 11 \u_miter.cover_sums)
   PASS consumers align: PASS as expected, 111 s (successful proof by k-induction)
   PASS consumers align_cover: PASS as expected, 7 s (Reached cover statement in step 3 \u_miter.cover_encoder)
   PASS packing_blocks bmc: FAIL as expected, 15 s (failed assertion \u_cube.u_packing_check.ok_p2_two_only_when_aligning)
   PASS stage_beat_last bmc: FAIL as expected, 26 s (failed assertion \u_miter.ok_read_data_when_valid)
   PASS consumers search_free: FAIL as expected, 8 s (failed assertion \u_miter.ok_copy_data_when_valid)
   PASS consumers align_free: FAIL as expected, 10 s (failed assertion \u_miter.ok_outputs_equal)

A step is one half period of the clock in these models, and the harnesses hold the reset
for the first ten cycles (20 steps).

What it decided
---------------

* ``packing_blocks`` bit 1 (``tests/mutants/packing_blocks_bit1.patch``): in the RTL the
  count never reaches 3 and is 2 only while ``align_busy`` is high, so the mutant's idle
  status and bank wait equal the RTL's at every cycle, and the mutant gives the same
  outputs at the ports of ``rcw_cube`` from a reset. The count reaches 2 and a second
  frame leaves the packer within the covers' depth, so the proof is not vacuous.
* ``beat_last`` in ``fill_buffer_next`` (``tests/mutants/beat_last_fill.patch``): the
  staging with the mutant differs from the RTL's only in its read data while they are not
  valid, and the search and the alignment ignore data while they are not valid, so the
  mutant gives the same outputs at the ports of ``rcw_cube`` from a reset.
* Both statements hold with scan off and the two designs' registers powering up alike
  (the staging's slices may power up apart), the banks' read data free, and every input
  free at every step. The chain of reasoning that joins the runs is in
  ``tests/formal/README.rst``.
* Each proof fails on its bad input, and so does the check of the RTL's text.

What it did not decide
----------------------

The equivalence runs of the same two mutants (``make mutant-proofs``) remain undecided,
and that rule still fails; this run stands in for it. Scan mode, the netlist and the
layout are outside these proofs.
