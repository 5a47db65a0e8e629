eco-trial-3: the metal-only ECO stage on release 2.1's base
=============================================================

The spare plan was laid afresh for release 2.1, so the trial list (``eco/trial.txt``) was
written again against this base: the two inv_1 spares of cluster cube_14, the nearest to
write-data register 129 of the banks (73 um away), put in series between that register
and ``rebuffer9319``, one of the two repair inverters that it drives. The base is the
layout of commit ``1adaa7b``, whose flow inputs equal release 2.1's, and the list, as
committed in ``5910ed0``, was applied with ``make metal-eco ECO_LIST=eco/trial.txt``.

The stage took 50 s. It wired 4 nets again and no other, found no antenna, and kept the
router's timing of the base: func setup +0.182 ns at the slow corner and hold +0.071 ns
at the fast corner. ``make check-spares SPARE_ECO=eco/trial.txt LAYOUT=build/eco/trial``
passed: 457 spares and 165 ties in 35 clusters as planned, with only the two spares of
the list wired.

The whole ECO sign-off was then run on the trial layout, 8 threads, 41 min 44 s, beside
the kit's extra DRC rules and an equivalence run::

    SIGNOFF FAIL gyantse_rcw-eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, levels

Every check of the layout passed: frozen 3 of 3 (base layers, pins and outline
unchanged), goals 10 of 10 (no cell added, removed, resized or moved), slack (setup
+0.18552 ns, hold +0.070371 ns, the base's figures), drc, lvs, antenna, equiv, gatesim and
the ten planted faults among them. Record passed 10 of 19 items. It failed because the
rows of ``gyantse_rcw-eco`` in ``signoff.csv`` are still those of release 1.2's ECO at
120 MHz (7 figures out of their tolerance, among them setup +0.883 ns, 21,490 synthesized
cells and 3,230,100 um of wire), and because the two MBIST figures of the bench are not
listed there. The trial is no part of a release, so its figures were not recorded over
them. The extra DRC rules were not run in this sign-off (``decks.extra_rules`` is false),
and density was not checked.
