drc-extra-2: the kit's extra DRC rules on the release 1.1 layout
================================================================

``make drc-extra DRC_EXTRA=build/drc_extra11`` on a copy of the layout of signoff-6
(commit ``448934f``, the layout of release 1.1), started at 17:32 beside the other work,
4 parts at a time. The target now points the sign-off run at its copy with ``-D
layout=``, since the configuration takes its layout folder from a variable.

Minutes from the start to the end of each part, with the markers it found, at 19:05:

==========================  ==================
Part                        release 1.1
==========================  ==================
main, front end             0 in 41
main, back end              0 in 47
main, wells                 0 in 41
extra1                      0 in 23
extra2                      0 in 20
extra3                      0 in 33
extra5                      0 in 31
extra0 (front-end extras)   not ended
extra4 (latch-up)           not ended
==========================  ==================

As in drc-extra-1, the front-end extras (extra0) and the latch-up rules (extra4) had not
ended when this record was written, after 1 hour 28 minutes each on one core (2.9 and
1.9 GB). KLayout writes a part's markers only when the part ends, so they are not
checked on this layout. The seven parts that ended found no marker. The run goes on in
the background until the session that started it ends, and a later record will give
its end if it is seen.
