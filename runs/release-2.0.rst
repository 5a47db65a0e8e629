release-2.0: the release runs
=============================

Release 2.0, the 150 MHz grade, is commit ``147bb21``. It was cloned afresh beside the
locked files, with an empty build folder, and run on 8 threads: ``make signoff``, then
``signoff run signoff/gyantse_rcw_150.toml --release -j 8`` on the same build, then ``make
views-check``.

``make signoff`` (26 min 42 s) synthesized the folded RTL, laid out the new base, wrote the
views, ran the project's own checks on the final layout and then signed it off::

    PASS scan_shift: 16 chains, 5693 flops
    PASS reset_x: no control output unknown after reset
    PASS power_cycle: clamps and PD_CUBE scan outputs held, no unknown reached PD_AO or a port, frames after the wake match the model
    floorplan check: PASS
    PASS spare_cells: 457 spares and 165 ties in 35 clusters, as planned in the DEF and netlist: inputs tied within their cluster and outputs open, FIXED on their own domain's rows and supply
    upf: PASS
    io_paths: PASS
    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 212 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/gyantse_rcw_150.toml --release -j 8`` (22 min 21 s), with nothing
listed as open::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels

``make views-check`` (4 min 39 s) read every view back as a top would, with the same
figures as views-6::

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

Both sign-off runs compared the lock (0 of 28 locked files missing or changed, the 150 MHz
limits included), caught the ten planted faults and held their figures to
``runs/signoff.csv``. The clone's final DEF and netlist are byte-identical to those of
signoff-150-1 in the working tree, so the flow rebuilds its layout exactly. Both runs'
mutant samples listed the two survivors of ``tb/README.rst`` (section Surviving mutants);
signoff-150-1's listed one of them.

Figures beside release 1.2's
----------------------------

Slack in ns, with 5% OCV and the specification's uncertainty. Release 1.2's figures are
those of release-1.2, its port slack views-5's and its clock figures views-4's and bank-1's;
release 2.0's are this run's (equal to signoff-150-1 and views-6).

.. list-table::
   :header-rows: 1

   * - Figure
     - release-1.2 (8.333 / 16.666 ns)
     - release-2.0 (6.667 / 13.334 ns)
   * - setup, func, slow / typ / fast
     - +0.883 / +2.472 / +3.101
     - +0.2035 / +1.356 / +1.808
   * - hold, func, slow / typ / fast
     - +0.235 / +0.148 / +0.092
     - +0.224 / +0.122 / +0.0670
   * - setup, shift, slow / typ / fast
     - +17.184 / +19.915 / +21.418
     - +13.856 / +17.982 / +20.225
   * - hold, shift, slow / typ / fast
     - +0.235 / +0.148 / +0.092
     - +0.224 / +0.122 / +0.0670
   * - sample port: setup, late out, hold, early out
     - +1.394, +2.220, +0.102, +0.489
     - +0.273, +1.196, +0.134, +0.373
   * - read port: setup, late out, hold, early out
     - +1.189, +1.909, +0.246, +0.197
     - +0.567, +0.922, +0.144, +0.195
   * - AXI port: setup, late out, hold, early out
     - +3.720, +7.259, +0.110, +0.149
     - +0.960, +3.434, +0.095, +0.243
   * - power handshake: setup, late out, hold, early out
     - +9.768, +11.033, +0.178, +0.210
     - +3.229, +7.501, +0.265, +0.285
   * - bank clock advance E (slow corner)
     - 1.0 ns (banks 0.92 to 1.01 ns ahead, bank-1)
     - 1.2 ns (banks 1.09 to 1.17 ns ahead, 0.45 to 0.49 ns at the fast corner)
   * - bank read setup (slow) and hold (fast); bank input setup (slow) and hold (fast)
     - +1.69, not recorded; +3.09, +0.118 (bank-1, signoff-4's layout)
     - +0.211, +1.718; +1.373, +0.148
   * - insertion delay, core_clk, slow / typ / fast
     - 1.76 / not recorded / 0.79 ns
     - 2.158 / 1.375 / 0.932 ns
   * - insertion delay, axi_clk, slow / typ / fast
     - 1.77 / not recorded / 0.75 ns
     - 2.194 / 1.409 / 0.984 ns
   * - hold buffers: at the bank inputs, in the block
     - 6 and 191 at E = 1.0 ns (bank-1, on signoff-4's layout)
     - 0 and 227
   * - cells synthesized, placed besides fill
     - 21,530 (21,490 from the patched RTL), 31,837
     - 22,691, 33,740
   * - registers, scan chains
     - 5,677, 16 chains
     - 5,693, 16 chains
   * - cell area, utilization
     - 607,369 um2, 53.4%
     - 626,532 um2, 54%
   * - wire length
     - 3,230,097 um
     - 3,454,250 um
   * - power (typical, workload run)
     - 38.64 mW
     - 50.21 mW
   * - IR drop VDD_AO / VDD_CUBE / VSS (limit 1.6%)
     - 0.248% / 0.14% / 0.14%
     - 0.378% / 0.190% / 0.231%
   * - DRC, LVS, antennas
     - clean
     - clean

The bank rows of release 2.0 come from ``make bank-report`` on this layout (the router's
extraction, scaled per corner); sign-off's own worst setup, +0.2035 ns, is the same bank
read. The hold buffers in the block are the flow's ``hold*`` cells in the final netlist;
the 227 of release 2.0 include those of shift mode. Release 1.2's own layout had no bank
report, so its bank rows give bank-1's build at the same advance.

Not run
-------

The kit's extra DRC rules are left out of sign-off, as at a release of over 10,000 cells
(``[decks] extra_rules = false``). They ran apart after the release (drc-extra-3): seven
of nine parts found no marker, and the front-end extras and the latch-up rules had not
ended. Density rules were not checked, and the banks are checked as the kit's black boxes. The ECO sign-off ran on a trial list only, after the
release, and failed record alone (eco-trial-2).

After the release runs, on the same RTL and testbench: the testbench in the four-state
simulator at 6.667 ns (``make bench-fourstate``) passed all 11 runs, and at TRUNC_STEPS 2
and 6 (``make bench-steps``) every run passed at both sizes.
