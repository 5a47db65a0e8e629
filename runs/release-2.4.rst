release-2.4: idle status, self-test start and abort after a core reset, new layout
==================================================================================

Release 2.4 mends three behaviours of release 2.2's RTL, which release 2.3 kept, against the
interface specification, and lays the block out anew in release 2.3's outline, pins,
domains, grid and bank placement. This record holds the repairs and their directed cases,
the layout runs that led to the release layout, the working sign-off run whose figures
``runs/signoff.csv`` now holds, the production test on the new netlist, and the release
runs.

RTL repairs
-----------

Each repair has a directed case in ``tests/directed`` (``make directed``, in CI). The same
cases run on a copy patched back to the old RTL (``make directed-before``), where each
required case must fail on its own checks.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Behaviour
     - Cause and repair
     - Directed case, old RTL against new
   * - STATUS cube_idle against a dropped beat or a discarded block
     - The idle term took the events from the pair registers alone, so it missed the
       pulse in its first cycle and held the increment one edge after the axi_clk edge
       that added it. It now counts the pulse, the pair register and the increment up to
       the edge that adds it (``rcw_events``, ``rcw_cube``). The event gate keeps its own
       enable.
     - ``idle_drop``: STATUS at e + 2 read 0x0000_0411, cube_idle low at H - e = 4
       (3 and 5 between axi_clk edges), against 0x0000_0401 at 2 (2 and 3) now.
       ``idle_start``: a start after a drop at W - 2 was accepted and ones after drops at
       W - 4 and W - 5 refused. ``park_discard``: ``pwr_down_ack`` rose at X + 12, now at
       X + 10.
   * - Self-test start at t + 3 with a two-cycle core reset
     - The start level was still high at the first edge out of reset, and the edge
       detector's last level reset to 0, so the controller started there. The last
       level now resets high (``rcw_mbist``).
     - ``reset_start_short``: the run started, the readies stayed low and MBIST_STATUS
       read BUSY; now the readies are high at W + 3, the read returns the frame written
       before, and MBIST_STATUS reads 0x0000_0010 at W + 4.
   * - ABORTED after a core reset taking effect at W or W + 1
     - MBIST_STATUS took the end of a run only once the start register had fallen. With
       the core's out-of-reset flag low the end no longer waits for it (``rcw_regs``).
     - ``reset_stop_w`` and ``reset_stop_w_plus_1``: 0x0000_0001 at W + 4, now
       0x0000_0010.

The guards ``idle_discard`` and ``reset_stop_w_plus_2`` pass on both RTLs and were each seen
to fail on a planted fault. The locked testbench passed its 16 items and the RTL's own
assertions their twelve runs on the new RTL, and release 2.0's testbench, the faulty-memory
test, the activity check with its bad input and the formal proofs passed as before.

Layout
------

The new RTL went through release 2.3's flow on 4 threads. Each build below changed one
thing, judged by the router's routed timing and by the sign-off command's slack,
electrical and clocks checks.

.. list-table::
   :header-rows: 1
   :widths: 8 50 20 22

   * - Build
     - Change
     - Router setup / hold (ns)
     - Sign-off setup / hold (ns)
   * - 1
     - release 2.3's flow
     - -0.077 / +0.082
     - not run
   * - 2
     - size 1 gates with a size 2 twin on nets over 300 um sized up before repair
       (28 cells besides 765 inverters and buffers), and the ECO sizing setup to a
       0.05 ns margin
     - -0.017 routed, +0.070 / +0.091 after the ECO
     - +0.160 / +0.091
   * - 3
     - ECO margin 0.15 ns
     - +0.105 / +0.091
     - +0.1765 / +0.0908
   * - 4
     - ECO may buffer as well as size
     - +0.105 (no buffer taken)
     - not run
   * - 5
     - two ECO rounds, each timed on a new extraction, hold repair only where it misses
       (release, ``c683ef0``)
     - +0.175 / +0.089
     - +0.2223 / +0.0871

Build 1 missed on a bank fail register's reset term: a ``nand2_1`` and an ``a21oi_1`` drove
0.12 pF each with 1.1 and 1.7 ns slews, which the global routes had read far lower, the
same cause for which the flow already sized up inverters and buffers. Build 2 left the MBIST
failure count paths, from the twelve fail registers across the die to the counter, which the
router read about 0.09 ns below sign-off. Build 3 met timing but stayed below release 2.1's
+0.186 ns, which design review row CG-P3 holds the layout to, because the sizes that the ECO
chose lost some of their gain once routed. A second round on the new extraction won it
back. The release layout has 243 hold cells (release 2.2: 279) and none in front of a bank
(``make bank-report``: banks 1.163 to 1.236 ns ahead at the slow corner, read setup
+0.353 ns, input hold +0.222 ns at the fast corner).

``make timing-compare`` against the working sign-off run reads the flow's setup up to
73 ps below sign-off's at the slow corner, on the failure count paths, and hold within
1.8 ps, so its 10 ps rule fails in func and shift:

::

    mode   corner  sign-off worst  flow worst  mean diff ps  largest diff ps
    func   slow           0.2223      0.1753         -39.6            -73.4
    func   fast           0.0871      0.0881          +0.5             +1.8
    shift  slow          16.7899     16.7279         -45.8            -68.5
    shift  fast           0.0871      0.0881          +0.5             +1.8

Working sign-off run
--------------------

``signoff run signoff/gyantse_rcw_150.toml --record`` on build 5 in the working tree
(34 min, 4 threads) passed every check and wrote its figures to ``runs/signoff.csv``, and
the MBIST, read-out and idle configurations renewed their power rows the same way:

::

    SIGNOFF PASS gyantse_rcw_150: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.2
     - Release 2.4
   * - setup, func, slow / typ / fast (ns)
     - +0.2445 / +1.285 / +1.599
     - +0.2223 / +1.2552 / +1.6466
   * - hold, func, slow / typ / fast (ns)
     - +0.321 / +0.173 / +0.0841
     - +0.2984 / +0.1681 / +0.0871
   * - setup, shift, slow (ns)
     - +14.97
     - +16.79
   * - power: workload, MBIST, read-out, idle (mW)
     - 47.04, 25.30, 20.72, 3.96
     - 47.27, 25.96, 20.96, 4.00
   * - IR drop, workload: VDD_AO, VDD_CUBE, VSS
     - 0.116%, 0.199%, 0.211%
     - 0.069%, 0.194%, 0.198%
   * - synthesized cells, placed cells besides fill
     - 24,732, 36,441
     - 24,760, 36,360
   * - cell area, wire length
     - 670,023 um2, 3.917 m
     - 667,915 um2, 3.942 m
   * - port register clock arrival, slow: core_clk / axi_clk (ns)
     - 2.170 / 2.495
     - 2.172 / 2.157

The worst setup path is a sample port input (``rfft_chirp[2]`` to
``u_stage.slice_armed[3]``); the MBIST failure count paths follow at +0.249 ns.

Production test
---------------

On the first layout of the new netlist the gate-level validation failed on two of its 100
DI samples:

::

    DI fault 132942 ...gen_slice[2].dout_register[61]$_DFF_P_/CLK stuck-at 0 (chain_clock)
        changes scan_out only to unknown in the chain test
    DI fault 148924 u_cube.u_mbist.track_row[29]$_DFF_P_/SCE stuck-at 0 (chain_scan_enable)
        changes no scan_out strobe in the chain test

``track_row[29]`` sits at cell 162 of chain 1 and loads ``track_row[20]``, cell 165, so with
its scan enable stuck at 0 the four cells form a loop that keeps whatever they held. With
0011 repeated as the flush, a loop that holds 0011 in step unloads as a good chain would;
the validation's run happened to start there, and the generator's four start states had
not. Adding the four offsets of the flush as start states took 294 such faults from the
chain test's credit (94.51% before the MBIST credit, against 94.68%). The chain test now
loads the first 371 bits of a 9-stage maximal-length sequence, turned to begin with 0011 so
that the small netlist's three-cell chains load as before, which no loop shorter than a
chain can give back: 6,119 of 7,044 scan-enable faults are seen from all eight starts.
The clock fault's flop held an unknown start value because its run came first in its
simulation; each DI sample now runs after a fault-free chain test. Both faults then passed
(``--include-id 148924 --include-id 132942``).

The production test of the release layout in the working tree (``make production-test``,
4 threads, 20.6 min):

.. list-table::
   :header-rows: 1
   :widths: 28 57 15

   * - Step
     - Result
     - Time
   * - ``make atpg``
     - 178,908 collapsed faults (256,328 pin faults), 3,254 patterns, 94.68% from the
       scan patterns
     - 6.3 min
   * - ``make atpg-validate``
     - every strobe of the chain test and the 3,254 patterns matches; 500 DT, 16 AU and
       RE and 100 DI faults as claimed
     - 5.3 min
   * - ``make atpg-proofs``
     - 409 of 409 RE and 100 of 100 sampled AU claims proved, 10 DT controls refuted
     - 24 s
   * - ``make mbist-faultsim``
     - 8,864 faults: 5,842 detected, 3,018 undetected, 4 unknown, no time-out
     - 13.5 min
   * - ``make atpg-coverage``
     - test coverage 98.19% (target 98.0%), fault coverage 91.51%
     -
   * - ``make capture-sta``
     - slow setup +15.024 and hold +0.350 ns, fast setup +18.244 and hold +0.087 ns with
       0.20 ns between the clock pins; +0.070 ns kept up to 0.217 ns of skew
     - 1.4 min

Coverage by class after the MBIST credit: DT 113,375, DM 5,842 (3,432 ``bank_input``,
2,402 ``bank_output``, 8 ``scan_mode``), DI 44,510, UU 2,630, TI 9,120, RE 409, AU 2,957
(1,742 ``bank_input``, 852 ``protocol``, 331 ``scan_mode``, 32 ``bank_output``), AB 0,
ND 65. PD_CUBE reaches 98.21% and PD_AO 97.91%, and ``u_cube.u_banks`` is the lowest unit
at 88.98%. The test takes 1,211,601 cycles, 48.46 ms at 25 MHz.

Release runs
------------

Release 2.4 is commit ``d1f634c``. It was built and signed off in clean clones beside the
locked files, each with an empty build folder, on 4 threads, side by side on the shared
machine, while CI ran in a third clone:

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Run
     - Time
     - Result
   * - ``make signoff`` (RTL to GDS with the patterns, own checks, the production test
       beside the whole sign-off run, MBIST, read-out and idle power)
     - 63 min 0 s
     - PASS
   * - ``make`` then ``signoff run signoff/gyantse_rcw_150.toml --release -j 4``
     - 8 min 7 s and 38 min 9 s
     - PASS
   * - ``make views-check`` (in the first clone, after ``make signoff``)
     - 4 min 9 s
     - PASS
   * - ``.ci/run`` with an empty home folder (``make ci``, 8 threads)
     - 8 min 8 s
     - PASS

The verdict lines::

    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels

Both runs compared the lock, and record held every figure to ``runs/signoff.csv`` (21 of
21 items). The faults check caught all 18 bad inputs. The own checks of ``make signoff``
passed on the final layout: scan shift through 16 chains and 5,896 flops, no control output
unknown after reset from X, power-down and wake (and the copy with a reset register below a
closed gate failing as it must), the faulty-memory test's 21 cases on the final netlist, the
floorplan, 457 spares and 165 ties in 35 clusters as planned, the UPF with its 262 clamps and
no input-to-output path. The production test gave the figures above, fault for fault, and
the MBIST, read-out and idle configurations passed power and IR with 25.96, 20.96 and
4.00 mW. Both clones built the working build's final DEF (SHA-256 beginning ``6afac576``),
netlist (``d168e661``) and STIL file (``cb4da229``).

``make views-check`` read back the LEF, the netlist with its SPEF in five sessions (worst
setup +0.1758 ns and hold +0.0879 ns in func), the three Liberty models, both UPF files, and
the STIL file as a tester would: 433 signals, 16 chains, 3,254 patterns and 1,211,601 cycles
of 40 ns, which agree with the hand-off netlist.

Not run
-------

* The kit's extra DRC rules and density on this layout.
* At-speed patterns and IDDQ, as in release 2.3.
* The metal-only ECO stage on this layout.
