bank-gating-1: the bank clock advance on the gated netlist
==========================================================

The design review asks that the bank clock advance E stay 1.2 ns unless a sweep on the
gated netlist raises both the block's worst setup and its worst hold. The first gated
layout with the tree builder's tree (commit 75ff8ba, E = 1.2 ns) passed sign-off timing
at +0.155 ns setup, below release 2.1's +0.186 ns, on the read path of bank g2_s2. We
built E = 1.3 and 1.4 ns from the same commit with only ``flow/bank_clock.tcl`` changed,
each in its own folder, through the routed ECO step, and ran the sign-off command's
slack, electrical and clocks checks and ``make bank-report`` on each. Figures in ns:

=========================================  ==============  ==============  ==============
Figure (slow corner unless noted)          1.2 ns          1.3 ns          1.4 ns
=========================================  ==============  ==============  ==============
banks ahead of the registers (router)      1.12-1.16       1.31-1.38       1.34-1.39
banks ahead, fast corner                   0.46-0.51       0.53-0.56       0.57-0.59
mean register arrival                      2.165           2.229           2.340
worst read path setup (router)             +0.156          +0.415          +0.412
worst read path hold, fast                 +1.693          +1.639          +1.608
worst bank input setup                     +1.442          +1.334          +1.002
worst bank input hold, fast                +0.179          +0.262          +0.286
hold buffers in the block                  218             122             141
router setup / hold                        +0.156/+0.108   +0.265/+0.082   +0.270/+0.091
sign-off setup                             +0.1548         +0.3011         +0.2975
sign-off hold                              +0.1094         +0.0828         +0.0927
=========================================  ==============  ==============  ==============

Setup rises with E, as the read paths follow it, but the block's worst hold falls from
+0.109 to +0.083 and +0.093 ns, so the sweep does not raise both and E stays 1.2 ns.
Both larger values would also have kept the block's worst setup on the read paths,
which points at their cause: at 1.2 ns sign-off clocks the bank output registers, two
gates down below the read gate, about 0.23 ns ahead of the registers' mean (1.935 ns
against the mean for the worst bank), so those paths keep only 0.90 ns of the advance.
The fix is local: one buffer right below the read gate (commit 36499f4), which delays
every register of the read branch alike. With it, at E = 1.2 ns, sign-off reads
+0.2445 ns setup and +0.0841 ns hold, the router's bank report reads the read paths at
+0.247 ns setup and +1.658 ns hold and the bank inputs at +1.514 ns setup and +0.183 ns
hold, with no hold buffer in front of a bank and 279 in the block.

The figures of the 1.3 and 1.4 ns builds come from layouts that were not kept. Power
and the other sign-off checks were not run on them.
