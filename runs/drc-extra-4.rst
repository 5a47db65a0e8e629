drc-extra-4: the kit's extra DRC rules on the layouts of releases 2.0 and 2.1
==============================================================================

The two parts of the kit's extra rules that had never ended on any layout, the front-end
extras (extra0) and the latch-up rules (extra4), were given as long as the session
allowed. The sign-off command's DRC check ran with ``extra_rules = true`` and a patience
of 12, 4 parts at a time, each in a folder of its own with a copy of its layout:

* release 2.0's layout (``147bb21``, the copy of drc-extra-3), started at 03:27 at the
  start of the session, in ``build/drc_extra20``, with the rule's generated configuration;
* release 2.1's layout (signoff-mbist-1, whose DEF and netlist the release clone of
  ``8a62667`` rebuilt byte for byte), started at 04:15 once it existed, by ``make
  drc-extra``.

Minutes from each run's start to the end of each part, with the markers found:

==========================  ===============  ===============
Part                        release 2.0      release 2.1
==========================  ===============  ===============
main, front end             0 in 39          0 in 41
main, back end              0 in 45          0 in 47
main, wells                 0 in 39          0 in 40
extra1                      0 in 24          0 in 21
extra2                      0 in 21          0 in 19
extra3                      0 in 32          0 in 32
extra5                      0 in 31          0 in 29
extra0 (front-end extras)   not ended in 300            not ended in 251
extra4 (latch-up)           not ended in 300            not ended in 251
==========================  ===============  ===============

Each of extra0 and extra4 runs flat on one core, and KLayout writes a part's markers only
when the part ends, so neither has a result on either layout. When this record was written at 08:27, the two parts had run 5 h 0 min from the start
of release 2.0's run (4 h 53 min on their core) and 4 h 11 min from the start of release
2.1's, and all four were still running; the session's stop ends them. Those two parts stay
unchecked, as on the layouts of releases 1.0 and 1.1 (drc-extra-1 and drc-extra-2) and in
drc-extra-3. The seven parts that ended found no marker on either layout. Density rules
were not run, and the banks are checked as the kit's black boxes.
