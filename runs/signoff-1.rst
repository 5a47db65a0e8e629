signoff-1: first whole sign-off run
===================================

Commit ``43075a1`` (layout of route-1), ``signoff run signoff/gyantse_rcw.toml -j 8``.
The run was stopped after 95 minutes, with the kit's extra DRC rules still running on a
single core each (extra0, extra3, extra4); so it wrote no report.json and gave no
verdict. Every other check had finished:

==============================  =========  ==============================================
Check                           Result     Figure or reason
==============================  =========  ==============================================
lock, design, size              pass       20,140 of the 62,000 planned cells synthesized
bench, coverage, mutants        pass       one survivor (below)
gatesim, equiv, rtl             pass       scan held at 0
structure                       fail       31 unread AXI bus bits not listed
crossings                       fail       a shift-mode entry that matched nothing
placement, macros, grid         pass
routing, antenna                pass       0 router violations
parasitics, corners             pass
slack                           fail       hold -0.009 ns at the fast corner, 3 bank
                                           A_DIN pins, in func and shift
clocks, sdc, constrained,       pass       setup +0.75 ns (slow, func), +2.43 ns
exceptions                                 (typical), +16.0 ns (shift)
electrical                      fail       rfft_data[48] has no port buffer
power                           pass       38.4 mW at the typical corner, banks 6.9 mW
ir                              pass       VDD_AO 0.22%, VDD_CUBE 0.15%, VSS 0.17%
lvs                             pass       banks as the kit's black boxes
drc (main, front, wells)        fail       48 markers of rule 3.1 on the TopMetal2 pin
                                           layer
drc (extra rules)               not run    stopped after 80 minutes
==============================  =========  ==============================================

Causes and fixes:

* structure: the AXI4-Lite port carries the full bus, and the registers use address bits
  11:2, data bits 3:0 and 10:8 and strobes 0 and 1. The bits are listed under
  ``[[allow]]`` with that reason. A rerun of structure and crossings on the same layout
  passed (commit ``0cecdb6``).
* crossings: the check does not search the shift mode, so the reset entry for shift
  matched nothing; it is gone.
* drc 3.1: the supply taps' pin shapes stood at x = 511.296 um and the like, off the 5 nm
  drawing grid, because the tap places were a fifth of the core width. The grid script
  now rounds them to 10 nm.
* slack and electrical: the hold repair's margin on the bank inputs is lost when its
  buffers are legalized back into their region, and the repair rebuilt logic through one
  port buffer. Both are being fixed in the flow and by a fix stage on the routed database.

The surviving mutant keeps bit 1 of ``packing_blocks`` (the count of blocks in the
encoder and packer) at 0. That count reaches 2 only in the four cycles in which the next
block is also in the alignment buffer, whose own busy flag already holds the idle status
low, so no input sequence shows the change at a port. It stays listed here as a survivor.

The figures before and after the fixes are in the next run's record.
