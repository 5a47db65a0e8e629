signoff-5: SIGNOFF PASS with buffered scan inputs
=================================================

Layout of commit ``a7a7021`` (``make final``, 106 s on 8 threads), ``signoff run
signoff/gyantse_rcw.toml -j 8 --record`` beside the locked files, 24 minutes. Verdict::

    SIGNOFF PASS gyantse_rcw: 30 passed; not applicable: frozen, rebuilt, levels, record

The one change from signoff-4 is an always-on buffer at each of the 15 scan input pins
of the PD_CUBE chains, so that the ports drive 5 to 8 fF instead of up to 0.23 pF
(run views-3). The lock and the die-area goal passed again, and the six planted faults
were caught. ``runs/signoff.csv`` now holds this run's figures. The project's own checks
passed on a trial build whose final DEF is identical to this one (``make netsim``,
``make check-final``, ``make io-paths``), and the hand-off views read back clean
(views-3).

=================================  ===========  ===========
Figure                             signoff-4    signoff-5
=================================  ===========  ===========
setup, func, slow (ns)             +1.130       +1.101
setup, shift, slow (ns)            +16.42       +16.37
hold, func, fast (ns)              +0.084       +0.095
hold, shift, fast (ns)             +0.040       +0.042
clock skew / latency (ns)          0.204 /      0.201 /
                                   1.902        1.908
port skew (ns)                     0.097        0.100
IR drop VDD_AO / VDD_CUBE / VSS    0.26% /      0.26% /
                                   0.16% /      0.15% /
                                   0.16%        0.16%
power, typical, workload (mW)      39.2         39.6
synthesized / placed cells         21,530 /     21,530 /
                                   31,398       31,621
cell area (um2)                    602,865      605,652
utilization (%)                    53.3         53.4
hold buffers in the block          191          334
bank arrival spread, slow (ns)     0.094        0.075
hold buffers at the bank inputs    6            4
router violations, DRC markers     0, 0         0, 0
=================================  ===========  ===========

The new buffers moved the placement enough that the clock tree came out differently, and
hold repair put 143 more buffers on paths between registers, none of them at the banks.
The banks stay 0.91 to 0.99 ns ahead of the registers at the slow corner. ``make
timing-compare`` on this run gives the same picture as timing-1: hold within 1.7 ps on
the 20 worst endpoints of each mode, and setup up to 43 ps (func) and 23 ps (shift)
pessimistic in the flow.

Not checked by this run, as it reports: the kit's extra DRC rules (drc-extra-1) and the
density rules, the insides of the banks, glitch power, and the crossings of the shift
mode.
