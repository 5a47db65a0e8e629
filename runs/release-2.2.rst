release-2.2: idle power recovery of the 150 MHz grade
=====================================================

Release 2.2 is commit ``f886db7``. It was built and signed off in two clean clones beside
the locked files, each with an empty build folder, on 4 threads, the thread count of the
layout that recorded its figures:

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Run
     - Time
     - Result
   * - ``make signoff`` (RTL to GDS, own checks, whole sign-off, MBIST, read-out and idle
       power)
     - 76 min 17 s
     - PASS
   * - ``make`` then ``signoff run signoff/gyantse_rcw_150.toml --release``
     - 6 min 23 s and 44 min 33 s
     - PASS
   * - ``make views-check`` (in the first clone, after ``make signoff``)
     - 5 min 38 s
     - PASS

The two clones ran side by side on the shared machine, which is why both took longer
than release 2.1's (38 min 25 s and 20 min 54 s on 8 threads). The verdict lines::

    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels

Both runs compared the lock, which now holds release 2.1's testbench, and record held
every figure to the rows that the layout of the release commit wrote. The final DEF of
both clones and of the working build that recorded the figures is the same file
(SHA-256 beginning ``6c21baf5``). The own checks of ``make signoff`` passed on the final
layout: scan shift through 16 chains and 5,896 flops, reset from X, power-down and wake
with the 262 clamps and the latch of every clock gate on VDD_CUBE forced unknown while
off (and the copy with a reset register below a gate closed in reset failed it, as it
must), the faulty-memory MBIST test on the final netlist (21 of 21 cases as the model
expects), the floorplan check, the spare cells (457 spares and 165 ties in 35 clusters),
the UPF against the netlist and the input-to-output path check. The MBIST, read-out and
idle configurations passed power and IR.

Power
-----

Typical corner, the sign-off command's power check on the final netlist, each window of
the locked testbench in its own configuration and folder. Release 2.1's figures are run
power-base-1 (its layout rebuilt from ``8a62667``).

=============  ===========  ======  ==========  ===========  ========  ======  ========
Window (mW)    Release      Total   Clock       Sequential   Logic     Banks   Target
=============  ===========  ======  ==========  ===========  ========  ======  ========
peak           2.1          52.17   9.67        25.09        8.77      8.64
peak           2.2          47.04   8.02        21.99        8.38      8.64    <= 52.17
read-out       2.1          35.95   8.96        16.21        2.91      7.88
read-out       2.2          20.72   3.92        6.13         2.79      7.88    <= 30.56
idle           2.1          19.83   8.05        11.68        0.10      0.005
idle           2.2          3.96    2.41        1.44         0.10      0.005   <= 9.91
MBIST run      2.1          39.48   8.56        14.38        4.80      11.75
MBIST run      2.2          25.30   3.82        5.20         4.53      11.75
=============  ===========  ======  ==========  ===========  ========  ======  ========

Idle is 20% of release 2.1's, read-out 58% and peak 90%. The peak stays the larger of
the workload and the MBIST run. IR drop at the workload's power is 0.116% on VDD_AO,
0.199% on VDD_CUBE and 0.211% on VSS, and 0.129%, 0.091% and 0.121% in the MBIST run,
against the limit of 1.6%.

By unit (``make power-split`` on the four runs of the first clone; the tree above and
below the gates is counted with its branch, and the clock tree rows are the cells above
every gate):

==========================  ======  ========  ======  ======
Unit (mW)                   peak    read-out  idle    MBIST
==========================  ======  ========  ======  ======
u_cube.u_banks              12.77   11.84     0.33    19.10
u_cube.u_search             6.86    0.004     0.012   0.004
u_cube.u_align              6.49    0.009     0.004   0.008
u_cube.u_pack               4.84    0.004     0.015   0.23
u_cube.u_stage              4.76    0.67      0.66    0.67
u_cube.u_read               3.48    4.71      0.18    0.78
u_cube.u_datapath_gate      3.18    0.002     0.016   0.002
clock tree, core_clk        1.84    1.84      1.84    1.84
u_cube.u_encode             0.91    0.001     0.002   0.001
u_cube.u_read_gate          0.65    0.66      0.002   0.60
clock tree, axi_clk         0.45    0.45      0.45    0.45
u_ao (all)                  0.24    0.09      0.30    0.38
u_cube.u_mbist              0.05    0.04      0.04    1.10
other                       0.53    0.41      0.11    0.15
==========================  ======  ========  ======  ======

The clock tree by level, from the same split: on core_clk 77 cells above the gates take
1.84 mW in every window, the 66 gates 0.05 to 0.23 mW, and the 1,213 cells below them
5.46 mW at peak, 1.52 mW in read-out and 0.014 mW in idle. On axi_clk 40 cells above the
gates take 0.45 mW. In release 2.1 the 485 cells above its gates took 7.92 mW in every
window (power-base-1). In idle, what is left is that tree above the gates (2.28 mW) and
the 211 registers on the free clocks (1.33 mW, 1.26 mW of it in groups that never load);
the split puts the floor with every holding register and every tree cell that serves
only them stopped at 0.67 to 0.70 mW.

Timing and layout
-----------------

Slack in ns, at 6.667 and 13.334 ns in func and 40 ns in shift, with 5% OCV and the
specification's uncertainty. The port rows give the least slack of each interface
through the hand-off Liberty models against the interface specification's budgets
(setup and late output at the slow corner, hold and early output at the fast corner).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - release-2.1
     - release-2.2
   * - setup, func, slow / typ / fast
     - +0.1855/+1.267/+1.723
     - +0.2445/+1.285/+1.599
   * - hold, func, slow / typ / fast
     - +0.291/+0.161/+0.0704
     - +0.321/+0.173/+0.0841
   * - setup, shift, slow / typ / fast
     - +17.42/+19.94/+21.36
     - +14.97/+18.51/+20.43
   * - hold, shift, slow / typ / fast
     - +0.291/+0.161/+0.0704
     - +0.321/+0.173/+0.0841
   * - sample port: setup, late out, hold, early out
     - +0.319/+0.905/+0.125/+0.576
     - +0.283/+0.852/+0.085/+0.551
   * - read port: setup, late out, hold, early out
     - +0.306/+0.905/+0.136/+0.205
     - +0.337/+0.703/+0.120/+0.207
   * - AXI port: setup, late out, hold, early out
     - +0.618/+3.897/+0.195/+0.145
     - +0.686/+2.743/+0.154/+0.221
   * - power handshake: setup, late out, hold, early out
     - +5.677/+7.756/+0.250/+0.191
     - +5.394/+6.496/+0.310/+0.602
   * - bank clock advance E
     - 1.2 ns
     - 1.2 ns
   * - banks ahead of the registers, slow / fast
     - 1.12-1.18/0.46-0.53
     - 1.14-1.17/0.47-0.51
   * - bank read setup (slow), hold (fast)
     - +0.206, +1.680
     - +0.247, +1.658
   * - bank input setup (slow), hold (fast)
     - +0.542, +0.237
     - +1.514, +0.183
   * - insertion delay, core_clk, slow / typ / fast (ns)
     - 2.109/1.365/0.943
     - 2.170/1.390/0.948
   * - insertion delay, axi_clk, slow / typ / fast (ns)
     - 2.216/1.422/0.985
     - 2.495/1.573/1.058
   * - hold buffers: at the bank inputs, in the block
     - 0 and 282
     - 0 and 279
   * - clock gates
     - 58
     - 75
   * - registers on a free clock
     - 1,976
     - 211
   * - cells synthesized, placed besides fill
     - 24,923, 36,381
     - 24,732, 36,441
   * - registers, scan chains
     - 5,888, 16
     - 5,896, 16
   * - cell area, utilization
     - 662,695 um2, 54.6%
     - 670,023 um2, 54.8%
   * - wire length
     - 3,976,398 um
     - 3,917,016 um
   * - DRC, LVS, antennas
     - clean
     - clean

The bank rows come from ``make bank-report`` on this layout (the router's extraction
scaled per corner), the port rows from ``make views-check``, the insertion delay is the
mean clock arrival at the port registers in the sign-off run, and the hold buffers are
the flow's ``hold*`` cells in the final netlist. Every gate enable meets the clock-gating
check at both corners, as part of the slack check, with no exception added. Run
bank-gating-1 swept E on the gated netlist, and E stays 1.2 ns. The per-gate trunk and
subtree depths are in ``make clock-report``: on core_clk the gates sit 6 to 12 cells
below the port and their subtrees are 3 to 11 cells deep against 2 to 4 that their
fanout allows, because the tree builder puts the advance's delay below the gates.

Not run or not met
------------------

* The trunk above the gates that design review row CG-P3 asks for is not in this
  layout. It met sign-off on release 2.1's netlist (tree-trunk-1), and on the gated
  netlist its best version met slack but failed the clock slew check on seven pins with
  2,028 hold cells (tree-trunk-2), so the release uses the tree builder's tree with one
  buffer below the read gate. Its setup and hold stay above release 2.1's.
* The port hold slacks through the views fell on the sample and AXI ports (+0.125 to
  +0.085 ns and +0.195 to +0.154 ns). They stay above the block's +0.070 ns hold, and
  release 2.1's port hold slacks were already below +0.186 ns.
* The kit's extra DRC rules are left out of sign-off, as at a release of over 10,000
  cells (``[decks] extra_rules = false``). Run drc-extra-6 started them apart on this
  layout after the release runs: four of the extra parts found no marker, and the
  front-end extras and the latch-up rules had not ended, so they are unchecked. Density rules
  were not checked, and
  the banks are checked as the kit's black boxes.
* No parked window was measured. The specification's VDD_AO row gives that domain's
  share of the idle window (0.75 mW, against 2.13 mW in release 2.1) as an upper bound.
* Scan capture with the gates' enables functional is not simulated, and no ATPG is run.
* The metal-only ECO stage was not tried on this layout. ``make timing-compare`` ran
  after the release (timing-gating-1) and failed its 10 ps rule in shift only.
