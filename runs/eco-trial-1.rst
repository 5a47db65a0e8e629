eco-trial-1: metal-only ECO on the release 1.1 base
===================================================

The change list ``eco/trial.txt`` puts the two ``sg13g2_inv_1`` spares of cluster
cube_23 in series between write-data register 129 of the banks
(``u_cube.u_banks.write_data[129]``) and its load buffer ``load_slew2916``, 130 um
away, so the function stays as it was. ``make metal-eco ECO_LIST=eco/trial.txt`` ran on
the routed database of commit ``448934f`` (the layout of signoff-6) in 23 s on 8 threads.
The stage routed only the four touched nets, the two new ones, the register's net and the
tie net that the spares left, and the router moved no other wire::

    ECO: 2 nets made, 4 nets and 3 cells touched, 2 of them spare cells
    ECO: 0 cells added, removed, resized or moved
    ECO: router DRC markers 0
    ECO: antenna violations 0
    ECO: wires changed on 4 touched nets and 0 others

``signoff run signoff/gyantse_rcw_eco.toml -D layout=build/eco/trial --only
frozen,equiv,slack,routing,antenna -j 4`` passed all five checks in 4 min 21 s, and
frozen found no change in the base layers, pins or outline::

    PASS  equiv        6 of 6 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 140 s
    PASS  frozen       3 of 3 items passed, 143 s
    PASS  slack        30 of 30 items passed, 246 s
    PASS  routing      6 of 6 items passed, 258 s

On a copy of the trial's DEF with ``load_slew2916`` moved three sites east, frozen failed
as it should::

    fail base_layers: 2 changes: load_slew2916 (sg13g2_buf_2 gone from 3540.96 529.2 MX),
        load_slew2916 (sg13g2_buf_2 new at 3542.4 529.2 MX)
    SIGNOFF FAIL gyantse_rcw-eco (not signed off): 0 passed; failed: frozen

``make check-spares`` fails on the trial layout without the change list (the two used
inverters have their inputs off the ties and drive a load) and passes with
``SPARE_ECO=eco/trial.txt``.

==========================  ============  ============
Figure (sign-off)           Base          Trial
==========================  ============  ============
cells added / moved         --            0 / 0
nets rerouted               --            4
router violations           0             0
setup, func, slow (ns)      +0.883        +0.883
hold, func, fast (ns)       +0.092        +0.092
setup, shift, slow (ns)     +17.184       +17.184
hold, shift, fast (ns)      +0.092        +0.092
==========================  ============  ============

The worst slacks do not move, because the net had over 4 ns of setup slack. The base
figures are signoff-6's. Not run on the trial layout: DRC, LVS, gate-level simulation,
power and IR, and the project's own checks other than the spare check. The trial is no
part of the release.
