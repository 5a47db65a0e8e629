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
measured there, so that partial run ended in FAIL on them; the whole ECO sign-off was not
run on this trial.
