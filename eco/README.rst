Metal-only ECOs
===============

A change list rewires the spare cells of a routed layout, and ``make metal-eco
ECO_LIST=eco/NAME.txt`` applies it to ``build/pnr`` (or the folder in ``ECO_START``) and
writes the layout to ``build/eco/NAME``. Only the touched nets are routed again, so a list
holds for the one layout that it was written against. A functional ECO also changes the
RTL, and that change stands here as patches, because the frozen design's own files must
stay as they are for make to rebuild the base exactly.

Release 1.2
-----------

Release 1.2 is the layout of release 1.1 with the change list ``data_lost.txt``, which adds
the DATA_LOST flag as STATUS bit 5 (interface specification, section Data loss flag). It
uses ten spares of the always-on cluster ao_00. The spare flop holds the flag, clocked from
a nearby axi_clk leaf and stitched into scan chain 0. Two nor2, two nand2, two inv_1, the
o21ai and the a22oi form its next state from the drop and discard increments (after their
clamps), the counter write decode and the AXI reset, and the mux2 puts the flag on bit 5 of
the read data when STATUS is read. ``data_lost.rst`` derives each base net and gate
equation. ``make`` builds the release layout in ``build/eco/data_lost``.

The changes to the frozen design's files are four patches in ``patches/``:

================================  ==========================================================
Patch                             Changes
================================  ==========================================================
``data_lost_rtl.patch``           the flag in ``rcw_regs`` and its read as STATUS bit 5
``data_lost_model.patch``         the flag in the reference model, and its unit tests
``data_lost_tb.patch``            the testbench's check of the flag in every STATUS read, its
                                  data_lost run, ``tb/runs.txt``, ``tb/README.rst`` and
                                  ``design.json``
``data_lost_gate_tests.patch``    the power test (a park discard sets the flag, a write to
                                  DISCARD_COUNT clears it) and the scan check (a spare flop
                                  whose scan input has left its tie must be on a chain)
================================  ==========================================================

Make copies ``rtl``, ``tb``, ``model``, ``constraints``, ``tests``, the synthesis and
gate-level simulation scripts and ``design.json`` into ``build/eco_design``, applies every
``patches/data_lost_*.patch`` in name order and stops at the first that fails, and points
the copy's ``design.json`` at the copied sources. These targets work on the copy:

===========================  ===========================================================
``make eco-design``          the patched copy alone
``make eco-model-test``      the reference model's tests
``make eco-bench``           the testbench through the sign-off command's function checks
``make eco-mutants``         the sign-off command's mutants and coverage
``make eco-line-mutants``    mutants of every RTL line that the patch adds
``make eco-synth``           synthesis with the frozen design's own script, into
                             ``build/eco/synth``, for the equivalence check
===========================  ===========================================================

The gate-level checks (``make netsim``) and the other own checks run on the release layout
by default, with the copy's tests. ``LAYOUT=build/pnr`` takes them back to the base with
the frozen design's own tests.

Sign-off
--------

``signoff/gyantse_rcw_eco.toml`` signs off the ECO layout in ``build/eco/data_lost``, or
the one named by ``-D layout=build/eco/NAME``. It includes the settings that the base uses,
and with them the specification's limits. Its design is the patched copy, so the testbench,
mutants and coverage run on the patched RTL, and equivalence compares the ECO netlist with
the copy's synthesis and with the patched RTL. The ``[frozen]`` table starts from the
base's ``build/pnr/final.def`` and keeps its base layers, pins and outline, so every cell,
fill cell and pin stays where it was and only wires and vias may change. The goals hold the
cells added, removed, resized and moved to 0.

``make signoff`` builds the release and its hand-off views, checks the base digest, runs
the gate-level checks and the floorplan, spare-cell (with ``data_lost.txt``), UPF and
input-to-output checks on the ECO layout, and then runs the sign-off command on
``signoff/gyantse_rcw_eco.toml``.

Base digest
-----------

A change list names base nets and cells by the names that one build gave them (the net
``_01488_``, the cell ``_16743_``), so it must be applied to exactly the layout of release
1.1.
``base_1.1.digest`` holds the SHA-256 digests of that layout's ``final.def`` and
``final.gds`` (the GDS with its time stamps cleared), made from a clean clone of commit
``7a86b31`` with an empty build folder. ``make base-digest`` compares the rebuilt
``build/pnr`` with them and fails on any difference, on a missing digest or on a line it
can't read. The ECO stage depends on it, so it never runs on another base.

Change lists
------------

Each line holds one edit, and ``#`` starts a comment.

=============================  =====================================================
Edit                           Effect
=============================  =====================================================
``net NET``                    makes a new net
``connect INST PIN NET``       puts the pin on the net
``disconnect INST PIN``        takes the pin off its net
=============================  =====================================================

Names are written as the DEF gives them, with escaped brackets
(``u_cube.u_banks.write_data\[129\]``). A spare input comes off its tie net when it is
connected. Any other pin that is on a net must be disconnected first, and only a spare cell
may drive a net. The stage adds, moves, resizes and removes no cell, and it stops at the
first line that would need one.

``trial.txt`` puts two spare inverters in series on a write-data net of the banks, which
keeps the function and tries the stage and its sign-off (run eco-trial-1). It is no part of
a release.
