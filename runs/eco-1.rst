eco-1: DATA_LOST as a metal-only ECO on the release 1.1 base
============================================================

The change request adds STATUS bit 5, DATA_LOST (specification, section Change record).
The RTL, model, testbench and gate-level test changes are the patches in ``eco/patches``,
applied by make to a copy of the design in ``build/eco_design``; the frozen design is
unchanged, and ``make base-digest`` found the rebuilt base equal to release 1.1::

    layout digest: PASS, DEF and GDS equal to eco/base_1.1.digest

RTL first
---------

The patches were tested on the patched copy before any layout work (commit ``cfef70f``):

=============================================  ==========================================
Command                                        Result
=============================================  ==========================================
``make eco-model-test``                        36 tests OK (9 of them for the flag)
``make eco-bench``                             bench 15 of 15, all 11 runs, 25 s
``make eco-mutants``                           lines 99.66%, branches 99.54%, mutants 30
                                               of 30 and 20 of 20
``make eco-line-mutants``                      34 of 34 mutants of the added RTL lines
                                               killed, 211 s on 8 threads
``tests/eco_mutants.py --inert``               34 of 35 killed, the inert mutant
                                               survives, exit 1 (the tool's own failure)
=============================================  ==========================================

The unpatched bench fails on the patched RTL (``STATUS while parked: register 004 reads
0000042e``), and the patched bench fails on release 1.1's RTL in seven runs
(``DATA_LOST 0, expected 1``), so both directions of the change are seen.

The change list
---------------

``eco/data_lost.rst`` derives every base net and gate. ``eco/base_nets.py`` proved the
13 rows on the base netlist (``PASS base_nets: 13 base nets carry their RTL signals``, 4 min),
and on the ECO netlist it fails the three structural rows whose loads the ECO moved, as it
should. ``make metal-eco`` applied ``eco/data_lost.txt`` to ``build/pnr`` in 20 s on 8
threads::

    ECO: 10 nets made, 26 nets and 12 cells touched, 10 of them spare cells
    ECO: 0 cells added, removed, resized or moved
    ECO: router DRC markers 0
    ECO: antenna violations 0
    ECO: wires changed on 26 touched nets and 0 others

The 26 rerouted nets are the 10 new ones, the 12 base nets that the patch joins or leaves
(the axi_clk leaf among them, which was routed again whole), and the four tie nets of
``ao_00`` that the spares left. Tie ``spare_ao_00_tielo_0`` now drives a net with no load.
Run again from the same base, the stage wrote the same DEF byte for byte.

The flow's own timing after the stage, and the worst paths through the rewired spares::

    Slack in func at slow: setup 0.875 ns, hold 0.251 ns
    Slack in func at fast: setup 3.023 ns, hold 0.098 ns
    Slack in shift at slow: setup 17.174 ns, hold 0.251 ns
    Slack in shift at fast: setup 21.417 ns, hold 0.098 ns
    through the spares: setup +4.263 ns (s_axi_araddr[10] to s_axi_rdata[5]),
                        hold +0.187 ns (the new flop to event_count[0][0]/SCD, shift)

Own checks on the ECO layout
----------------------------

``make netsim check-final check-spares check-upf`` and ``make io-paths
IO_PATHS_DEF=build/eco/data_lost/final.def``, with the patched scan and power tests of the
copy, 2 min 38 s::

    chain 0: 286 flops
    PASS scan_shift: 16 chains, 5677 flops
    PASS reset_x: no control output unknown after reset
    PASS power_cycle: clamps and PD_CUBE scan outputs held, no unknown reached PD_AO or a port, frames after the wake match the model
    floorplan check: PASS
    PASS spare_cells: 457 spares and 165 ties in 35 clusters, as planned in the DEF and netlist: inputs tied within their cluster and outputs open except the 10 spares that the change list wires, FIXED on their own domain's rows and supply
    upf: PASS
    io_paths: PASS

The patched power test sets the flag by a partial block that the park discards, reads
STATUS 0x0000042E while VDD_CUBE is off and 0x00000431 after the wake, and clears it by a
write to DISCARD_COUNT (0x00000411). On release 1.1's netlist it fails (``STATUS
0x0000040e while off``), and the unpatched scan check fails on the ECO netlist, since it
leaves every spare flop off the chains.
