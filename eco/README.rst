Metal-only ECO change lists
===========================

A change list rewires the spare cells of a routed layout, and ``make metal-eco
ECO_LIST=eco/NAME.txt`` applies it to ``build/pnr`` (or the folder in ``ECO_START``) and
writes the layout to ``build/eco/NAME``. Only the touched nets are routed again, so a list
holds for the one layout that it was written against. The result is signed off with
``signoff run signoff/gyantse_rcw_eco.toml -D layout=build/eco/NAME``.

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
keeps the function and tries the stage and its sign-off. It is no part of a release.
