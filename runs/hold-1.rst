hold-1: hold repair in both modes
=================================

The worst hold of release 1.0 was +0.042 ns, in shift at the fast corner, from the
``axi_rst_n`` port into the first stage of its reset synchronizer. In func both reset
ports have a false path for hold, and in shift they are timed from a minimum input delay
of 0. The flow repaired hold in func alone, so nothing padded that path.

The tree, global-route and ECO stages now load shift as a second timing mode with its own
slow and fast scenes (``flow/modes.tcl``), so that its constraints do not add to func's.
Shift is read once the tree is built, because its port budgets follow the tree. After the
func repairs at the tree, hold is repaired once more with both modes loaded, to the same
0.1 ns; the global-route rounds repair both modes to 0.1 ns, and the ECO checks and
repairs both to 0.02 ns on extracted wires. Each mode's slack in these sessions equals that
of a session with the one mode alone.

The first comparison ran the tree and ECO changes on the layout of spare-1 (the
global-route step still repaired func alone). The shift repair added one delay cell
(``sg13g2_dlygate4sd1_1``) in front of the synchronizer, and the ECO had nothing to
repair. That path went from +0.052 to +0.146 ns at sign-off, and the worst shift hold is
now a path that func shares (``rfft_data[30]`` into the staging buffer). Sign-off's slack
check on both layouts (30 of 30 items passed each), in ns:

============  ============  ============  ===========  ==========
Mode, corner  Setup before  Setup after   Hold before  Hold after
============  ============  ============  ===========  ==========
func, slow    +1.605        +0.639        +0.120       +0.126
func, fast    +3.060        +3.069        +0.066       +0.076
shift, slow   +16.429       +16.507       +0.120       +0.126
shift, fast   +21.217       +21.247       +0.052       +0.076
============  ============  ============  ===========  ==========

Setup at the slow corner fell on one path, from ``group_loaded`` in the banks' read
control to a bit of the response register, whose 800 um select wire is driven by an
``inv_1`` and an ``inv_2`` that repair put in. The two layouts entered routing one cell
apart, and the routing stage is that sensitive. With the old scripts and a tree hold
margin of 0.09 or 0.11 ns, the same netlist ended at +1.00 and +1.09 ns in the flow.
Repair stops once that path meets its 0.05 ns margin, so the drivers stay small. This is
listed as a weakness of the flow, not of the change.

With the global-route step in both modes as well, and the spare plan of spare-2 (commit
``448934f``, the layout of signoff-6), the flow's routed timing is, in ns:

============  ========  =======
Mode, corner  Setup     Hold
============  ========  =======
func, slow    +0.875    +0.251
func, fast    +3.023    +0.098
shift, slow   +17.174   +0.251
shift, fast   +21.417   +0.098
============  ========  =======

The tree step put in 53 hold buffers in func and 1 in shift, the global-route rounds 25,
and the ECO found nothing under its 0.02 ns margin. The ECO's own repair in shift ran only
in a trial with its margin raised to 0.06 ns, where it took the one shift-only endpoint
from +0.051 to +0.093 ns with 90 cells and routed clean. Signoff-6 gives the sign-off
figures of this layout.
