timing-150-1: the flow's timing against sign-off's at 150 MHz
===============================================================

``make timing-compare`` on the layout and parasitics of signoff-150-1 times the 20 worst
sign-off endpoints of each mode and corner twice: in the router with its own extraction,
scaled per corner, and in OpenROAD on sign-off's SPEF, as sign-off does. In ps (positive:
the flow reads more slack than sign-off):

======  ======  ==============  ===========  =============  ================
Mode    Corner  sign-off worst  flow worst   mean diff      largest diff
======  ======  ==============  ===========  =============  ================
func    slow    +0.2035 ns      +0.2107 ns   +7.8           +11.5
func    fast    +0.0669 ns      +0.0674 ns   -1.1           -3.6
shift   slow    +13.856 ns      +13.850 ns   +2.6           +15.2
shift   fast    +0.0669 ns      +0.0674 ns   -1.1           -3.6
======  ======  ==============  ===========  =============  ================

The script fails when a pair differs by more than 10 ps, and two did. The 20 worst setup
endpoints in func are all bank read paths of ``u_bank_g3_s0``, short nets from the bank's
output pins to the group registers placed beside them, and the flow reads them 6.5 to
11.5 ps optimistic. In release 1.1's layouts (timing-1, signoff-6) the flow was
pessimistic by up to 52 ps on paths of many short nets, so the sign of the error follows
the kind of path. The cause on the bank read paths was not analysed. Hold agrees within
3.6 ps. The sign-off setup margin of +0.2035 ns is some 18 times the largest difference.
