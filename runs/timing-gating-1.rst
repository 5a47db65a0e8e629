timing-gating-1: flow against sign-off on the release 2.2 layout
=================================================================

``make timing-compare`` read the release 2.2 layout (commit ``f886db7``, the second clone
of the release) with the router's timer on its own extraction and with OpenROAD's timer
on the layout and parasitics of that clone's ``--release`` run, endpoint by endpoint, in
both modes at both corners. It took 1 min 53 s on 2 threads. Diff is flow minus sign-off,
in ps:

======  ======  ==============  ==========  ============  ===============
Mode    Corner  Sign-off worst  Flow worst  Mean diff     Largest diff
======  ======  ==============  ==========  ============  ===============
func    slow    +0.2445         +0.2470     +2.5          +3.6
func    fast    +0.0841         +0.0861     +2.2          +4.4
shift   slow    +14.9695        +14.9697    +9.6          +22.3
shift   fast    +0.0841         +0.0861     +2.2          +4.4
======  ======  ==============  ==========  ============  ===============

In func the flow reads within 4.4 ps of sign-off at both corners, slightly optimistic. In
shift at the slow corner it reads up to 22.3 ps more slack than sign-off on the
event counter ``gen_counter[0]``, whose paths have about 15 ns to spare, so the
comparison fails its 10 ps rule there, as it did on release 2.1's layout in the other
direction (timing-mbist-1). The cause of this difference was not traced.
