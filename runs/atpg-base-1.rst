atpg-base-1: the production test measured on release 2.2's final netlist
========================================================================

We ran the stuck-at test generator (``make atpg``, seed 1, 4 processes) and the
MBIST fault simulation (``make mbist-faultsim``, 8 jobs) on the final netlist of
release 2.2, the layout of commit ``f886db7`` rebuilt at ``fe752bf`` (final DEF
SHA-256 ``6c21baf5...``, netlist SHA-256 ``1abf1704...``). The generator's code is
that of the release 2.3 commits. Its patterns were then applied in the gate-level
simulator, its untestable claims proved again by the equivalence checker, and the
capture cycle timed at both corners. The question was whether release 2.2's
layout reaches 98.0% test coverage with the MBIST credit, or needs test points.
It does: 98.19%, so no test point is added and the layout stays release 2.2's.

Fault universe and classes
--------------------------

The universe holds 256,544 pin faults, 179,077 after collapsing. The counts are of
collapsed faults.

.. list-table::
   :header-rows: 1

   * - Class
     - Generator
     - With the MBIST credit
   * - DT
     - 113,358 (103,514 random, 9,844 SAT)
     - 113,358
   * - DM
     - 0
     - 5,883
   * - DI
     - 44,640 (scan path 24,087, clock 14,462, scan enable 6,091)
     - 44,640
   * - UU
     - 2,630 (spares 2,274, antenna diodes 356)
     - 2,630
   * - TI
     - 9,113
     - 9,113
   * - RE
     - 432 (410 by SAT, 22 with no path to any observed point)
     - 432
   * - AU ``bank_input``
     - 5,224
     - 1,744
   * - AU ``bank_output``
     - 2,427
     - 32
   * - AU ``scan_mode``
     - 331
     - 323
   * - AU ``protocol``
     - 844
     - 844
   * - AB
     - 0
     - 0
   * - ND ``shift_only``
     - 78
     - 78
   * - test coverage
     - 94.67%
     - **98.19%** (target 98.0%)
   * - fault coverage
     - 88.23%
     - 91.51%

Causes of what neither finds
----------------------------

The AU faults of the generator, by what they are:

* ``bank_input`` (5,224): 1,716 faults on tie-fed macro pins (the ``A_BIST_*``
  inputs and ``A_DLY``), 1,212 on ``A_DIN``, 768 on ``A_BM``, 52 on ``A_ADDR`` and
  about 1,400 on the layout's buffers in front of the macro pins.
* ``bank_output`` (2,427): 1,512 on the group registers' D pins behind
  ``A_DOUT``, 766 on their scan enables stuck at 1, and buffers.
* ``protocol`` (844): mostly the group registers' scan enables stuck at 0 (766),
  which in shift take the bank's unknown output. Neither the patterns nor the
  MBIST can show them, since the scan enable is 0 in function.
* ``scan_mode`` (331): the reset and isolation multiplexers held by ``scan_mode``,
  170 in ``u_ao`` and 141 in ``u_cube.u_read``.

The MBIST fault simulation took all 8,904 AU and ND faults: 5,883 detected, 3,017
undetected, 4 unknown. What is left after the credit is almost all beyond any
test of this design: 1,716 tie-fed macro pins that the macro reads only in its own
BIST mode, which is tied off, the 844 scan enable faults above, and 323 faults
held by ``scan_mode``. Observe points on the tie-fed pins would answer the
largest group (about 1.0% of test coverage) but are not needed for the target.

By unit and domain
------------------

.. list-table::
   :header-rows: 1

   * - Unit or domain
     - Faults
     - DT
     - DM
     - DI
     - UU, TI, RE
     - AU, AB, ND
     - Test coverage
   * - ``u_cube.u_banks``
     - 27,727
     - 8,471
     - 5,875
     - 7,037
     - 3,681
     - 2,663
     - 88.93%
   * - ``u_ao``
     - 15,587
     - 12,325
     - 5
     - 2,676
     - 414
     - 167
     - 98.90%
   * - ``u_cube.u_read``
     - 8,365
     - 6,296
     - 0
     - 1,678
     - 250
     - 141
     - 98.26%
   * - ``u_cube.u_search``, ``u_pack``, ``u_align``, ``u_stage``, ``u_encode``
     - 117,965
     - 81,371
     - 0
     - 31,630
     - 4,934
     - 30
     - 99.97%
   * - other units and ports
     - 9,433
     - 4,895
     - 3
     - 1,619
     - 2,916
     - 0 to 8 each
     - 97.35 to 100%
   * - PD_CUBE
     - 161,477
     - 100,175
     - 5,878
     - 41,892
     - 10,833
     - 2,699
     - 98.21%
   * - PD_AO
     - 16,753
     - 12,420
     - 5
     - 2,679
     - 1,328
     - 321
     - 97.92%

The full tables are in ``build/atpg/coverage/coverage.rst`` of a run.

Patterns and run times
----------------------

2,986 patterns. With the chain test (742 cycles) and a final unload, the test
takes 742 + 2,986 x 372 + 371 = 1,111,905 cycles, or 44.48 ms at 25 MHz. The
generator took 12.0 min with 4 processes on the shared machine (8.0 min in an
earlier run of the same code with less load), of which the three-valued
simulation of the chain test for the scan enable faults was 3.5 to 5.5 min. The
MBIST fault simulation took 48 min with 8 jobs (1,267 group runs, 324 runs
alone), and a second run of the 822 faults that it left unknown, with the
registers preloaded, 11 min.

Findings and fixes
------------------

The first outputs had three faults that only a check outside the generator
showed.

* The first STIL files wrote the capture procedure's groups with a single
  ``#``. The reader refused them, since each ``#`` stands for one signal. The
  writer now repeats it (``\r185 #``).
* SCE stuck at 0 was filed DI for every scan cell, but on the group registers it
  only turns the unload unknown, since they then shift in the banks' outputs.
  The generator now credits a scan enable fault only where a three-valued
  simulation of the chain test shows a known wrong value from each of four
  start states, and the rest go to the SAT phase.
* Three faults on the ``scan_en`` buffer tree that the generator then filed AU
  ``scan_en`` changed strobes over the whole pattern set in the gate-level
  validation (for example ``rebuffer12275/A`` stuck at 0, 66,396 strobes): they
  act in shift, where the loads of the patterns show them. Such faults are now
  ND ``shift_only``, 78 of them. The patterns did not change.

The MBIST fault simulation first left 822 faults unknown, 727 of them group
registers' scan enables stuck at 1. Such a register captures its scan
predecessor, an unloaded register, which the simulation starts unknown. Its
power-up runs now also shift the chains full of 0 and of 1 before the reset,
and 818 of the 822 are detected at both values.

Validation
----------

On the final fault list (``make atpg-validate``, ``make atpg-proofs``):

* Good machine: every strobe of the chain test and the 2,986 patterns matches
  on the final netlist, with the banks' outputs unknown.
* 500 DT faults over 17 units, each
  injected with its first detecting pattern alone, changed a strobe. 100 DI faults
  (25 each of scan enable stuck at 0, SCD, clock and other scan path faults)
  injected into the chain test alone each changed a ``scan_out`` strobe. 12 AU
  faults (3 of each cause) and 4 RE faults injected over the whole set changed no
  strobe, and three of them turned a strobe unknown. The run took 8.5 min with 8
  simulations (``make atpg-validate``).
* Before the ``shift_only`` change the same check failed on the three ``scan_en``
  claims above, and it was seen to fail on a flipped expected bit (pattern 1489,
  ``scan_out[0]``), on a bank input fault relabelled DT and on two swapped cells in
  the STIL's chain list.
* The second engine proved all 432 RE claims and 100 AU claims, 25 of each of
  ``bank_input``, ``bank_output``, ``protocol`` and ``scan_mode``, and refuted its
  10 DT controls (91 s with 3 jobs).
* The capture case passes at 0.20 ns of skew between the clock pins (run
  capture-sta-1): slow corner setup +13.605 and hold +0.309 ns, fast corner setup
  +17.575 and hold +0.073 ns. At 0.5 ns of skew hold failed at the fast corner by
  0.227 ns, on a clamp path from ``u_cube.u_mbist.fail_count[9]`` to
  ``u_ao.u_regs.result_count[9]``, and the bound at the +0.070 ns floor is
  0.203 ns. The integration notes give the SoC 0.20 ns.

Not run or weak
---------------

* The clock-path DI faults (14,462) rest on the chain test rule, an argument. The
  validation injected 25 of them into the chain test, and each changed a strobe.
* The scan enable DI faults rest on a three-valued simulation from four start
  states, not on a proof over every start state.
* The MBIST credit for faults that leave a result unknown rests on runs at the
  all-0 and all-1 power-up contents and on the argument in
  ``tests/mbist_faultsim/README.rst``. The group runs decide a member at its own
  bank's fail register, and 60 of those decisions were repeated alone at the AXI
  port and agreed.
* The pattern count is high for the design's size, since the SAT cubes merge
  poorly (256 cubes give 130 to 160 patterns).
* No at-speed pattern was generated.
