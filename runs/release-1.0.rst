release-1.0: the release runs
=============================

Release 1.0 is commit ``72120ca``. It was cloned afresh beside the locked files, with no
build folder, and run twice on 8 threads, then its hand-off views were read back.

Release, commit 72120ca
-----------------------

``make signoff`` (the whole flow from RTL to GDS, the project's own checks, then
``signoff run signoff/gyantse_rcw.toml``), 25 minutes 58 seconds::

    PASS scan_shift: 16 chains, 5676 flops
    PASS reset_x: no control output unknown after reset
    PASS power_cycle: clamps and PD_CUBE scan outputs held, no unknown reached PD_AO or a port, frames after the wake match the model
    floorplan check: PASS
    io_paths: PASS
    SIGNOFF PASS gyantse_rcw: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/gyantse_rcw.toml --release -j 8 --out build/signoff_release`` on
the same build, 25 minutes 8 seconds, with nothing listed as open::

    SIGNOFF PASS gyantse_rcw: 31 passed; not applicable: frozen, rebuilt, levels

Both runs compared the lock and passed it, and held their figures to
``runs/signoff.csv`` (record, 19 of 19 items). The figures are those of signoff-5 to the
last digit, so the flow rebuilds the signed-off layout exactly:

==================================  ==============================
Figure                              release-1.0
==================================  ==============================
setup, func, slow / shift, slow     +1.101 ns / +16.37 ns
hold, func, fast / shift, fast      +0.095 ns / +0.042 ns
throughput, write / read latency    8.0 cycles a block, 26, 4
IR drop VDD_AO / VDD_CUBE / VSS     0.26% / 0.15% / 0.16%
power, typical, workload            39.6 mW
synthesized / placed cells          21,530 / 31,621
die                                 5,032.32 x 922.32 um
coverage lines / branches           99.7% / 99.5%
mutants all / control               100% / 100%
router violations, DRC markers      0, 0
==================================  ==============================

Then, in the same clone, ``make views`` and ``make views-check``: every read passed (the
LEF in the router, the netlist with each corner's SPEF in five mode and corner sessions,
the three Liberty models, and the UPF with all 225 clamps).

Not run, and why:

* The kit's extra DRC rules. A release of over 10,000 cells leaves them out, as the run
  says (``the kit's extra rules were not run``). They were run on their own, on a copy of
  the layouts of signoff-4 and of this release, in drc-extra-1.
* The kit's density rules (``density was not checked``). The layout holds filler cells
  but no metal fill, which the flow does not add.
* The insides of the banks, which both drc and lvs take as the kit's black boxes.
* Glitch power, since the activity comes from a run without cell delays, and the
  crossings of the shift mode, which the crossings check does not search.

Candidate 1, commit b259e1c
---------------------------

Commit ``b259e1c`` was cloned afresh beside the locked files, with no build folder, and
run twice on 8 threads. Both runs passed, but the hand-off models missed the routed
block at two scan inputs (below), so this candidate was withdrawn. Commit ``a7a7021``
buffers the scan inputs at their pins, and the release was cut again from a later
commit that holds that change (Release, above).

``make signoff`` (the whole flow from RTL to GDS, the project's own checks, then
``signoff run signoff/gyantse_rcw.toml``), 23 minutes 7 seconds::

    PASS scan_shift: 16 chains, 5676 flops
    PASS reset_x: no control output unknown after reset
    PASS power_cycle: clamps and PD_CUBE scan outputs held, no unknown reached PD_AO or a port, frames after the wake match the model
    floorplan check: PASS
    io_paths: PASS
    SIGNOFF PASS gyantse_rcw: 31 passed; not applicable: frozen, rebuilt, levels

``signoff run signoff/gyantse_rcw.toml --release -j 8 --out build/signoff_release`` on
the same build, 20 minutes 6 seconds, with nothing listed as open::

    SIGNOFF PASS gyantse_rcw: 31 passed; not applicable: frozen, rebuilt, levels

Both runs compared the lock and passed it, and both held their figures to
``runs/signoff.csv`` (record, 19 of 19 items). The figures are those of signoff-4 to the
last digit, so the flow rebuilds the signed-off layout exactly:

==================================  ==============================
Figure                              release-1.0
==================================  ==============================
setup, func, slow / shift, slow     +1.130 ns / +16.42 ns
hold, func, fast / shift, fast      +0.084 ns / +0.040 ns
throughput, write / read latency    8.0 cycles a block, 26, 4
IR drop VDD_AO / VDD_CUBE / VSS     0.26% / 0.16% / 0.16%
power, typical, workload            39.2 mW
synthesized / placed cells          21,530 / 31,398
die                                 5,032.32 x 922.32 um
coverage lines / branches           99.7% / 99.5%
mutants all / control               100% / 100%
router violations, DRC markers      0, 0
==================================  ==============================

Run in the same clone afterwards: ``make views`` and ``make views-check``. The LEF, the
netlist with each corner's SPEF, and the UPF passed; the Liberty models failed on
``scan_in[8]`` and ``scan_in[10]`` alone, as in views-2 (3, 4 and 3 mismatches at slow,
typical and fast).
