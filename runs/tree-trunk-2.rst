tree-trunk-2: the clock trunk on the gated netlist
==================================================

Release 2.2 gates nearly every register, and 44 of its 75 gates sit below the
datapath and read gates. The trunk as release 2.1 left it (``CLOCK_TREE=trunk`` at
commit ``4964805``) built the same short subtree below every gate and let the tree
builder balance the top. On the gated netlist that does not hold: a register below a
nested gate has a coarse gate, a root, a leaf and a second gate above its own subtree,
while a register below a fine gate or in an ungated group has two or three stages.
The builder hangs the deep branches higher, but only roughly (it reported 613 ps of
skew on the trunk's tap net), and it does not look inside a coarse branch at all.

All builds below share one synthesis and placement (``make THREADS=4
CLOCK_TREE=trunk resize`` at ``4964805``). The baseline is the trunk of ``4964805``
built from there through the ECO stage. The figures of the two attempts come from the
tree stage onwards.

Cause and fix
-------------

We now balance the tree after the builder has run, with delay stages
(``sg13g2_buf_2``, about 0.2 ns each at the slow corner) inserted in front of the
earlier branches. This is done in three passes, deepest first:

#. The leaves of every gate and group are padded to the latest leaf of the same gate
   or group.
#. Inside each gate that drives other gates (the datapath and read gates), the nested
   gates and register groups are padded to the latest of them.
#. At the top of each clock, every gate and group on the tap net (and on the
   ``axi_clk`` net) is padded to the latest one.

Each pass compares the mean clock arrival at the registers, not the delay below each
branch, because the builder has already placed the deep branches nearer the root. A
first try compared the delay below each branch and counted the builder's own
correction twice. It put in 433 stages, moved the registers' mean to 3.03 ns and
failed at the tree stage (-2.11 ns before repair, -0.48 ns after, on ``dop_req_valid``
into ``u_read.queue_addr`` and on the bank read into the dout registers of group 2).

Attempt 1 also split the ungated register groups until none spreads over 500 um. In
the baseline, ``u_ao.u_power.isolate_state`` hung at the end of a 1.6 mm leaf wire of
the ``axi_clk`` group and was clocked 0.65 ns after the mean, which cost the output
paths to ``dop_rsp_data``. Attempt 1 reached +0.15 ns at the tree stage. Routed, it
fell to +0.051 ns setup and +0.039 ns hold at sign-off, and the clocks check failed on
a leaf of the always-on counters' gate:

::

   fail slew/func/typ_1p20V_25C: 368.46 ps (at most 150), u_ao.u_regs.gen_counter[0].count[22]$_DFFE_PP_/CLK; 23 of 5896 pins over

Three causes were found in attempt 1's routed layout:

* E read 1.43 to 1.47 ns routed, although the trunk had stopped at 1.27 ns at the tree
  stage. The long wires of the register tree read slower routed than on placement
  estimates, while the short bank branch does not. The lead grew by 0.13 ns in the
  baseline and by 0.18 ns in attempt 1. The trunk now aims 0.15 ns short of the
  advance.
* A leaf of ``gen_counter[0]``'s gate drove registers 1.4 mm apart. Leaf clusters are
  now split until none spreads over 200 um.
* The ECO stage repaired hold only below 0.02 ns, which aims at zero slack at sign-off.
  Sign-off's worst hold was +0.039 ns (``u_stage.fill_magnitude[3]`` into the scan
  input of a dout register, slow corner). The ECO margin is now 0.09 ns, which is the
  design review's +0.070 ns (row CG-P3) plus the 0.02 ns difference between the flow's
  timer and sign-off's. It applies to this tree alone (``CLOCK_TREE=trunk``), so that the
  default tree's layout stays as it was built.

Attempt 2 (commit ``2526917``, taken onto main with the ECO margin for this tree alone) has all three fixes. Sign-off slack and electrical pass
with setup +0.188 ns and hold +0.121 ns, and E reads 1.144 to 1.195 ns. The clocks
check still fails on seven register clock pins:

::

   PASS  electrical   19 of 19 items passed, 266 s
   PASS  slack        30 of 30 items passed, 266 s
   FAIL  clocks       14 of 16 items passed, 387 s
           fail slew/func/typ_1p20V_25C: 206.7 ps (at most 150), u_ao.u_power.state[0]$_DFF_P_/CLK; 7 of 5896 pins over
   figures: period_ns=6.667 setup_slack_ns=0.18795 hold_slack_ns=0.12146

The splitting by spread left groups of eight registers or fewer, and those get no
leaf. Their size 1 head (``sg13g2_buf_1``) then drives the registers directly:
``clock_group14011`` drives three ``u_ao.u_power`` registers between x = 72 and 344 um
(208 ps), and ``clock_group12583`` drives four MBIST ``fail`` registers (175 ps).
Giving such a head the leaf's drive (``sg13g2_buf_4``) should clear this. It was not
tried, because the work stopped after two attempts.

The limiting setup path at sign-off is now ``rfft_data[40]`` into
``u_stage.block_magnitude[8]`` (+0.188 ns). It carries a hold delay cell from the tree
stage, because the input's minimum delay is 0 and the capture register is clocked
after the mean.

Figures
-------

Router figures are the flow's own timer: placement estimates at the tree stage
(``cts.log``, after repair, with the unrepaired worst in brackets) and extraction
after the ECO stage (``eco.log``). E, the hold cells and the clock figures are from
``make bank-report`` and ``make clock-report`` on ``final.odb``. Sign-off is
``signoff run signoff/gyantse_rcw_150.toml --only slack,electrical,clocks -j 4``.

==========================================  ====================  ====================  ====================
Figure                                      baseline (4964805)    attempt 1             attempt 2 (2526917)
==========================================  ====================  ====================  ====================
**Tree stage**
setup, func slow (ns)                       +0.001 (-1.14)        +0.15 (-1.19)         +0.145 (-1.17)
hold, func slow / fast (ns)                 +0.224 / +0.092       +0.10 (worst)         +0.226 / +0.100
balance stages (leaf / branch)              none                  53 / 417              31 / 330
trunk stages, E at this stage (ns)          1, 1.134              1, 1.273              1, 1.076
hold buffers added                          475                   364                   278
**Routed, after the ECO stage**
setup, func slow (ns)                       +0.061                +0.028                +0.167
hold, func slow / fast (ns)                 +0.211 / +0.079       +0.036 / +0.058       +0.280 / +0.121
hold cells in the block                     994                   868                   2,028
E, slow corner (ns)                         1.248 to 1.294        1.431 to 1.471        1.144 to 1.195
E, fast corner (ns)                         0.439 to 0.460        0.516 to 0.536        0.435 to 0.457
mean register arrival, slow (ns)            2.354                 2.542                 2.415
core_clk late arrivals, slow (ns)           2.117 to 2.752        2.516 to 2.923        2.333 to 2.717
clock buffers, core_clk / axi_clk           867 / 64              1,279 / 172           1,339 / 125
subtree depths (stages x gates)             2x11 3x59 4x3 6x2     2x11 3x56 4x4 5x1     2x11 3x47 4x13 5x1
                                                                  10x1 13x1 14x1        8x1 11x1 16x1
clock switching above / below gates (mW)    0.91 / 8.90           1.09 / 9.13           1.05 / 9.43
cell area without fill (um2)                667,209                                     677,637
**Sign-off**
setup / hold (ns)                           not run               +0.051 / +0.039       +0.188 / +0.121
slack, electrical                                                 PASS, PASS            PASS, PASS
clocks                                                            FAIL (23 pins)        FAIL (7 pins)
==========================================  ====================  ====================  ====================

The deep subtree depths (8 to 16) belong to the datapath, read and MBIST gates. They
count the balance stages of the branches below them, which lie below the coarse gate.
The clock switching figures are at 150 MHz with nominal wires, as the clock report
gives them.

What failed or went unchecked
-----------------------------

* The clocks check fails on attempt 2 (7 pins over the 150 ps clock-pin slew at the
  typical corner), so the trunk is not yet fit for the release. The default tree stays
  the default.
* The ECO put in 1,304 hold buffers to lift the fast-corner hold from +0.057 to
  +0.121 ns. The block then holds 2,028 hold cells, against 994 in the baseline and
  282 in release 2.1, which CG-P3 counts against. The stages balance the branches at
  the slow corner only, and the hold paths that needed padding run between branches
  whose stages and wires scale differently at the fast corner.
* The balance stages add 0.14 mW above the gates and 0.53 mW below them at 150 MHz,
  against the baseline. The idle power was not measured.
* The baseline layout was not run through sign-off. Only slack, electrical and clocks
  were run on the attempts. DRC, LVS, power, IR and the other checks were not.
* The first version of the 200 um leaf split also split the upper levels of a subtree,
  whose buffers lie further apart than that. The loop then never got down to eight
  loads, and that tree stage was stopped. Only the leaves are split now.
