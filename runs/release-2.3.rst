release-2.3: production test of the 150 MHz grade
=================================================

Release 2.3 is commit ``8815a66``. It keeps release 2.2's RTL, layout and limits, and adds
the stuck-at patterns of the final netlist, their coverage with the MBIST's credit, the
checks that judge them and the STIL hand-off view. It was built and signed off in two
clean clones beside the locked files, each with an empty build folder, on 4 threads, side
by side on the shared machine:

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Run
     - Time
     - Result
   * - ``make signoff`` (RTL to GDS with the patterns, own checks, the production test
       beside the whole sign-off run, MBIST, read-out and idle power)
     - 121 min 8 s
     - PASS
   * - ``make`` then ``signoff run signoff/gyantse_rcw_150.toml --release``
     - 13 min 55 s and 65 min 5 s
     - PASS
   * - ``make views-check`` (in the first clone, after ``make signoff``)
     - 7 min 55 s
     - PASS

The verdict lines::

    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels

Both runs compared the lock, and record held every figure to ``runs/signoff.csv``. The
own checks of ``make signoff`` passed on the final layout as in release 2.2 (scan shift,
reset from X, power-down and wake, the faulty-memory test on the final netlist, the
floorplan, the spare cells, the UPF and the input-to-output paths), and the MBIST,
read-out and idle configurations passed power and IR with 25.30, 20.72 and 3.96 mW. The
workload run read 47.04 mW, and sign-off setup +0.2445 ns and hold +0.0841 ns, as in
release 2.2. ``make signoff`` took longer than release 2.2's, mostly for the MBIST fault
simulation (49.6 min) and the sign-off run's six new bad inputs.

``make views-check`` read back the LEF, the netlist with its SPEF in five sessions, the
three Liberty models and both UPF files, and the STIL file as a tester would: 433
signals, 16 chains, 2,986 patterns and 1,111,905 cycles of 40 ns, whose signals, chains,
cells, inversions, waveforms and procedures agree with the hand-off netlist. The final
DEF of both clones is release 2.2's (SHA-256 beginning ``6c21baf5``), and the
generator wrote the same STIL file in both clones and in the working build of run
atpg-base-1.

Production test
---------------

``make signoff`` ran the production test on the final netlist of the first clone, beside
the sign-off command's run, and every part passed:

.. list-table::
   :header-rows: 1
   :widths: 30 55 15

   * - Step
     - Result
     - Time
   * - ``make atpg`` (in ``make``)
     - 179,077 collapsed faults (256,544 pin faults), 2,986 patterns, 94.67% test
       coverage from the scan patterns
     - 7.8 min
   * - ``make atpg-validate``
     - every strobe of the chain test and the 2,986 patterns matches; 500 DT faults with
       their first pattern, 16 AU and RE faults over the whole set and 100 DI faults in the
       chain test, all as claimed
     - 11.3 min
   * - ``make atpg-proofs``
     - 432 of 432 RE and 100 of 100 sampled AU claims proved, 10 DT controls refuted
     - 54 s
   * - ``make mbist-faultsim``
     - 8,904 faults: 5,883 detected, 3,017 undetected, 4 unknown, no time-out
     - 49.6 min
   * - ``make atpg-coverage``
     - test coverage 98.19% (target 98.0%), fault coverage 91.51%
     -
   * - ``make capture-sta``
     - slow corner setup +13.605 and hold +0.309 ns, fast corner setup +17.575 and hold
       +0.073 ns, with 0.20 ns between the clock pins
     - 3.9 min

The figures equal those of run atpg-base-1 fault for fault. Coverage by class, after the
MBIST credit:

.. list-table::
   :header-rows: 1

   * - Class
     - Faults
   * - DT
     - 113,358
   * - DM
     - 5,883 (3,480 ``bank_input``, 2,395 ``bank_output``, 8 ``scan_mode``)
   * - DI
     - 44,640
   * - UU, TI, RE
     - 2,630, 9,113, 432
   * - AU
     - 2,943 (1,744 ``bank_input``, 844 ``protocol``, 323 ``scan_mode``, 32 ``bank_output``)
   * - AB, ND
     - 0, 78

By domain, PD_CUBE reaches 98.21% and PD_AO 97.92%. By unit the lowest are
``u_cube.u_banks`` at 88.93% (the tie-fed macro pins and the group registers' scan
enables) and ``u_cube`` at 97.35%, and every other unit is at 98.26% or above
(run atpg-base-1 has the table). The test takes 1,111,905 cycles, 44.48 ms at 25 MHz.

The sign-off run's faults check ran the six new bad inputs with the old twelve, and each
failed as it must: the capture case with the skew raised to 3.0 ns, a detected fault
planted as redundant and as untestable in the proofs, the MBIST credit with the compares
tied off, a flipped expected bit and a bank input fault called detected in the
validation, and two cells swapped in the STIL file's chain list.

Timing and power
----------------

The layout is release 2.2's, so its sign-off slack (setup +0.2445 ns, hold +0.0841 ns),
the port slack through the views, the clock-gating checks and the four power windows
(47.04, 20.72, 3.96 and 25.30 mW) are release 2.2's, and the record check held the
sign-off run's figures to ``runs/signoff.csv`` unchanged. The capture case is new (run
capture-sta-1, and again in ``make signoff``).

Not run
-------

* At-speed (transition) patterns, which need the SoC's clocking, and IDDQ.
* The kit's extra DRC rules and density, as in release 2.2 (drc-extra-6 covers this
  layout in part).
* The capture case's bad inputs other than the raised skew, which ran by hand in run
  capture-sta-1.
