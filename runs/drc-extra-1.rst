drc-extra-1: the kit's extra DRC rules
======================================

``make signoff`` leaves the kit's extra DRC rules out, as the sign-off command does at a
release of over 10,000 cells, because flat on this 4.6 mm2 die they had not ended after
80 minutes (signoff-1). ``make drc-extra`` runs them on their own: it copies the final
DEF and GDS aside, writes a copy of the sign-off configuration with ``extra_rules =
true`` and ``patience = 12``, and runs ``signoff run ... --only drc -j 4`` on the copy, in
the background beside other work.

Three runs were made, one on each layout that looked closed when it started: the layout
of signoff-3 (commit ``8e3ed04``, started 10:07), that of signoff-4 (``d3c97f8``, 11:17),
and that of signoff-5 and release 1.0 (``a7a7021``, 12:47).

The deck runs in nine parts, each on one core: the main front-end, back-end and well
rules, which sign-off also runs, and six parts of extra rules. Minutes from the start to
the end of each part, with the markers it found:

==========================  ===========  ===========  ===========
Part                        signoff-3    signoff-4    release 1.0
==========================  ===========  ===========  ===========
main, front end             0 in 41      0 in 47      0 in 48
main, back end              0 in 48      0 in 53      0 in 57
main, wells                 0 in 41      0 in 47      0 in 49
extra1                      0 in 21      0 in 29      0 in 27
extra2                      0 in 17      0 in 24      0 in 23
extra3                      0 in 33      0 in 39      0 in 40
extra5                      0 in 31      0 in 37      0 in 38
extra0 (front-end extras)   not ended      not ended      not ended
extra4 (latch-up)           not ended      not ended      not ended
==========================  ===========  ===========  ===========

The parts extra0 (181 front-end rules such as NW, pSD, Gat and the fill keep-outs) and
extra4 (the latch-up rules LU.c and LU.c1) had not ended on any layout when this record
was written at 15:07, after 5 hours 0 minutes on the signoff-3 layout, 3 hours 50
minutes on signoff-4's and 2 hours 20 minutes on the release layout, each on one core
at full load and about 1.8 and 2.8 GB. So the run on the signoff-3 layout went past
the four hours allowed without finishing, and the run on the release layout, which is
the one that matters, got through seven of its nine parts. KLayout writes a part's
markers only when the part ends, so how far the two open parts have got is not known.
No marker was found in the seven parts that ended, on any of the three layouts.

The result is therefore incomplete: the release layout is clean under the main rules
(as sign-off also found) and under the extra parts 1, 2, 3 and 5, and the front-end
extras and the latch-up rules stay unchecked on it. A run that is to finish them needs
more than five hours for those two parts.
