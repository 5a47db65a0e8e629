Metal-only ECOs
===============

A change list rewires the spare cells of a routed layout, and ``make metal-eco
ECO_LIST=eco/NAME.txt`` applies it to ``build/pnr`` (or the folder in ``ECO_START``) and
writes the layout to ``build/eco/NAME``. Only the touched nets are routed again, so a list
holds for the one layout that it was written against. A functional ECO also changes the
RTL; its sign-off then points ``design`` at the changed copy.

Release 1.2 was made this way: the DATA_LOST flag on ten spares of release 1.1's layout,
with the RTL, model and testbench changes as patches on a copy of the frozen design. Its
change list, patches and base digest stay in the release 1.2 commit (see the README for the
rebuild). The flag is now part of the RTL, and the stage, the spare plan and the spare-cell
check serve the new base.

Sign-off
--------

``signoff/gyantse_rcw_eco.toml`` signs off the ECO layout named by ``-D
layout=build/eco/NAME`` (default ``build/eco/trial``). It includes the settings that the
base uses, and with them the specification's limits. The ``[frozen]`` table starts from the
base's ``build/pnr/final.def`` and keeps its base layers, pins and outline, so every cell,
fill cell and pin stays where it was and only wires and vias may change. The goals hold the
cells added, removed, resized and moved to 0. ``make check-spares SPARE_ECO=eco/NAME.txt
LAYOUT=build/eco/NAME`` checks the used spares against the list.

Change lists
------------

Each line holds one edit, and ``#`` starts a comment.

=============================  =====================================================
Edit                           Effect
=============================  =====================================================
``net NET``                    makes a new net
``connect INST PIN NET``       puts the pin on the net
``disconnect INST PIN``        takes the pin off its net
=============================  =====================================================

Names are written as the DEF gives them, with escaped brackets
(``u_cube.u_banks.write_data\[129\]``). A spare input comes off its tie net when it is
connected. Any other pin that is on a net must be disconnected first, and only a spare cell
may drive a net. The stage adds, moves, resizes and removes no cell, and it stops at the
first line that would need one.

``trial.txt`` puts two spare inverters in series on a write-data net of the banks, which
keeps the function and tries the stage and its sign-off. It names the spare cluster and
the load of that net in the layout that it was written against (now release 2.1's base,
cluster cube_14 and ``rebuffer9319``; runs eco-trial-1 and eco-trial-2 tried it on the
layouts of releases 1.1 and 2.0 with cluster cube_23 and ``load_slew2916`` and
``load_slew3068``), so it must be written again against each new base before it is run
there. It is no part of a release.
