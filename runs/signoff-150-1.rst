signoff-150-1: first whole sign-off at 150 MHz
===============================================

``make signoff`` on commit ``0bb3217``, the first whole build of the 150 MHz grade with the
class fixes of place-150-2. The first two builds failed the project's own checks before
the sign-off command ran, and each failure was fixed at its cause:

* The placement step's repair resized three clamps to ``sg13g2_and2_2``. The domain rule
  knows a clamp by its cell, so two repeaters on the clamps' inputs went to VDD_AO while
  they took VDD_CUBE nets. ``make check-upf`` and the hand-off UPF writer both stopped on
  them (``upf: MISMATCH rebuffer12083 (sg13g2_buf_4) on VDD_AO takes a VDD_CUBE net and is
  no clamp``). The clamps are now held through that repair as they already were through
  the later ones.
* With the clamps held, the router put two diodes beside event clamps in the south
  corridor, on VDD_AO rows, for VDD_CUBE nets, and the legality check after detailed
  routing failed (``DPL-0033``). The isolation register, placed beside the read port, had
  drawn the status and event clamps out of the west region. Those 15 clamps are now held
  in the west region through global placement, beside the counters and the power
  controller that they feed.

The third build passed every own check on its final layout (scan shift through 16 chains
and 5,693 flops, reset from X, power-down and wake with DATA_LOST held while parked, the
floorplan check on the placed and the final DEF, 457 spares and 165 ties as planned, the
UPF with 225 clamps, no path from an input port to an output port), and the sign-off
command, run with ``--record``, gave::

    SIGNOFF PASS gyantse_rcw_150: 30 passed; not applicable: frozen, rebuilt, levels, record

in 20 min 7 s, with the lock compared, faults 10 of 10 and 17 figures recorded in
``signoff.csv``. Worst slack per mode and corner, in ns:

==========  ==========  ==========  =============  ============
Mode        Corner      Setup       Output setup   Hold
==========  ==========  ==========  =============  ============
func        slow        +0.2035     +0.943         +0.224
func        typical     +1.356      +1.424         +0.122
func        fast        +1.808      +1.670         +0.0670
shift       slow        +13.856     +21.107        +0.224
shift       fast        +20.225     +22.61         +0.0670
==========  ==========  ==========  =============  ============

The worst setup path is a bank read (``u_bank_g3_s0`` to its group register), the worst
output path the isolation enable to ``dop_rsp_data[35]``, and the worst hold a scan input
in both modes. The clock trees' mean arrival at the port registers, which is the insertion
delay that a top balances to, was 2.158 ns (core_clk) and 2.194 ns (axi_clk) at the slow
corner, 1.375 and 1.409 ns at the typical corner and 0.932 and 0.984 ns at the fast corner,
with at most 0.131 ns of skew at the port registers. Other figures: static IR drop VDD_AO
0.378%, VDD_CUBE 0.190%, VSS 0.231% against 1.6%; power 50.21 mW in the workload run at
the typical corner (the workload ran at 6.668 and 13.336 ns); cell area 626,532 um2,
utilization 54%; 33,740 cells placed besides fill (22,691 from synthesis, 227 hold
buffers, 178 pin diodes, 457 spares and 165 ties); routing and DRC clean, the kit's
extra rules and density not run.

The mutant sample listed one survivor, ``beat_last`` stuck at 0 in the cone of
``fill_buffer_next`` (``tb/README.rst``, section Surviving mutants).
