drc-extra-6: the kit's extra DRC rules on release 2.2's layout
==============================================================

``make drc-extra`` (the sign-off command's DRC check with ``extra_rules = true`` and a
patience of 12, on a copy of the final DEF and GDS) ran in the first release clone of
commit ``f886db7`` after ``make signoff``, started at 18:49 with four parts at a time on
the shared machine. The parts began at 18:57. Minutes from then to the end of each part,
with the markers found, as read at 19:58:

==========================  ===============================
Part                        drc-extra-6
==========================  ===============================
extra1                      0 in 33
extra2                      0 in 36
extra5                      0 in 51
extra3                      0 in 57
main, wells                 started at 19:53, not ended
main, front end             started at 19:57, not ended
main, back end              not started
extra0 (front-end extras)   not ended in 61
extra4 (latch-up)           not ended in 61
==========================  ===============================

The four extra parts that ended found no marker. The main parts repeat the rules that the
sign-off command's DRC check ran in both release runs, where they passed. The front-end
extras and the latch-up rules never ended on any earlier layout (300 minutes in
drc-extra-5), so they are unchecked on this one too. The run goes on until the session
stops, which ends it.
