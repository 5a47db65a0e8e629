timing-mbist-1: flow against sign-off on the release 2.1 layout
===============================================================

``make timing-compare`` on the layout of signoff-mbist-1 (release 2.1's), which reads the
worst setup and hold endpoints of the flow's own timer (the router's extraction) and of
the sign-off run's reports, per mode and corner:

=====  ======  ==============  ==========  ============  ===============
Mode   Corner  sign-off worst  flow worst  mean diff ps  largest diff ps
=====  ======  ==============  ==========  ============  ===============
func   slow    0.1855          0.1822      +2.2          +3.9
func   fast    0.0704          0.0708      +0.2          +0.8
shift  slow    17.4153         17.3664     -47.6         -79.6
shift  fast    0.0704          0.0708      +0.2          -0.8
=====  ======  ==============  ==========  ============  ===============

The script fails, since one pair differs by more than its 10 ps. In func the flow now
agrees with sign-off within 3.9 ps, where release 2.0's layout had the flow up to 11.5 ps
optimistic on bank reads (timing-150-1). In shift at the slow corner the flow is 34 to
80 ps pessimistic on paths that keep over 17 ns of slack (the MBIST's controller
registers, the read pending bits and the event counters), so it errs on the safe side
where nothing is at stake. The cause of the shift difference was not analysed.
