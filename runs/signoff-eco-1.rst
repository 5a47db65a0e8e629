signoff-eco-1 and signoff-eco-2: the ECO layout signed off
==========================================================

``signoff run signoff/gyantse_rcw_eco.toml -j 8`` on the ECO layout of run eco-1, with the
patched copy as the design and the netlist synthesized from the patched RTL as
``files.synth``. signoff-eco-1 ran on the working tree that was committed as ``cfef70f``,
before the fault commands were changed, and took 23 min 25 s::

    PASS  equiv        6 of 6 items passed, 43 s
    PASS  bench        15 of 15 items passed, 70 s
    PASS  frozen       3 of 3 items passed, 320 s
    PASS  lvs ...      PASS  drc ...
    ERROR faults       1 of 9 items passed, 190 s
            error spare_input_floating: the command fails without the fault: make: *** [tools/flow.mk:197: build/eco/data_lost/inputs.sha] Error 1
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gyantse_rcw-eco: run once with --record, and commit it
    SIGNOFF FAIL gyantse_rcw-eco (not signed off): 30 passed; failed: faults, record; not applicable: rebuilt, levels

Every check of the layout and the design passed. The faults failed on their clean copies:
the own checks now run on the released layout by default, and the copies that sign-off
makes for faults hold no ECO layout and no routed database of over 1 MB, so make tried to
rebuild the ECO. The fault commands now name ``LAYOUT=build/pnr``, the base layout whose
files the faults damage, and the new fault ``handoff_upf_domain`` damages the flat UPF of
the ECO's views.

signoff-eco-2 ran with ``--record`` at ``c7a7dd0`` (22 min 44 s). All ten faults were caught,
and every check of the layout passed again. The design and bench checks failed because
``make`` rebuilt the patched copy in ``build/eco_design`` in the first seconds of the run, for
own checks started beside it, and sign-off read a half-copied folder::

    ERROR design       10 of 11 items passed, 1 s
            error bench: the design's files: there is no file build/eco_design/rtl/rcw_stage.sv
    PASS  faults       10 of 10 items passed, 262 s
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL gyantse_rcw-eco (not signed off): 28 passed; failed: design, bench, goals; not applicable: rebuilt, levels, record

``--only lock,design,bench,goals,record --record`` then passed the design and bench and
recorded the four bench figures. The copy's rule now depends on the tests' sources only, not
on the folders that Python writes its caches into, and nothing is run beside sign-off.

Figures of the ECO layout against release 1.1's (signoff-6 and release-1.1, the same layout
before the ECO). Slack is in ns, with 5% OCV and the specification's uncertainty:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1
     - signoff-eco-1
   * - setup, func, slow / typ / fast
     - +0.883 / +2.472 / +3.102
     - +0.883 / +2.472 / +3.101
   * - hold, func, slow / typ / fast
     - +0.235 / +0.148 / +0.092
     - +0.235 / +0.148 / +0.092
   * - setup, shift, slow / typ / fast
     - +17.184 / +19.915 / +21.418
     - +17.184 / +19.915 / +21.418
   * - hold, shift, slow / typ / fast
     - +0.235 / +0.148 / +0.092
     - +0.235 / +0.148 / +0.092
   * - clock skew, latency
     - 0.176, 1.755 ns
     - 0.176, 1.756 ns
   * - registers, synthesized cells
     - 5,676, 21,530
     - 5,677, 21,490
   * - placed cells, cell area
     - 31,837, 607,369 um2
     - 31,837, 607,369 um2
   * - wire length, vias
     - 3,229,600 um, 259,844
     - 3,230,097 um, 259,897
   * - power (typical, workload)
     - 38.65 mW
     - 38.64 mW
   * - IR drop, VDD_AO
     - 0.248%
     - 0.248%
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
   * - nets rerouted
     - 
     - 26
   * - DRC, router violations
     - 0, 0
     - 0, 0

The fast-corner setup of func lost 0.3 ps, on the AXI read address that now also drives the
new read mux; no other slack moved. The worst paths through the new logic lie well inside
these (eco-1). Frozen found the base layers, pins and outline unchanged, and the ECO's four
goals of no cell added, removed, resized or moved held.
