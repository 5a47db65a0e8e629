release-1.1: the release runs
=============================

Release 1.1 is commit ``7a86b31``. It was cloned afresh beside the locked files, with an
empty build folder, and run twice on 8 threads, then its hand-off views were read back.

``make signoff`` (the whole flow from RTL to GDS, the project's own checks, then
``signoff run signoff/gyantse_rcw.toml``), 27 minutes 28 seconds::

    PASS scan_shift: 16 chains, 5676 flops
    PASS reset_x: no control output unknown after reset
    PASS power_cycle: clamps and PD_CUBE scan outputs held, no unknown reached PD_AO or a port, frames after the wake match the model
    floorplan check: PASS
    io_paths: PASS
    PASS spare_cells: 457 spares and 165 ties in 35 clusters, as planned in the DEF and netlist: inputs tied within their cluster, outputs open, FIXED on their own domain's rows and supply
    upf: PASS
    SIGNOFF PASS gyantse_rcw: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/gyantse_rcw.toml --release -j 8`` on the same build, 23 minutes 4
seconds, with nothing listed as open::

    SIGNOFF PASS gyantse_rcw: 31 passed; not applicable: frozen, rebuilt, levels

Both runs compared the lock and passed it, caught the nine planted faults, and held their
figures to ``runs/signoff.csv`` (record, 19 of 19 items). The figures equal signoff-6's to
the last digit, so the flow rebuilds the signed-off layout exactly. Release 1.0's figures
are beside them:

==================================  ==================  ==================
Figure                              release-1.0         release-1.1
==================================  ==================  ==================
setup, func, slow / shift, slow     +1.101 / +16.37 ns  +0.883 / +17.18 ns
hold, func, fast / shift, fast      +0.095 / +0.042 ns  +0.092 / +0.092 ns
throughput, write / read latency    8.0, 26, 4          8.0, 26, 4
IR drop VDD_AO / VDD_CUBE / VSS     0.26 / 0.15 /       0.25 / 0.14 /
                                    0.16%               0.14%
power, typical, workload            39.6 mW             38.6 mW
synthesized / placed cells          21,530 / 31,621     21,530 / 31,837
spare cells / ties                  0 / 0               457 / 165
cell area, utilization              605,652 um2, 53.4%  607,369 um2, 53.4%
die                                 5,032.32 x 922.32   5,032.32 x 922.32
coverage lines / branches           99.7% / 99.5%       99.7% / 99.5%
mutants all / control               100% / 100%         100% / 100%
planted faults caught               6 of 6              9 of 9
router violations, DRC markers      0, 0                0, 0
make signoff / --release            25:58 / 25:08       27:28 / 23:04
==================================  ==================  ==================

Then, in the same clone, ``make views-check`` (5 minutes): every read passed, the LEF in
the router, the netlist with each corner's SPEF in five mode and corner sessions, the
three Liberty models, and the UPF with all 225 clamps and the spares in their domains.

Not run, and why:

* The kit's extra DRC rules. A release of over 10,000 cells leaves them out, as the run
  says (``the kit's extra rules were not run``). They were run on their own, on a copy of
  this layout, in drc-extra-2, where two of the nine parts had not ended.
* The kit's density rules (``density was not checked``). The layout holds filler cells
  but no metal fill, which the flow does not add.
* The insides of the banks, which both drc and lvs take as the kit's black boxes.
* Glitch power, since the activity comes from a run without cell delays, and the
  crossings of the shift mode, which the crossings check does not search.
* The metal-only ECO trial (eco-trial-1), which is no part of the release.
