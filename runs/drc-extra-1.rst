drc-extra-1: the kit's extra DRC rules
======================================

``make signoff`` leaves the kit's extra DRC rules out, as the sign-off command does at a
release of over 10,000 cells, because flat on this 4.6 mm2 die they had not ended after
80 minutes (signoff-1). ``make drc-extra`` runs them once on their own: it copies the
final DEF and GDS aside, writes a copy of the sign-off configuration with
``extra_rules = true`` and ``patience = 12``, and runs ``signoff run ... --only drc -j 4``
on the copy, in the background beside other work.

Two runs were made. The first started at 10:07 on the layout of signoff-3 (commit
``8e3ed04``), before the changes of this release. The second started at 11:17 on the
layout of signoff-4, which release 1.0 rebuilds exactly.

The deck runs in eight parts on one core each: the main front-end, back-end and well
rules, and six parts of extra rules. Progress, with the markers found:

==========================  ====================  ====================
Part                        signoff-3 layout      signoff-4 layout
==========================  ====================  ====================
main, front end             0, 41 min             0, 47 min
main, back end              0, 48 min             0, 53 min
main, wells                 0, 41 min             0, 47 min
extra1                      0, 21 min             0, 29 min
extra2                      0, 17 min             0, 24 min
extra3                      0, 33 min             0, 39 min
extra5                      0, 31 min             0, 37 min
extra0 (front-end extras)   running               running
extra4 (latch-up LU.c)      running               running
==========================  ====================  ====================

At the time of this record the parts extra0 (181 front-end rules such as NW, pSD, Gat and
the fill keep-outs) and extra4 (the latch-up rules LU.c and LU.c1) were still running on
both layouts, after 2 hours 16 minutes and 1 hour 6 minutes. No marker had been found in
the parts that ended.
