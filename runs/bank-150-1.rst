bank-150-1: the bank clock advance at 150 MHz
=============================================

At 6.667 ns the bank read path (bank clock to the group register at the bank's outputs)
had +0.049 ns with the 120 MHz advance of 1.0 ns (place-150-1), while the bank inputs had
over 1.5 ns. The advance was built at 1.0, 1.2 and 1.4 ns on the same netlist and
floorplan, with the class fixes of place-150-2, through the routed ECO step, and read
with ``make bank-report`` (the router's extraction, scaled per corner as sign-off scales
it). Figures in ns:

=====================================  ============  ============  ============
Figure (slow corner unless noted)      1.0 ns        1.2 ns        1.4 ns
=====================================  ============  ============  ============
banks ahead of the registers           0.94-0.99     1.13-1.20     1.33-1.36
banks ahead, fast corner               0.38-0.42     0.47-0.50     0.52-0.56
bank clock arrival                     0.83          0.79          0.91
mean register arrival                  1.822         1.986         2.263
mean register arrival, fast corner     0.797         0.883         0.973
worst read path setup                  +0.048        +0.243        +0.407
worst read path hold, fast             +1.797        +1.736        +1.643
worst bank input setup                 +1.188        +1.222        +0.460
worst bank input hold, fast            +0.120        +0.224        +0.257
hold buffers at the bank inputs        0             0             0
hold buffers in the block              112           104           137
worst setup of the block (router)      +0.048        +0.243        +0.136
=====================================  ============  ============  ============

We kept 1.2 ns. At 1.0 ns the read path is the block's worst and has under 0.05 ns. At
1.4 ns the read path gains 0.16 ns that it doesn't need, the register tree waits another
0.28 ns for the banks (a branch from the root reaches them in about 0.8 ns), the bank
inputs' setup falls to +0.46 ns and the block takes 33 more hold buffers; its worst setup
is then elsewhere and lower. At 1.2 ns both sides of the window have margin at both
corners: the read path +0.243 ns setup and +1.736 ns hold, the inputs +1.222 ns setup
and +0.224 ns hold, with no hold buffer in front of any bank.

The bank input figures do not move with the advance alone, because each build placed
and repaired the input paths anew; the bank inputs' own path is short (the registers
launch straight onto the pins), so their setup is set by the register placement.

The specification (section Bank clock) takes its figures from this run and from the
sign-off run of the release layout.
