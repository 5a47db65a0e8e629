bank-1: a planned clock arrival for the banks
=============================================

Until now the tree builder chose where the banks' clock pins arrive. On the layout of
signoff-3 (commit ``4863381``) it put them between 0.08 ns behind and 0.73 ns ahead of
the registers' mean arrival at the slow corner, a spread of 0.83 ns over the twelve
banks. The read path of each bank, which starts at its clock, moved with it, and the
bank clocked latest (g2_s1) had the worst read setup of the block. The bank inputs'
hold at the fast corner took 299 of the block's 368 hold buffers.

We derived one target for the twelve clock pins in the specification (section Bank
clock). The clock tree step sets it as a latency on the pins that the tree builder
turns into skew (``set_clock_latency`` on the banks' ``A_CLK`` pins, found by their
cell, in ``flow/cts.tcl``). Three targets were built through routing on the same
netlist, with the flow's corrected parasitics (run timing-1), and judged with
``flow/bank_report.tcl``:

=====================================  ============  ============  ============
Figure (slow corner unless noted)      0.8 ns ahead  1.0 ns ahead  1.2 ns ahead
=====================================  ============  ============  ============
banks ahead of the registers           0.74-0.78     0.92-1.01     1.11-1.21
mean register arrival (ns)             1.71          1.91          2.02
worst read path setup (ns)             +1.59         +1.69         +1.87
worst bank input setup (ns)            +3.29         +3.09         +2.71
worst bank input hold, fast (ns)       +0.077        +0.118        +0.192
hold buffers at the bank inputs        76            6             4
hold buffers in the block              158           191           462
=====================================  ============  ============  ============

We kept 1.0 ns. At 0.8 ns the bank inputs still need 76 hold buffers. At 1.2 ns the
register tree has to wait for the banks (a branch from the root reaches them in about
0.85 ns), and the 0.11 ns that every register loses shows up as 270 more hold buffers
on paths between registers, for read slack that no path needs. The block's worst
setup path is then no longer at a bank.

Before and after
----------------

Before is the layout of signoff-3 with its sign-off parasitics. After is the layout of
signoff-4 (the 1.0 ns target) with its sign-off parasitics. Arrival and setup are at
the slow corner, hold at the fast corner, all in ns. The hold buffers are those in front
of each bank's pins.

=====  ===============  ===============  ===============  ===============  ===========
Bank   clock arrival    read setup       input setup      input hold       hold cells
=====  ===============  ===============  ===============  ===============  ===========
g0_s0  1.128 / 0.987    +1.447 / +1.690  +4.371 / +4.404  +0.191 / +0.140  14 / 0
g0_s1  1.736 / 0.946    +0.746 / +1.756  +4.891 / +3.626  +0.194 / +0.367  20 / 0
g0_s2  1.625 / 0.942    +0.872 / +1.731  +2.987 / +3.919  +0.276 / +0.475  3 / 0
g1_s0  0.978 / 0.976    +1.604 / +1.784  +4.783 / +5.149  +0.193 / +0.142  57 / 0
g1_s1  0.949 / 0.965    +1.533 / +1.682  +4.646 / +4.241  +0.183 / +0.171  13 / 0
g1_s2  1.609 / 0.895    +0.891 / +1.792  +4.531 / +3.384  +0.124 / +0.301  42 / 0
g2_s0  1.188 / 0.989    +1.377 / +1.726  +4.427 / +4.574  +0.194 / +0.173  9 / 0
g2_s1  1.782 / 0.948    +0.693 / +1.769  +4.939 / +3.826  +0.234 / +0.453  29 / 0
g2_s2  1.646 / 0.942    +0.861 / +1.739  +3.020 / +3.693  +0.264 / +0.469  6 / 0
g3_s0  1.125 / 0.977    +1.451 / +1.820  +5.421 / +5.241  +0.199 / +0.112  35 / 2
g3_s1  1.086 / 0.966    +1.479 / +1.732  +4.167 / +3.961  +0.138 / +0.146  22 / 4
g3_s2  1.589 / 0.895    +0.893 / +1.770  +3.979 / +3.093  +0.133 / +0.303  49 / 0
=====  ===============  ===============  ===============  ===============  ===========

=========================================  ===========  ===========
Summary                                    before       after
=========================================  ===========  ===========
spread of bank arrival, slow (ns)          0.833        0.094
spread of bank arrival, fast (ns)          0.361        0.020
mean register arrival, slow (ns)           1.685        1.897
worst read setup, group g0 (ns)            +0.746       +1.690
worst read setup, group g1 (ns)            +0.891       +1.682
worst read setup, group g2 (ns)            +0.693       +1.726
worst read setup, group g3 (ns)            +0.893       +1.732
worst bank input hold, fast (ns)           +0.124       +0.112
hold buffers at the bank inputs            299          6
hold buffers in the block                  368          191
=========================================  ===========  ===========

The worst bank input hold stays about the same because repair stops at its margin in
both layouts. The difference is that it no longer needs buffers to get there.

Not checked: the target was judged on one netlist and one placement. The tree's result
for other targets moved by about 0.1 ns from run to run, so the figures between the
columns of the first table carry that much noise.
