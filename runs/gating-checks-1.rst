gating-checks-1: checks of the clock gates, the self-test cases and the power-down on release 2.1 and the gated RTL
===================================================================================================================

Three checks for idle power recovery were run on release 2.1 (``8ad3909``, RTL and its final
netlist, built with ``make THREADS=4`` in 8 minutes on a shared machine) and on the gated RTL of
release 2.2 (``8afc8e8`` of the main line, its ``rtl/`` and ``flow/place.tcl`` put into a scratch
clone, built the same way in 10 minutes). Nothing of the gated RTL is committed here. Every run used
``THREADS=4``.

Faulty-memory test
------------------

The test gained the diagnostic inversion at DIAG_BANK 12 to 15, one at bank 7 that repeats the
interface specification's example, and start delays d = 1 and 2, with the run's edges at the
ports held to the specification. All 21 cases matched the model everywhere:

==============================  ======  =========
design                          cases   time
==============================  ======  =========
release 2.1 RTL                 21/21   11 s
release 2.1 final netlist       21/21   47 s
gated RTL                       21/21   24 s
gated final netlist             21/21   21 s
==============================  ======  =========

Two patched copies of release 2.1's RTL failed the new cases (``tests/mbist_faults/README.rst``
gives the changes). A decode of the low three bits of DIAG_BANK reported the inversion at banks 4
to 7, and a run that does not wait for the read beside its start brought the readies back at
W + 40,968 instead of W + 40,968 + d::

   diag_bank12: MBIST_STATUS 0x000a000a MBIST_FAIL 0x00022800, expected 0x00000006 0x00000000
   delay2_stuck1: ready_back at W+40968, expected W+40970

The second fault leaves every result word right, so only the edge check finds it.

Activity check
--------------

The window is the provisional one, 3,620 to 8,001 ns of the ``axi`` run (657 core edges, 19 AXI
writes and 75 reads), the longest idle stretch of the twelve runs. It agrees with the window that
the power measurements use, which the check will read from the idle sign-off configuration once it
is in the repository.

====================  =====  =================  ======================  ===================
design                gates  open in the        stop edges in reset     verdict
                             window (closed)
====================  =====  =================  ======================  ===================
release 2.1 RTL       58     0                  58 (0 of 26 each)       FAIL
gated RTL             75     0                  62 (0 of 26 each)       FAIL
release 2.1, write    58     1 (657 edges)      57                      FAIL, as intended
data gate tied open
gated RTL, write      75     1 (657 edges)      62                      FAIL, as intended
data gate tied open
====================  =====  =================  ======================  ===================

On the gated RTL the coarse gates (datapath, read path, MBIST controller, event pairs) and the
always-on gates pass every edge in reset. The 58 gates of release 2.1 and the four new fine gates
(align header, scale, both search contexts) pass none, since their enables reset to closed. That
breaks the specification's rule that every gate opens in reset, so ``make activity`` fails on
both and stays a listed miss until the RTL opens them or the rule is changed. The datapath branch
passes two edges at the window's start by design, which ``gates.toml`` allows with its reason.
Each run took 4 to 8 s. The tied gates are what ``make activity-fault`` plants, and it passed on
both.

Power-down and wake
-------------------

The test now forces the latch inside every clock gate cell on VDD_CUBE unknown while the supply
is off and checks it at the middle and at the end of the off time. Before the power-off it finds
the registers that have a reset: with the core parked in reset, the data inputs unknown and the
gates held open, every PD_CUBE register and bank is made unknown, and a register that is known two
edges later and holds its value for three more has a reset. Eight edges after the supply returns
each of them must hold that value.

==================================  ========  ==============  ==============  ==========
netlist                             latches   registers with  differ in the   verdict
                                    forced    a reset         wake
==================================  ========  ==============  ==============  ==========
release 2.1 final                   58        211 of 5,549    0               PASS, 39 s
release 2.1 with bank 0's compare   58        211             1               FAIL
fail register below its gate
gated RTL final                     66        219 of 5,557    0               PASS, 44 s
==================================  ========  ==============  ==============  ==========

On release 2.1 the moved register was the only finding::

   ERROR at 2025000: PD_CUBE register u_cube.u_banks.gen_group[0].gen_slice[0].fail$_DFF_P_ is x in the wake, its reset value is 0

and the test as it stood before this change passed the same netlist. The same change on the gated
netlist fails the run earlier, with unknown control outputs at the first reset and no park, as
does a netlist whose MBIST branch gate is tied closed. ``make netsim-power-fault`` (part of ``make
netsim``) plants the moved register in a copy of the final netlist and passes only when the run
reports a register away from its reset value. It passed on both netlists in 55 s.

Without the latch force, release 2.1 still kept every latch unknown while off, because every
clock and enable input of its gates comes from a cell on VDD_CUBE, which is forced. A copy of the
netlist with the response gate fed from the ``clk`` port and its enable tied to 1 showed the
difference: without the force the check reported the latch known while off, and with it the run
passed.

Whole CI
--------

``make -k ci THREADS=4`` on ``86c2b51`` (release 2.1's RTL) took 13 min 13 s of wall clock on the
shared machine. Every target passed except ``make activity``, which failed on the reset rule as
above. ``make activity-fault`` passed in it.

Afterwards
----------

The reset rule as written here asked every gate to pass every edge in reset, which would
make release 2.1's 58 gates and the gated RTL's scale, search context and header gates
load their data registers in reset, unlike release 2.1. Commit 6c8b572 lets a gate keep
its load condition in reset where its entry in ``tests/activity/gates.toml`` says so, with
a written reason, and those 62 gates cover data registers without a reset (specification,
section Clock gating). Every other gate must still pass every edge in reset. ``make
activity`` then passed on the gated RTL (3 s), and ``make activity-fault`` still failed
on the gate tied open.

Not run or not checked
----------------------

* The activity check ran on the RTL only, in one run of the bench. A register group that opens in
  another idle stretch, or only on the netlist, is not seen.
* The power-down test finds reset registers two edges after the core reset is loaded, so a
  register whose reset comes through a further pipeline register is not compared.
* The response data of the start-delay reads is unknown, because the banks hold nothing before
  the run, and it is not compared.
