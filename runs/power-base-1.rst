power-base-1: release 2.1's power in the peak, read-out, idle and MBIST windows
================================================================================

Release 2.1's layout was rebuilt from commit ``8a62667`` in a clean clone with an empty
build folder (``make THREADS=4``, 7 min 54 s). Its peak and MBIST figures below equal
those of signoff-mbist-1 to the last digit printed, IR drop included. On that layout we ran the
sign-off command's power and IR checks (``--only power,ir -j 4``) once per window, each in
its own output folder, two runs at a time. Every check passed, and the activity covered
100% of the 127,933 pins in each window, the short idle window included. From main's tree,
``make power-windows POWER_WINDOWS=idle`` and ``make power-split`` on the same layout
repeated the idle run with the same figures and tables.

Windows
-------

The testbench prints no figure for these windows, so they are given as times of a bench run
at ``+period_ns=6.667``. With the simulator's 1 ps step the clock runs at 6.668 ns, and
core edge k (counted from 0) falls at 3.334 + 6.668 k ns. The RTL and the testbench of
``8a62667`` and of main are the same and the bench is cycle-exact, so the times hold for both
releases.

We found the windows with a probe module (``tests/windows/window_probe.sv``) that
instantiates the unchanged bench. At every core edge it prints the sampled ports together
with ``port_enable``, ``cube_idle``, the MBIST busy levels, any bank enable, the core's bank
work and partial-block status, and it prints every AXI handshake.
``tests/windows/find_windows.py`` reads the twelve traces (``make power-window-trace``, all
twelve runs BENCH PASS). An idle edge has both resets released, scan off, no park request
or acknowledge, the port enable high, ``cube_idle`` high, no MBIST busy, both readies high,
no ``rfft_valid``, ``dop_req_valid`` or ``dop_rsp_valid`` and no bank access. AXI traffic is
allowed and counted.

=========  ============  ========  ========  =================  ==========================
Window     Run           from_ns   to_ns     edges              AXI accesses in it
=========  ============  ========  ========  =================  ==========================
peak       workload      (none)    (none)    0 to 18633         8 reads (counter check)
read-out   workload      109921    123605    16485 to 18536     none
idle       axi           3620      8001      543 to 1199 (end)  94: 7 counter clears, 12
                                                                CONFIG writes, 75 reads
MBIST      mbist         5364      278526    (run's figures)    21: 2 writes, 19 reads
=========  ============  ========  ========  =================  ==========================

* Peak is what ``signoff/gyantse_rcw_150.toml`` measures, the whole workload run. The
  full-rate stream (16,384 beats at one a cycle, edges 38 to 16421, with a read in every
  free cycle) is 88% of that run. The rest is reset and wake (38 edges), the drain, the
  read-out and the counter check. Measured alone (253 to 109501 ns, a temporary
  configuration in the clone, power check only) the stream takes 54.75 mW, 4.9% above the
  whole run. We kept the whole run as peak. The peak target compares the same window on
  both releases, and the IR limit has ample room (0.415% against 1.6%). As a check on the
  windows, the stream and the read-out hold 99.85% of the run's energy.
* Read-out starts just before the falling edge that drives the first of the 2,048
  read-back requests (accepted at edge 16485) and ends after the last response, sampled at
  edge 18536. No sample or AXI traffic falls in it.
* Idle is the longest stretch in any of the twelve runs, from the edge after the last block
  of the axi run is written (``cube_idle`` rises after edge 542) to the run's end at
  8001.6 ns. The next longest are 270 edges (axi run, 45 accesses) and 184 edges (mbist
  run, 24). No idle stretch longer than 48 edges is free of AXI traffic.

Figures
-------

Typical corner, in mW. The four categories add up to the total and include the leakage.

==================  ======  ========  ======  ======
Figure              peak    read-out  idle    MBIST
==================  ======  ========  ======  ======
total               52.17   35.95     19.83   39.48
clock               9.67    8.96      8.05    8.56
sequential          25.09   16.21     11.68   14.38
combinational       8.77    2.91      0.10    4.80
banks (macro)       8.64    7.88      0.005   11.75
leakage             0.013   0.013     0.013   0.013
IR VDD_AO (%)       0.415   0.414     0.421   0.4135
IR VDD_CUBE (%)     0.206   0.135     0.083   0.146
IR VSS (%)          0.214   0.160     0.095   0.154
==================  ======  ========  ======  ======

The idle window has the largest VDD_AO drop, 0.421%. Its worst point is the same axi_clk
leaf buffer as in the other windows, and the 94 AXI accesses account for the difference.
Every drop stays far within the 1.6% limit.

Split
-----

``flow/power_split.py`` (``make power-split POWER_RUN=... LAYOUT=...``) reads a run's
``power/instances.tsv``, ``power/clocks.log`` (the check's own clock and register classes),
``activity/activity.tcl`` (the toggle rate and high probability of every pin, which the
check annotated) and ``report.json``, together with the layout's ``final.v`` and ``final.def``.
It fails unless its categories add up to the report's figures, unless every clock cell is
reached from a clock port, and on any line it cannot parse. It was seen to fail on three
bad copies of the peak run (``make power-split-check``): a garbled line in
``instances.tsv``, one instance 0.1 mW off and a tree buffer classed as a register. Each
run's tables are in ``build/power_split/WINDOW``, namely ``units.tsv``,
``registers.tsv``, ``gates.tsv``, ``levels.tsv``, ``tree_served.tsv`` (the tree above the
gates by the units that it serves) and ``summary.txt``. Flow-inserted logic
is given the unit of the loads that it drives. Tree cells below a gate count with the
gate's unit, and tree cells above the gates count as the clock tree.

=====================  ======  ======  ========  ======  ======
Unit (mW)              cells   peak    read-out  idle    MBIST
=====================  ======  ======  ========  ======  ======
u_cube.u_banks         7,928   12.76   11.84     0.54    18.96
  of it the banks      12      8.64    7.88      0.005   11.75
u_cube.u_search        6,290   7.45    3.18      3.19    3.21
clock tree, clk        390     6.94    6.94      6.94    6.94
u_cube.u_align         4,909   6.77    0.73      0.72    0.73
u_cube.u_pack          4,988   5.33    3.66      3.65    4.14
u_cube.u_stage         2,692   4.87    0.67      0.66    0.67
u_cube.u_read          1,904   3.45    4.73      0.19    0.89
u_cube.u_encode        1,165   1.01    0.56      0.56    0.57
clock tree, axi_clk    95      0.98    0.98      0.98    0.98
u_ao.u_regs            2,606   0.93    0.93      0.93    0.93
u_cube.u_mbist         565     0.78    0.78      0.77    0.78
the rest               (many)  0.92    0.96      0.71    0.70
=====================  ======  ======  ========  ======  ======

A register group is one RTL register, named as in the netlist without its bit index. The
activity gives each bit's toggles alone, so a group's load duty (the fraction of the
window's clock cycles in which the register changed value) is known only between two
bounds. The lower bound is its busiest bit, and the upper bound is the union of independent
bits, capped by its gate's open cycles. In idle the two agree for nearly every group. For
data registers in the busy windows they lie far apart. The top 15 groups in idle, every one
without a gate:

================================  ====  ========  ===============
Register group                    bits  idle mW   load duty
================================  ====  ========  ===============
u_cube.u_pack.frame_data          192   1.243     0
u_cube.u_pack.place_word          180   1.158     0
u_cube.u_pack.group_word          124   0.798     0
u_cube.u_search.beat_sum          120   0.776     0
u_ao.u_regs.event_count           224   0.719     0.003 to 0.030
u_cube.u_search.length_gap        80    0.516     0
u_cube.u_search.length_top        64    0.416     0
u_cube.u_search.beat_data         64    0.415     0
u_cube.u_align.enc_data           64    0.415     0
u_cube.u_encode.code_value        64    0.413     0
u_cube.u_search.mapped_gap        56    0.361     0
u_cube.u_banks.bank_row           36    0.232     0
u_cube.u_mbist.track_row          36    0.232     0
u_cube.u_pack.start_pointer       32    0.207     0
u_cube.u_read.queue_addr          22    0.142     0
================================  ====  ========  ===============

The 58 gates (``sg13g2_slgcp_1``) cover 3,912 registers, and the fraction of clock cycles
that each family passes is:

================================================  =====  =====  ========  =====  =====
Gate family                                       gates  peak   read-out  idle   MBIST
================================================  =====  =====  ========  =====  =====
u_stage slices (gen_buffer, gen_beat)             16     0.055  0         0      0
u_align slots (gen_slot, gen_beat)                24     0.037  0         0      0
u_search cost steps                               4      0.879  0         0      0
u_banks output registers (gen_group, gen_slice)   12     0.220  0.249     0      0.125
u_banks write data                                1      0.110  0         0      0.500
u_read response                                   1      0.879  0.998     0      0
================================================  =====  =====  ========  =====  =====

The clock tree, counted in cells from the clock port, has on core_clk a root, a fanout
tree to depth 13, leaf buffers at depths 14 and 15 that clock the ungated registers, the
gates at depths 11 to 13 and their subtrees at 12 to 17. The banks hang at
depths 7 and 8 for their clock advance. On axi_clk a chain of ten single cells at depths
1 to 10 (0.084 mW in all) leads to a fanout to depth 18. The 485 cells above the gates take
7.92 mW in every window, since nothing above a gate ever stops. Of that power, 5.80 mW goes
to branches that feed only ungated registers, 0.80 mW to branches that feed only gates,
1.01 mW to branches that feed both (0.27 mW of it the banks too) and 0.31 mW to the banks
alone.

================================  =====  =====  ========  =====  =====
core_clk levels (mW)              cells  peak   read-out  idle   MBIST
================================  =====  =====  ========  =====  =====
depths 1 to 8 above the gates     32     1.07   1.07      1.07   1.07
depths 9 to 13 above the gates    110    2.28   2.28      2.28   2.28
depths 14 and 15 (leaf buffers)   248    3.59   3.59      3.59   3.59
gates, depths 11 to 13            58     0.21   0.15      0.13   0.16
below the gates, depths 12 to 17  833    1.55   0.89      0.00   0.48
================================  =====  =====  ========  =====  =====

What could stop
---------------

Each part below counts dynamic power in cycles in which nothing under it loads. A register
counts in the cycles in which it did not change (its group's duty, between the two bounds
above). A tree cell or gate counts in the cycles in which no sink below it loads, where a
bank needs its clock while its A_MEN is high. A gated branch counts in the open cycles in
which none of its registers loads. The floor is the total less all of these, the power
with every holding register, idle branch and unneeded tree cell stopped. It is a bound and
assumes a perfect enable for every register and every tree cell. Each range spans the two
duty bounds.

===================================  ============  ============  ============  ============
mW                                   peak          read-out      idle          MBIST
===================================  ============  ============  ============  ============
total                                52.17         35.95         19.83         39.48
ungated registers (1,976)            13.07         11.67         11.68         11.73
  in groups that never load          1.18          11.30         10.80         10.72
  stoppable                          3.24 to 9.76  11.45 to      11.60 to      11.20 to
                                                   11.60         11.64         11.47
tree above the gates (485)           7.92          7.92          7.92          7.92
  stoppable                          2.28 to 5.02  6.63 to 7.13  7.37 to 7.45  6.16 to 6.87
gates (58), stoppable                0.16 to 0.18  0.13 to 0.14  0.13          0.15
gated branches, idle while open      0.18 to 7.36  0.03 to 2.73  0             0.01 to 1.95
floor                                29.8 to 46.3  14.4 to 17.7  0.60 to 0.74  19.0 to 22.0
target                               at most       at most       at most       measured
                                     52.17         30.56         9.91          again
===================================  ============  ============  ============  ============

No target lies below its floor, so the split does not put any target out of reach:

* Idle must lose 9.91 mW of its 19.83 mW. Almost all of the idle power can stop, 11.6 mW
  in ungated registers that hold their value and 7.4 mW in the tree above the gates. The
  ungated registers of u_pack, u_search, u_align, u_encode, u_scale and u_mbist take
  9.05 mW in idle, and the tree cells that serve only those units 2.77 mW. Stopping both
  leaves 8.0 mW, below the target before any shared tree cell stops. What stays is
  the AXI side (the axi_clk tree at 0.98 mW, u_ao.u_regs at 0.93 mW and u_ao.u_axil at
  0.18 mW, with 94 accesses in the window), the registers loaded at a port's accept edge,
  which keep their hold muxes, and the new trunk. The axi_clk chain shows what a
  single-path trunk costs: ten cells take 0.084 mW.
* Read-out must lose 5.39 mW of its 35.95 mW. The datapath from the search to the packer
  holds its value in this window (u_search, u_align, u_encode, u_pack and u_scale have
  8.27 mW in ungated registers and 2.51 mW in tree cells that serve only them), while the
  read path and banks keep working. A coarse gate on the datapath with its tree branch
  reaches the target alone.
* Peak may not rise. Its floor (29.8 to 46.3 mW) leaves room, and the new gates must cost
  no more than the hold muxes and tree that they replace.

Not run, and limits
-------------------

The new layout does not exist yet, so these are the figures of release 2.1 alone. The duty
of a multi-bit register is bounded, not measured, because the run folder keeps per-bit
toggle counts only. The floors therefore span a range, and the lower floor assumes an
oracle enable. Glitch power is left out, as the check notes, since its activity comes from
a run without cell delays. The stream-only run was made once in the clone from a
configuration that is not committed, and without the IR check.
