place-1: first placement on the floorplan
=========================================

Commit ``4f619d8``, ``make place`` (20 s from RTL with 8 threads).

The floorplan, grid, scan swap, global placement, chain stitching and legalization ran
clean. The global route estimate had no overflow against the real track count (eight
gcell edges over the reduced capacity of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above,
all at the datapath centre). The floorplan check passed and the early sign-off run
passed once the scan ports had their 40% budgets and every case analysis its reason.

Before any timing repair, setup at the slow corner read::

    worst slack max -0.50
    tns max -6.47

Timing-driven global placement could not run, because the two exclusive regions cover
every row and leave its buffers no room. The failing paths ran from the core's
event increment registers, through their clamps, into the 32-bit counter adders in the
west always-on region, about 2 mm away. These are core_clk to axi_clk paths with one core
period, as the plan intends, so no RTL change followed. A repair stage after placement
(``flow/resize.tcl``), with the regions lifted while it inserts cells and every new cell
assigned to its domain by what it drives before legalization, took setup to +0.88 ns
(route-1).

=====================  ===========  ==========
Figure                 place-1      route-1
=====================  ===========  ==========
setup WNS (ns)         -0.50        +0.88 after resize
setup TNS (ns)         -6.47        0
cells                  25,882       30,898 routed
cell area (um2)        553,535      595,733 routed
=====================  ===========  ==========
