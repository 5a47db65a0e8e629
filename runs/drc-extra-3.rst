drc-extra-3: the kit's extra DRC rules on release 2.0's layout
================================================================

``make drc-extra`` on a copy of the layout of signoff-150-1, which is byte-identical to
release 2.0's (commit ``147bb21``), started at 02:09 beside the other work, 4 parts at a
time. The rule had not followed the split of the sign-off settings into a shared file in
release 1.2, and its own check stopped it (the generated configuration had no
``extra_rules = true``); it now writes a copy of the shared settings with the extra
rules and a patience of 12, and a configuration that includes that copy.

Minutes from the start to the end of each part, with the markers it found, at 03:03:

==========================  ==================
Part                        release 2.0
==========================  ==================
main, front end             0 in 38
main, back end              0 in 45
main, wells                 0 in 38
extra1                      0 in 20
extra2                      0 in 17
extra3                      0 in 30
extra5                      0 in 28
extra0 (front-end extras)   not ended
extra4 (latch-up)           not ended
==========================  ==================

As in drc-extra-1 and drc-extra-2, the front-end extras (extra0) and the latch-up rules
(extra4) had not ended when this record was written, after 54 minutes each on one core.
KLayout writes a part's markers only when the part ends, so those two parts are not
checked on this layout. The seven parts that ended found no marker.
