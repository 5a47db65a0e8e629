release-2.1: the 150 MHz grade with the memory self-test
========================================================

Release 2.1 is commit ``8a62667``. It was built and signed off in a clean clone beside the
locked files, with an empty build folder, on 8 threads:

============================================================  ================  ==========
Run                                                           Time              Result
============================================================  ================  ==========
``make signoff`` (RTL to GDS, own checks, whole sign-off)     38 min 25 s              PASS
``signoff run signoff/gyantse_rcw_150.toml --release -j 8``   20 min 54 s              PASS
``make views-check``                                          4 min 11 s              PASS
``make mbist-power`` (inside ``make signoff``)                included above    PASS
============================================================  ================  ==========

The verdict lines::

    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels

Both runs compared the lock (the limits of both grades and the testbench's cases), and
record held every figure to the rows that signoff-mbist-1 wrote. The clone's final DEF and netlist are byte-identical to those of signoff-mbist-1, and every figure of both runs equals that run's. The own checks of
``make signoff`` passed on the final layout: scan shift through 16 chains and 5,888 flops,
reset from X, power-down and wake with the 262 clamps, the faulty-memory MBIST test on the
final netlist (14 of 14 cases as the model expects), the floorplan check on the final
DEF, the spare cells (457 spares and 165 ties in 35 clusters), the UPF against the netlist
and the input-to-output path check. ``make mbist-power`` passed power and IR with a whole
MBIST run as the workload.

Figures
-------

Slack is in ns, at 6.667 and 13.334 ns in func and 40 ns in shift, with 5% OCV and the
specification's uncertainty. The port rows give the least slack of each interface through
the hand-off Liberty models against the interface specification's budgets.

.. list-table::
   :header-rows: 1

   * - Figure
     - release-2.0
     - release-2.1
   * - setup, func, slow / typ / fast
     - +0.2035 / +1.356 / +1.808
     - +0.1855 / +1.267 / +1.723
   * - hold, func, slow / typ / fast
     - +0.224 / +0.122 / +0.0670
     - +0.291 / +0.161 / +0.0704
   * - setup, shift, slow / typ / fast
     - +13.856 / +17.982 / +20.225
     - +17.415 / +19.936 / +21.362
   * - hold, shift, slow / typ / fast
     - +0.224 / +0.122 / +0.0670
     - +0.291 / +0.161 / +0.0704
   * - sample port: setup, late out, hold, early out
     - +0.273, +1.196, +0.134, +0.373
     - +0.319, +0.905, +0.125, +0.576
   * - read port: setup, late out, hold, early out
     - +0.567, +0.922, +0.144, +0.195
     - +0.306, +0.905, +0.136, +0.205
   * - AXI port: setup, late out, hold, early out
     - +0.960, +3.434, +0.095, +0.243
     - +0.618, +3.897, +0.195, +0.145
   * - power handshake: setup, late out, hold, early out
     - +3.229, +7.501, +0.265, +0.285
     - +5.677, +7.756, +0.250, +0.191
   * - bank clock advance E (slow corner)
     - 1.2 ns (banks 1.09 to 1.17 ns ahead, 0.45 to 0.49 ns at the fast corner)
     - 1.2 ns (banks 1.12 to 1.18 ns ahead, 0.46 to 0.53 ns at the fast corner)
   * - bank read setup (slow) and hold (fast); bank input setup (slow) and hold (fast)
     - +0.211, +1.718; +1.373, +0.148
     - +0.206, +1.680; +0.542, +0.237
   * - insertion delay, core_clk, slow / typ / fast
     - 2.158 / 1.375 / 0.932 ns
     - 2.109 / 1.365 / 0.943 ns
   * - insertion delay, axi_clk, slow / typ / fast
     - 2.194 / 1.409 / 0.984 ns
     - 2.216 / 1.422 / 0.985 ns
   * - hold buffers: at the bank inputs, in the block
     - 0 and 227
     - 0 and 282
   * - cells synthesized, placed besides fill
     - 22,691, 33,740
     - 24,923, 36,381
   * - registers, scan chains
     - 5,693, 16 chains
     - 5,888, 16 chains
   * - cell area, utilization
     - 626,532 um2, 54%
     - 662,695 um2, 54.6%
   * - wire length
     - 3,454,250 um
     - 3,976,398 um
   * - power (typical), workload run
     - 50.21 mW
     - 52.17 mW
   * - power (typical), whole MBIST run
     - (no MBIST)
     - 39.48 mW (banks 11.75 mW)
   * - IR drop VDD_AO / VDD_CUBE / VSS, workload run (limit 1.6%)
     - 0.378% / 0.190% / 0.231%
     - 0.415% / 0.206% / 0.214%
   * - IR drop VDD_AO / VDD_CUBE / VSS, MBIST run (limit 1.6%)
     - (no MBIST)
     - 0.4135% / 0.146% / 0.154%
   * - MBIST run: operations, cycles from the start to DONE readable, time
     - (no MBIST)
     - 40,960; 40,970; 273.15 us at 150 MHz
   * - DRC, LVS, antennas
     - clean
     - clean

The bank rows come from ``make bank-report`` on this layout (run place-mbist-1, the
router's extraction scaled per corner); sign-off's own worst setup, +0.1855 ns, is a bank
read. The port rows come from ``make views-check`` on this layout. The insertion delay is
the mean clock arrival at the port registers in the sign-off run, and the hold buffers are
the flow's ``hold*`` cells in the final netlist. The MBIST run's power window is the
passing run of the testbench's ``mbist`` run, from 5,364 to 278,526 ns.

Not run
-------

The kit's extra DRC rules are left out of sign-off, as at a release of over 10,000 cells
(``[decks] extra_rules = false``). They ran apart on this layout and on release 2.0's (drc-extra-4): seven of their nine parts found no marker on each, and the front-end extras and the latch-up rules had not ended when this was recorded, so those two parts are unchecked. Density rules were not checked, and the
banks are checked as the kit's black boxes. The metal-only ECO stage was not tried on
this layout. The flow-against-sign-off timing comparison ran after the release (timing-mbist-1) and failed its 10 ps rule in shift only.
