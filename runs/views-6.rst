views-6: hand-off views of the 150 MHz layout read back
=========================================================

``make views-check`` on the layout of signoff-150-1 (4 min 21 s). Every read passed: the
LEF abstract in the router, the netlist with its SPEF and SDC in five timer sessions, the
Liberty model of each corner against the netlist, the RTL-hierarchy UPF and the flat UPF
against the netlist and the DEF.

The netlist sessions read the block as a top would (func setup +0.2116 ns slow, +1.3473
typical, +1.6628 fast; hold +0.2238, +0.1348 and +0.0673 ns; shift setup +13.849 and
+20.232 ns). Setup and the fast corner's hold lie within 9 ps of the sign-off run, and
the typical corner's hold 12.8 ps above it (+0.1348 against +0.1218 ns).

The port budgets, with the interface specification's delays, through the models (least
slack in ns, every model figure within 22 ps of the block's own):

==========  ===============  ===============  ==============  ==============
Group       setup, slow      late out, slow   hold, fast      early out, fast
==========  ===============  ===============  ==============  ==============
sample      +0.273           +1.196           +0.134          +0.373
read        +0.567           +0.922           +0.144          +0.195
AXI         +0.960           +3.434           +0.095          +0.243
power       +3.229           +7.501           +0.265          +0.285
scan        +0.619           +1.123           +0.067          +0.310
==========  ===============  ===============  ==============  ==============

The models' median latest clock-to-output is 3.446 ns at the slow corner, 2.179 ns at the
typical corner and 1.489 ns at the fast corner, over 253 outputs.
