spare-1 and spare-2: spare cells in the base layers
===================================================

Run spare-1 built the layout of commit ``f24a402`` with the first spare plan: 35
clusters of 13 cells (the twelve gates and a scan flop with every input tied low,
reset included) and two AND clamps in each of the six corridor and pocket clusters, 467
spares and 146 ties. ``make final`` took 104 s on 8 threads. A sign-off run with
``--only structure,crossings,clocks,constrained,equiv,electrical,placement,size`` on it
passed all eight checks, with no allowance for the tied inputs, the open outputs or the
unclocked flops::

    PASS  structure    7 of 7 items passed, 24 s
    PASS  equiv        6 of 6 items passed, 36 s
    PASS  crossings    3 of 3 items passed, 41 s
    PASS  placement    3 of 3 items passed, 97 s
    PASS  electrical   19 of 19 items passed, 153 s
    PASS  constrained  19 of 19 items passed, 219 s
    PASS  clocks       16 of 16 items passed, 219 s

The placed netlist was proved equal to the RTL (``make equivalence``, 7 s), and the
floorplan, scan shift and reset checks passed. The power check first stopped on the
spare flops' open outputs (``FAIL power_cycle: 'Q'``, a missing pin in its table) and
passed once it skipped outputs without a net.

A reading of the plan on this layout, by someone with no part in it, found six faults
(rows P1 to P6 of ``doc/design_review.rst``). Two changed the plan. Every register of the
design has ``RESET_B`` tied high and resets through its data input, so the spare flop's
reset, tied low, would have kept an ECO's new register cleared. And the clamps stood 0.8
to 2.0 mm from the isolation enable's buffers in four of the six clusters, while six
always-on flops stood where no axi_clk branch runs. The reading measured the nearest
cluster at 130 to 150 um (median) and 316 um (worst) from the datapath's cells, 193 um
from the read path's and 172 um from the AXI registers'.

Run spare-2 built commit ``ce9a21c`` with the plan as it stands: each flop's reset held
by a tie-high of its cluster, flops only where their clock runs (29), and eight clamps in
the west, south-corridor and south-pocket clusters.

==========================  ===========  ===========  ===========
Figure                      release 1.0  spare-1      spare-2
==========================  ===========  ===========  ===========
spares / ties               0 / 0        467 / 146    457 / 165
placed cells                31,621       31,958       31,890
spare and tie area (um2)    0            7,836        7,557
utilization, routed (%)     53.4         53.5         53.4
flow setup, slow (ns)       +1.09        +1.57        +1.04
flow hold, fast (ns)        +0.09        +0.06        +0.10
==========================  ===========  ===========  ===========

The flow's slack moves by some tenths of a nanosecond between such layouts because the
read path's select wires are routed differently (see hold-1). Signoff-6 signs off the
plan as built in the release candidate, and ``runs/spare-map.rst`` maps its clusters.
Not run on spare-1 and spare-2: DRC, LVS, power and IR, which signoff-6 covers.
