views-1: hand-off views read back as a top would
=================================================

The views in ``build/views`` were built by ``make`` at commit ``8e3ed04``. The layout is
the signed-off one, since the sign-off command's slack on it (setup +0.647 ns, hold
+0.042 ns) equals signoff-3's. Each view was read back with the scripts in
``tests/views``: the LEF abstract in the router (openroad, with the kit's technology
LEF), the netlist with its SPEF and SDC in the timer (sta, one mode and corner a
session), each Liberty model in sta on a probe top holding one instance of the block,
and the UPF against the netlist and the supplies of the routed DEF (Python, the UPF run
as Tcl). The views were then written again with the corrected ``flow/views.tcl`` into
``build/views_check/views`` and read back the same way. ``build/views`` itself was not
rebuilt, so it still holds the faulty models until ``make`` runs again.

Abstract
--------

The abstract passed. Its macro is a BLOCK of 5,032.32 x 922.32 um, exactly the DEF's die,
and all 436 pins match the DEF shape for shape. The 433 signal pins lie on the edges and
layers of the integration notes (83 north and 206 south on Metal2 and Metal4 between
x = 2,468.52 and 2,648.52 um, 144 west on Metal3, none east), and each supply has five
8 x 4 um TopMetal2 taps at the stated places. One obstruction on each layer from Metal1
to TopMetal2 covers the whole outline, so all 12 banks and every grid wire of the DEF
(Metal1 rails, Metal5 over the banks, TopMetal1 and TopMetal2 straps) lie under it. With
the block placed in a probe top at (100.8, 100.8) um, a whole number of track pitches,
the router's pin access found points on all 433 signal pins. A copy of the LEF with
``axi_clk`` moved to Metal2 and the Metal4 obstruction taken out failed with 14
mismatches, among them::

    lef: MISMATCH axi_clk is on Metal2, not on Metal3
    lef: MISMATCH bank u_cube.u_banks.u_bank_g0_s0.u_macro is open on Metal4

Liberty models
--------------

The models as built failed at every corner (752, 758 and 743 mismatches at slow,
typical and fast). Their arcs were present, but their figures were far from the routed
block's. The cause was in ``flow/views.tcl``, which wrote each model right after
``extract_parasitics``. The timer sees an extraction only once the SPEF has been written
and read back (the router says so in its log), so the models were written without any wire.
Each corner's session now writes the SPEF and reads it back before its model. The SPEF
differs from the old one in 32 of its 1.8 million lines, by the last digit of a value or
the order of a net's entries, and the abstract is identical.

The table gives the largest difference between a model figure and the routed block's
figure in each port group, and the least slack that a top would read through the model
with the interface specification's budgets. In these rows the routed block's own least
slack equals the corrected model's to within 6 ps.

=========================  =====================  =====================
Figure, group, corner      before (diff / slack)  after (diff / slack)
=========================  =====================  =====================
setup, sample, slow        -1.230 / +1.899        +0.008 / +1.074
setup, read, slow          -1.244 / +1.700        +0.001 / +1.429
setup, scan, slow          -1.770 / +3.339        +0.030 / +1.863
late output, read, slow    -0.539 / +2.546        +0.003 / +2.009
late output, sample, slow  -1.272 / +3.565        -0.001 / +2.294
hold, sample, fast         -0.133 / +0.211        -0.007 / +0.092
early output, read, fast   -0.330 / -0.030        +0.001 / +0.213
early output, scan, fast   -0.715 / -0.016        +0.001 / +0.235
=========================  =====================  =====================

So the old models read setup up to 1.8 ns too optimistic and flagged false hold misses
on the read port and the scan outputs. With the correction every port figure at every
corner agrees with the routed block's within 3% plus 25 ps. The largest difference left
is 39 ps on the hold of ``s_axi_wstrb[0]`` at the slow corner, against 52 ps allowed. The
median latest clock-to-output is 3.300 ns slow, 2.078 ns typical and 1.409 ns fast
(2.806, 1.767 and 1.202 ns before), and the fast model matches the routed fast figures, so it does not carry slow numbers. Its
header gives 1.32 V and -40 C. Each clock pin has period, pulse-width, clock-to-output,
setup and hold arcs. A model written without the SDC's derates differs only in its
setup, hold, pulse-width and period arcs, so the clock-to-output arcs carry no OCV and a
top must derate them as the block's SDC does. The integration notes now say so.

The 33 ports with no arcs have no timed path in the routed block either. 31 of them
drive only an antenna diode, and ``scan_mode`` and ``scan_en`` are held at 0 in func.
``rst_n`` and ``axi_rst_n`` are not compared. The SDC bounds them by one period from
the port without the clock latency, while the model gives them a plain setup arc
(-0.002 and -1.000 ns at the slow corner).

``flow/views.tcl`` also read the SDC with its ``set_driving_cell`` lines, which a model
writer can count into every arc through the clock port. It now reads a copy without
them. With this version of the place-and-route tool the models came out byte for byte
the same with and without those lines, at all three corners, so the change moved no
figure. It is kept so that a writer that counts the driver gets none.

Netlist, SPEF and SDC
---------------------

The netlist read with its SPEF and SDC annotated every net and reproduced the worst
slacks. The flow's own figures after the hold fix are +0.71 ns setup and +0.09 ns hold.

==================  ==============================  ====================
Worst slack (ns)    netlist and SPEF (views-1)      sign-off (signoff-3)
==================  ==============================  ====================
func setup, slow    +0.7125                         +0.647
func hold, fast     +0.0922                         +0.078
shift setup, slow   +16.668                         +16.22
shift hold, fast    +0.0443                         +0.042
==================  ==============================  ====================

The SPEF is extracted with the kit's nominal rules for every corner, while the sign-off
extracts with its maximum rules at the slow corner and its minimum rules at the fast
one. The func setup path is a bank's read data into its group register, almost all
bank delay, so it gains only 65 ps. The shift setup path runs from ``rst_n`` through the
reset tree, whose long nets load buffers with up to 222 fF, and gains 0.44 ns. Hold at the
fast corner gains 14 ps in func and 2 ps in shift, because nominal wires are slower than
the minimum ones. The SDC counts its budgets from the mean clock arrival only when
``::clock_tree_built`` is set before it is read. Without it, the clocks stay ideal and
func hold reads -0.21 ns at the slow corner. A copy of the SPEF cut before the 20,000th of
its 31,932 nets failed (11,933 unannotated drivers).

UPF
---

The check fails on this build, with the known gap only::

    upf: netlist has 225 clamps on VDD_AO driven from VDD_CUBE, 210 named in the UPF, 15 of the netlist's missing from it
    upf: MISMATCH clamp u_iso.u_clamp_scan_out_1 of the netlist is not in the UPF

The 15 scan-output clamps that layout adds are missing from the UPF. The 210 clamps
that the UPF names all exist, are AND gates on VDD_AO and take a VDD_CUBE net. The
element ``u_cube`` has 8,617 netlist instances below it, and the scope of the isolation
signal, ``u_ao``, exists. The ports named in the clamp pairs and the signal's port
(``u_ao/isolate``) are ports of hierarchy that the flat netlist no longer has, so only
their instance part is checked. On copies of the build's UPF, and on the working
tree's:

================================================  ======================================
UPF                                               result
================================================  ======================================
``cube_idle`` taken out of the clamp list         FAIL, 16 (that clamp and the 15)
clamp path ``gen_low`` changed to ``gen_high``    FAIL, 23
with the 15 layout clamps added                   PASS, 225 of 225
and an always-on AND gate named as a clamp        FAIL, 1 (takes no VDD_CUBE net)
an unknown command added                          FAIL, UPF not read
working tree, scan clamps moved to the RTL        FAIL, 30 (15 new names not yet laid
                                                  out, 15 layout clamps)
================================================  ======================================

The last row will pass once the layout is built from that RTL.

Not checked
-----------

The GDS was not read back. The models cover func only, so shift timing through them
was not tried. Pin access was probed, but no top was routed. The UPF check covers names,
clamp cells and their supplies, not the isolation enable's wiring, supply states or
level shifters. The make target was run from a separate makefile that holds only its
lines, not from the project's Makefile.
