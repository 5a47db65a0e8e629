views-3: the views with buffered scan inputs, read back
========================================================

``make views`` and ``make views-check`` on the layout of commit ``a7a7021`` (a trial build
whose final DEF is identical to signoff-5's), 2 threads. Every read passed::

    lef: PASS
    netlist func slow_1p08V_125C: PASS
    netlist func typ_1p20V_25C: PASS
    netlist func fast_1p32V_m40C: PASS
    netlist shift slow_1p08V_125C: PASS
    netlist shift fast_1p32V_m40C: PASS
    liberty slow_1p08V_125C: PASS
    liberty typ_1p20V_25C: PASS
    liberty fast_1p32V_m40C: PASS
    upf: PASS

In views-2, ``scan_in[8]`` and ``scan_in[10]`` missed by up to 65 ps because their pins
drove about 0.2 pF of wire. With a buffer at each scan input pin the scan inputs drive
5 to 8 fF, and the scan group's worst model figure now lies within 3 ps of the block's
(it was 65 ps). Across all groups and corners the largest difference is 35 ps, on the
hold of a read port input at the slow corner, inside the check's tolerance.

The netlist with each corner's SPEF gives the sign-off figures:

==================  ==================  ====================
Worst slack (ns)    netlist and SPEF    sign-off (signoff-5)
==================  ==================  ====================
func setup, slow    +1.0893             +1.1012
func hold, fast     +0.0938             +0.0950
shift setup, slow   +16.3597            +16.3680
shift hold, fast    +0.0430             +0.0422
==================  ==================  ====================

The port budgets, with the interface specification's delays, through the models. Least
slack in ns, from the routed block's own timing:

==========  ===============  ===============  ==============  ==============
Group       setup, slow      late out, slow   hold, fast      early out, fast
==========  ===============  ===============  ==============  ==============
sample      +1.349           +2.093           +0.112          +0.577
read        +1.493           +1.951           +0.206          +0.210
AXI         +3.775           +7.204           +0.103          +0.148
power       +9.681           +11.067          +0.167          +0.204
scan        +1.620           +2.530           +0.118          +0.240
==========  ===============  ===============  ==============  ==============

The LEF, the UPF (225 clamps, all named) and the models' pins are as in views-2, with
the same outline and the same 436 pins. Not read: the GDS (sign-off's drc and lvs read
it), and the models in shift mode, which they do not cover.
