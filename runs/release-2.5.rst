release-2.5: a front-end DRC fault at a row end, new layout
===========================================================

Release 2.5 lays release 2.4's netlist out again to remove a violation of the kit's rule
pSD.b that the sign-off run does not check, and adds a check that would have found it. The
RTL, outline, pins, domains, grid and bank placement are release 2.4's. This record holds
the fault and its cause, the windowed DRC check, the layout runs that led to the release
layout, the working sign-off run whose figures ``runs/signoff.csv`` now holds, the
production test on the new netlist, and the release runs.

The fault
---------

On release 2.4's layout the kit's maximal deck (``sg13g2_maximal.drc``) finds pSD.b, pSD
space under 0.31 um, at (90.045, 900.740) um. The sign-off run's DRC check leaves the kit's
extra rules out on a block of this size (``extra_rules = false``), and they never ended when
run whole (drc-extra-1 to -6), so no earlier run judged this rule there.

The always-on region is made of boxes: the west region, a corridor of three rows along each
long core edge and a pocket in each centre gap. Each box's rows were cut to whole sites
inside it, and three box edges (x = 90.08, 2,463.52 and 2,653.52 um) lay between sites. The
rows on either side therefore stopped one site apart, which left 18 one-site holes in the
corridor rows that no fill cell reached. At the reported place a ``sg13g2_buf_2`` ends the
west region's row at 89.76 um and its pSD reaches 0.16 um past its outline, to 89.92 um,
while the fill cell that starts the corridor's row at 90.24 um has its pSD from 90.17 um:
0.25 um apart. Most cells' pSD reaches 0.07 um past their outline, which leaves 0.34 um
across a hole, so only this row end broke the rule.

The box edges now stand on a site boundary, moved away from the bank beside each
(``flow/domains.tcl``): the west region ends at 89.76 um and the pockets span 2,463.84 to
2,653.44 um, so the rows of two boxes meet and the fill closes them, and no box reaches
into a bank's halo. A cell must still lie within one box of its region, so a two-site fill
cell across such an edge is split into two one-site cells (five in the release layout).
The PD_CUBE rows start six sites east of the west region, at 92.64 um (93.12 um before).

Windowed DRC
------------

``make drc-windows`` (``flow/drc_windows.py``, in ``make signoff``) runs the kit's main deck
(``ihp-sg13g2.drc``) and its maximal deck on 130 windows that cover the die: 200 um tiles,
each cut flat from the final GDS with 25 um around it (more than the 20 um of the latch-up
rule LU.a). A marker counts when its centre lies in the tile and it stays 2 um clear of the
cut's edges, where the cut itself breaks shapes. Inside each bank, which the sign-off run
checks as the kit's black box, shapes more than 3 um in from the outline are taken out
before the decks run, and a marker that lies wholly 1 um or more inside the outline is not
counted. A deck that fails, times out or writes no report fails the check.

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Layout
     - Time
     - Result
   * - release 2.4 (``d1f634c``, final DEF ``6afac576``), 8 processes
     - 20.3 min
     - FAIL, one marker counted over 130 windows: pSD.b at (89.92 to 90.17,
       899.82 to 901.66), the reported place
   * - build 5 below (final DEF ``3202791f``), 9 processes
     - 17.6 min
     - PASS, no marker counted over 130 windows
   * - release 2.5 (final DEF ``f3480b44``), 6 processes
     - 38.5 min (beside the working sign-off run and the production test)
     - PASS, no marker counted over 130 windows
   * - the reported place alone (80 to 100, 890 to 910 um), both decks
     - 15 s each
     - release 2.4: pSD.b 1 error in the cut; build 5: pSD.b 0 errors in the cut

``make drc-windows-fault`` plants a 0.5 um pSD square 0.25 um beside a cell's pSD at a row
end beside the domain gap, in a copy of the final GDS, and expects exactly that pSD.b
marker. Its first run found that the deck takes a relative report path from the input's
folder, and failed for want of the report, as a check that can't run must. The paths are
now given in full, and it passes on both layouts.

Layout
------

The new floorplan moves every cell. Each build below (runs layout-2.5-1 to -7) changed one
thing and was judged by the router's routed timing and by the sign-off command's slack and
electrical checks, on 4 threads.

.. list-table::
   :header-rows: 1
   :widths: 8 46 23 23

   * - Build
     - Change
     - Flow after the ECO (setup / hold, ns)
     - Sign-off (setup / hold, ns)
   * - 1
     - box edges on the nearest site boundary, fill split at box edges
     - +0.019 / +0.083
     - +0.0584 / +0.0818
   * - 2
     - a delay stage on the leaf of port capture registers, chosen at the tree stage
     - -0.014 / +0.091
     - not run
   * - 3
     - the same, chosen in the routed ECO (margin 0.15 ns, then 0.25 ns)
     - +0.150 / +0.083, then +0.164 / +0.072
     - +0.1814 / +0.0823, then +0.2037 / +0.0694
   * - 4
     - build 3 with the routed hold repair's margin at 0.075 ns (at 0.09 ns: about 675
       hold cells more, sign-off +0.2037 / +0.1318)
     - +0.165 / +0.123
     - +0.2039 / +0.1222, 454 hold cells more
   * - 5
     - build 3, with a buffer in front of each input of those registers that keeps
       under 0.09 ns of hold (``7c3b03b``)
     - +0.164 / +0.084
     - +0.2037 / +0.0827
   * - 6
     - box edges moved away from the banks, a delay cell in front of each register end
       between the clocks short of the capture case's hold
     - +0.153 / +0.084
     - +0.1836 / +0.0829
   * - 7
     - the routed setup repair's margin at 0.19 ns (release, ``fabdc15``)
     - +0.161 / +0.084
     - +0.1996 / +0.0829

In build 1 the worst paths ran from the sample stream's inputs to ``u_stage``'s compare
registers (``rfft_bin[4]`` to ``slice_armed[6]``). Their budget counts from the register that
sign-off takes for the tree's mean arrival (2.249 ns), and ``slice_armed[6]`` was clocked at
1.977 ns on the early side. On the flow's extraction its clock came 0.16 ns earlier than on
release 2.4's layout (2.19 against 2.31 to 2.35 ns), while on the tree stage's estimated
wires it had read 2.36 ns, above the mean of 2.24 ns. The tree builder balances on those
estimates, so build 2, which chose registers there, picked the wrong ones (28 on 11 leaves,
clock gates among them, not ``slice_armed[6]``) and was dropped. Build 3 chooses them in the
routed ECO on extracted wires. A register short of the margin plus 0.1 ns on a port path,
with 1 ns of room on its own paths and 0.2 ns of hold at its data input, moves one
``sg13g2_buf_2`` down its leaf. With the margin alone, ``block_magnitude[0]`` read +0.15 ns
in the flow and +0.1814 ns at sign-off, below release 2.1's +0.186 ns that design review row
CG-P3 holds the layout to, hence the 0.1 ns. The stage then took the hold of a scan input:
``u_search.block_addr[10]`` to ``u_stage.block_addr[4]/SCD`` fell to +0.0694 ns. Raising the
routed hold repair's margin (build 4) mended it with 454 hold cells across the block, and
judging hold at every input instead left too few registers to move (sign-off setup
+0.0608 ns), so both were dropped. Build 5 puts a ``sg13g2_buf_1`` in front of each input of
a moved register that keeps under 0.09 ns of hold.

A working sign-off run on build 5 failed its faults check, because two own checks failed on
the clean layout. The floorplan check found the halos of four banks 0.16 um inside PD_AO,
since the nearest site boundary of the west region's edge and of the west pocket's edge lay
inside the halo. The capture case kept only +0.061 ns of hold with 0.20 ns between the
clock pins, from ``u_events.event_increment[8]`` to ``u_regs.gen_counter[4].count[0]``
(+0.070 ns up to 0.191 ns of skew). Build 6 rounds each edge away from its bank and puts a
``sg13g2_dlygate4sd1_1`` in front of each register end between core_clk and axi_clk whose
func hold at the fast corner is below 0.20 + 0.07 + 0.02 ns and whose setup has 1 ns to
spare: six counter bits, after which the capture case keeps +0.070 ns up to 0.244 ns of
skew. Its sign-off setup, +0.1836 ns on a clock gate's enable from ``rfft_chirp[3]``, fell
below +0.186 ns, and the flow read that path 0.03 ns lower. Build 7 raises the routed setup
repair's margin from 0.15 to 0.19 ns.

The release layout has 80 port capture registers on 17 leaves one stage later, 11 of their
inputs buffered for hold, and 6 delay cells at ends between the clocks.

The layout moved the insertion delay that a top balances to from 2.172 to 2.509 ns at the
slow corner on core_clk (2.157 to 2.514 ns on axi_clk), and the delay stages spread the
core_clk port registers' clock by 0.309 ns (release 2.4: 0.148 ns; limit 0.5 ns). The
latest of them sees 135 ps of clock slew (limit 150 ps). ``make bank-report`` on the
release layout: banks 1.179 to 1.307 ns ahead of the registers' mean at the slow corner
(0.491 to 0.558 ns at the fast), read setup +0.263 ns, read hold +1.653 ns, input setup
+1.026 ns, input hold +0.257 ns, no hold cell at a bank, 220 hold cells from the routed
repair in the block besides the 11 input buffers and 6 delay cells above.

``make timing-compare`` against the working sign-off run below reads the flow's setup up
to 39 ps below sign-off's in func and 66 ps in shift at the slow corner, and hold within
4.9 ps, so its 10 ps rule still fails:

::

    mode   corner  sign-off worst  flow worst  mean diff ps  largest diff ps
    func   slow           0.1996      0.1606         -13.3            -39.2
    func   fast           0.0829      0.0839          +2.0             +4.9
    shift  slow          17.2228     17.1778         -44.3            -65.6
    shift  fast           0.0829      0.0839          +2.0             +4.9

Working sign-off run
--------------------

``signoff run signoff/gyantse_rcw_150.toml --record`` on build 5 failed only its faults
check (the floorplan check and the capture case above). On build 7, the release layout, the
same run (39.5 min, 4 threads, beside the windowed DRC and the production test) passed
every check and wrote its figures to ``runs/signoff.csv`` (run signoff-2.5-1), and the
MBIST, read-out and idle configurations renewed their power rows the same way:

::

    SIGNOFF PASS gyantse_rcw_150: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.4
     - Release 2.5
   * - setup, func, slow / typ / fast (ns)
     - +0.2223 / +1.2552 / +1.6466
     - +0.1996 / +1.2468 / +1.6116
   * - hold, func, slow / typ / fast (ns)
     - +0.2984 / +0.1681 / +0.0871
     - +0.1726 / +0.1246 / +0.0829
   * - setup, shift, slow (ns)
     - +16.79
     - +17.22
   * - power: workload, MBIST, read-out, idle (mW)
     - 47.27, 25.96, 20.96, 4.00
     - 47.31, 26.08, 21.00, 4.13
   * - IR drop, workload: VDD_AO, VDD_CUBE, VSS
     - 0.069%, 0.194%, 0.198%
     - 0.102%, 0.182%, 0.196%
   * - synthesized cells, placed cells besides fill
     - 24,760, 36,360
     - 24,760, 36,660
   * - cell area, wire length
     - 667,915 um2, 3.942 m
     - 671,611 um2, 3.996 m
   * - port register clock arrival, slow: core_clk / axi_clk (ns)
     - 2.172 / 2.157
     - 2.509 / 2.514

The worst setup path is a sample port input (``rfft_chirp[3]``) to a clock gate's enable in
``u_stage``, which the delay stages do not move. Idle power rose by 0.13 mW.

Production test
---------------

The production test of the release layout, in a clean clone of ``fabdc15`` beside the
working runs (``make production-test``, 4 threads, 40.0 min on the loaded machine; run
atpg-2.5-1):

.. list-table::
   :header-rows: 1
   :widths: 28 57 15

   * - Step
     - Result
     - Time
   * - ``make atpg``
     - 179,200 collapsed faults (257,530 pin faults), 3,212 patterns, 94.66% from the
       scan patterns
     - 5.5 min
   * - ``make atpg-validate``
     - every strobe of the chain test and the 3,212 patterns matches; 500 DT, 16 AU and
       RE and 100 DI faults as claimed
     - 6.0 min
   * - ``make atpg-proofs``
     - 425 of 425 RE and 100 of 100 sampled AU claims proved, 10 DT controls refuted
     - 31 s
   * - ``make mbist-faultsim``
     - 8,919 faults: 5,867 detected, 3,048 undetected, 4 unknown, no time-out
     - 21.1 min
   * - ``make atpg-coverage``
     - test coverage 98.17% (target 98.0%), fault coverage 91.50%
     -
   * - ``make capture-sta``
     - slow setup +15.828 and hold +0.183 ns, fast setup +18.437 and hold +0.084 ns with
       0.20 ns between the clock pins; +0.070 ns kept up to 0.244 ns of skew
     - 1.6 min

Coverage by class after the MBIST credit: DT 113,584, DM 5,867 (3,454 ``bank_input``,
2,405 ``bank_output``, 8 ``scan_mode``), DI 44,525, UU 2,630, TI 9,117, RE 425, AU 2,968
(1,744 ``bank_input``, 859 ``protocol``, 333 ``scan_mode``, 32 ``bank_output``), AB 0,
ND 84. PD_CUBE reaches 98.19% and PD_AO 97.91%, and ``u_cube.u_banks`` is the lowest unit
at 88.93%. The test takes 1,195,977 cycles, 47.84 ms at 25 MHz. The working build made the
same STIL file. ``make views-check`` in the same clone read every view back (LEF, five
netlist sessions, three Liberty corners, both UPF, and the STIL file with its 3,212
patterns).

Release runs
------------

Release 2.5 is commit ``50b5162``. It was built and signed off in clean clones beside the
locked files, each with an empty build folder, on 4 threads, side by side on the shared
machine, while CI ran in a third clone:

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Run
     - Time
     - Result
   * - ``make signoff`` (RTL to GDS with the patterns, own checks, the windowed DRC and
       the production test beside the whole sign-off run, MBIST, read-out and idle power;
       ``DRC_JOBS=6``)
     - 73 min 35 s
     - PASS
   * - ``make`` then ``signoff run signoff/gyantse_rcw_150.toml --release -j 4``
     - 8 min 52 s and 39 min 3 s
     - PASS
   * - ``make views-check`` (in the first clone, after ``make signoff``)
     - 3 min 39 s
     - PASS
   * - ``.ci/run`` with an empty home folder (``make ci``, 8 threads, beside both runs)
     - 16 min 4 s
     - PASS

The verdict lines::

    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS gyantse_rcw_150: 31 passed; not applicable: frozen, rebuilt, levels

Both runs compared the lock, and record held every figure to ``runs/signoff.csv`` (21 of
21 items). The faults check caught all 18 bad inputs. The own checks of ``make signoff``
passed on the final layout: scan shift through 16 chains and 5,896 flops, no control output
unknown after reset, power-down and wake, 21 faulty-memory cases, the floorplan check, the
spare cells (457 spares and 165 ties in 35 clusters), the UPF, no input-to-output path,
the windowed DRC's bad input and the windowed DRC itself (130 windows, both decks, no
marker), and the production test (98.17% test coverage, 3,212 patterns matching on every
strobe, 425 RE and 100 AU claims proved, capture hold kept up to 0.244 ns of skew). The
MBIST, read-out and idle power runs gave 26.08, 21.00 and 4.13 mW. Both clones and the
working build made the same final DEF (``f3480b44``), netlist (``e6dd77d2``) and STIL file
(``600b7439``).
