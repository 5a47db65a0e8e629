signoff-3: SIGNOFF PASS
=======================

Layout of commit ``4863381`` (``make final``, 62 s on 12 threads), ``signoff run
signoff/gyantse_rcw.toml -j 8 --record``, 28 minutes, with the kit's extra DRC rules
left out as at a release of this size. Verdict::

    SIGNOFF PASS gyantse_rcw: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The change from signoff-2 is an antenna diode beside every signal input pin, in an
always-on row, placed before antenna repair. It removed the 11 diodes that the repair and
the router had put on input-port nets in PD_CUBE rows, where their wells would have
conducted from a powered neighbour while VDD_CUBE is off. The floorplan check now passes
on the final DEF, and the project's own gate-level checks pass on the final netlist
(``make netsim``: scan shift through 16 chains and 5,676 flops, control outputs known
after reset from an unknown start, the park and wake with every VDD_CUBE instance forced
unknown and two frames bit-exact after the wake).

=================================  ===========  ===========
Figure                             signoff-2    signoff-3
=================================  ===========  ===========
setup, func, slow (ns)             +0.697       +0.647
setup, shift, slow (ns)            +15.93       +16.22
hold, func, fast (ns)              +0.076       +0.078
hold, shift, fast (ns)             +0.040       +0.042
clock skew / latency (ns)                       0.167 / 1.686
port skew (ns)                                  0.070
IR drop VDD_AO / VDD_CUBE / VSS                 0.25% / 0.15% / 0.17%
power, typical, workload (mW)      38.9         38.9
placed cells                       31,007       31,162
cell area (um2)                    600,670      601,581
utilization (%)                                 53.3
router violations, DRC markers     0, 0         0, 0
=================================  ===========  ===========

The worst setup path is unchanged: a bank's read data into its group register, where
the slow-corner clock-to-output of 6.5 ns leaves little else. The 50 ps lost since
signoff-2 comes from small differences in the detailed routes near the banks.

Not checked by this run, as it reports: the kit's extra DRC rules and the density rules,
the insides of the banks (the kit's black boxes), glitch power, and the crossings of the
shift mode. The one surviving mutant is the equivalent one described in signoff-1.

The run was repeated from a fresh clone of commit ``bb2bed4`` with ``make signoff`` (the
whole flow, the gate-level checks, then the sign-off command; 27 minutes for the sign-off
part): SIGNOFF PASS with the same figures, the record check included. Its lock check was
not applicable there, since the clone had no copy of the locked files beside it.
