signoff-6: SIGNOFF PASS with spare cells and hold repaired in both modes
========================================================================

Layout of commit ``448934f`` (``make final views``, 131 s on 8 threads), ``signoff run
signoff/gyantse_rcw.toml -j 8 --record`` beside the locked files, 24 minutes. Verdict::

    SIGNOFF PASS gyantse_rcw: 30 passed; not applicable: frozen, rebuilt, levels, record

The layout holds the 457 spare cells and 165 ties of the spare plan (run spare-2), and the
flow repaired hold in both modes (run hold-1). Sign-off needed no allowance for the spares:
structure, equivalence, the RTL comparison, crossings, gate-level simulation, electrical,
constraints, clocks, LVS and DRC passed with their inputs tied and outputs open. The lock
and the die-area goal passed, and the nine planted faults were caught, among them the two
of the spare-cell check and the one of the UPF check. ``runs/signoff.csv`` now holds this
run's figures. The project's own checks passed on the same layout (``make netsim
check-final io-paths check-spares check-upf``), and the hand-off views read back clean
(views-4).

=================================  ===========  ===========
Figure                             signoff-5    signoff-6
=================================  ===========  ===========
setup, func, slow (ns)             +1.101       +0.883
setup, shift, slow (ns)            +16.37       +17.18
hold, func, fast (ns)              +0.095       +0.092
hold, shift, fast (ns)             +0.042       +0.092
clock skew / latency (ns)          0.201 /      0.176 /
                                   1.908        1.755
port skew (ns)                     0.100        0.080
IR drop VDD_AO / VDD_CUBE / VSS    0.26% /      0.25% /
                                   0.15% /      0.14% /
                                   0.16%        0.14%
power, typical, workload (mW)      39.6         38.6
synthesized / placed cells         21,530 /     21,530 /
                                   31,621       31,837
spare cells / ties                 0 / 0        457 / 165
cell area (um2)                    605,652      607,369
utilization (%)                    53.4         53.4
router violations, DRC markers     0, 0         0, 0
=================================  ===========  ===========

The worst hold of the block is now a path that both modes share, at +0.092 ns, and the
shift-mode reset path that set 1.0's worst hold reads +0.146 ns. Setup at the slow corner
fell by 0.22 ns on the read path's select wires, which the routing step drives with small
inverters (hold-1). The power fell by 1 mW with the shorter clock tree.

``make timing-compare`` on this run's layout and parasitics puts the flow's routed timing
beside sign-off's on the 20 worst endpoints of each mode and corner::

    mode   corner  sign-off worst  flow worst  mean diff ps  largest diff ps
    func   slow           0.8830      0.8747         -33.0            -52.4
    func   fast           0.0925      0.0984          +1.4             +8.0
    shift  slow          17.1840     17.1736          -9.1            -24.9
    shift  fast           0.0925      0.0985          +1.4             +7.9

Setup stays pessimistic in the flow, as in timing-1, and more so than on signoff-5's
layout (43 ps). Hold is within 8 ps, the largest at two bank data inputs.

Not checked by this run, as it reports: the kit's extra DRC rules (drc-extra-2) and the
density rules, the insides of the banks, glitch power, and the crossings of the shift
mode.
