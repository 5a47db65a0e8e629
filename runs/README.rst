Runs
====

Every run that decided something, in order. Timing is setup and hold slack at the slow
corner (hold also at the fast corner in sign-off runs) with 5% OCV and the specification's
uncertainty, in the functional mode unless noted. Overflow is the global router's.

.. list-table::
   :header-rows: 1
   :widths: 12 10 18 9 9 10 10 8 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - synth-1
     - 681ee3b
     - synthesis
     - (estimate met)
     -
     -
     -
     -
     - 429,000
   * - place-1
     - 4f619d8
     - global placement
     - -0.50
     - -6.47
     -
     - 0
     -
     - 553,535
   * - route-1
     - 43075a1
     - detailed route, GDS
     - +0.91
     - 0
     - +0.03
     - 0
     - 0 (router)
     - 595,733
   * - signoff-1
     - 43075a1
     - whole sign-off, stopped in DRC
     - +0.75
     - 0
     - -0.009 (fast)
     - 0
     - 48
     - 595,733
   * - signoff-2
     - 5a713ca
     - whole sign-off, FAIL on stale rows
     - +0.70
     - 0
     - +0.040
     - 0
     - 0
     - 600,670
   * - signoff-3
     - 4863381
     - whole sign-off, PASS
     - +0.65
     - 0
     - +0.042
     - 0
     - 0
     - 601,581
   * - views-1
     - 8e3ed04
     - hand-off views read back, models FAIL (written without wires)
     -
     -
     -
     -
     -
     -
   * - bank-1
     - 51d6be0
     - detailed route, three bank clock targets
     - +1.13
     - 0
     - +0.08
     - 0
     - 0 (router)
     -
   * - timing-1
     - d3c97f8
     - flow against sign-off, endpoint by endpoint
     - +1.13
     - 0
     - +0.040
     -
     -
     -
   * - signoff-4
     - d3c97f8
     - whole sign-off, PASS, lock compared
     - +1.13
     - 0
     - +0.040
     - 0
     - 0
     - 602,865
   * - views-2
     - 0e723dd
     - hand-off views read back, two scan inputs off in the models
     - +1.13
     -
     - +0.041
     -
     -
     -
   * - release-1.0-rc1
     - b259e1c
     - clean clone, make signoff PASS, then --release PASS
     - +1.13
     - 0
     - +0.040
     - 0
     - 0
     - 602,865
   * - signoff-5
     - a7a7021
     - whole sign-off, PASS, scan inputs buffered
     - +1.10
     - 0
     - +0.042
     - 0
     - 0
     - 605,652
   * - views-3
     - a7a7021
     - hand-off views read back, all PASS
     - +1.09
     -
     - +0.043
     -
     -
     -
   * - drc-extra-1
     - 8e3ed04, d3c97f8, a7a7021
     - extra DRC rules, 7 of 9 parts clean, 2 not ended
     -
     -
     -
     -
     - 0 so far
     -
   * - release-1.0
     - 72120ca
     - clean clone, make signoff PASS, --release PASS, views PASS
     - +1.10
     - 0
     - +0.042
     - 0
     - 0
     - 605,652

   * - spare-1
     - f24a402
     - detailed route, spares of the first plan, partial sign-off PASS
     - +1.57 (flow)
     - 0
     - +0.06 (flow)
     - 0
     -
     - 610,188
   * - spare-2
     - ce9a21c
     - detailed route, spares after review
     - +1.04 (flow)
     - 0
     - +0.10 (flow)
     - 0
     -
     - 607,753
   * - hold-1
     - 2a9381c, 448934f
     - hold in both modes, slack PASS before and after
     - +0.64
     - 0
     - +0.076
     - 0
     -
     -
   * - signoff-6
     - 448934f
     - whole sign-off, PASS, spares and hold in both modes
     - +0.88
     - 0
     - +0.092
     - 0
     - 0
     - 607,369
   * - views-4
     - 448934f
     - hand-off views read back, all PASS after the check's fix
     - +0.88
     -
     - +0.098
     -
     -
     -
   * - eco-trial-1
     - 448934f
     - metal-only ECO trial, frozen, equiv, slack, routing PASS
     - +0.88
     - 0
     - +0.092
     - 0
     - 0 (router)
     - 607,369
   * - release-1.1
     - 7a86b31
     - clean clone, make signoff PASS, --release PASS, views PASS
     - +0.88
     - 0
     - +0.092
     - 0
     - 0
     - 607,369
   * - drc-extra-2
     - 448934f
     - extra DRC rules, 7 of 9 parts clean, 2 not ended
     -
     -
     -
     -
     - 0 so far
     -
   * - eco-1
     - cfef70f
     - DATA_LOST ECO on spares, own checks PASS
     - +0.875
     - 0
     - +0.098
     - 0
     - 0 (router)
     - 607,369
   * - eco-wrong-1
     - cfef70f
     - change list without the clear term, equiv FAIL as intended
     -
     -
     -
     -
     -
     -
   * - signoff-eco-1
     - cfef70f
     - ECO sign-off, 30 passed, faults and record failed
     - +0.88
     - 0
     - +0.092
     - 0
     - 0
     - 607,369
   * - views-5
     - a68a10f
     - views of the ECO layout and the flat UPF, read back PASS
     - +0.875
     - 0
     - +0.098
     -
     -
     -
   * - signoff-eco-2
     - c7a7dd0
     - ECO sign-off, 28 passed, design and bench hit by a rebuilt copy, faults PASS, recorded
     - +0.88
     - 0
     - +0.092
     - 0
     - 0
     - 607,369
   * - release-1.2
     - be0096f
     - clean clone, make signoff PASS, --release PASS, views PASS
     - +0.88
     - 0
     - +0.092
     - 0
     - 0
     - 607,369

   * - fold-1
     - a628409
     - release 1.2 folded in, at 120 MHz: bench, mutants, coverage PASS
     -
     -
     -
     -
     -
     -
   * - place-150-1
     - a628409
     - 150 MHz, through the tree (classes); routed, slack PASS at sign-off
     - -0.45
     - -81.85
     - +0.10
     -
     -
     -
   * - place-150-2
     - e822ee3
     - 150 MHz class fixes, through the tree
     - +0.09
     - 0
     - +0.10
     -
     -
     -
   * - bank-150-1
     - e822ee3
     - advance 1.0, 1.2, 1.4 ns built to the routed ECO step
     - +0.243
     - 0
     - +0.094
     - 0
     - 0
     -
   * - signoff-150-1
     - 0bb3217
     - sign-off PASS at 150 MHz, recorded
     - +0.204
     - 0
     - +0.067
     - 0
     - 0
     - 626,532
   * - views-6
     - 0bb3217
     - views of the 150 MHz layout read back PASS
     - +0.212
     - 0
     - +0.067
     -
     -
     -
   * - eco-trial-2
     - 0bb3217
     - trial change list on the 150 MHz base: frozen PASS, ECO sign-off 31 passed, record failed
     - +0.211
     - 0
     - +0.077
     -
     - 0
     -

   * - timing-150-1
     - df0b88e
     - flow against sign-off at 150 MHz, setup within 11.5 ps (func) and 15.2 ps (shift)
     - +0.204
     - 0
     - +0.067
     -
     -
     -
   * - release-2.0
     - 147bb21
     - clean clone, make signoff PASS, --release PASS, views PASS
     - +0.204
     - 0
     - +0.067
     - 0
     - 0
     - 626,532

   * - drc-extra-3
     - 147bb21
     - kit's extra DRC rules on release 2.0's layout: 7 of 9 parts clean, 2 not ended
     -
     -
     -
     -
     - 0
     -

   * - place-mbist-1
     - dcf81b0
     - first placement with the MBIST: AXI in -0.872 at the tree, fixed by the placement density
     - +0.216
     - 0
     -
     -
     -
     -
   * - signoff-mbist-1
     - d288803
     - make signoff: own checks PASS, 30 passed, record failed on figures the MBIST moves; MBIST power run
     - +0.186
     - 0
     - +0.070
     - 0
     - 0
     - 662,695

   * - release-2.1
     - 8a62667
     - clean clone, make signoff PASS, --release PASS, views PASS, MBIST power and IR PASS
     - +0.186
     - 0
     - +0.070
     - 0
     - 0
     - 662,695
   * - drc-extra-4
     - 147bb21, 8a62667
     - kit's extra DRC rules on releases 2.0 and 2.1: 7 of 9 parts clean on each, 2 not ended
     -
     -
     -
     -
     - 0
     -

   * - timing-mbist-1
     - 8a62667
     - flow against sign-off: func within 3.9 ps, shift slow 80 ps pessimistic (script fails)
     - +0.186
     - 0
     - +0.070
     -
     -
     -
   * - formal-1
     - 382977b
     - formal proofs of both surviving mutants PASS, each failing on its bad input
     -
     -
     -
     -
     -
     -
   * - eco-trial-3
     - 5910ed0
     - metal-only ECO trial on release 2.1's base: 4 nets, every layout check PASS, record FAIL on release 1.2's ECO rows
     - +0.186
     - 0
     - +0.070
     -
     - 0
     - 662,695
   * - drc-extra-5
     - 1adaa7b
     - kit's extra DRC rules on release 2.1's layout for 5 h: 7 of 9 parts clean, extra0 and extra4 not ended
     -
     -
     -
     -
     - 0
     -
   * - gating-checks-1
     - 3698b5c
     - faulty-memory test 21/21, activity check FAIL on the reset rule (58 and 62 gates) until 6c8b572 listed the gates that keep their load condition in reset, power-down and wake PASS, on release 2.1 and the gated RTL
     -
     -
     -
     -
     -
     -
   * - power-base-1
     - 8a62667
     - power and IR of release 2.1's layout in four windows (typical): peak 52.17, read-out 35.95, idle 19.83, MBIST 39.48 mW, all PASS
     -
     -
     -
     -
     -
     -
   * - tree-trunk-1
     - a2b1140
     - clock trunk above the gates on release 2.1's netlist: slack, electrical, clocks PASS, 137 hold cells against 282, bank advance 1.33 to 1.37 ns routed
     - +0.291
     - 0
     - +0.081
     -
     - 0
     -
   * - tree-trunk-2
     - 2526917
     - trunk with balanced branches on the gated netlist (CLOCK_TREE=trunk), sign-off slack and electrical PASS, clocks FAIL on 7 clock pins over 150 ps
     - +0.188
     - 0
     - +0.121
     - 0
     - 0 (router)
     - 677,637
   * - place-gating-1
     - 8afc8e8
     - first layouts of the gated netlist: test enable slew at sign-off fixed by moving each gate's test enable, a response path miss by sizing up size 1 drivers of long nets; no timing class fails at placement or the tree stage
     - +0.155
     - 0
     - +0.109
     -
     - 0
     -
   * - bank-gating-1
     - 75ff8ba
     - bank clock advance 1.2, 1.3 and 1.4 ns on the gated netlist: setup +0.155/+0.301/+0.298, hold +0.109/+0.083/+0.093 at sign-off, so E stays 1.2 ns; the read branch buffer (36499f4) gives +0.2445/+0.0841
     - +0.2445
     - 0
     - +0.0841
     -
     - 0
     - 670,023
   * - release-2.2
     - f886db7
     - make signoff and --release SIGNOFF PASS in clean clones, views read back; power peak 47.04, read-out 20.72, idle 3.96, MBIST 25.30 mW
     - +0.2445
     - 0
     - +0.0841
     - 0
     - 0
     - 670,023
   * - timing-gating-1
     - f886db7
     - flow against sign-off on the release 2.2 layout: func within 4.4 ps, shift at the slow corner up to 22.3 ps optimistic on paths with 15 ns of slack, so the 10 ps rule fails
     -
     -
     -
     -
     -
     -
   * - drc-extra-6
     - f886db7
     - kit's extra DRC rules on release 2.2's layout: extra1, extra2, extra3 and extra5 clean in 33 to 57 min; extra0 and extra4 not ended after 61 min
     -
     -
     -
     -
     - 0
     -
   * - atpg-base-1
     - f886db7 layout, release 2.3 code
     - stuck-at patterns and MBIST fault simulation on release 2.2's final netlist: 98.19% test coverage with the credit (94.67% from scan), 2,986 patterns, 44.48 ms at 25 MHz
     -
     -
     -
     -
     -
     -
   * - capture-sta-1
     - f886db7 layout, release 2.3 code
     - scan capture case at 40 ns: fails hold at the fast corner at 0.5 ns of skew between the clock pins (-0.227 ns), passes at 0.20 ns (setup +13.605, hold +0.073 ns)
     - +13.605
     -
     - +0.073
     -
     -
     -
   * - release-2.3
     - 8815a66
     - release runs in clean clones: make signoff 121 min 8 s and --release 65 min 5 s, both SIGNOFF PASS; release 2.2's layout, 98.19% test coverage, views and STIL read back
     - +0.244
     -
     - +0.084
     - 0
     - 0
     -
   * - directed-1
     - 46a1a57
     - directed cases of the idle status and the self-test's start and aborts: the six required cases fail on release 2.2's RTL and pass on a53c8ea's, the two guards pass on both
     -
     -
     -
     -
     -
     -
   * - layout-2.4-1
     - a53c8ea
     - new RTL through release 2.3's flow, routed: setup missed on a bank fail register behind two size 1 gates
     - -0.077
     - -0.08
     - +0.082
     - 0
     - 0
     -
   * - layout-2.4-5
     - c683ef0
     - size 1 gates on long nets sized up, two setup ECO rounds: sign-off slack, electrical and clocks PASS (builds 2 to 4 in release-2.4)
     - +0.2223
     - 0
     - +0.0871
     - 0
     - 0
     - 667,915
   * - signoff-2.4-1
     - c683ef0
     - working sign-off run with --record on layout-2.4-5: SIGNOFF PASS, 30 passed; power rows of the three windows renewed
     - +0.2223
     - 0
     - +0.0871
     - 0
     - 0
     - 667,915
   * - atpg-2.4-1
     - c683ef0
     - production test on layout-2.4-5: validation fails on 2 of 100 DI samples (a scan-enable loop under the 0011 flush, a clock fault's flop left unknown)
     -
     -
     -
     -
     -
     -
   * - atpg-2.4-2
     - 3179f90
     - production test with the shift register flush and eight start states: PASS, 98.19% test coverage (94.68% from scan), 3,254 patterns, 48.46 ms; capture hold +0.087 ns at 0.20 ns skew
     -
     -
     -
     -
     -
     -
   * - timing-compare-2.4
     - c683ef0
     - flow against signoff-2.4-1: hold within 1.8 ps, setup up to 73 ps pessimistic at the slow corner on the MBIST failure count paths, so the 10 ps rule fails
     -
     -
     -
     -
     -
     -
   * - release-2.4
     - d1f634c
     - release runs in clean clones: make signoff 63 min 0 s and --release 38 min 9 s, both SIGNOFF PASS; layout-2.4-5's layout, 98.19% test coverage, views and STIL read back, CI 8 min 8 s
     - +0.222
     -
     - +0.087
     - 0
     - 0
     - 667,915
   * - layout-2.5-1
     - 7c3b03b
     - release 2.4's netlist with the always-on box edges on the nearest site boundary, routed: sign-off setup on the sample port paths below design review row CG-P3's +0.186 ns
     - +0.0584
     - 0
     - +0.0818
     - 0
     - 0
     -
   * - layout-2.5-5
     - 7c3b03b
     - delay stages on the leaves of 80 port capture registers in the routed ECO, 4 inputs buffered for hold (builds 2 to 4 in release-2.5): sign-off slack and electrical PASS, but the floorplan check (bank halos in PD_AO) and the capture case (+0.061 ns) fail
     - +0.2037
     - 0
     - +0.0827
     - 0
     - 0
     - 671,831
   * - drc-windows-1
     - 1622c4d
     - the kit's main and maximal decks on 130 windows: release 2.4's layout one marker, pSD.b at (90.045, 900.740); layout-2.5-5 and layout-2.5-7 none
     -
     -
     -
     -
     - 0
     -
   * - layout-2.5-7
     - fabdc15
     - box edges moved away from the banks, delay cells at six ends between the clocks, setup margin 0.19 ns (build 6 in release-2.5): sign-off slack and electrical PASS
     - +0.1996
     - 0
     - +0.0829
     - 0
     - 0
     - 671,611
   * - signoff-2.5-1
     - fabdc15
     - working sign-off run with --record on layout-2.5-7: SIGNOFF PASS, 30 passed; power rows of the three windows renewed
     - +0.1996
     - 0
     - +0.0829
     - 0
     - 0
     - 671,611
   * - atpg-2.5-1
     - fabdc15
     - production test on layout-2.5-7: PASS, 98.17% test coverage (94.66% from scan), 3,212 patterns, 47.84 ms; capture hold +0.084 ns at 0.20 ns skew
     -
     -
     -
     -
     -
     -
   * - release-2.5
     - 50b5162
     - release runs in clean clones: make signoff 73 min 35 s and --release 39 min 3 s, both SIGNOFF PASS; layout-2.5-7's layout, windowed DRC clean, 98.17% test coverage, views and STIL read back, CI 16 min 4 s
     - +0.200
     -
     - +0.083
     - 0
     - 0
     - 671,611

Records: ``synth-1.rst``, ``place-1.rst``, ``route-1.rst``, ``signoff-1.rst``,
``signoff-2.rst``, ``signoff-3.rst``, ``views-1.rst``, ``bank-1.rst``, ``timing-1.rst``,
``signoff-4.rst``, ``views-2.rst``, ``signoff-5.rst``, ``views-3.rst``, ``release-1.0.rst``,
``drc-extra-1.rst``, ``spare-1.rst`` (spare-1 and spare-2), ``hold-1.rst``,
``signoff-6.rst``, ``views-4.rst``, ``eco-trial-1.rst``, ``release-1.1.rst``,
``drc-extra-2.rst``, ``eco-1.rst``, ``eco-wrong-1.rst``, ``signoff-eco-1.rst`` (signoff-eco-1
and signoff-eco-2), ``views-5.rst``, ``release-1.2.rst``, ``fold-1.rst``, ``place-150-1.rst``,
``place-150-2.rst``, ``bank-150-1.rst``, ``signoff-150-1.rst``, ``views-6.rst``,
``eco-trial-2.rst``, ``timing-150-1.rst``, ``release-2.0.rst``, ``drc-extra-3.rst``,
``place-mbist-1.rst``, ``signoff-mbist-1.rst``, ``release-2.1.rst``, ``drc-extra-4.rst``, ``timing-mbist-1.rst``, ``formal-1.rst``, ``eco-trial-3.rst``, ``drc-extra-5.rst``, ``gating-checks-1.rst``, ``power-base-1.rst``, ``tree-trunk-1.rst``, ``tree-trunk-2.rst``, ``place-gating-1.rst``, ``bank-gating-1.rst``, ``release-2.2.rst``, ``timing-gating-1.rst``, ``drc-extra-6.rst``, ``atpg-base-1.rst`` (atpg-base-1 and capture-sta-1), ``release-2.3.rst``, ``release-2.4.rst`` (directed-1, layout-2.4-1 to -5, signoff-2.4-1, atpg-2.4-1 and -2, timing-compare-2.4, release-2.4), ``release-2.5.rst`` (layout-2.5-1 to -7, drc-windows-1, signoff-2.5-1, atpg-2.5-1, release-2.5). ``spare-map.rst`` maps the spare clusters of
release 2.2's layout. ``signoff.csv`` holds the figures of signoff-6 for ``gyantse_rcw``
(release 1.1's base), of signoff-eco-2 for ``gyantse_rcw-eco`` (release 1.2), of
signoff-2.5-1 on release 2.5's layout for ``gyantse_rcw_150`` and of its MBIST, read-out and
idle power runs for ``gyantse_rcw_150-mbist``, ``-readout`` and ``-idle``, which later runs
of each configuration are held to, and ``layout.png`` is the placement density of release
2.5's layout. Hold is the worst over both modes and all corners.
