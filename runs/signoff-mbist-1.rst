signoff-mbist-1: first whole sign-off with the memory self-test
================================================================

``make signoff`` on the tree of commit ``d288803`` (the MBIST RTL, its testbench run and
the placement density of place-mbist-1), in the working build folder, 8 threads. The
layout is that of place-mbist-1, which the flow rebuilt unchanged.

The own checks passed on the final layout::

    PASS scan_shift: 16 chains, 5888 flops
    PASS reset_x: no control output unknown after reset
    PASS power_cycle: clamps and PD_CUBE scan outputs held, no unknown reached PD_AO or a port, frames after the wake match the model
    PASS mbist_faults: 14 cases reported as the model expects (10 s)
    floorplan check: PASS
    PASS spare_cells: 457 spares and 165 ties in 35 clusters, as planned in the DEF and netlist: ...
    upf: PASS
    io_paths: PASS

The sign-off command passed every check but one::

    PASS  gatesim      24 of 24 items passed, 278 s
    PASS  mutants      2 of 2 items passed, 378 s
    PASS  faults       12 of 12 items passed, 251 s
    FAIL  record       13 of 19 items passed, 0 s
    SIGNOFF FAIL gyantse_rcw_150 (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, levels

Record compares the run's main figures with release 2.0's rows in ``runs/signoff.csv``,
and the MBIST moves them by design:

====================  ===========  ===========  ==========
Figure                release 2.0  this run     change
====================  ===========  ===========  ==========
synth_cells           22,691       24,923       +9.8%
cell_area_um2         626,532      662,695      +5.8%
timed_endpoints       25,224       26,004       +3.1%
wire_length_um        3,454,250    3,976,398    +15.1%
power_mw              50.21        52.17        +3.9%
setup_slack_ns        +0.2035      +0.1855      within
hold_slack_ns         +0.0670      +0.0704      within
====================  ===========  ===========  ==========

and the testbench prints two new figures (``bench_mbist_start_ns`` and
``bench_mbist_end_ns``, the window of the passing run). The rows were renewed with
``signoff run signoff/gyantse_rcw_150.toml --record --only
bench,placement,power,size,constrained,routing,slack``, which reran those checks on the
same layout. The wire length grows more than the cells because the compares, the fail
bits and the source select join the twelve banks to the controller and the always-on
words across the die.

The two new planted faults (``mbist_compare_tied`` on the RTL and on the final netlist)
each turned the faulty-memory test from PASS to FAIL. The mutant sample left the two
survivors of release 2.0 (bit 1 of the ``packing_blocks`` sum, ``rcw_cube.sv:409``, and
``beat_last`` stuck at 0 in the cone of ``fill_buffer_next``, ``rcw_stage.sv:108``); all 14
mutants drawn in the MBIST's logic were caught.

Power and IR in a whole MBIST run (``make mbist-power``, the sign-off command's power and
IR checks with ``signoff/gyantse_rcw_150_mbist.toml``, whose workload is the testbench's
``mbist`` run from 5,364 to 278,526 ns, 40,973 core cycles):

=======================  ==================  ==================
Figure                   workload run        MBIST run
=======================  ==================  ==================
power (typical)          52.17 mW            39.48 mW
banks (macro power)      8.64 mW             11.75 mW
clock                    9.67 mW             8.56 mW
sequential               25.09 mW            14.38 mW
combinational            8.77 mW             4.80 mW
IR VDD_AO                0.415%              0.4135%
IR VDD_CUBE              0.206%              0.146%
IR VSS                   0.214%              0.154%
=======================  ==================  ==================

The banks take 36% more in a run than in the workload run, against the plan's estimate of
about 6% (223 against 211 pJ a cycle), because the workload run does not access a group in
every cycle and a run does. The datapath is idle in a run, so the block as a whole takes
less. The IR check passes at both, and
the larger of the two (the workload run) stays the peak for the limit of 1.6%.

The hand-off views of this layout were read back before the run (``make views-check``):
the LEF in the router, the netlist with its SPEF in five timer sessions (func at three
corners, shift at two), the Liberty models at three corners and both UPF files all
passed.

Not run here: the kit's extra DRC rules (left out of sign-off, run apart in drc-extra-4)
and the density rules.
