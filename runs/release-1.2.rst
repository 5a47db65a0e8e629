release-1.2: the release runs
=============================

Release 1.2 is commit ``be0096f``. It was cloned afresh beside the locked files, with an
empty build folder, and run on 8 threads: ``make signoff``, then ``signoff run
signoff/gyantse_rcw_eco.toml --release -j 8`` on the same build, then ``make views-check``.

``make signoff`` (33 min 2 s) rebuilt the base from the frozen design and found it equal to
release 1.1, applied the ECO to a copy of it, synthesized the patched RTL, wrote the views,
ran the project's own checks on the ECO layout with the patched gate-level tests, and then
signed off the ECO layout::

    layout digest: PASS, DEF and GDS equal to eco/base_1.1.digest
    chain 0: 286 flops
    PASS scan_shift: 16 chains, 5677 flops
    PASS reset_x: no control output unknown after reset
    PASS power_cycle: clamps and PD_CUBE scan outputs held, no unknown reached PD_AO or a port, frames after the wake match the model
    floorplan check: PASS
    PASS spare_cells: 457 spares and 165 ties in 35 clusters, as planned in the DEF and netlist: inputs tied within their cluster and outputs open except the 10 spares that the change list wires, FIXED on their own domain's rows and supply
    upf: PASS
    io_paths: PASS
    PASS  frozen       3 of 3 items passed, 350 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       10 of 10 items passed, 265 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gyantse_rcw-eco: 32 passed; not applicable: rebuilt, levels

``signoff run signoff/gyantse_rcw_eco.toml --release -j 8`` (25 min 40 s), with nothing
listed as open::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 337 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       10 of 10 items passed, 236 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gyantse_rcw-eco: 32 passed; not applicable: rebuilt, levels

``make views-check`` (4 min 51 s) read every view back as a top would, the flat UPF
included::

    lef: PASS
    netlist func slow_1p08V_125C: PASS
    netlist func typ_1p20V_25C: PASS
    netlist func fast_1p32V_m40C: PASS
    netlist shift slow_1p08V_125C: PASS
    netlist shift fast_1p32V_m40C: PASS
    liberty slow_1p08V_125C: PASS
    liberty typ_1p20V_25C: PASS
    liberty fast_1p32V_m40C: PASS
    upf: PASS
    upf: PASS

Both sign-off runs compared the lock and passed it, passed frozen against the rebuilt base
(base layers, pins and outline) and the ECO's goals of no cell added, removed, resized or
moved, caught the ten planted faults, and held their figures to ``runs/signoff.csv``. The ECO
layout's DEF and GDS digests (``d9871454...`` and ``f3869cd2...``, GDS time stamps cleared)
equal those of the layout signed off in signoff-eco-1 and -2, so the ECO stage rebuilds it
exactly.

Figures beside release 1.1's
----------------------------

Slack in ns, with 5% OCV and the specification's uncertainty. Release 1.1's figures are
those of release-1.1 (equal to signoff-6).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.1
     - release-1.2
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
   * - registers, scan chain 0
     - 5,676, 285 flops
     - 5,677, 286 flops
   * - placed cells, cell area, utilization
     - 31,837, 607,369 um2, 53.4%
     - unchanged (0 added, removed, resized or moved)
   * - nets rerouted
     -
     - 26 (10 new, 12 of the base, 4 spare tie nets)
   * - wire length, vias
     - 3,229,600 um, 259,844
     - 3,230,097 um, 259,897
   * - power (typical, workload), IR drop VDD_AO
     - 38.65 mW, 0.248%
     - 38.64 mW, 0.248%
   * - DRC, LVS, antennas
     - clean
     - clean

Spares: the ECO uses ten of cluster ``ao_00``, all in PD_AO (``runs/spare-map.rst``):

==================  ====  ====
Cell in ao_00       Used  Left
==================  ====  ====
sg13g2_nor2_1       2     0
sg13g2_nand2_1      2     0
sg13g2_inv_1        2     0
sg13g2_o21ai_1      1     0
sg13g2_a22oi_1      1     0
sg13g2_mux2_1       1     0
sg13g2_sdfrbpq_1    1     0
sg13g2_inv_4        0     1
sg13g2_xor2_1       0     1
sg13g2_buf_8        0     1
sg13g2_and2_1       0     2
==================  ====  ====

Of the 457 spares, 447 are left, 109 of them in PD_AO. The other 34 clusters are untouched,
two always-on ones (``ao_01`` and ``ao_02``) with a spare flop.

Tries before this one
---------------------

The first release run, of ``ba6c5f0``, ended in ``SIGNOFF FAIL ... failed: faults``: the fault
``ready_from_request`` plants its path in ``build/pnr/place.def``, which only CI had built, so
its clean copy failed. The release rule now builds that file. The second, of ``b30784f``,
stopped after 153 s, because the release rule named the file through a variable that make
sets only later; the sign-off run that the script started on that partial build was stopped.

Not run
-------

The kit's extra DRC rules are left out, as at a release of over 10,000 cells
(``[decks] extra_rules = false``); they were not run on the ECO layout, whose base layers are
release 1.1's (drc-extra-2). Density rules were not checked, and the banks are checked as
the kit's black boxes. ``eco/base_nets.py`` is not part of the build (run eco-1). The
four-state simulator was not run on the patched testbench.
