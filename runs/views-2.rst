views-2: the hand-off views of the signed-off layout, read back
================================================================

``make views`` and ``make views-check`` on the layout of signoff-4 (commit ``d3c97f8``,
views written by ``flow/views.tcl`` of commit ``0e723dd``). Since views-1, each corner
hands off its own SPEF, with the corner's wire capacitance as sign-off extracts it, and
each model is written after the SDC has been read on the extracted wires. The checks are
those of views-1 (``tests/views``), on 2 threads, about 4 minutes.

===========================  ==========================================================
Read                         Result
===========================  ==========================================================
LEF in the router            PASS: 5,032.32 x 922.32 um, 436 pins as in the DEF, pins
                             on their stated edges and layers, obstructions on Metal1
                             to TopMetal2 over the whole outline
Netlist, SPEF and SDC        PASS in all five sessions (func slow, typical, fast;
                             shift slow, fast), every net annotated
Liberty, slow                FAIL, 3 mismatches (below)
Liberty, typical             FAIL, 4 mismatches
Liberty, fast                FAIL, 3 mismatches
UPF against the netlist      PASS: 225 clamps on VDD_AO driven from VDD_CUBE, all 225
                             named in the UPF, every UPF name in the netlist
===========================  ==========================================================

The netlist with each corner's SPEF now reproduces the sign-off figures, where views-1's
single nominal SPEF read setup 65 ps to 0.44 ns better:

==================  ==================  ====================
Worst slack (ns)    netlist and SPEF    sign-off (signoff-4)
==================  ==================  ====================
func setup, slow    +1.1290             +1.1301
func hold, fast     +0.0826             +0.0844
shift setup, slow   +16.4157            +16.4215
shift hold, fast    +0.0409             +0.0399
==================  ==================  ====================

The Liberty models agree with the routed block at every port but two. ``scan_in[8]``
and ``scan_in[10]`` differ by 33 to 65 ps in setup or hold at each corner, over the
check's tolerance of 3% plus 25 ps::

    liberty slow_1p08V_125C: MISMATCH scan_in[10] setup 0.3694 ns in the model, 0.3048 ns in the routed block
    liberty slow_1p08V_125C: MISMATCH scan_in[10] hold 0.3181 ns in the model, 0.3707 ns in the routed block
    liberty slow_1p08V_125C: MISMATCH scan_in[8] hold -0.1201 ns in the model, -0.0796 ns in the routed block
    liberty fast_1p32V_m40C: MISMATCH scan_in[10] hold 0.2662 ns in the model, 0.3033 ns in the routed block
    liberty fast_1p32V_m40C: MISMATCH scan_in[8] setup 0.1537 ns in the model, 0.1202 ns in the routed block

The hold figures read up to 53 ps smaller in the model than in the block, so a top that
times these two scan inputs with the model could miss hold by that much. In every other
port group the worst figure of the model is within 40 ps of the block's.

The cause is the wire behind the two pins. Each chain in PD_CUBE starts at a flop chosen
by its place along the chain, and the first buffer of its scan input sits beside that
flop, not at the pin. ``scan_in[10]`` so drives 0.226 pF of wire from the west edge to
``u_cube.u_read.dop_rsp_data[66]`` near the south gap, and ``scan_in[8]`` 0.197 pF, where a
functional input drives 3 to 9 fF. With the SDC's ``sg13g2_buf_2`` at the port that gives
a 0.6 ns input slew at the slow corner, beyond the slews at which the models' tables were
taken, so their figures are extrapolated. The other scan inputs drive 0.05 to 0.16 pF
and stay within the tolerance. A buffer at each scan input pin, as the functional inputs
have, would hide the wire; that is a layout change and is not made in this release. The check stays as it is and fails;
the miss is listed in the README.

The port budgets, read through the models with the interface specification's delays,
are met at every corner. Least slack in ns, from the routed block's own timing:

==========  ===============  ===============  ==============  ==============
Group       setup, slow      late out, slow   hold, fast      early out, fast
==========  ===============  ===============  ==============  ==============
sample      +1.343           +2.016           +0.083          +0.580
read        +1.443           +1.888           +0.212          +0.199
AXI         +3.518           +7.217           +0.106          +0.149
power       +9.631           +11.036          +0.167          +0.212
scan        +1.835           +2.419           +0.121          +0.238
==========  ===============  ===============  ==============  ==============

Not read: the GDS (sign-off's drc and lvs read it), and the models in shift mode, which
they do not cover.
