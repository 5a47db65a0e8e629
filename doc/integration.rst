=============================
gyantse_rcw integration notes
=============================

gyantse_rcw is one flat hard block in IHP SG13G2 that compresses the range
FFT's output into a radar cube of 2,048 frames and serves them to the Doppler
engine. It sits between the range FFT on its north edge and the Doppler engine
on its south edge, with configuration and the power handshake on its west edge.
The banks and the datapath are on VDD_CUBE, which the chip's power manager
switches outside the block, and the registers, the power controller and the
clamps are on VDD_AO. The port behaviour is specified in the interface
specification, and the floorplan and grid in the specification.

The views are those of release 2.5, the 150 MHz grade with the memory
self-test, clock gating and the production test's patterns, taken from the
layout that ``make`` builds in ``build/pnr``. It keeps the outline, pins,
supply taps, domains, grid and bank placement of releases 1.2 to 2.4, and its
ports behave on the same cycles as release 2.4's (specification, section
Change record). The views of the release layout were read back at the release
(runs/release-2.5.rst), and every read passed. Release 2.4's views were read
back in runs/release-2.4.rst. Release 2.2's views, which
release 2.3 kept, were read back in runs/release-2.2.rst. Release 2.1's views, from the
layout of run signoff-mbist-1, were read back at its release, and release
2.0's in run views-6.
Figures marked views-5 or signoff-eco-2 come from release 1.2 (the release 1.1
layout with the DATA_LOST ECO, at 8.333 and 16.666 ns), whose views were read
back as a top would read them, and figures marked views-4 from release 1.1's
views, which views-5 matched to the last digit on every worst slack. They show
what the checks below measure. Figures of the 150 MHz layout name their run.
The layout holds spare cells for metal-only fixes (specification, section
Spare cells), which the views carry like any other cell. Their outputs are
open, so the netlist and the SPEF have no net on them.

Hand-off views
==============

``make`` builds the layout and collects the views in ``build/views``, and
``make views-check`` reads them back with the scripts in ``tests/views``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - View
     - File
     - Notes
   * - GDS
     - ``final.gds``
     - routed block merged with the kit's cell and bank layouts
   * - netlist
     - ``final.v``
     - with scan flops and chains, without supply pins
       (each cell's supply is in ``build/pnr/final.def``)
   * - SDC
     - ``gyantse_rcw.sdc``
     - ``SIGNOFF_MODE=func`` (the default) or ``SIGNOFF_MODE=shift``
   * - UPF
     - ``gyantse_rcw.upf``
     - PD_AO and PD_CUBE by the RTL's hierarchy, and the 262 clamps of the
       RTL, for the RTL or a hierarchical netlist
   * - UPF
     - ``gyantse_rcw_flat.upf``
     - the same power intent for ``final.v`` and the SPEF, with every
       instance of PD_CUBE named (section Power intent)
   * - LEF abstract
     - ``gyantse_rcw.lef``
     - outline, signal pins, supply taps, and obstructions on Metal1 to
       TopMetal2 over the whole outline
   * - Liberty models
     - ``gyantse_rcw_slow_1p08V_125C.lib``, ``gyantse_rcw_typ_1p20V_25C.lib``,
       ``gyantse_rcw_fast_1p32V_m40C.lib``
     - the func mode, each corner written in a session of its own
   * - SPEF
     - ``gyantse_rcw_slow_1p08V_125C.spef``, ``gyantse_rcw_typ_1p20V_25C.spef``,
       ``gyantse_rcw_fast_1p32V_m40C.spef``
     - the kit's nominal rules with wire capacitance scaled by 1.12, 1.0 and
       0.88, as sign-off extracts the corners
   * - test patterns
     - ``patterns.stil``, in ``build/atpg``
     - STIL of the chain test and the stuck-at patterns for ``final.v``,
       written by ``make atpg`` (section Scan and production test)

The routed DEF, with the power domains as regions and the supply taps as pins,
stays in ``build/pnr/final.def``.

The SDC sources the sign-off installation's ``sdc.tcl``, which defines the
procedure ``at_mean_arrival``. A chip flow without that file must define it.

Power intent
============

Two UPF files carry the same power intent: the supplies VDD_AO, VDD_CUBE and
VSS, the supply sets SS_AO and SS_CUBE, the power states, the isolation of
every PD_CUBE output by the existing clamps, and no input isolation or level
shifter on PD_CUBE. They differ in how they name what is in each domain, so
each goes with its own netlist.

.. list-table::
   :header-rows: 1
   :widths: 26 30 44

   * - File
     - Use it with
     - Domains
   * - ``upf/gyantse_rcw.upf``, copied to the views as ``gyantse_rcw.upf``
     - the RTL, or a netlist that keeps the RTL's hierarchy
     - PD_CUBE is ``u_cube`` and the ``spare_cube_*`` spares, PD_AO the top
       scope
   * - ``gyantse_rcw_flat.upf``, generated
     - ``final.v`` and the SPEF files
     - PD_CUBE lists every instance of ``final.v`` that is in it, PD_AO is the
       top scope

The hand-off netlist is flat. Synthesis and layout leave most cells of
``u_cube`` without a hierarchical name (in release 1.2's netlist, 20,058 logic
cells such as ``_16450_``, ``rebuffer6211`` or ``clkbuf_leaf_52_clk``, and the
fill cells), and the named ones are single escaped names such as
``\u_cube.u_read.dop_rsp_data[0]$_DFF_P_``. The RTL's UPF therefore does not
fit ``final.v``. Read against release 1.2's netlist by exact name, as the flat
check below reads a UPF, it left 531,259 of the 531,727 instances of PD_CUBE in
PD_AO, all but the spares that it finds by pattern (run views-5).

``make views`` writes ``gyantse_rcw_flat.upf`` with ``flow/handoff_upf.py``
from the routed DEF and the netlist of the layout that is handed off
(``HANDOFF_DEF`` and ``HANDOFF_NETLIST``, by default ``final.def`` and
``final.v`` of ``build/pnr``), so the views of a metal-only ECO get the domains
of the ECO's own layout. An instance is in PD_CUBE when the DEF connects its
power pin to VDD_CUBE and places it on a row of the PD_CUBE region. The banks
sit on no row and go by their supply. The script stops with a message when a
cell's supply, row and group disagree, when the netlist has an instance that
the DEF lacks or gives another cell, or when the DEF has a cell with an output
that the netlist lacks. Cells that drive nothing (fill, decap) may be missing
from the netlist, and are then left out of the UPF and counted in its header.
The first lines of the file name the script and its three inputs with their
checksums.

Each name is written as the netlist declares it, without the Verilog escape
(the leading backslash and the closing space). Because the netlist is flat, the
dots and brackets are plain characters of one top-level name, and a slash only
separates an instance from its pin. For example, the clamp
``\u_iso.gen_dop_rsp_data[0].u_clamp.gen_low.u_cell`` of ``final.v`` is
``u_iso.gen_dop_rsp_data[0].u_clamp.gen_low.u_cell`` in the UPF. The names
stand in braced Tcl lists, where brackets and ``$`` need no escape. OpenROAD's
timer, reading ``final.v``, gives every instance, pin and net of the file
exactly these names (a probe in run views-5). No UPF tool of a chip flow has
read the file yet, and one that reads dots as hierarchy or brackets as a bus
index in ``-elements`` must be set to take the names as they are.

The clamps keep their names, and each is paired with the output pin of the
PD_CUBE cell that drives it (``u_cube.u_read.dop_rsp_data[0]$_DFF_P_/Q``).
The RTL's ``isolate`` has no net of its own in ``final.v``, because synthesis
merged it with ``scan_mode`` into the clamp enable. The file names as the
isolation signal the net from which every clamp enable is buffered
(``_00828_`` in views-5), which is low while isolation is on, so its sense is
``low``. The script finds that net by tracing each enable back through buffers
and inverters, and stops when the clamps do not share one net and polarity.
Layout connects the last flop of each PD_CUBE chain to the data input of its
clamp, which the RTL ties low.

``make views-upf`` checks both files against ``final.v``. It runs
``tests/views/upf.py`` on the RTL's UPF as ``make check-upf`` does, and then
with ``--flat`` on the generated file. The flat run reads the file as Tcl and
fails on any command or option that it does not read, on a search by pattern,
and on an element that is not an instance of ``final.v``. It takes every
instance's domain from the DEF by its own reading (supply from the special
nets, row from the rows and regions), compares the count of each domain and
then every instance, and prints the first five that disagree. It also traces
every clamp enable to the isolation signal with the stated sense, checks each
clamp's port, and compares all other statements with ``upf/gyantse_rcw.upf``.
Both runs passed on release 1.2's views in run views-5, with the figures
below, and again on the views of releases 2.0 and 2.1, whose runs record no
counts. Names such as ``_16450_`` and ``_00828_`` are those of that netlist, and
every layout gives its own.

.. list-table::
   :header-rows: 1

   * - Domain
     - Instances by the UPF
     - By rows and supply in the DEF
     - Of them other than fill
   * - PD_CUBE
     - 531,727
     - 531,727
     - 29,143, the 12 banks among them
   * - PD_AO
     - 45,241
     - 45,241
     - 2,706

No instance was in another domain by the UPF than in the layout, and all 225
clamp enables traced to ``_00828_``. With one PD_CUBE gate (``_16450_``) left
out of the list by the fault script ``tests/faults/handoff_upf_domain.py``, the
check failed with ``_16450_ (sg13g2_nor2_1) is in PD_AO by the UPF and on
VDD_CUBE rows of PD_CUBE in the DEF`` (run views-5).

Outline and supplies
====================

The die is 5,032.32 x 922.32 um (views-4), with its origin at the southwest
corner. Signals inside use Metal1 to Metal5, and the block's grid uses
TopMetal1 and TopMetal2 over the whole core. Each supply enters through five
TopMetal2 pins of 8 x 4 um, centered on each fifth of the core length at
x = 511.30, 1,513.73, 2,516.16, 3,518.59 and 4,521.02 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Supplies
     - Taps at die y (um)
   * - VDD_CUBE
     - PD_CUBE cells and the twelve banks, switched outside the block
     - 442.68
   * - VSS
     - both domains
     - 462.68
   * - VDD_AO
     - PD_AO cells (registers, power controller, clamps, port buffers)
     - 19.34

Both supplies are nominally 1.2 V, and no level shifter is needed. The chip's
grid must connect all five taps of every net. The block's IR analysis holds
each rail to 1.6% at peak power with ideal supplies at the taps. At 150 MHz
the static drop is 0.116% on VDD_AO, 0.199% on VDD_CUBE and 0.211% on VSS at
the workload's 47.04 mW, and 0.129%, 0.091% and 0.121% in a whole MBIST run at
25.30 mW, so the functional workload stays the peak (runs/release-2.2.rst).
Release 2.1 had 0.415%, 0.206% and 0.214% at 52.17 mW (signoff-mbist-1), and
release 1.2 0.25%, 0.14% and 0.14% (signoff-eco-2). The chip's own drop up to
the taps adds to the block's, so the chip must budget for it.

For the SoC's power budget, the block's power at the typical corner in each
state, from the sign-off command's power check on the final netlist over
windows of the block's testbench (specification, section Power states):

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - State
     - Traffic
     - Release 2.1
     - Release 2.2
   * - peak
     - one sample beat a cycle and a read in every free cycle
     - 52.17 mW
     - 47.04 mW
   * - read-out
     - a read request every cycle, no samples
     - 35.95 mW
     - 20.72 mW
   * - idle
     - clocks running, port enabled, AXI accesses only
     - 19.83 mW
     - 3.96 mW
   * - MBIST run
     - a whole self-test, ports held
     - 39.48 mW
     - 25.30 mW
   * - parked
     - VDD_CUBE off, ``axi_clk`` running
     - at most 2.13 mW on VDD_AO
     - at most 0.75 mW on VDD_AO

The parked row is VDD_AO's share of the idle window, which holds 94 AXI
accesses, so it bounds the parked figure from above. A parked window was not
measured. Leakage is 0.013 mW of every figure at the typical corner.

The two clocks are synchronous and are timed together, with no synchronizer
between them. In func, ``axi_clk`` must rise on every other rising edge of
``clk``, and both must reach the block's pins aligned, since the SDC starts
both waveforms at 0. Inside the block the axi_clk tree is delayed at its port
until its mean arrival at the slow corner is within 0.1 ns of the core_clk
tree's.

The port budgets count from each tree's mean arrival at the registers, so the
chip's clock tree must balance the neighbors' registers with the block's
registers, as it would for any sink. That insertion delay depends on the bank
clock plan. The banks' clock pins run 1.2 ns ahead of the registers' mean
arrival at the slow corner, and because a branch from the root reaches the
banks in about 0.8 ns, the register tree is later by the rest. The sign-off run
of the release 2.5 layout gave the mean clock arrival at the port registers
below, with at most 0.309 ns of skew among the core_clk port registers and
0.157 ns among the axi_clk ones at the slow corner. The layout flow clocks some
sample port registers one delay stage later than the rest of their leaf where
their port paths need it (``slice_armed[12]`` is the latest, at 2.817 ns), so
the core_clk figure is wider than release 2.4's 0.148 ns. Release 2.4 had
2.172 and 2.157 ns at the slow corner, release 2.2 2.170 and 2.495 ns, and
release 2.1 (signoff-mbist-1) 2.109 and 2.216 ns.

.. list-table::
   :header-rows: 1

   * - Corner
     - core_clk
     - axi_clk
   * - slow (1.08 V, 125 C)
     - 2.509 ns
     - 2.514 ns
   * - typical (1.20 V, 25 C)
     - 1.599 ns
     - 1.590 ns
   * - fast (1.32 V, -40 C)
     - 1.068 ns
     - 1.084 ns

The bank clock pins run 1.18 to 1.31 ns ahead of the registers' mean arrival
at the slow corner and 0.49 to 0.56 ns at the fast corner, as measured with
the router's extraction (``make bank-report`` on the release 2.5 layout,
runs/release-2.5.rst). The hand-off
Liberty models carry the insertion delay of each corner, the typical one
included, inside their arcs, and a chip flow should balance to those rather
than to the table. The 8.333 ns layout of releases 1.1 and 1.2, with the banks
1.0 ns ahead, had 1.76 ns at the slow corner and 0.79 ns at the fast one
(core_clk, views-4).

Since release 2.2 nearly every register sits behind a clock gate whose test enable
is ``scan_en``, so in shift every gate passes the clock and the chains are as
before. In capture the gates follow their functional enables.

Both clocks must run whenever VDD_CUBE is up and during every reset.
``axi_clk`` must also run while VDD_CUBE is off, because the power controller
needs it to wake the core. Stopping ``clk`` while parked was not simulated.

Port budgets
============

The budgets are external delays within the clock period, measured from each
tree's mean arrival. Inputs are driven by sg13g2_buf_2 and outputs see 10 fF
in the SDC, with 250 ps setup and 50 ps hold uncertainty and 5% OCV.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input
     - Output
   * - sample stream (``rfft_*``)
     - core_clk
     - 3.3 ns
     - 3.3 ns
   * - Doppler read port (``dop_*``)
     - core_clk
     - 3.75 ns
     - 4.2 ns
   * - AXI4-Lite (``s_axi_*``)
     - axi_clk
     - 8.3 ns
     - 8.3 ns
   * - ``pwr_down_req``, ``pwr_down_ack``
     - axi_clk
     - 4.6 ns
     - 4.6 ns
   * - ``scan_in``, ``scan_out`` in func
     - chain 0 axi_clk, 1 to 15 core_clk
     - 40% of the period
     - 40% of the period
   * - every port in shift
     - both at 40 ns
     - 16 ns
     - 16 ns
   * - ``rst_n``, ``axi_rst_n`` in func
     - asynchronous
     - 6.667 ns to the synchronizer, no hold check
     -

Timing the block at the top
===========================

The Liberty models give each input a setup and a hold arc and each output a
clock-to-output arc, all against ``clk`` or ``axi_clk`` at the block's pins,
with the clock tree inside the arcs. Their setup and hold arcs already contain
the block's 5% OCV, and their clock-to-output arcs do not. A top that derates
cell delays by 5%, as the block's SDC does, and gives the timing checks no
derate therefore reads the block as the block reads itself. Read so in
views-4, on release 1.1's views at 8.333 ns, every port figure at every corner
agreed with the routed block's within 3% plus 25 ps, and the port budgets above
were met with at least 1.19 ns for setup at the slow corner and 0.102 ns for
hold at the fast one. Release 2.0's views, read the same way in views-6, agreed
with the block's own figures within 22 ps, and met the port budgets with at
least +0.273 ns for setup at the slow corner (sample stream inputs) and
+0.067 ns for hold at the fast one (scan inputs). The specification gives the
least slack of every port group (section Timing at 150 MHz). Each scan input
has a buffer at its pin, so every input port drives less than 10 fF.

A few ports need care:

* The models have no arcs for the 31 inputs that drive nothing but an antenna
  diode (``s_axi_awaddr[1:0]``, ``s_axi_araddr[1:0]``, ``s_axi_wdata[31:11]``,
  ``s_axi_wdata[7:4]``, ``s_axi_wstrb[3:2]``), nor for ``scan_mode`` and
  ``scan_en``, which func holds at 0.
* ``rst_n`` and ``axi_rst_n`` appear as plain setup arcs against their clock.
  The block's own bound (one core period from the port, without the clock's
  latency, and no hold check) is not in the model, so the top must repeat it.
* The models cover func only. Scan shift is timed with the netlist.

To time the netlist alone, read ``final.v`` with the SPEF of the corner, then
set the Tcl variable ``::clock_tree_built`` to 1 before reading the SDC, and
read the SPEF again after it. The SDC then propagates both clocks and counts the
budgets from the mean arrival at the registers on the extracted wires, as the
sign-off does. Without the variable the clocks stay ideal, and release 1.2's
func hold read -0.21 ns at the slow corner. Each SPEF is the kit's nominal
extraction with the wire capacitance scaled as the sign-off scales it (1.12
slow, 0.88 fast). The table gives the worst slack of both releases. Run
views-6 recorded no shift hold figure from the netlist.

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - 2.0, netlist and SPEF (views-6)
     - 2.0, sign-off (signoff-150-1)
     - 1.2, netlist and SPEF (views-5)
     - 1.2, sign-off (signoff-eco-2)
   * - func setup, slow
     - +0.2116
     - +0.2035
     - +0.875
     - +0.883
   * - func hold, fast
     - +0.0673
     - +0.0670
     - +0.098
     - +0.092
   * - shift setup, slow
     - +13.849
     - +13.856
     - +17.15
     - +17.18
   * - shift hold, fast
     - not recorded
     - +0.0670
     - +0.098
     - +0.092

Resets
======

Both resets are active low and may be asserted and released asynchronously.
Each is synchronized in its own domain on assertion and on release, and then
acts as a synchronous reset, so its clock must run and it must be held low for
at least two cycles of that clock.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect of the reset alone
   * - ``rst_n``
     - clears the datapath and the read port. Blocks and reads in flight are
       lost, and the banks, registers and counters are kept.
   * - ``axi_rst_n``
     - resets the registers and counters and parks the power controller
       (isolation on, core reset on, ``pwr_down_ack`` high). When
       ``pwr_down_req`` is low a full wake follows at once, and the bank
       contents are kept while VDD_CUBE stays up.

In ``scan_mode`` both resets bypass their synchronizers, and the tester must
hold them inactive while shifting. In a capture cycle they take the pattern's
values (section Scan and production test). The edge-by-edge view is in the
interface specification.

Power manager handshake
=======================

The handshake runs on axi_clk, and the edges below are axi_clk edges.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Power manager
     - Block
   * - raises ``pwr_down_req`` and holds it high
     - drops the port enable at the first edge X that sees the request,
       drains the pipeline and the outstanding reads, turns isolation on and
       asserts the core reset
   * - waits for ``pwr_down_ack`` high
     - raises ``pwr_down_ack`` at X + 5 when the core is idle, later by the
       drain time
   * - removes VDD_CUBE
     - clamps hold every PD_CUBE output at 0
   * - restores VDD_CUBE and, once it is stable, lowers ``pwr_down_req``
     - releases the core reset at Y + 4 (Y is the first edge that sees the
       request low), lowers ``pwr_down_ack`` at Y + 8, and turns isolation
       off and raises the port enable at Y + 9

At the top, the integrator must:

* keep VDD_AO up whenever VDD_CUBE is up and while it is off,
* hold ``pwr_down_req`` high until ``pwr_down_ack`` is high (a request that
  falls early still parks the block, which then wakes at once),
* remove VDD_CUBE only while ``pwr_down_ack`` is high, and restore it before
  lowering ``pwr_down_req``,
* at power-up, have VDD_CUBE stable before ``axi_rst_n`` is released, or hold
  ``pwr_down_req`` high until it is, because the block wakes as soon as it
  leaves the AXI reset with the request low,
* expect the bank contents to be lost in every park.

A request raised while ``pwr_down_ack`` is still high during a wake returns the
block to parked at the next edge. Isolation is on whenever ``pwr_down_ack`` is
high.

Memory self-test on the tester
==============================

The twelve banks are tested at speed by the block's MBIST through the AXI port
(interface specification, section Memory self-test). Scan does not reach the
banks, so this sequence is the production screen of the cube's memories. It
runs in functional mode at the functional clocks, core_clk at 6.667 ns and
axi_clk at 13.334 ns with rising edges aligned, and every step below is a
fixed number of core cycles, so a tester program needs no polling loop.

#. Hold ``scan_mode``, ``scan_en``, ``rfft_valid``, ``dop_req_valid`` and
   ``pwr_down_req`` low, with VDD_AO and VDD_CUBE up and both clocks running.
#. Assert ``rst_n`` and ``axi_rst_n``, release them, and let the block wake
   (``pwr_down_ack`` low, then STATUS reads port_enable = 1 and cube_idle = 1).
   A start whose handshake is at s + 3 or earlier, with s the first core
   edge that samples ``rst_n`` high, is refused.
#. Write MBIST_CTRL = 0x4D42_0001. Call W the core edge of the write's
   handshake.
#. Read MBIST_STATUS with its handshake at W + 40,970 or later. A good part
   returns 0x0000_0006 (DONE and PASS, FAIL_COUNT 0), and MBIST_FAIL returns 0.
#. To check the failure path, write MBIST_CTRL = 0x4D42_4B1F (diagnostic
   inversion at bank 7, row 300) and read again after 40,970 core cycles. A
   good part returns MBIST_STATUS = 0x000A_000A and MBIST_FAIL = 0x0002_2F2C.
#. A failing part returns FAIL (bit 3) with the number of failing compares in
   bits 31:16, and the first failure's bank, row, March element and background
   in MBIST_FAIL, for the fail log.

A run reads each bank 5,120 times and writes it 5,120 times in 0.27 ms. While
it is busy ``rfft_ready`` and ``dop_req_ready`` are low, and afterwards every
bank holds the checkerboard, so the functional patterns that follow must write
the frames that they read. The fault classes that the run finds and those it
does not are listed in the specification, section Memory built-in self-test.
Retention is not tested: a retention screen must stop the clocks between a
write and a read, which the MBIST does not do.

Isolation clamps
================

Every signal that leaves PD_CUBE passes an AND clamp on VDD_AO, which holds it
at 0 while isolation is on. Outputs of PD_AO are not clamped and stay driven
while VDD_AO is up.

.. list-table::
   :header-rows: 1

   * - Signal
     - Clamps
     - Value while isolated
   * - ``rfft_ready``
     - 1
     - 0
   * - ``dop_req_ready``, ``dop_rsp_valid``
     - 2
     - 0
   * - ``dop_rsp_data[191:0]``
     - 192
     - 0
   * - ``scan_out[15:1]``
     - 15
     - 0
   * - idle status and event increments, inside the block
     - 15
     - 0
   * - MBIST ready, busy, done, first failure and failure count, inside the
       block
     - 37
     - 0
   * - ``s_axi_*`` outputs, ``pwr_down_ack``, ``scan_out[0]``
     - none
     - driven from PD_AO

The UPF declares no isolation on the inputs of PD_CUBE.

Scan and production test
========================

The block has 16 scan chains of muxed scan flops. Chain 0 holds the PD_AO
flops on axi_clk, DATA_LOST among them, and chains 1 to 15 hold the PD_CUBE
flops on core_clk, cut by location into chains of nearly equal length. The
scan check of the release 2.5 layout shifted through all 16 chains, with 5,896
flops in total, the MBIST's registers among them: 339 in chain 0, 371 in each of
chains 1 to 14 and 363 in chain 15, so the longest chain loads in 14.8 us. The
clock gates pass the clock in shift, since their test enable is ``scan_en``. In
release 1.2 there were 5,677 flops, 286 in chain 0 and 351 to 360 in each of
the others (run eco-1), so the longest chain loaded in 14.4 us. In functional
operation ``scan_mode`` and ``scan_en`` must be 0, and ``scan_out`` follows the
last flop of each chain, so it must be ignored there.

The production test (specification, section Production test)
is a chain test followed by stuck-at patterns, all from one STIL file, at
25 MHz. The SoC's test controller must:

* keep VDD_AO and VDD_CUBE up for the whole test, whatever ``pwr_down_ack``
  reads. ``scan_mode`` holds isolation off, so the PD_CUBE chains and outputs
  pass their clamps, and the patterns drive ``pwr_down_req`` and load the power
  controller's state like any other data,
* hold ``scan_mode`` at 1 from before the chain test to after the last unload,
  with ``scan_en`` at 1 in every shift cycle and 0 in each capture cycle,
* drive ``clk`` and ``axi_clk`` from the tester at 25 MHz, both pulsing in
  every shift cycle and together in the capture cycle, with no more than
  0.20 ns of skew between the two pins at the block,
* drive ``rst_n`` and ``axi_rst_n`` straight from the tester, 1 in shift and
  the pattern's value in capture. With ``scan_mode`` at 1 they reach the
  registers without the synchronizers, so no SoC reset logic may hold or
  delay them,
* give the tester the block's other inputs and all its outputs, because each
  capture cycle drives all inputs and strobes all outputs,
* apply the chain test first and then the patterns in the order of the file,
  ending with the last unload.

The capture cycle is timed with the netlist and the SPEF of each corner in the
capture case ``constraints/gyantse_rcw_capture.sdc`` (``make capture-sta``),
with the skew above added to the uncertainty between the two clocks. Hold keeps
+0.070 ns with up to 0.244 ns of skew and passes with up to 0.314 ns on release
2.5's layout (runs/release-2.5.rst), where the layout flow puts a delay cell in
front of each register path between the clocks that would keep less. The
skew counts at the block's pins, so the SoC's own clock routing from the tester
pins is part of it. The Liberty models cover func only, and a top that times a
test mode of its own takes the block's capture figures from that run.

The coverage counts the MBIST's credit (class DM), so the memory self-test
(section Memory self-test on the tester) must follow the patterns in the same
test program. It runs in functional mode with ``scan_mode`` at 0 and starts
with both resets and a wake, so the state that the patterns leave behind does
not matter. A
program without it loses the 5,867 DM faults from the test
coverage.

The STIL file is written by the test generator (``make atpg``) for release
2.5's ``final.v``. Its first lines name the generator and the SHA-256 of the
netlist, and it fits no other netlist. It holds all ports as signals, the
16 chains with their cells from ``scan_in`` to ``scan_out``, the 40 ns
waveform, the procedures ``load_unload`` and ``capture``, and the patterns with
masked strobes as X. ``make views-check`` reads it back as a tester would and
checks that its signals are the ports of ``final.v``, that its chains have the
lengths and cells of the chains traced in the netlist, and that the period and
waveforms are those of the protocol.

The test takes 742 cycles for the chain test and 372 for each pattern, plus
371 for the last unload, all at 40 ns. With the 3,212 patterns
of release 2.5 that is 1,195,977 cycles, or 47.84 ms.
The memory self-test adds its 0.27 ms at the functional clocks.
