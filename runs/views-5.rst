views-5: the views of release 1.2, read back
============================================

``make views`` and ``make views-check`` on the ECO layout ``build/eco/data_lost`` (commit
``a68a10f`` and later), 4 threads, 4 minutes. The views now come from the released layout
and include ``gyantse_rcw_flat.upf``, the UPF written for the flat netlist
(``doc/integration.rst``, section Power intent). The first read failed in every netlist
session on one driver::

    netlist func slow_1p08V_125C: unannotated driver spare_ao_00_tielo_0/L_LO
    netlist func slow_1p08V_125C: FAIL

The ECO took all eight inputs of that spare tie, so its net has a driver and no load, and
no wire to extract. The check now counts a driver alone on its net apart, like a spare
output on no net. On a slow SPEF with the section of ``eco_read_data_5`` taken out it
still failed (``unannotated driver spare_ao_00_mux2_1_0/X``). Every read then passed::

    lef: PASS
    netlist func slow_1p08V_125C: worst setup slack 0.8753 ns, worst hold slack 0.2515 ns, setup TNS 0.0000 ns, 0 unannotated drivers
    netlist func typ_1p20V_25C: worst setup slack 2.4528 ns, worst hold slack 0.1579 ns, setup TNS 0.0000 ns, 0 unannotated drivers
    netlist func fast_1p32V_m40C: worst setup slack 3.0959 ns, worst hold slack 0.0980 ns, setup TNS 0.0000 ns, 0 unannotated drivers
    netlist shift slow_1p08V_125C: worst setup slack 17.1455 ns, worst hold slack 0.2515 ns, setup TNS 0.0000 ns, 0 unannotated drivers
    netlist shift fast_1p32V_m40C: worst setup slack 21.4100 ns, worst hold slack 0.0981 ns, setup TNS 0.0000 ns, 0 unannotated drivers
    liberty slow_1p08V_125C: PASS
    liberty typ_1p20V_25C: PASS
    liberty fast_1p32V_m40C: PASS
    upf: PASS
    upf: domain PD_AO: 45241 netlist instances by the UPF, 45241 by rows and supply in the DEF
    upf: domain PD_CUBE: 531727 netlist instances by the UPF, 531727 by rows and supply in the DEF
    upf: 0 netlist instances in another domain by the UPF than in the layout
    upf: PASS

The first ``upf: PASS`` is the RTL-hierarchy UPF against the netlist, as in views-4; the
rest is the flat UPF. Every instance of ``final.v`` is counted, the 502,584 fill cells
and 12 banks included, and the ten used spares of ``ao_00`` fall in PD_AO with their
cluster. Read the same way, the RTL-hierarchy UPF leaves 531,259 PD_CUBE instances in
PD_AO, which is why the flat one is handed over with ``final.v``. With one PD_CUBE gate
left out of the flat list (fault ``handoff_upf_domain``), the check fails::

    upf: MISMATCH _16450_ (sg13g2_nor2_1) is in PD_AO by the UPF and on VDD_CUBE rows of PD_CUBE in the DEF
    upf: FAIL, 3 mismatches

The port budgets, with the interface specification's delays, through the models (least
slack in ns; every model figure within 40 ps of the block's own, as in views-4):

==========  ===============  ===============  ==============  ==============
Group       setup, slow      late out, slow   hold, fast      early out, fast
==========  ===============  ===============  ==============  ==============
sample      +1.394           +2.220           +0.102          +0.489
read        +1.189           +1.909           +0.246          +0.197
AXI         +3.720           +7.259           +0.110          +0.149
power       +9.768           +11.033          +0.178          +0.210
scan        +1.690           +2.273           +0.128          +0.228
==========  ===============  ===============  ==============  ==============

The AXI input setup lost 2 ps and its hold 1 ps against views-4, on the read address that
now also drives the new read mux. The netlist's worst slacks equal views-4's to the last digit, since no path of the base got
slower, and the worst paths through the new logic have more slack than those of the base
(run eco-1).
