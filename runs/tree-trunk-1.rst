tree-trunk-1: the clock trunk above the gates, against release 2.1's tree
==========================================================================

Release 2.1's tree builder made the bank advance as skew spread through a fanout
tree. On the rebuilt release 2.1 layout (``make clock-report``, routed, slow corner) its
58 gates sit 10 to 12 cells below the port and receive the clock at 1.53 to 1.74 ns,
and each gate drives its 64 registers through five stages, where a fanout of 8 needs
two. The tree has 1,223 buffers on core_clk, and 42 of its 58 pF lie below the gates.

This run builds the core_clk tree as described in the specification, section Clock tree:
the banks branch off at the port, a trunk of delay stages beside the port carries the
advance, and the flow builds short subtrees below every gate and below groups of
ungated registers before the tree builder balances the rest. Both trees were built on
the same netlist and placement (synthesis and ``3_resize`` of commit ``8ad3909``) with
four threads. The baseline is commit ``8ad3909`` built again through the ECO stage,
which reproduced place-mbist-1 exactly (+0.182 and +0.071 ns, 282 hold cells) and, at
sign-off, release 2.1's +0.1855 and +0.0704 ns. The trunk is commit ``a2b1140`` with the
tools commit after it.

Cause and fix
-------------

Three attempts failed before the committed one, each at the tree stage:

* The tree builder on the gates' own nets gave four to six stages below each gate, and
  it did not balance separate nets against each other. The gated registers came
  0.5 ns after the ungated ones, and repair added 687 hold buffers.
* Our own subtrees with the gates where synthesis left them put up to 1.2 ns below some
  gates. The bank output gates sat at the centre of the core and their registers along
  a bank's pin edge 2 mm away. The gates now move to the centre of their registers, and
  a root buffer beside a gate drives leaves that spread over more than 200 um.
* Separate branches for the gates and the ungated registers, balanced by delay stages,
  needed eight stages (0.8 ns) in front of the ungated registers, all of it uncommon
  between gated and ungated registers. Grouping the ungated registers under alike
  subtrees lets one tree serve both, and the builder balances them through their
  subtrees (skew 198 ps at the tree stage, against 444 to 622 ps with the gate pins
  taken as plain sinks).

The subtree buffers go to the centres of their clusters, where other cells already
stand, and legalization after the trees moved cells 8,773 um in total (a tree-stage
build in a scratch folder), against 2,231 um after release 2.1's tree. The cells placed
before the tree stage are now held while the clock cells and the gates find free
sites, and the clock cells alone then moved 8,067 um. That build was not routed, so
the hold has no routed figure to compare with.

Figures
-------

Timing is the router's own (placement estimates at the tree stage, global routes after
global route, extraction when routed), functional and shift modes. Clock figures come
from ``make clock-report`` (slow and fast corners; capacitance at nominal wire values
with the typical Liberty) and the bank window from ``make bank-report``. Sign-off is
``signoff run --only slack,electrical,clocks`` on each routed layout.

=======================================  ==================  ==================
Figure                                   release 2.1 tree    trunk
=======================================  ==================  ==================
**Tree stage**
setup / hold, func slow (ns)             +0.216 / +0.359     +0.191 / +0.273
setup / hold, func fast (ns)             +1.601 / +0.101     +1.593 / +0.100
setup / hold, shift slow (ns)            +17.241 / +0.359    +17.260 / +0.273
setup / hold, shift fast (ns)            +21.228 / +0.100    +21.305 / +0.100
hold buffers added                       52                  79
mean register arrival, slow / fast (ns)  2.177 / 1.030       2.440 / 1.071
register arrivals, slow (ns)             2.263 to 2.320      2.461 to 2.660
banks ahead, slow (ns)                   1.079 to 1.174      1.224 to 1.246
**After global route**
setup / hold, func slow (ns)             +0.048 / +0.189     +0.073 / +0.285
setup / hold, func fast (ns)             +1.580 / +0.003     +1.524 / +0.061
setup / hold, shift slow (ns)            +17.155 / +0.255    +17.793 / +0.316
setup / hold, shift fast (ns)            +21.258 / +0.066    +21.474 / +0.073
after its two repair rounds (ns)         +0.15 / +0.10       +0.18 / +0.10
hold buffers added there                 230                 58
**Routed, after the ECO stage**
setup / hold, func slow (ns)             +0.182 / +0.290     +0.250 / +0.260
setup / hold, func fast (ns)             +1.626 / +0.071     +1.595 / +0.079
setup / hold, shift slow (ns)            +17.364 / +0.290    +17.704 / +0.260
setup / hold, shift fast (ns)            +21.348 / +0.071    +21.485 / +0.079
hold cells in the block                  282                 137
mean register arrival, slow / fast (ns)  2.118 / 0.945       2.397 / 1.010
register arrivals, slow (ns)             2.099 to 2.296      2.440 to 2.622
banks ahead, slow (ns)                   1.119 to 1.184      1.331 to 1.366
banks ahead, fast (ns)                   0.463 to 0.531      0.520 to 0.533
bank read setup, slow (ns)               +0.206              +0.409
bank input setup, slow (ns)              +0.542              +0.373
bank input hold, fast (ns)               +0.237              +0.245
**Sign-off (slack, electrical, clocks)**
worst setup / hold (ns)                  +0.1855 / +0.0704   +0.2915 / +0.0808
core_clk arrival, slow / fast (ns)       2.109 / 0.943       2.383 / 1.006
clock skew / port skew (ns)              0.187 / 0.102       0.182 / 0.153
clock slew at typical (ps)               58.5                114.6
**Tree**
core_clk buffers, area (um2)             1,223, 20,564       878, 14,210
axi_clk buffers, area (um2)              95, 2,502           84, 1,874
gate depth below the port (cells)        10 to 12            13 to 15
subtree depth (cells), 64 / 192 regs     5 / 5               3 / 4
capacitance above / below gates (pF)     16.10 / 42.32       15.46 / 29.31
=======================================  ==================  ==================

The last row is the routed design's core_clk at the typical corner. At 1.2 V and
150 MHz it switches 3.48 against 3.34 mW above the gates and 9.14 against 6.33 mW below
them (C V^2 f of the nets alone, without the cells' internal power). Idle power follows
the part above the gates, which falls by 4% only, because on this netlist 1,637
core_clk registers have no gate. Of the trunk's 15.5 pF above the gates, their leaf
nets and clock pins take 7.6 pF (levels 17 and 18 of the report), the gates' clock
pins, the group heads and their roots 4.1 pF (levels 14 to 16), the tree from the
centre 1.9 pF, the bank branch 1.7 pF and the trunk itself 0.2 pF. The release 2.2
netlist covers most registers with gates, so its part above the gates shrinks towards
the trunk, the bank branch and the tree to the gates. The part below the gates, which
a closed gate stops, falls by 31%.

Common path pessimism removal
-----------------------------

The clock report times the worst paths with the removal on and off. On the routed
layouts it gives back 0.053 and 0.052 ns of setup at the slow corner (release 2.1's tree
and the trunk) and 0.040 and 0.026 ns of hold at the fast corner. The worst paths of
both trees run between port, bank and register clocks that part near the root, so they
show the trunk little. The hold buffers show it better: the trunk's tree needed 137
against 282. We read this as the effect of the common path, since a register path now
shares the trunk's 1.12 ns and only the 1.1 to 1.7 ns below the centre bears the 5% OCV.

What failed or went unchecked
-----------------------------

* The bank advance reads 1.33 to 1.37 ns on the routed block, not 1.2 ns. The trunk
  stopped at 1.21 ns on placement estimates, which price the bank branch's long wires
  about 0.16 ns slower than extraction (bank pins at 1.205 ns estimated, 1.047 ns
  extracted). The bank window keeps margin on both sides (+0.409 ns read setup,
  +0.373 ns input setup, +0.245 ns input hold), but the specification's E of 1.2 ns is
  not met, and the specification says so.
* A second build stopped the trunk one stage earlier (seven stages, 1.12 ns
  estimated). It reached E of 1.21 to 1.26 ns routed (0.47 to 0.49 ns fast) with 139
  hold cells, +0.301 ns read setup, +1.048 ns input setup and +0.194 ns input hold,
  but its routed setup was -0.412 ns on one MBIST compare path, from
  ``gen_group[3].gen_slice[2].dout_register[23]`` to that bank's fail bit. Repair at
  the tree stage left ``sg13g2_inv_1`` cells driving 0.17 to 0.21 pF there, which the
  global route estimate passed at +0.20 ns and the extraction did not. The same class
  failed in an earlier exploratory build, while the eight-stage build's worst routed
  path is a sample input at +0.251 ns. We suspect that the subtree buffers at the bank
  edges take the free sites that the repair would use, but this is not shown. The
  eight-stage rule stays committed, and the seven-stage build is not.
* The insertion delay rose by 0.27 ns at the slow corner (2.383 against 2.109 ns at
  sign-off) and 0.06 ns at the fast corner. About 0.2 ns of it is the advance above
  1.2 ns, and the rest is the bank branch, which now starts at its own buffer and
  reaches the banks at 1.03 to 1.07 ns against about 0.97 ns. The integration notes
  keep release 2.1's figures until a release sign-off of the new layout.
* Register arrivals spread 0.18 ns at the slow corner, like release 2.1's routed tree
  (0.20 ns), but the port registers' skew at sign-off is 0.153 ns against release 2.1's
  0.102 ns. It passes the clocks check.
* Sign-off ran slack, electrical and clocks only. Power, IR, DRC, LVS, equivalence
  and the gate-level runs were not run on this layout, and the idle power above is an
  estimate from capacitance, not the power check's figure.
* Nested gates and gates on axi_clk do not occur in this netlist. The scripts handle
  both by construction, but neither has been built.
* Gates move to the centre of their registers, which lengthens some enable wires. The
  clock-gating checks are part of the slack check and passed.
* Two exploratory builds once shared one build folder and overwrote each other's
  files. Their figures were dropped, and every figure above comes from one build
  started from a clean tree stage.
