signoff-4: SIGNOFF PASS on the closed layout, with the lock compared
=====================================================================

Layout of commit ``d3c97f8`` (``make final``, 85 s on 8 threads), ``signoff run
signoff/gyantse_rcw.toml -j 8 --record`` from the working copy beside the locked files,
22.5 minutes, with the kit's extra DRC rules left out as at a release of this size (run
drc-extra-1 has them). Verdict::

    SIGNOFF PASS gyantse_rcw: 30 passed; not applicable: frozen, rebuilt, levels, record

The lock was compared and passed (``0 of 1 locked files are missing or changed``), and
the new goal on the die area passed (``4.6414e+06 (at least 4.641e+06)`` and ``at most
4.642e+06``). The faults check ran six planted faults of the project's own checks and
each failed its check on the planted copy (it was N/A before). ``record`` is N/A because
the run wrote ``runs/signoff.csv``, which later runs are held to.

The changes since signoff-3 are the scan-output clamps in the RTL and the UPF, the bank
clock planned 1.0 ns ahead of the registers (run bank-1), and the flow's parasitics
corrected to sign-off's corners (run timing-1). The project's own checks pass on this
layout: ``make netsim`` (scan shift through 16 chains and 5,676 flops, no control output
unknown after reset, power-down and wake with the clamps and ``scan_out[15:1]`` held),
the floorplan check on the final DEF and the input-to-output path check.

=================================  ===========  ===========
Figure                             signoff-3    signoff-4
=================================  ===========  ===========
setup, func, slow (ns)             +0.647       +1.130
setup, shift, slow (ns)            +16.22       +16.42
hold, func, fast (ns)              +0.078       +0.084
hold, shift, fast (ns)             +0.042       +0.040
clock skew / latency (ns)          0.167 /      0.204 /
                                   1.686        1.902
port skew (ns)                     0.070        0.097
IR drop VDD_AO / VDD_CUBE / VSS    0.25% /      0.26% /
                                   0.15% /      0.16% /
                                   0.17%        0.16%
power, typical, workload (mW)      38.9         39.2
synthesized / placed cells         21,508 /     21,530 /
                                   31,162       31,398
cell area (um2)                    601,581      602,865
utilization (%)                    53.3         53.3
hold buffers                       368          191
router violations, DRC markers     0, 0         0, 0
coverage lines / branches (%)      99.7 / 99.5  99.7 / 99.5
mutants all / control (%)          96.7 / 100   100 / 100
=================================  ===========  ===========

The worst setup path is no longer at a bank: it runs from a group's load flag through
the read port's select into ``dop_rsp_data[142]``. The worst hold is the shift-mode path
from ``axi_rst_n`` into the first stage of the AXI reset synchronizer (+0.040 ns). The
flow repairs hold in func only, where both resets have no hold check, so this path gets
no repair of its own; it is listed as a weakness in the README. The mean register clock
arrival grew by 0.22 ns, since the banks are now clocked ahead of it.

Not checked by this run, as it reports: the kit's extra DRC rules and the density rules,
the insides of the banks (the kit's black boxes), glitch power, and the crossings of the
shift mode.
