drc-extra-5: the kit's extra DRC rules on release 2.1's layout, for five hours
===============================================================================

The two parts of the kit's extra rules that had never ended on any layout, the front-end
extras (extra0) and the latch-up rules (extra4), were started again on release 2.1's
layout at the start of a session, in their own folder, and given five hours.
``make drc-extra`` (the sign-off command's DRC check with ``extra_rules = true`` and a
patience of 12, 4 parts at a time) ran at 08:41 on the final layout of commit
``1adaa7b``, whose flow inputs equal release 2.1's; the parts started at 08:52, once the
layout was streamed. The machine also ran CI twice, the formal proofs, an ECO trial with
its sign-off and equivalence runs during the first three hours.

Minutes from the run's start to the end of each part, with the markers found, beside
drc-extra-4's run on the same layout:

==========================  =================  =================
Part                        drc-extra-5        drc-extra-4
==========================  =================  =================
main, front end             0 in 90            0 in 41
main, back end              0 in 105           0 in 47
main, wells                 0 in 87            0 in 40
extra1                      0 in 45            0 in 21
extra2                      0 in 52            0 in 19
extra3                      0 in 75            0 in 32
extra5                      0 in 70            0 in 29
extra0 (front-end extras)   not ended in 300   not ended in 251
extra4 (latch-up)           not ended in 300   not ended in 251
==========================  =================  =================

When this record was written at 13:42, 5 h 0 min after the run's start and 4 h 50 min
after the two parts began, extra0 and extra4 were still running, each on one core, with
279 and 280 min of processor time, and neither had written a marker database, which
KLayout writes only when a part ends. The session's stop ends them. Both parts therefore
stay unchecked on release 2.1's layout, as on every layout before it (drc-extra-1 to -4).
The seven parts that ended found no marker. Density rules were not run, and the banks are
checked as the kit's black boxes.

A stricter antenna probe
------------------------

``signoff help closing`` notes that the kit's antenna deck gives a net credit for a diode
that only a higher metal joins, and shows a stricter copy. That copy, made at run time
outside the repository from the kit's ``antenna.drc`` as the help shows, ran on the same
checked GDS on one core in 55 min 52 s and found no marker in any of its categories. No
planted antenna was run through it, so it shows only that the deck found nothing here.
