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

Cause of the shift difference
-----------------------------

Analysed later on the same layout, rebuilt from commit ``1adaa7b`` (whose flow inputs equal
release 2.1's), with
the sign-off command's slack check run again (``--only slack``, the same worst setup
+0.18552 ns and hold +0.070371 ns) and ``make timing-compare`` repeating the table above.
Of the 400 worst endpoints of each list, the output ports differ most: ``scan_out[10]``
to ``scan_out[15]`` (146 to 188 ps), ``rfft_ready`` (105 ps) and ``s_axi_rdata`` bits.
Register endpoints that differ by more than 12 ps number 341 in func, all in ``u_ao``,
and 455 in shift, across the design, from 13 to 80 ps, every one with the flow
pessimistic. They were not traced one by one. The worst, ``event_count[0][19]`` of
``u_ao.u_regs`` in shift, starts at the port ``axi_rst_n``: its two reports differ by 17 ps
at the port, by 77 ps over the 23 gates behind it, each 0.3 to 3.4% slower in the flow,
and by 15 ps the other way at the capturing clock. The port delays take as their reference the clock pin of a register
at the mean clock arrival (the sign-off helper's ``at_mean_arrival`` in the SDC), and the
two timers read that reference differently. On ``scan_out[12]`` in shift at the slow
corner:

* sign-off's timer takes the reference register's clock arrival late, with the +5% derate:
  2.2143 ns at ``u_cube.u_align.gen_slot[1].gen_beat[2].slice_data[51]``, with no
  reconvergence credit;
* the router's timer takes it early, with the -5% derate: 2.0124 ns at
  ``u_cube.u_stage.gen_buffer[1].gen_beat[7].slice_data[21]``, plus 52.8 ps of
  reconvergence credit. The helper picks a different register in each tool, both within
  10 ps of the mean arrival of 2.109 ns.

The required time therefore sits 149 ps later at sign-off, and the arrivals differ by
39 ps more. The same holds in func, where the output ports read 34 to 98 ps less slack in
the flow but are not among the 20 worst endpoints that the comparison reads. The flow is
thus pessimistic on output paths by up to about 10% of the insertion delay. The
register endpoints' differences, up to 80 ps, are pessimistic too; on the one traced the
gate delays read 1 to 3% higher on the router's extraction than on sign-off's, where the
paths between registers that set the func slack agree within 4 ps. Why the two
extractions part on that path was not analysed. No change was made: the flow errs on the safe side, and
the hand-off timing models give the top arcs from the clock pin that do not depend on the
reference.
