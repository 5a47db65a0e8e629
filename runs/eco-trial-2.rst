eco-trial-2: the metal-only ECO stage on release 2.0's base
=============================================================

The spare plan and the metal-only ECO stage stay for the new base, so the trial list
(``eco/trial.txt``, two spare inverters of cluster cube_23 put in series between write-data
register 129 and its load buffer) was written again against the layout of signoff-150-1,
where that load buffer is ``load_slew3068``, and applied with ``make metal-eco
ECO_LIST=eco/trial.txt``.

The stage wired 4 nets again, found no antenna and kept the router's timing of the base
(func setup +0.211 ns at the slow corner, hold +0.077 ns at the fast corner). The ECO's
sign-off configuration, run with ``--only frozen,goals``, passed frozen (base layers,
pins and outline: 0 changes) and the four cell goals (0 cells added, removed, resized or
moved; 4 nets rerouted). The specification's other goals need the whole run and were not
measured there, so that partial run ended in FAIL on them.

The whole ECO sign-off was then run on the trial layout (24 min 39 s)::

    SIGNOFF FAIL gyantse_rcw-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Every check of the layout passed, frozen 3 of 3 and goals 10 of 10 among them, and the
ten planted faults were caught. Record failed on 7 of 19 figures, because the rows of
``gyantse_rcw-eco`` in ``signoff.csv`` are those of release 1.2's ECO at 120 MHz (period
8.333 ns, setup +0.883 ns, power 38.6 mW, 21,490 synthesized cells); the trial is no part
of a release, so its figures were not recorded over them.
