place-mbist-1: first placement with the memory self-test
========================================================

The RTL of commit ``dcf81b0`` adds the MBIST: a source select ahead of the bank control,
row and write data registers, twelve compares at the group registers, the controller
``u_mbist`` and, in ``u_ao``, the keyed start and the result registers with 37 more clamps.
Synthesis gave 24,935 cells (5,888 registers) against release 2.0's 22,703 (5,693). The
classes of ``make timing-classes`` were read after the tree and its repair (func, slow
corner, propagated clocks, placement estimates), with the outline, pins, domains, grid and
bank placement of release 2.0.

The first placement missed only in AXI in, by 0.872 ns on 16 endpoints, all of them event
counter bits::

  -0.872  s_axi_awaddr[9] -> u_ao.u_regs.event_count[5][25]$_DFFE_PP_/D  (axi_clk -> axi_clk)

The path's last cells stood at x = 2,636 um, in the south gap pocket, and the counter's
write decode at x = 24 um, so most of the path was repeaters. About 40 registers of ``u_ao``
(event counters, DATA_LOST, CONFIG and the MBIST diagnostic fields) had been placed in the
gap pockets, against 11 in release 2.0's layout. The cause is the target density: the west
region now holds 42,300 um2 of cells in its 72,000 um2 (59%), and at a target of 0.5 the
global placer moves the rest of ``u_ao`` into the other boxes of the PD_AO region, the
nearest free ones being the pockets (the corridors carry soft blockages).

Two fixes were placed and compared, each from the same floorplan:

* A: global placement at a target density of 0.6, so that the west region can hold ``u_ao``.
* B: the 225 event counter and DATA_LOST registers held in the west region by query, as the
  status clamps are.

Worst endpoint per class (ns); a dash means no endpoint within 1 ns of failing:

====================  ==============  =========  =========  ===============
Class                 place-150-2     first      A          B
====================  ==============  =========  =========  ===============
isolation enable      +0.294          +0.247     +0.588     +0.593
bank read             +0.247          +0.302     +0.216     +0.293
bank inputs           +1.202          --         +0.840     --
MBIST compare         (none)          +0.556     +0.650     +0.788
clock-gate enables    +0.212          +0.260     +0.262     +0.206
sample stream in      +0.097          +0.176     +0.216     +0.178
read port in          +0.423          +0.340     +0.289     +0.098
AXI in                +1.148          -0.872     --         +0.763
scan ports            +0.589          +0.559     +0.571     +0.548
between the clocks    +0.536          --         +0.691     --
datapath              +0.297          +0.374     +0.281     +0.314
====================  ==============  =========  =========  ===============

A fixes the cause, keeps every ``u_ao`` register but five in the west region, passes
every class, and gave 8% less wire length at global placement (3.07 against 3.35 m) with
fewer congested edges (234 against 307 in the placement's global route). B holds only the
registers that were seen to stray and leaves read port in at +0.098 ns. A was committed
(``59d9c66``). The MBIST clamps are held in the west region with the status and event
clamps, beside the result registers that they feed.

The source select costs little. Read port in went from +0.423 (place-150-2) to +0.289 ns,
and the bank inputs class, which was outside the 1 ns window in release 2.0's report, now
has one endpoint at +0.840 ns. The compares have over half a nanosecond.

The whole flow then reached GDS with the router's timing at +0.182 ns setup (func, slow)
and +0.071 ns hold (fast). The bank window on the routed block (``make bank-report``, the
router's extraction) has the banks 1.12 to 1.18 ns ahead of the registers' mean at slow
(0.46 to 0.53 at fast), with a spread of 0.066 ns:

=====================  ============  ============
Bank window (ns)       release 2.0   this layout
=====================  ============  ============
read setup, slow       +0.211        +0.206
read hold, fast        +1.718        +1.680
input setup, slow      +1.373        +0.542
input hold, fast       +0.148        +0.237
hold cells at banks    0             0
hold cells in block    227           282
=====================  ============  ============

The input setup fell by the select's mux level and the longer row and data nets, and keeps
over half a nanosecond. The sign-off command's layout and timing checks on this layout
(``--only`` slack, electrical, clocks, constrained, sdc, exceptions, corners, parasitics,
placement, routing, antenna, grid, macros, power, ir) all passed: setup +0.1855 ns (func,
slow), hold +0.0704 ns (func, fast), power 52.17 mW on the functional workload, IR 0.415%,
36,381 placed cells, 54.6% utilization.
