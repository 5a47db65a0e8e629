=============
Design review
=============

Each row from R1 to S3 is a finding that the review of the plan, or the second
review of the changed architecture (S1 to S3), showed with a concrete case. Row
D1 records a departure from the statement of work made in the RTL, which has no
failing case. Rows C1 to C6 come from a reading of the post-freeze change that
moved the 15 scan-output clamps from the layout flow into the RTL and the power
intent, done before the change was committed by someone who had no part in it.
Rows P1 to P6 come from the same kind of reading of the spare-cell plan, on the
layout of run spare-1, before the plan was committed in its present form.
Rows E1 to E8 are the risks of the DATA_LOST flag as release 1.2 (commit
``be0096f``) made it, a metal-only ECO on the release 1.1 layout, and row E9 a
weakness of its clearing rule found by working through the firmware sequence.
The last column names the testbench runs (listed in ``tb/runs.txt``), the
reference model's test classes in ``model/test_model.py``, the gate-level
checks in ``tests/`` (``make netsim``), the floorplan check and the sign-off
command's checks that cover each row. For rows E1 to E9 that evidence was made
in release 1.2, on the patched copy of the design that its make built. The flag
is now part of the RTL, the model and the testbench, and each of these rows
also says which check covers it at the head, or that it is not rerun there.
Rows 150-S1 to 150-S3 are the findings S1 to S3 of the design review of the
150 MHz grade (release 2.0). Rows 150-G1 to 150-G4 are the grade's own risks,
and 150-G4 is a timing class that the plan did not list. Figures of run
bank-150-1 are the router's extraction, and those of run views-6 come from the
hand-off views of the layout of run signoff-150-1.
Rows M1 to M5 are the findings of the design review of the memory built-in
self-test (release 2.1), and rows MB-G1 to MB-G3 are its own risks. The
testbench's ``mbist`` run and the copies of the RTL that it was seen to fail
on are described in ``tb/README.rst``.
Rows CG-P1 to CG-P5 are the findings P1 to P5 of the design review of the idle
power recovery (release 2.2), renamed because P1 to P6 already name the spare
cell rows, and rows CG-G1 to CG-G4 are the clock gating's own risks. The
locked testbench of release 2.1 runs unchanged on the gated RTL, so the runs
named there are its runs.
Rows T1 to T4 are the findings of the design review of the production test
(release 2.3), and rows PT-G1 to PT-G5 are the test's own risks. They name
the make targets of the test (``make atpg``, ``atpg-coverage``,
``atpg-validate``, ``mbist-faultsim``, ``atpg-proofs`` and ``capture-sta``)
and the runs that hold their figures: atpg-base-1, which measured the test on
release 2.2's final netlist, and the release record runs/release-2.3.rst.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - The clamp pockets in the gaps sat 2.2 mm from the west always-on
       region with switched rows between them, so the buffers of the isolation
       enable and of axi_clk would have been placed on VDD_CUBE, and after a
       park the block could never wake.
     - high
     - PD_AO is one connected region, with three-row corridors along the north
       and south core edges. Inserted cells take their domain from what they
       drive, before every legalization.
     - ``flow/check_floorplan.py`` (domain of every cell by what it drives),
       ``tests/power_cycle.py`` (power-down and wake of the final netlist with
       every instance on VDD_CUBE, taken from the DEF, forced unknown), park
       run
   * - R2
     - With KEEP_BASE 8, KEEP_STEP 2 and T = 4, a block of uniform noise in
       -16 to 15 fitted no step at r = 0 and was coded with r = 2, where raw
       would have stored it exactly.
     - high
     - Raw competes as a truncation with r_raw = max(0, E - 4), and rate
       control takes the smallest shift.
     - ReviewBlocksTest and SweepTest (no chosen shift above r_raw), config
       run
   * - R3
     - A request held valid across a park, or across an AXI reset, was
       accepted up to five times behind closed clamps, so every later
       response was paired with the wrong request.
     - high
     - A port enable from the power controller gates acceptance. It is low
       while parked and in reset, falls first on park and rises last on wake.
     - park run, resets run (one response per accepted request), random run
   * - R4
     - A read accepted just before the ready fell left the queue a cycle
       later, so the drain saw an empty queue while the response was still
       three stages away, and isolation clamped it.
     - high
     - The drain waits for a count of reads accepted and not yet answered.
     - park run (park request in the cycle of a read handshake, at both
       axi_clk phases)
   * - R5
     - Beat 0 of chirp 6 after beats 0 to 2 of chirp 5 was both out of order
       and the start of a block, and under the drop rule no frame was ever
       written again.
     - high
     - A beat 0 always starts a new block and discards a partial one. Any
       other beat that does not continue the block is dropped. Both are
       counted.
     - malformed run, random run
   * - R6
     - The header held the step index, so after a CONFIG write the blocks in
       flight decoded with another shift, and KEEP_BASE 15 gave a 33-bit code
       for -32768.
     - medium
     - The header holds E, r, the raw flag and k. The configuration is
       sampled at a block's first beat and travels with it, and KEEP_BASE and
       KEEP_STEP saturate to 1 to 14 and 1 to 4.
     - config run (configuration extremes, a CONFIG write in mid-cube, every
       frame decoded from its header), the same runs at T = 2 and 6
       (``make bench-steps``), ConfigTest, FrameLayoutTest, SweepTest
   * - R7
     - Events sent as two-cycle pulses merged when they came in consecutive
       cycles, so seven dropped beats in a row counted as 4.
     - medium
     - Each class is counted over each pair of core cycles that ends on an
       axi_clk edge and sent as a 0 to 2 increment.
     - malformed run (1, 2, 3 and 8 consecutive drops, at both axi_clk
       phases)
   * - R8
     - A read accepted in the cycle before the write reached the banks
       returned the new frame, against the plan's rule.
     - medium
     - The write edge is W = L + 26 for every block, and the interface
       specification gives the outcome by acceptance edge and queue
       occupancy.
     - reads run (one address read every cycle from W - 3 to W + 1, with an
       empty and a one-deep queue), workload run (reads around each block's
       write edge)
   * - R9
     - The cell limit of 62,000 lets synthesis reach 93,000 cells under the
       size check.
     - medium
     - No change. The count is an estimate that synthesis settings alone move by
       half, and the outline, fixed at RTL freeze at 50% utilization, holds
       the cell area.
     - ``make unit-counts`` (21,091 cells at T = 4), the first synthesis
       (21,520 cells), the sign-off command's size check, 30,898 cells placed
       in signoff-1
   * - R10
     - With two alignment slots, more than 4 stages added before the encoder
       would have encoded another block's samples.
     - low
     - Three slots, and an assertion that no slot is rewritten before its
       eighth encoder read.
     - the assertion ``slot_reuse`` in ``rcw_align``, in every bench run
   * - R11
     - A combinational drop of the readies from ``pwr_down_req`` had
       -0.72 ns of slack, and any AXI input-to-output path -0.18 ns.
     - low
     - The readies follow a power controller register, and every output
       comes from a register.
     - the sign-off command's slack and constrained checks in func and shift
       (no input-to-output path)
   * - S1
     - An asynchronous core reset asserted during a write changed the bank
       pins and the event increments between clock edges, which could corrupt
       a bank row and a counter.
     - high
     - Both resets are synchronized on assertion as well as release and act
       as synchronous resets.
     - the sign-off command's crossings check, whose reset scheme finds that
       the raw reset ports reach only synchronizer chains and so covers the
       fix structurally (its reset entry passed in signoff-1), resets run
       (core reset alone in mid-traffic, every frame and counter checked after
       it, an access in the first cycle after, and a check that each reset
       passes its synchronizer before it acts), ``tests/reset_x.py``
   * - S2
     - A transfer accepted in the core cycle after the port enable fell was
       not seen by the drain, and its block or response was cut off by
       isolation.
     - high
     - Every handshake is honoured. The controller waits two axi_clk cycles
       after dropping the enable before it looks at the idle status.
     - park run (valid held on both ports as the enable falls), random run
   * - S3
     - After an AXI reset ``pwr_down_ack`` was high while the core was waking,
       and a manager that raised ``pwr_down_req`` on that stale ack could have
       isolation released after it had removed VDD_CUBE.
     - high
     - A request while the ack is high returns the controller to parked, and
       the ack falls one cycle before isolation is released.
     - resets run (AXI reset, then a park request during the wake), park run
       (park requests 1 to 9 axi_clk cycles into a wake)
   * - D1
     - The statement of work asks for eight exponential-Golomb parameters, and
       the search covers five (k = 0 to 4). No case fails.
     - none
     - A code of order k is at least k + 1 bits, so the 32 codes of order 5 or
       more take at least 192 bits and never fit the 180-bit budget. Searching
       them would add cells that cannot change a decision. The header keeps
       3 bits for k.
     - every frame that the bench compares with the reference model, which
       searches all eight orders (workload, config and random runs, and
       ``make bench-steps``)
   * - C1
     - After the change, the integration notes still said that layout adds the
       scan-output clamps and that the UPF leaves them out, and gave 210 clamps
       where the netlist and UPF have 225.
     - medium
     - The notes now describe 225 clamps in the RTL, every one named in the
       UPF.
     - ``tests/views/upf.py`` (every clamp of the netlist named in the UPF and
       every UPF name in the netlist), run views-1
   * - C2
     - The README named the layout of 4863381 as signed off, which the changed
       RTL and UPF no longer match.
     - medium
     - A whole sign-off run of the changed design replaces it in the README.
     - run signoff-4
   * - C3
     - The testbench never checked ``scan_out``, so a mutant that drives it in
       the RTL would survive, now that the tie reaches the ports through the
       clamps.
     - low
     - The bench's monitor checks ``scan_out[15:1]`` for 0 while
       ``pwr_down_ack`` is high. The RTL's tie is not checked at the ports,
       because the same bench runs on the netlists, where the stitched chains
       drive the scan outputs.
     - every bench run (park, resets), gate-level bench runs
   * - C4
     - The new check that ``scan_out[15:1]`` is held while VDD_CUBE is off had no
       planted fault, since the clamp fault ties a read data clamp.
     - low
     - A second clamp fault ties the enable of a scan-output clamp.
     - faults (``scan_clamp_tied``)
   * - C5
     - The number of chains is written out in the UPF, in
       ``flow/place.tcl`` and in ``tests/scan_shift.py``, beside
       ``SCAN_CHAINS`` in the package. Placement stops on a missing clamp, but
       the UPF would drift without an error.
     - low
     - The placement script and the scan shift check take the count from the
       scan ports, whose width is ``SCAN_CHAINS``. The UPF keeps its own count,
       and ``make check-upf``, part of ``make signoff``, fails on a clamp that
       the UPF does not name.
     - faults (``upf_chain_count``), ``make check-upf``
   * - C6
     - The alignment buffer judged nothing before its first reset, and from a
       random start its ordering assertion fired at the first edge.
     - low
     - The assertions are qualified by a flag that the unit's synchronized
       reset sets. The netlist is unchanged (same synthesized netlist before
       and after).
     - every bench run in the four-state simulator from random starts (seeds
       1, 2, 3, 9 and 14, and seeds 1 to 40 of the axi run)
   * - P1
     - The spare flop's reset input was tied low. Every register of the design
       that has a reset takes it synchronously through its data input with ``RESET_B`` tied high,
       so a spare flop used as a pipeline stage would have stayed cleared, and
       the cluster had no tie-high to release it.
     - high
     - ``RESET_B`` of each spare flop is held by a ``sg13g2_tiehi`` of its own
       cluster, and an ECO puts any reset into the data input.
     - ``make check-spares`` (ties by pin), run spare-2
   * - P2
     - The spare clamps stood in the corridors and the north pocket, 0.8 to
       2.0 mm from the isolation enable tree, which lies in the west and south
       of the core, and six always-on spare flops stood where no axi_clk branch
       runs.
     - medium
     - Spare clamps go to the west clusters (2, 1, 1), the south corridor's
       west cluster (2) and the south pocket (2). The corridor and pocket
       clusters hold no flop.
     - the plan, ``make check-spares``
   * - P3
     - The UPF left the PD_CUBE spares in PD_AO by the top scope, while the
       layout put them on VDD_CUBE, and no check compared the two.
     - medium
     - PD_CUBE's elements take the spares by prefix with ``find_objects``, and
       the UPF check compares every spare's domain with its supply in the DEF.
       A used spare clamp must be added to the isolation list like the others.
     - ``tests/views/upf.py``
   * - P4
     - The domain rule took only ``u_iso`` clamps as clamp data inputs, so a
       datapath net joined to a spare clamp would have pulled its drivers onto
       VDD_AO at the next legalization, and the floorplan check would have
       failed a correct ECO.
     - medium
     - Pin A of a ``spare_ao_`` clamp counts as a clamp data input in the flow
       and in the floorplan check.
     - ``flow/domains.tcl``, ``flow/check_floorplan.py``
   * - P5
     - A bank's data pins span 780 um of its edge and the bank cluster stands
       at the middle, so a fix between an edge bit's ``A_DOUT`` and its register
       would need up to 390 um of wire on a pin held to 0.064 pF.
     - low
     - None in the plan. A fix on read data goes after the group register. The
       specification says so.
     - specification, section Spare cells
   * - P6
     - The specification gave the routed utilization as under a ceiling that
       the limits do not set.
     - low
     - The text names the limits that do apply (cells and outline).
     - specification, section Spare cells
   * - E1
     - A loss increment added at the edge of a write to DROP_COUNT or
       DISCARD_COUNT would be lost to the flag if the clear won, although the
       counter keeps that increment.
     - high
     - The set term takes priority over the clear in the flag's next state,
       as the counter keeps the increment of its clearing edge.
     - In release 1.2: data_lost run (each kind of loss against a write to
       either counter one axi_clk edge before, at and after its increment, at
       both axi_clk phases, two events in one increment, the park discard),
       the monitor's check of DATA_LOST in every STATUS read, DataLostTest,
       ``make eco-line-mutants`` of commit ``be0096f`` (34 mutants of the RTL
       lines that the patch added killed, and a deliberately inert mutant
       survives and fails the tool, run eco-1). At the head: the same run and
       monitor check of the locked testbench (``make bench``) and
       DataLostTest (``make model-test``). The line mutants are not rerun at
       the head. ``make mutants`` runs the sign-off command's own sample of
       mutants, which is drawn over all modules and not aimed at the flag's
       lines.
   * - E2
     - Firmware that writes RAW_COUNT or a step counter after every cube, or
       rewrites CONFIG, would hide a dropped beat if the flag cleared on any
       counter or register write.
     - medium
     - The clear is the write decode of the words of DROP_COUNT and
       DISCARD_COUNT (address bits 11:2), whatever the data and strobes, as
       the counters clear.
     - data_lost run (writes to CONFIG, STATUS, every step counter, RAW_COUNT,
       its byte address 0x02B and the unmapped word 0x034 leave the flag, and
       writes to 0x02D with strobes 0001 and 0x032 with strobes 0000 clear
       it), DataLostTest, in release 1.2 on the patched copy and at the head
       through ``make bench`` and ``make model-test``
   * - E3
     - A flag fed from the increments ahead of their clamps, or built on
       PD_CUBE spares, would take unknown values while VDD_CUBE is off and
       could read set, or lose a loss, after the wake.
     - high
     - In release 1.2 the flop and its gates were spares of the always-on
       cluster ao_00. Every input comes from always-on logic, the increments
       after their clamps, which hold them at 0 while parked. AXI writes still
       reach the flag while parked. At the head the flag is a register of
       ``rcw_regs`` in PD_AO with the same inputs.
     - In release 1.2: data_lost run (kept through a park and a wake, cleared
       by a write while parked, set by a park discard), power test of the ECO
       netlist (a park discards a partial block, STATUS 0x42E while VDD_CUBE
       is off and 0x431 after the wake, DISCARD_COUNT 1, STATUS 0x411 after a
       write to DISCARD_COUNT), which fails on the release 1.1 netlist (run
       eco-1). At the head: the same data_lost run (``make bench``) and the
       same power test (``make netsim``, part of ``make signoff``), which
       passed on the layout of run signoff-150-1.
   * - E4
     - The spare flop's ``RESET_B`` is tied high, so its reset must come
       through its data input. Without that term the flag would keep a loss
       across an AXI reset, and taken from the core reset it would clear at
       every park, since the power controller resets the core.
     - medium
     - The synchronized AXI reset clears the flag through its data input, as
       every control register of the design resets, and the core reset does not reach
       it. At the head the flag is synthesized with that reset like every
       other register.
     - In release 1.2: data_lost run (kept through ``rst_n``, cleared by
       ``axi_rst_n``, 0 in the first AXI cycle after it and after the wake
       that follows), power test (DATA_LOST 0 after reset), run signoff-eco-1
       (equiv and rtl). At the head: the same run (``make bench``), the same
       power test (``make netsim``), the placed netlist proved equal to the
       RTL (``make equivalence``) and the sign-off command's equiv and rtl
       checks of the final netlist.
   * - E5
     - Bit 5 of the read data also carries bit 5 of every counter, and the
       other STATUS bits share the read-data register. A wrong select would
       put the flag into counter reads, or the counters' bit 5 into STATUS.
     - medium
     - In release 1.2 a spare mux ahead of bit 5 of the read-data register
       selected the flag when STATUS is read and the base logic's bit 5
       otherwise, and no other bit was rewired. At the head the read mux of
       ``rcw_regs`` puts the flag into bit 5 of STATUS alone.
     - In release 1.2: run signoff-eco-1 (equiv and rtl, which prove the
       read-data register's next state), the patched bench (bit 5 of every
       STATUS read against its record, the other bits wherever a run expects
       a value, and counter reads against its counts), power test (whole
       STATUS words on the ECO netlist). At the head: the locked testbench,
       which is that bench (``make bench``), the same power test
       (``make netsim``), the placed netlist proved equal to the RTL
       (``make equivalence``) and the sign-off command's equiv and rtl checks
       of the final netlist.
   * - E6
     - A used spare flop left off the chains is not scanned, and the scan
       check of release 1.1 skipped every spare flop. Stitched in, chain 0
       becomes one flop longer, so patterns made for release 1.1 shift one bit
       short.
     - medium
     - The change list stitched the flop into chain 0 between
       ``event_count[0][1]`` and ``event_count[0][0]``. The scan check fails
       on a spare flop whose scan input has left its tie but which is on no
       chain. Patterns must be made for release 1.2's chain 0. At the head the
       flag is an ordinary register, which layout stitches into chain 0 with
       the other PD_AO flops.
     - In release 1.2: scan shift check of the ECO netlist (chain 0 at 286
       flops, 285 in release 1.1, run eco-1). At the head: the scan shift
       check (``make netsim``), which fails on any scan flop that is on no
       chain, unused spares apart. Chain 0's length at the head is not recorded yet.
   * - E7
     - A change list that wires a wrong gate or pin still routes clean, meets
       timing and passes the spare check. A copy of the list with the clear
       term left out is one.
     - high
     - In release 1.2 the ECO's sign-off proved the ECO netlist equal to the
       patched RTL's synthesis (equiv) and to the patched RTL (rtl), register
       by register.
     - In release 1.2: run signoff-eco-1 (equiv and rtl pass), run
       eco-wrong-1 (the copy without the clear term fails equiv on
       ``u_ao.u_regs.data_lost``). At the head no change list wires the flag,
       so the case does not arise. The flag is synthesized from the RTL, the
       placed netlist is proved equal to the RTL by ``make equivalence``, and
       the sign-off command's equiv and rtl checks compare the final netlist
       with the synthesized one and with the RTL.
   * - E8
     - The change list names base nets and cells by the names that the
       release 1.1 build gave them (the net ``_01488_``, the cell
       ``_16743_``, the clock leaf ``clknet_leaf_21_axi_clk``). A base rebuilt
       with any difference would let the list wire other nets, and the frozen
       check would compare with a base that was never released.
     - high
     - In release 1.2 (commit ``be0096f``), ``eco/base_1.1.digest`` held the
       digests of release 1.1's routed DEF and GDS, and make compared the
       rebuilt base with them before the ECO stage ran and stopped on any
       difference.
     - In release 1.2: ``make base-digest``, a prerequisite of the ECO stage
       and of ``make signoff`` (commit ``be0096f``). Not rerun at the head,
       where the digest and its target are gone and no change list is applied
       to the layout. Nothing at the head ties a change list to the layout it
       was written against, apart from the ECO sign-off's equiv and rtl
       checks.
   * - E9
     - Firmware writes DROP_COUNT and then DISCARD_COUNT. A beat dropped
       between the two writes sets the flag and the second write clears it,
       so DATA_LOST reads 0 while DROP_COUNT holds 1.
     - low
     - None. The change request clears the flag on a write to either counter,
       and the counter keeps the event, which firmware finds at the next
       loss. The interface specification states this window, and the one
       between a counter's read and its write that release 1.1 already had.
     - data_lost run (a write to the other counter one axi_clk edge after a
       loss's increment clears the flag, with the counters checked after),
       DataLostTest, in release 1.2 on the patched copy and at the head
       through ``make bench`` and ``make model-test``
   * - 150-S1
     - The plan took every slack at 150 MHz as the 120 MHz slack less
       1.666 ns. That holds on core_clk and between the clocks, which are
       timed over one core period, but the axi_clk period falls by 3.332 ns.
       The AXI inputs' share inside the block drops from 8.116 to 4.784 ns,
       so they fall from +3.72 to about +0.39 ns, and an axi_clk-to-axi_clk
       path with +3.0 ns at 8.333 ns lands at -0.33 ns, where the old rule
       gave +1.33 ns and left it out of the plan.
     - medium
     - The specification states both losses and gives the internal share of
       every port at both periods. The class report has rows for AXI in, AXI
       out, the power handshake and axi_clk to axi_clk.
     - class report of runs place-150-1 and place-150-2 (AXI in +0.943 and
       +1.148 ns, no endpoint whose worst path lies inside axi_clk), run
       signoff-150-1 (worst setup of the block +0.2035 ns at the slow corner,
       on a bank read), run views-6 (AXI ports through the Liberty models with
       the interface specification's delays, setup +0.960 ns at the slow
       corner and hold +0.095 ns at the fast corner)
   * - 150-S2
     - Against a register clock latency of about 0.85 ns + E, the read port
       outputs, with 2.217 ns inside the block, fail by 0.3 to 0.6 ns.
     - low
     - None in the block. The budgets count from the mean clock arrival at
       the registers, so a tree that is later as a whole leaves the port
       slack where it was. The insertion delay that the chip balances to
       moves with E, so the integration notes give it for each corner from
       run signoff-150-1 and point to the Liberty models, which carry it.
     - run signoff-150-1 (mean clock arrival at the port registers 2.158 ns
       for core_clk and 2.194 ns for axi_clk at the slow corner, 1.375 and
       1.409 ns at the typical corner, 0.932 and 0.984 ns at the fast corner,
       skew at the port registers at most 0.131 ns, read port outputs
       +0.943 ns at the slow corner from the isolation enable), run views-6
       (every hand-off view read back, read port late output +0.922 ns at the
       slow corner through the Liberty models), run bank-150-1 (mean register
       arrival 1.986 ns slow and 0.883 ns fast, router's extraction, the
       estimate before sign-off)
   * - 150-S3
     - An asynchronous ``rst_n`` assertion inside the banks' setup and hold
       window (about 0.85 ns before to 1.05 ns after a bank edge) could write
       a stray row and lose a frame that a core reset must keep.
     - low
     - None needed. Both resets pass their synchronizers and act as
       synchronous resets, so the registers that drive the bank pins change
       only at clock edges and are timed against the advanced bank clock.
       The grade keeps that rule: the bank enable, write and read registers
       reset synchronously, and the row and write data registers load only
       with an access.
     - resets run of the locked testbench (``make bench``, core reset alone
       in mid-traffic, every frame checked after it), run bank-150-1 (bank
       input setup +1.222 ns slow and hold +0.224 ns fast at E = 1.2 ns,
       router's extraction), run place-150-2 (bank inputs +1.202 ns at the
       tree), run signoff-150-1 (the slack check covers the bank inputs at
       both corners, with the block's worst setup +0.2035 ns at the slow
       corner and worst hold +0.0670 ns at the fast corner)
   * - 150-G1
     - The bank clock advance E has a window on both sides at 6.667 ns. Too
       small, and the read path from the bank clock to the group register
       fails setup (+0.049 ns at E = 1.0 ns in place-150-1). Too large, and
       the bank inputs lose setup at the slow corner while the register tree
       grows later and takes more hold buffers. At the fast corner the bank
       inputs' hold rests on the advance.
     - medium
     - E = 1.2 ns, chosen from builds at 1.0, 1.2 and 1.4 ns (specification,
       section Bank clock). It leaves the read path +0.243 ns of setup and
       +1.736 ns of hold and the bank inputs +1.222 ns and +0.224 ns, with no
       hold buffer in front of a bank, about 0.25 ns of E to spare below and
       at least 0.2 ns above.
     - run bank-150-1 (the three builds at both corners, router's
       extraction), run place-150-2 (bank read +0.247 ns and bank inputs
       +1.202 ns at the tree), run signoff-150-1 (worst setup of the block
       +0.2035 ns at the slow corner on a bank read, ``u_bank_g3_s0`` to its
       group register, with the bank read and the bank inputs covered at both
       corners by the slack check, worst hold +0.0670 ns at the fast corner
       on a scan input)
   * - 150-G2
     - The axi_clk paths lose 3.332 ns where both ends are on axi_clk, and
       the AXI inputs keep 4.784 ns inside the block. The core_clk increments
       into the axi_clk event counters have one core period, and in an
       intermediate layout of place-150-2 they missed by 0.090 ns through the
       counters' 32-bit carry.
     - medium
     - Each counter forms count + 1 and count + 2 from its own value and the
       increment only selects one. The AXI inputs and the paths inside
       axi_clk needed no change.
     - class report of runs place-150-1 and place-150-2 (AXI in +0.943 and
       +1.148 ns, AXI out +3.863 and +3.595 ns, power handshake +5.733 and
       +3.265 ns, between the clocks +0.297 and +0.536 ns, no endpoint whose
       worst path lies inside axi_clk), counter_write, malformed and
       data_lost runs of the locked testbench (``make bench``, counts at both
       axi_clk phases), ``make mutants``, run signoff-150-1 (worst setup of
       the block +0.2035 ns at the slow corner, on a bank read), run views-6
       (setup at the slow corner through the Liberty models +0.960 ns on the
       AXI ports and +3.229 ns on the power handshake)
   * - 150-G3
     - A timing fix that adds a stage on a path that a port sees, or a
       registered copy of state that falls out of step with the state it
       stands for, moves a port's behaviour by a cycle against release 1.2,
       for which the grade must be a drop-in.
     - high
     - The fixes place registers, advance the bank clock or move logic across
       existing register boundaries, and add no stage. ``slice_armed`` is
       loaded from the same next state as the fill registers, and the
       assertion ``slice_armed_state`` checks that it equals their function.
       ``WRITE_LATENCY`` and every cycle that the testbench states are
       unchanged.
     - the locked testbench of release 1.2 at 6.667 ns (``make bench``,
       passed on the RTL of ``6e1489f``, bench check 15 of 15), with
       ``slice_armed_state`` in every run, ``make mutants`` on ``e822ee3``
       (29 of 30 and 19 of 20). Two mutants survive, one of them
       ``beat_last`` stuck at 0 in the cone of the fill state's next value.
       The testbench is locked, so no test was added, and its notes list both
       with what is known of them (section Surviving mutants). The mutant
       sample of run signoff-150-1 left one survivor, the same ``beat_last``
       mutant.
   * - 150-G4
     - The plan listed no class for the isolation enable. In place-150-1 the
       isolation register stood in the west region, and its enable ran 2.4 mm
       through 16 inverters to the read port's clamps in the south pocket,
       1.74 ns against the read port's 2.217 ns output share. 210 endpoints
       at the clamped outputs failed, the worst by 0.452 ns.
     - high
     - The isolation register is placed by query beside the read port pins
       in the south pocket and held there through global placement, so that
       its logic follows. It drew the 15 status and event clamps out of the
       west region, and they are now held there through global placement as
       well (run signoff-150-1).
     - run place-150-2 (+0.294 ns at the tree, the outputs of the sample
       stream and the read port included), run signoff-150-1 (isolation
       output path to ``dop_rsp_data[35]`` +0.943 ns at the slow corner, the
       block's worst output path), run views-6 (read port late output
       +0.922 ns and sample stream +1.196 ns at the slow corner through the
       Liberty models). The power-down check of the final netlist
       (``make netsim``) covers the clamps' function and passed on the layout
       of signoff-150-1.
   * - M1
     - Every bank read raises ``group_loaded`` two edges later, so the
       20,480 reads of a good MBIST run would reach the Doppler engine as
       unrequested frames, and a park after three MBIST reads would leave the
       read port's 3-bit outstanding count at 5, so the drain never ends and
       ``pwr_down_ack`` never rises.
     - high
     - An MBIST read has its own pending bit per group, which enables the
       group registers and arms the compares but never raises
       ``group_loaded``. The assertion ``outstanding_floor`` in ``rcw_read``
       holds the count at zero or above in every run.
     - ``mbist`` run of the testbench (no response and no accepted transfer
       during a run, a park after each kind of abort with the ack at its
       stated edge), ``outstanding_floor`` in all 12 runs. A copy of the RTL
       whose MBIST reads raise ``group_loaded`` failed the assertion at the
       first MBIST read, and the testbench's own check with assertions off.
   * - M2
     - Words placed after DISCARD_COUNT would land at 0x034 to 0x03C, which
       release 2.0 answers with SLVERR and its testbench probes with writes of
       all ones. Such a write would start a run, hold both readies low for
       about 41,000 cycles and destroy the cube.
     - high
     - The words are at 0x044, 0x048 and 0x04C, and a write to MBIST_CTRL
       acts only with the key 0x4D42 in bits 31:16 and START set.
     - ``make bench-2.0`` (release 2.0's testbench, byte-identical, 11 of 11
       runs on this RTL, its probes of 0x034 to 0x040 included), ``mbist``
       run (writes of all ones, of the key with one bit off, of the key
       without START and to the two read-only words change nothing). Copies of
       the RTL that ignore the key or its bit 16 failed the ``mbist`` run.
   * - M3
     - With ``rst_n`` low, or released within the synchronizer's edges, the
       always-on side would take a start that the controller, still in reset,
       drops, and firmware polling for the end would wait forever.
     - medium
     - The start condition includes ``mbist_ready``, a PD_CUBE register reset
       to 0 and clamped to 0, so such a start is refused and REFUSED is set.
     - ``mbist`` run (starts inside a core reset and at s + 2 and s + 3
       refused, at s + 4, s + 5 and s + 6 taken, as the interface
       specification states). A copy of the RTL that ignores ``mbist_ready``
       failed at s + 2.
   * - M4
     - A fail bit sampled on axi_clk is seen in one of two core cycles, and an
       end pulse one core cycle wide is missed in one phase, so a good run
       would read as aborted.
     - medium
     - The failure count is kept in PD_CUBE, and busy, done and the results
       cross as levels that hold until the next start.
     - ``mbist`` run (a run that ends on an axi_clk edge, d = 0, and one that
       ends between two, d = 3, both read DONE at their stated edges; the
       diagnostic inversion's count of 10), ``make mbist-faults`` and ``make
       netsim-mbist-faults`` (14 cases, counts of 4 to 10 equal to the March
       C- model's on the RTL and on the final netlist). A copy of the RTL with
       DONE as a one-cycle pulse failed the passing and the diagnostic runs.
   * - M5
     - With a column mux, consecutive addresses share a physical row, so a
       background keyed to the address parity writes stripes along the bit
       lines rather than a checkerboard.
     - low
     - The checkerboard follows the macro's address and data scrambling:
       bits 31:0 take P xor (A[0] xor A[2]) and bits 63:32 its complement
       (specification, section Memory built-in self-test, Backgrounds).
     - the specification's derivation, ``make mbist-faults`` (case
       ``neighbourhood``, a cell that flips when its four neighbours hold the
       opposite value, found only in the checkerboard pass, and which the
       model with an A[0]-only background, ``march.py --scheme parity``, does
       not find; two bridge cases between neighbouring cells).
   * - MB-G1
     - The source select adds a mux level ahead of the bank control, row and
       write data registers, in the classes read port in and bank inputs, and
       the bank clock window has to hold on both sides with it.
     - medium
     - Accesses of the two sources are ORed into the bank control registers,
       which the select register allows because it changes only while no
       access is loaded or held, so the select steers only the row and the
       write data and stays off the read port's path into the enables.
     - run place-mbist-1 (read port in +0.289 ns and bank inputs +0.840 ns
       after the tree; routed bank window: read setup +0.206 ns and input
       setup +0.542 ns at the slow corner, read hold +1.680 ns and input hold
       +0.237 ns at the fast corner, no hold cell at a bank), the sign-off
       slack check of the release layout (runs/release-2.1.rst).
   * - MB-G2
     - A run drives the banks at every cycle and the checkerboard toggles the
       write bus, so its power and drop could exceed the functional peak that
       the IR limit was set against.
     - medium
     - The run's power is measured on the final netlist through the sign-off
       command's power check with the run as its workload, and the IR check
       runs at that power as well as at the functional peak.
     - ``make mbist-power`` (sign-off power and IR checks with the ``mbist``
       run's window as workload, run release-2.1).
   * - MB-G3
     - A start that meets a mode change (a park request, a core or AXI reset,
       a start while parked or while a park drains) could leave a run that
       never ends, a park that never completes or a result that claims a run.
     - medium
     - A park request aborts the run at the next core edge and the park goes
       on as from idle; a core reset aborts it; an AXI reset clears the words
       and parks and wakes the core. A start is refused unless the port enable
       is high, the core is idle and out of reset and no run is busy. Shift
       mode is unchanged: the MBIST's registers are scan flops in the PD_CUBE
       chains.
     - ``mbist`` run (refused while parked, while a park drains and inside a
       core reset; a park request at the start's own edge reads ABORTED from
       W + 6; aborts by park, core reset and AXI reset, each followed by a
       park whose ack rises), ``make netsim`` (scan shift through 16 chains
       and 5,888 flops on the final netlist, power-down and wake with the 37
       new clamps held).
   * - CG-P1
     - Fine gates would take their enables from port inputs within the cycle:
       the staging's block fields load only at the last beat, which is formed
       from ``rfft_valid``, ``rfft_bin`` and the tag compare, and a gate at
       the root of its cluster is clocked early and brings its own setup.
     - high
     - No new gate enable depends on a port input within the cycle. Registers
       that load at a port's accept edge (staging's block fields and tags, the
       bank control and row registers, the read queue, the always-on words
       written at the AXI handshake) keep their hold multiplexers or present
       gates, and the 16 slice gates stay where they were (specification,
       section Clock gating).
     - the sign-off slack check with the clock-gating checks at both corners,
       and the port slack of every interface through the hand-off views
       (``make views-check``), both in runs/release-2.2.rst.
   * - CG-P2
     - A coarse branch that opens on the edge that first needs it misses that
       edge: beat 0's slice, the outstanding count of the first read after
       idle, or the MBIST's own start.
     - medium
     - Each coarse gate is named with its opener and first gated register, and
       the opener is set at least one edge before any register of the branch
       can load: the datapath from the search on, opened by
       ``datapath_history[0]`` from ``fill_partial``; the read path behind the
       bank control registers, opened by ``bank_read``; the MBIST controller,
       opened by the always-on start level. The outstanding count and every
       register that loads from a port input in the cycle stay outside.
     - the locked bench's first beat and first request after idle (workload,
       reads and resets runs) and its mbist run; ``make bench-assert`` (the
       ungated copies of the datapath and MBIST branches, every run);
       ``make bench-assert-fault`` (a datapath branch that closes early stops
       on ``datapath_gate_hidden``); the activity check (``make activity``).
   * - CG-P3
     - With a short tree above the gates, about 1.5 ns of the registers' clock
       lies below each gate, so OCV takes about 0.15 ns more from setup and
       0.07 ns more from hold on paths between registers under two gates.
     - high
     - The delay that the bank clock advance forces on the registers is built
       as a trunk of delay stages above the gates, and each gate's subtree is
       as short as its fanout allows (specification, section Clock tree).
     - ``make clock-report`` (trunk and subtree depth per gate), the sign-off
       setup and hold of the release layout against release 2.1's +0.186 and
       +0.070 ns, and the hold buffers against release 2.1's 282
       (runs/release-2.2.rst).
   * - CG-P4
     - Moving E to about 1.35 ns would leave the bank inputs near zero setup,
       as the project's own sweep at 1.4 ns showed.
     - medium
     - E stays 1.2 ns in ``flow/bank_clock.tcl``.
     - ``make bank-report`` at both corners on the release layout
       (runs/release-2.2.rst).
   * - CG-P5
     - The idle and read-out targets were set before the split of release
       2.1's power that the method starts with.
     - medium
     - Release 2.1's power was measured first in each window and split by
       unit, register group, gate and tree level, with the part that could
       stop; the targets are 50% in idle and 85% in read-out.
     - run power-base-1 on release 2.1's layout rebuilt from ``8a62667``, and
       the three windows of runs/release-2.2.rst.
   * - CG-G1
     - A register with a synchronous reset held through a reset by a closed
       gate keeps its old value.
     - high
     - Every new gate above a register with a reset, or above registers that
       release 2.1 clocked every cycle, has its domain's reset in its enable,
       and the history registers of the datapath and MBIST branches reset to
       ones. Gates above data registers without a reset keep release 2.1's
       load condition in reset (specification, section Clock gating).
     - the resets run; ``make netsim-reset`` (every control output known after
       reset from an unknown start, on the final netlist); the activity check's
       reset rule.
   * - CG-G2
     - A wake from park with the gates' latches unknown could leave a branch
       closed, or clock a register with an unknown enable, so that a register
       misses its reset.
     - high
     - A wake is a core reset, which opens every gate with a reset register
       below it, so each latch takes a known enable at the first edge in
       reset.
     - ``make netsim-power`` with the latch of every clock gate on VDD_CUBE
       forced unknown while the supply is off, then every reset register
       checked at its reset value and a frame compared bit for bit after the
       wake.
   * - CG-G3
     - In scan capture the gates' enables are functional, so a gate closed by
       its enable leaves its registers out of the capture, and a stuck enable
       is found only through them.
     - low
     - The test enable of every gate is ``scan_en``, so every gate is
       transparent in shift and the 16 chains are unchanged. Capture with
       functional enables is the normal case for integrated gates. Release
       2.2 ran no ATPG, so the coverage of enable faults was not measured
       then. Release 2.3 models and simulates capture with the enables
       functional (row PT-G2).
     - ``make netsim-scan`` (shift through every chain on the final netlist),
       and from release 2.3 the rows of PT-G2.
   * - CG-G4
     - The first beat after a long idle, or the first request, meets a branch
       that has been closed for thousands of cycles.
     - medium
     - The datapath branch opens from the block-open state at least six edges
       before the search can load, and the read branch from the bank control
       registers one edge before the group registers load.
     - the workload, reads, resets and park runs of the locked bench, which
       start traffic after idle stretches, with the assertions of
       ``make bench-assert``.
   * - T1
     - A generator that proves faults untestable "under the protocol" and
       takes them out of the denominator would file what only the protocol or
       the banks hide as redundant: the D pins of the 768 group registers, the
       buffers from ``write_data`` to the banks' data pins and the clamps'
       enables held by ``scan_mode``, about 2,500 to 3,500 faults. The first
       measurement would then have read about 98% with no test point.
     - high
     - A fault is redundant only if it is untestable with every input free,
       ``scan_mode`` and ``scan_en`` included, the banks' outputs as free
       inputs and the banks' inputs observed. What the protocol or the banks
       alone hide is AU with its cause and stays in both denominators
       (specification, section Production test).
     - the classes and causes of the fault list (``make atpg`` and ``make
       atpg-coverage``, run atpg-base-1), and the second-engine proof of
       every RE claim (row T4).
   * - T2
     - Observe points written on RTL nets would not reach the macro pins.
       Each ``write_data`` bit is one register driving the same slice of all
       four groups across the outline, and the 48 bank control registers in
       the centre gap reach 912 macro pins, all through the layout's
       buffers. An XOR tap on the register's net is one more sink, which
       repair buffers wherever it lands, so the branches to the pins stay
       unobserved.
     - medium
     - The MBIST run, which drives the banks through the same registers, is
       fault-simulated on the final netlist for credit first. An observe
       point may only sit on the macro pin's own net, after the last buffer
       and beside its bank, with a check that fails on a bank input net
       without its tap.
     - ``make mbist-faultsim``, whose control faults at one bank's macro
       pins must all be detected and which fails with the MBIST compare tied
       off; the test coverage with the credit in run atpg-base-1, which
       decides whether any tap is needed.
   * - T3
     - A control point in front of the group registers would not help. The
       D pins of the group registers (about 1,536 faults) sit 12 um from the
       banks' outputs with nothing between. A mux on ``scan_mode`` there
       moves those faults to its bank-side input, which is still unknown,
       adds select faults that are untestable too, and takes slack from the
       read path, one of the block's worst setup paths.
     - medium
     - No control point on the bank read path. The D pins are credited only
       by the MBIST fault simulation, since March C- reads every output bit
       as 0 and as 1 and compares at the group register.
     - ``make mbist-faultsim`` (a group register's D pin among the control
       faults), and the read path slack of the release layout (release 2.4:
       +0.353 ns in ``make bank-report``, runs/release-2.4.rst).
   * - T4
     - Checking untestable claims only by injecting a sample over the final
       patterns, which no pattern aimed at, would rarely catch a testable
       fault that the generator proved untestable (a clause missing from its
       cone), and could not see an AU fault filed as RE at all.
     - medium
     - Every RE claim and at least 100 AU claims, spread over the causes,
       are proved again by a second engine that shares no code with the
       generator, on the fault's cone with and without the fault under the
       constraints of its class. A counterexample, an undecided proof or a
       time-out fails.
     - ``make atpg-proofs`` and its bad input (a DT fault relabelled RE, and
       one relabelled AU, must fail by name), run atpg-base-1; the untestable
       sample of ``make atpg-validate``.
   * - PT-G1
     - The banks' outputs are unknown in capture and reach the group
       registers. A strobe that depends on them, expected as 0 or 1, would
       fail good parts on the tester or pass bad ones at random.
     - high
     - The frame carries unknowns with exact per-cell semantics, each
       strobe that is unknown in the fault-free frame is masked (X in the
       STIL file), and a fault counts as detected only where it gives a known
       value opposite to the known fault-free one.
     - ``make atpg-validate``: every pattern applied serially from the STIL
       file to the final netlist in the gate-level simulator with the banks'
       outputs unknown, so an unmasked strobe that depends on them reads X
       and fails. Every unmasked strobe must match, and a flipped expected bit
       is seen to fail.
   * - PT-G2
     - In capture the gates' enables are functional. A frame that took the
       gates as open, or a latch as taking its enable at the wrong time, would
       give wrong expected values for the gated registers, and the enable
       faults would be wrongly classified.
     - medium
     - Each latch holds GATE or SCE as computed in the frame, a flop is
       clocked only if every gate on its clock path is open (nested gates
       included), and a flop behind a closed gate keeps its loaded value.
     - ``make atpg-validate`` (the kit's latch models in the gate-level
       simulation, all strobes, and the DT sample each with its first
       detecting pattern); the clock gate of ``tests/atpg_small``.
   * - PT-G3
     - ``scan_mode`` is 1 for the whole test, so the functional legs of the
       reset bypass, the isolation enable and the clamps' enables cannot be
       tested by a pattern.
     - medium
     - These faults are AU with cause ``scan_mode`` and stay in both
       denominators. The MBIST fault simulation runs with ``scan_mode`` at 0
       and credits those that it detects.
     - the coverage record by cause (run atpg-base-1), ``make
       mbist-faultsim``, and the AU proofs of ``make atpg-proofs``, which
       include this cause.
   * - PT-G4
     - The chain test's credit is given by rule. A fault in the rule that
       the flush does not see would be counted as found: a gate's SCE stuck
       at 0 while its functional enable stays 1, a buffer that the scan path
       shares with function, or a group register's SCE stuck at 0, which
       makes the flop load the bank's unknown output in every shift.
     - medium
     - A fault is DI only where the chain test sees its effect, and the rule
       is written down with the generator. The generator simulates the chain
       test three-valued for the scan enable faults from eight start states of
       the flops, with the banks' outputs unknown, and keeps as DI only those
       that give a known wrong value at ``scan_out`` from every start. The
       chain test loads a sequence that repeats nowhere within a chain, so a
       loop of cells that a stuck scan enable closes cannot unload as a good
       chain. All other faults go to the patterns.
     - the DI sample of ``make atpg-validate`` (at least 100 faults, SCE
       stuck at 0, SCD and clock path faults among them, each injected into
       the chain test alone after a fault-free one and each changing a
       ``scan_out`` strobe).
   * - PT-G5
     - The tester drives ``clk`` and ``axi_clk`` from two pins, and their
       skew adds to the hold between the two clocks in the capture cycle. The
       paths that exist only with ``scan_mode`` at 1 (the resets from the
       ports, the clamps held open) are timed by neither sign-off mode.
     - medium
     - The capture case at 40 ns adds the tester's skew to the setup and hold
       uncertainty between the clocks, times the ``scan_mode`` paths, and
       finds the largest skew at which hold still passes. The integration
       notes give the skew that the SoC's test controller must keep.
     - ``make capture-sta`` at the slow and fast corners (run capture-sta-1),
       which fails with the skew raised far past the hold margin.
