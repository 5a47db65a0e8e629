route-1: first layout to GDS
============================

Commit ``43075a1``, ``make final`` with 8 threads: about 20 s to placement, 10 s for the
timing repair, 20 s for the clock trees, 40 s for routing and 17 s for the GDS.

=====================  ======================  =====================
Stage                  Setup WNS / TNS (ns)    Hold WNS (ns)
=====================  ======================  =====================
resize                 +0.88 / 0
clock tree             -0.06, +0.83 repaired   0.00, +0.10 repaired
global route           +0.87 / 0               -0.02, +0.05 repaired
detailed route         +0.91 / 0               +0.03
=====================  ======================  =====================

The router ended with no violation and no antenna fault, on Metal2 to Metal5. The
design holds 30,898 cells and 595,733 um2 of cell area, 53.2% of the core with the banks,
plus fill. About 3,200 of the cells are tie cells: the repair split the banks' constant
mask and test pins, and the scan flops' reset pins, to a fanout of 8.

Two findings changed the flow. The axi_clk tree came out 1.3 ns shorter than core_clk's,
which failed hold from the always-on registers into the core by up to 0.36 ns, so the
clock tree stage adds buffers at the axi_clk port until both mean arrivals match (1.907
against 1.918 ns). The router found a VDD_AO to VSS short on TopMetal2, where the last VSS
strap of a band lay on the north VDD_AO strap, and the grid script now stops the band
before it.

Not checked here: the shift mode is repaired only through the sign-off run; the banks'
clock pins sit 0.3 to 0.8 ns early by the tree builder's own choice, which was not planned
as useful skew; cells move up to about 320 um when the regions are restored after a
repair, which is not reviewed cell by cell.
