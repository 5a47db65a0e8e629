views-4: the views of release 1.1, read back
============================================

``make views`` and ``make views-check`` on the layout of signoff-6 (commit ``448934f``),
2 threads, 4 minutes. The first read failed in every netlist session::

    netlist func slow_1p08V_125C: worst setup slack 0.8753 ns, worst hold slack 0.2515 ns,
        setup TNS 0.0000 ns, 457 unannotated drivers
    netlist func slow_1p08V_125C: FAIL

The 457 drivers are the spare cells' outputs, which are on no net and so carry no
parasitics. The check now counts those apart and fails only on a driver that is on a net
without parasitics, which it still did on a SPEF with one net's section taken out
(``unannotated driver u_cube.u_banks.u_bank_g1_s0.u_macro/A_DOUT[0]``). Every read then
passed::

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

==================  ==================  ====================
Worst slack (ns)    netlist and SPEF    sign-off (signoff-6)
==================  ==================  ====================
func setup, slow    +0.8753             +0.8830
func hold, fast     +0.0980             +0.0925
shift setup, slow   +17.1455            +17.1840
shift hold, fast    +0.0981             +0.0925
==================  ==================  ====================

The port budgets, with the interface specification's delays, through the models. Least
slack in ns, from the routed block's own timing. Every model figure lies within 40 ps of
the block's:

==========  ===============  ===============  ==============  ==============
Group       setup, slow      late out, slow   hold, fast      early out, fast
==========  ===============  ===============  ==============  ==============
sample      +1.394           +2.221           +0.102          +0.489
read        +1.189           +1.910           +0.246          +0.197
AXI         +3.722           +7.259           +0.111          +0.149
power       +9.768           +11.034          +0.178          +0.210
scan        +1.690           +2.275           +0.128          +0.228
==========  ===============  ===============  ==============  ==============

The UPF check found all 225 clamps named and the 468 PD_CUBE spare cells and ties in
PD_CUBE by the UPF's pattern. Not read: the GDS (sign-off's drc and lvs read it), and the
models in shift mode, which they do not cover.
