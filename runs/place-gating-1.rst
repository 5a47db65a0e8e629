place-gating-1: the first layouts of the gated netlist
======================================================

The gated RTL (commit 8afc8e8, 75 clock gates, 211 registers on the free clocks) went
through release 2.1's flow unchanged, and each sign-off miss on the way to the release
layout was traced to its cause and fixed in the flow. All builds ran on 4 threads with
the same synthesis, floorplan and placement, and were judged by the sign-off command's
slack, electrical and clocks checks.

=====  ========================================================  ================  ==========
Build  Change                                                    Sign-off          Verdict
=====  ========================================================  ================  ==========
1      release 2.1's flow                                        +0.173/+0.097     slew FAIL
2      test enables of the gates moved to a near branch          -0.018/+0.104     setup FAIL
3      size 1 drivers of nets over 300 um sized up               +0.155/+0.109     below 2.1
4      one buffer below the read gate (release, 36499f4)         +0.2445/+0.0841   PASS
=====  ========================================================  ================  ==========

Build 1 failed the slew limit of 2.507 ns on 18 pins: the test enables of four clock gates
and the scan flops beside them on one net, worst 3.35 ns at
``u_cube.u_banks.gen_group[3].gen_slice[2].u_dout_gate.u_cell/SCE``. The tree step had
moved that gate 2 mm, to the centre of its registers, after placement had buffered the
scan enable with the gate at its first place, so a size 1 buffer drove a 2 mm wire. The
router's timer read 0.64 ns there. The routing stage now moves each gate's test enable to
the scan enable branch of the nearest scan flop of its domain with a free load (70 of the
75 moved). A first fix that split every wire over 800 um inserted 1,337 buffers and
lost 0.6 ns of setup, and was dropped.

Build 2 passed electrical but missed setup by 0.018 ns on a path from a bank output
register to the response register through two ``sg13g2_inv_1`` repair cells driving
0.17 and 0.2 pF, with 1.1 ns slews. Barring the size 1 cells from repair altogether made
the tree stage read -1.38 ns on the read gate's clock-gating check and was dropped. The
routing stage now sizes every size 1 inverter and buffer on a net over 300 um to size 4
before repair (838 in the release layout).

Build 3 met every check at +0.155 ns setup, below release 2.1's +0.186 ns, on the read
path of bank g2_s2. Run bank-gating-1 traces it to the bank output registers, which
sign-off clocked 0.23 ns ahead of the registers' mean, and build 4 delays the read branch
by one buffer below the read gate.

The release layout's timing by class (``make timing-classes``), worst setup in ns with
no class failing:

=====================  ===========================  ==========================
Class                  placement repair, ideal      tree stage, propagated
=====================  ===========================  ==========================
bank read              +0.408                       +0.272
clock-gate enables     +0.745                       +0.260
sample stream in       +0.351                       +0.228
read port in           +0.519                       +0.319
AXI in                 -                            +0.121
isolation enable       +0.882                       +0.226
datapath               +0.452                       +0.389
=====================  ===========================  ==========================

The router's timing was +0.215 ns at the tree stage, +0.052 ns after the first global
route and +0.247 ns routed, against +0.2445 ns at sign-off. The layout has 279 hold cells
(release 2.1: 282) and none in front of a bank.
