=====================
gyantse_rcw interface
=====================

gyantse_rcw has four interfaces: the sample stream from the range FFT on the
north edge, the Doppler read port on the south edge, and on the west edge the
AXI4-Lite configuration port and the handshake with the chip's power manager.
This document gives everything that is seen at the ports and registers, and
the outcome wherever two requests meet on one address or resource. The
compression rule, the frame format, the power sequence and the memory
self-test's algorithm are in the specification. The test pins serve only the
production test (section Test pins).

Edges are rising clock edges. "Accepted at edge A" means that valid and ready
are both high at edge A. Core edges are counted on core_clk. Every axi_clk
rising edge is also a core_clk rising edge, and every other core_clk edge is
an axi_clk edge.

Ports
=====

Input budgets are the external delay before the edge, and output budgets the
external delay after it, both within the clock period. Reset values are the
values of outputs while the logic behind them is in reset or, for PD_CUBE
outputs, while isolation is on.

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 12 8 24 20

   * - Port
     - Width
     - Dir
     - Clock
     - Edge
     - Budget
     - Reset value
   * - ``clk``
     - 1
     - in
     - (core_clk)
     - north
     - 6.667 ns period (8.333 ns in release 1.2)
     - 
   * - ``rst_n``
     - 1
     - in
     - core_clk
     - north
     - asynchronous, one period to its synchronizer
     - 
   * - ``rfft_valid``
     - 1
     - in
     - core_clk
     - north
     - 3.3 ns
     - 
   * - ``rfft_ready``
     - 1
     - out
     - core_clk
     - north
     - 3.3 ns
     - 0
   * - ``rfft_data``
     - 64
     - in
     - core_clk
     - north
     - 3.3 ns
     - 
   * - ``rfft_chan``
     - 2
     - in
     - core_clk
     - north
     - 3.3 ns
     - 
   * - ``rfft_bin``
     - 7
     - in
     - core_clk
     - north
     - 3.3 ns
     - 
   * - ``rfft_chirp``
     - 6
     - in
     - core_clk
     - north
     - 3.3 ns
     - 
   * - ``dop_req_valid``
     - 1
     - in
     - core_clk
     - south
     - 3.75 ns
     - 
   * - ``dop_req_ready``
     - 1
     - out
     - core_clk
     - south
     - 4.2 ns
     - 0
   * - ``dop_req_addr``
     - 11
     - in
     - core_clk
     - south
     - 3.75 ns
     - 
   * - ``dop_rsp_valid``
     - 1
     - out
     - core_clk
     - south
     - 4.2 ns
     - 0
   * - ``dop_rsp_data``
     - 192
     - out
     - core_clk
     - south
     - 4.2 ns
     - 0 while isolated
   * - ``axi_clk``
     - 1
     - in
     - (axi_clk)
     - west
     - 13.334 ns period (16.666 ns in release 1.2)
     - 
   * - ``axi_rst_n``
     - 1
     - in
     - axi_clk
     - west
     - asynchronous, one period to its synchronizer
     - 
   * - ``s_axi_awvalid``
     - 1
     - in
     - axi_clk
     - west
     - 8.3 ns
     - 
   * - ``s_axi_awready``
     - 1
     - out
     - axi_clk
     - west
     - 8.3 ns
     - 0
   * - ``s_axi_awaddr``
     - 12
     - in
     - axi_clk
     - west
     - 8.3 ns
     - 
   * - ``s_axi_wvalid``
     - 1
     - in
     - axi_clk
     - west
     - 8.3 ns
     - 
   * - ``s_axi_wready``
     - 1
     - out
     - axi_clk
     - west
     - 8.3 ns
     - 0
   * - ``s_axi_wdata``
     - 32
     - in
     - axi_clk
     - west
     - 8.3 ns
     - 
   * - ``s_axi_wstrb``
     - 4
     - in
     - axi_clk
     - west
     - 8.3 ns
     - 
   * - ``s_axi_bvalid``
     - 1
     - out
     - axi_clk
     - west
     - 8.3 ns
     - 0
   * - ``s_axi_bready``
     - 1
     - in
     - axi_clk
     - west
     - 8.3 ns
     - 
   * - ``s_axi_bresp``
     - 2
     - out
     - axi_clk
     - west
     - 8.3 ns
     - 0
   * - ``s_axi_arvalid``
     - 1
     - in
     - axi_clk
     - west
     - 8.3 ns
     - 
   * - ``s_axi_arready``
     - 1
     - out
     - axi_clk
     - west
     - 8.3 ns
     - 0
   * - ``s_axi_araddr``
     - 12
     - in
     - axi_clk
     - west
     - 8.3 ns
     - 
   * - ``s_axi_rvalid``
     - 1
     - out
     - axi_clk
     - west
     - 8.3 ns
     - 0
   * - ``s_axi_rready``
     - 1
     - in
     - axi_clk
     - west
     - 8.3 ns
     - 
   * - ``s_axi_rdata``
     - 32
     - out
     - axi_clk
     - west
     - 8.3 ns
     - 0
   * - ``s_axi_rresp``
     - 2
     - out
     - axi_clk
     - west
     - 8.3 ns
     - 0
   * - ``pwr_down_req``
     - 1
     - in
     - axi_clk
     - west
     - 4.6 ns
     - 
   * - ``pwr_down_ack``
     - 1
     - out
     - axi_clk
     - west
     - 4.6 ns
     - 1
   * - ``scan_mode``
     - 1
     - in
     - none
     - west
     - 0 in func, 1 throughout the test
     - 
   * - ``scan_en``
     - 1
     - in
     - none
     - west
     - 0 in func, 1 in shift, 0 in capture (section Test pins)
     - 
   * - ``scan_in``
     - 16
     - in
     - chain 0 axi_clk, 1 to 15 core_clk
     - west
     - 16 ns in shift (40% of 40 ns), 40% of the period in func
     - 
   * - ``scan_out``
     - 16
     - out
     - chain 0 axi_clk, 1 to 15 core_clk
     - west
     - 16 ns in shift (40% of 40 ns), 40% of the period in func
     - 0 for chains 1 to 15

That is 83 pins on the north edge, 206 on the south edge, 144 on the west edge
and none on the east edge, and the three supplies enter through five TopMetal2
taps each (see the integration notes). Every output comes from a register,
through a clamp for PD_CUBE outputs and an output buffer, and no input reaches
an output without a register in between. In the RTL ``scan_out`` is tied low.
In the layout each ``scan_out`` follows the last flop of its chain in every
mode, so it toggles in functional operation and must be ignored there.
``scan_out[15:1]`` pass clamps and read 0 while isolation is on.

Sample stream
=============

A beat carries two complex samples of one channel and chirp. ``rfft_bin`` is
the first bin of the beat and is even. ``rfft_data`` is {Q1, I1, Q0, I0}, so
bits 15:0 hold I of bin ``rfft_bin``, bits 31:16 its Q, bits 47:32 I of bin
``rfft_bin`` + 1 and bits 63:48 its Q, each in 16-bit two's complement. A block
is the eight beats with bin[3:1] = 0 to 7, in that order, with the same
channel, chirp and bin[6:4]. The beats of one block need not be back to back,
and blocks may come in any order of channel, range block and chirp.

Every beat accepted at an edge at which ``rfft_valid`` and ``rfft_ready`` are
both high is taken by the beat rules below, including a beat accepted at the
edge after the port enable has fallen. ``rfft_ready`` is a register whose next
value is the power controller's port enable. It is low in reset, and at full
rate (a beat every cycle, blocks back to back) it never falls for lack of a
buffer.

.. list-table::
   :header-rows: 1
   :widths: 45 35 20

   * - Accepted beat
     - Action
     - Counted in
   * - bin[0] = 1
     - dropped, the block being filled is left alone
     - DROP_COUNT
   * - bin[0] = 0 and bin[3:1] = 0, no partial block
     - starts a new block
     - 
   * - bin[0] = 0 and bin[3:1] = 0, 1 to 7 beats of a block held
     - the partial block is discarded and the beat starts a new block
     - DISCARD_COUNT
   * - bin[3:1] is the next expected beat and chan, chirp and bin[6:4] match
     - continues the block, and the eighth beat completes it
     - 
   * - any other beat
     - dropped, the block being filled is left alone
     - DROP_COUNT

A completed block is compressed and its frame is written at address
``{chan, bin[6:4], chirp}`` at edge W = L + 26, where L is the edge that
accepted its eighth beat. A frame is never written for a discarded block.

Doppler read port
=================

A request carries a frame address ``{chan[1:0], rblk[2:0], chirp[5:0]}``.
Requests are accepted into a two-entry queue. ``dop_req_ready`` is a register
whose next value is high when the port enable is high and the queue will have
room. The banks take one read at each edge that does not carry a frame write,
and reads go to them in request order. A read accepted at edge A with no read
ahead of it and no write in its way is captured by the banks at edge A + 1,
loaded into its group register at A + 2 and into the response register at
A + 3. ``dop_rsp_valid`` is then high for exactly one cycle, with the frame on
``dop_rsp_data``, and is sampled at edge A + 4, so the read latency without
contention is 4 cycles. In general a read captured by the banks at edge B is
answered in the cycle after edge B + 2.

Each accepted request gets exactly one response, in request order. There is
no back-pressure on responses, so the Doppler engine throttles by its
requests. ``dop_rsp_data`` holds the 192-bit frame with bit 191 first, so the
header is in bits 191:180. ``dop_rsp_data`` is defined only while
``dop_rsp_valid`` is high. A frame whose address has not been written since
VDD_CUBE last came up holds unknown data.

AXI4-Lite configuration port
============================

The slave has 12-bit byte addresses and 32-bit data, and ignores address bits
1:0. A write is taken only with its address and data together. The slave
raises ``s_axi_awready`` and ``s_axi_wready`` together for one cycle, in the
cycle after it sees ``s_axi_awvalid`` and ``s_axi_wvalid`` both high with no
write response waiting, or with the waiting one taken in that cycle. The
register is written at the edge that completes the handshake, and
``s_axi_bvalid`` is high from that edge until ``s_axi_bready`` is seen. Reads
work alike. ``s_axi_arready`` is high for one cycle in the cycle after
``s_axi_arvalid`` is seen with no read response waiting (or one taken in that
cycle), and ``s_axi_rdata`` holds the register's value from before the
handshake edge. One write and one read can be in progress at a time,
independently.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 14 46

   * - Address
     - Register
     - Access
     - Reset
     - Content
   * - 0x000
     - CONFIG
     - RW
     - 0x0000020A
     - compression settings for the blocks that start after the write
   * - 0x004
     - STATUS
     - RO
     - 0x0000040E
     - power controller and core state, and the data loss flag
   * - 0x010 + 4i
     - STEP_COUNT_i (i < T)
     - RW, write clears
     - 0
     - blocks coded at step i
   * - 0x028
     - RAW_COUNT
     - RW, write clears
     - 0
     - blocks stored raw
   * - 0x02C
     - DROP_COUNT
     - RW, write clears
     - 0
     - dropped beats
   * - 0x030
     - DISCARD_COUNT
     - RW, write clears
     - 0
     - discarded partial blocks
   * - 0x044
     - MBIST_CTRL
     - RW, keyed
     - 0
     - memory self-test start and diagnostic inversion
   * - 0x048
     - MBIST_STATUS
     - RO
     - 0
     - state and result of the last self-test run
   * - 0x04C
     - MBIST_FAIL
     - RO
     - 0
     - first failure of the last self-test run

With T = 4 the step counters are at 0x010, 0x014, 0x018 and 0x01C, and with
T = 6 they reach 0x024.

.. list-table::
   :header-rows: 1
   :widths: 16 16 8 10 50

   * - Register
     - Field
     - Bits
     - Reset
     - Function
   * - CONFIG
     - KEEP_BASE
     - 3:0
     - 10
     - magnitude bits kept at step 0. Written by byte strobe 0. A value
       below 1 is stored as 1 and a value above 14 as 14.
   * - CONFIG
     - KEEP_STEP
     - 10:8
     - 2
     - bits dropped per further step. Written by byte strobe 1. A value below
       1 is stored as 1 and a value above 4 as 4.
   * - STATUS
     - port_enable
     - 0
     - 0
     - the ports may accept transfers
   * - STATUS
     - isolate
     - 1
     - 1
     - the clamps are closed
   * - STATUS
     - cube_reset
     - 2
     - 1
     - the power controller holds the core in reset
   * - STATUS
     - pwr_down_ack
     - 3
     - 1
     - value of the ``pwr_down_ack`` port
   * - STATUS
     - cube_idle
     - 4
     - 0
     - no partial block, no block in the pipeline, no read outstanding and no
       event on its way to a counter. A read is outstanding until its
       response register loads (A + 3 without contention). A core reset
       empties the core at t + 3, so a read at t + 4 or later returns 1. It
       reads 0 while isolation is on, because it passes a clamp.
   * - STATUS
     - DATA_LOST
     - 5
     - 0
     - a beat was dropped or a partial block discarded since the last write
       to DROP_COUNT or DISCARD_COUNT (section Data loss flag)
   * - STATUS
     - TRUNC_STEPS
     - 15:8
     - T
     - number of truncation steps (4)
   * - counters
     - count
     - 31:0
     - 0
     - events, wrapping from 0xFFFFFFFF to 0
   * - MBIST_CTRL
     - START
     - 0
     - 0
     - 1 in a keyed write requests a run. Reads 0.
   * - MBIST_CTRL
     - DIAG_EN
     - 1
     - 0
     - the run expects the inverted word at DIAG_BANK and DIAG_ROW
   * - MBIST_CTRL
     - DIAG_BANK
     - 5:2
     - 0
     - bank 0 to 11 of the inversion (bank = 3 x group + slice). 12 to 15
       match no bank.
   * - MBIST_CTRL
     - DIAG_ROW
     - 14:6
     - 0
     - word address 0 to 511 in the bank of the inversion
   * - MBIST_CTRL
     - KEY
     - 31:16
     - 0
     - a write acts only when it holds 0x4D42. Reads 0.
   * - MBIST_STATUS
     - BUSY
     - 0
     - 0
     - a start was accepted and its run has not ended
   * - MBIST_STATUS
     - DONE
     - 1
     - 0
     - the last run completed all 40,960 operations
   * - MBIST_STATUS
     - PASS
     - 2
     - 0
     - DONE and no compare failed
   * - MBIST_STATUS
     - FAIL
     - 3
     - 0
     - DONE and at least one compare failed
   * - MBIST_STATUS
     - ABORTED
     - 4
     - 0
     - the last run stopped early (park request, core reset), lost its
       result to a core reset, or never started
   * - MBIST_STATUS
     - REFUSED
     - 5
     - 0
     - a start request was refused since the last accepted start
   * - MBIST_STATUS
     - FAIL_COUNT
     - 31:16
     - 0
     - failing compares of the last run, one for each bank and read,
       saturating at 65,535 (a run has at most 61,440)
   * - MBIST_FAIL
     - FIRST_ROW
     - 8:0
     - 0
     - word address of the first failure
   * - MBIST_FAIL
     - FIRST_BANK
     - 12:9
     - 0
     - bank of the first failure, the lowest one when several fail in one
       cycle
   * - MBIST_FAIL
     - FIRST_ELEMENT
     - 15:13
     - 0
     - March element of the first failure, 1 to 5 (element 0 only writes)
   * - MBIST_FAIL
     - FIRST_BACKGROUND
     - 16
     - 0
     - background of the first failure, 0 solid and 1 checkerboard
   * - MBIST_FAIL
     - FIRST_VALID
     - 17
     - 0
     - a failure was recorded in the last run. The other MBIST_FAIL fields
       are 0 while it is 0.

Bits not listed read 0 and ignore writes. A write to a counter clears it,
whatever its data and strobes. Writes to STATUS, MBIST_STATUS and MBIST_FAIL
are ignored and answered OKAY. A write to MBIST_CTRL acts on the whole word
whatever its strobes, and only with the key (section Memory self-test).
Registers are decoded on the word address, bits 11:2. Bits 1:0 are not
decoded, so a byte address inside a register (0x001 or 0x006, say) reaches that
register and is answered OKAY. A word that the table does not list, including
STEP_COUNT_i for i >= T (0x020 and 0x024 with T = 4), reads 0, ignores writes
and is answered SLVERR (2'b10). Every other response is OKAY (2'b00).

Each counter counts the events of one class, which the core raises as follows.
A dropped beat and a discarded block raise their event at the edge that
accepts the beat (or, for the park discard, at the edge that discards the
block). A block raises its step or raw event when rate control decides, before
its frame is written. An event raised at core edge e is added to its counter at
core edge e + 2 or e + 3, whichever is an axi_clk edge, so a counter read
whose handshake is at core edge e + 4 or later includes it.

Data loss flag
--------------

DATA_LOST (STATUS bit 5) tells firmware in one read whether any sample data
was lost since it last cleared the loss counters. It is set at the axi_clk
edge at which a nonzero increment is added to DROP_COUNT or DISCARD_COUNT,
which is the edge at which the counter sees its event, and it stays set until
a write to DROP_COUNT or DISCARD_COUNT clears it. Any write to either word
clears it, whatever its data and strobes, and a byte address inside the word
counts as it does for the counters. When a loss increment and a clearing
write come at the same edge, the increment wins and the flag stays set, just
as the counter keeps that edge's increment, so no loss goes unseen. Writes to
CONFIG, STATUS, the step and raw counters and unlisted words leave the flag
alone, and so do blocks coded at a step or stored raw.

A STATUS read returns the flag from before its handshake edge. A read whose
handshake is at edge H therefore returns 1 exactly when a loss increment was
added at an edge I < H that is not earlier than the last clearing write before
H. For example, a beat dropped at core edge e reaches DROP_COUNT at edge I
(e + 2 or e + 3, whichever is an axi_clk edge). A STATUS read whose handshake
is at I returns 0, and one at I + 2 returns 1. A write to DISCARD_COUNT at
I - 2 changes neither. After a write at I the flag is still set, and after a
write at I + 2 a read at I + 4 returns 0.

The flag is an always-on register, so it keeps its value through a park and a
wake. While VDD_CUBE is off the increments are clamped to 0, so nothing sets
it, and a write to either counter while parked clears it as usual. The partial
block that a park discards is counted before isolation and sets the flag like
any other discard. The AXI reset clears the flag, which keeps STATUS's reset
value at 0x0000040E, and a core reset alone leaves it as it was.

To check for loss, firmware reads STATUS. While DATA_LOST is 0 it need not
read the loss counters. When it is 1, firmware reads DROP_COUNT and
DISCARD_COUNT for the amount and writes both, which clears the counters and the
flag. Two windows remain in that sequence. An event added after a counter is
read and before it is written is cleared with the counter and with the flag,
so it is never seen, and the counter alone has the same window. Each counter
should therefore be written right after it is read. An event of one class
added between the two writes sets the flag, and the second write clears it
again, so the flag reads 0 while that counter still holds the event. Firmware
then finds the event in the counter at the next loss.

The releases that have the flag are listed in the specification, section
Change record.

Power handshake
===============

``pwr_down_req`` and ``pwr_down_ack`` are on axi_clk, and the edges in this
section are axi_clk edges. To park, the power manager raises ``pwr_down_req``
and may remove VDD_CUBE once ``pwr_down_ack`` is high. If the controller first
sees the request at edge X in normal operation and the core is idle, the ack
rises at X + 5, and later by the time the core takes to drain. To wake, the
manager restores VDD_CUBE and lowers ``pwr_down_req`` once the supply is
stable. If the controller first sees the request low at edge Y while parked,
it releases the core reset at Y + 4, lowers the ack at Y + 8 and releases
isolation and raises the port enable at Y + 9. The first transfer can then be
accepted at the second core edge after Y + 9. ``pwr_down_ack`` is high after an
AXI reset, and isolation is on whenever it is high. The states behind these
figures are in the specification.

Memory self-test
================

The memory self-test (MBIST) writes and reads every bank with March C-, first
with a solid and then with a checkerboard background, and reports the result in
MBIST_STATUS and MBIST_FAIL. A run takes about 0.27 ms, and the sample stream
and the read port accept nothing while it is busy. In this section W is the
core edge at which the write to MBIST_CTRL completes its handshake, which is
always an axi_clk edge, and other edges are core edges counted from it.

Start and refusal
-----------------

A write to MBIST_CTRL acts only when bits 31:16 hold the key 0x4D42, whatever
its strobes. Any other write changes nothing and is answered OKAY, so a write
of all ones starts nothing and records nothing. A keyed write with START = 0
does nothing either. A keyed write with START = 1 is a start request, and it is
accepted when all of the following hold before edge W, that is in the values
that a read with its handshake at W would return:

* STATUS port_enable is 1, so the core is running and no park has begun,
* STATUS cube_idle is 1,
* MBIST_STATUS BUSY is 0,
* the core has left reset. With t and s the first edges at which ``rst_n`` is
  sampled low and high again (section Resets), a start whose handshake is from
  t + 4 to s + 3 is refused. One at t + 3 or earlier is accepted, and the reset
  aborts it. One at s + 4 or later can be accepted.

An accepted start loads DIAG_EN, DIAG_BANK and DIAG_ROW, clears DONE, PASS,
FAIL, ABORTED, REFUSED, FAIL_COUNT and MBIST_FAIL, and sets BUSY. A refused
start sets REFUSED and changes nothing else, so the diagnostic fields and the
results of the last run stay. REFUSED stays set until the next accepted start,
also through the end of a run that was busy when the start was refused.

STATUS cube_idle follows the core two edges late, so beats and read requests
accepted at W - 1, W and W + 1 do not refuse the start. They are taken as
usual. A transfer accepted at W - 2 or earlier and still in the core at W - 2
makes cube_idle read 0 at W, and the start is refused.

A run at the ports
------------------

Let d be 0 when no read request was accepted at W - 1, W or W + 1, and
otherwise A + 2 - W for the last one, accepted at edge A (so d is 1, 2 or 3).
Such a read is answered as usual, with its response sampled at A + 4. The run
then goes as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Edge
     - Seen at the ports and registers
   * - W
     - A read of MBIST_STATUS or MBIST_CTRL whose handshake is at W still
       returns the old value. From W + 2 on, reads return BUSY = 1 with the
       other MBIST_STATUS fields 0 until a refused start sets REFUSED, and
       the new diagnostic fields.
   * - W + 1
     - The ready registers load 0 at this edge, so W + 1 is the last edge at
       which a beat or a read request is accepted, and ``rfft_ready`` and
       ``dop_req_ready`` are low at every edge from W + 2 until the run ends.
       A STATUS read from W + 2 on returns cube_idle = 0.
   * - B = W + 40,966 + d
     - The run has ended. Nothing is seen at this edge.
   * - B + 1
     - The ready registers load 1 at this edge, so ``rfft_ready`` and
       ``dop_req_ready`` are high again at B + 2, the first edge at which a
       transfer is accepted. STATUS cube_idle reads 1 from B + 2 on if no
       partial block is held.
   * - C, the first axi_clk edge after B
     - MBIST_STATUS takes the result. A read whose handshake is at C returns
       BUSY = 1, and one at C + 2 or later returns BUSY = 0, DONE = 1, PASS or
       FAIL, FAIL_COUNT and the first failure in MBIST_FAIL. A core reset that
       takes effect after B and before C (possible at B + 1 for an even d)
       loses the result, and the words then read ABORTED = 1 with FAIL_COUNT
       and MBIST_FAIL 0.

Without a read at the start (d = 0), the readies are low at the edges
W + 2 to W + 40,967 and high again at W + 40,968, the first edge at which a
transfer is accepted. A read of MBIST_STATUS whose handshake is at W + 40,968
still returns BUSY = 1, and one at W + 40,970 returns DONE = 1. In general C
is W + 40,968 + d for an even d and W + 40,967 + d for an odd one.

While a run is busy, ``dop_rsp_valid`` stays 0 except for the reads accepted
at W - 1 to W + 1, and STATUS reads port_enable 1 and cube_idle 0. Beats
accepted at W - 1 to W + 1 follow the beat rules, and their losses are the only
change to the counters and DATA_LOST during a run. A partial block stays in
staging and completes after the run, when its remaining beats are accepted,
and its frame is written as usual.

A run overwrites the whole cube. Afterwards a read of frame address
{group, row} returns {word, word, word} with
word = {32 x not (row[0] xor row[2]), 32 x (row[0] xor row[2])}, the
checkerboard that the run leaves in every bank. Row 0 gives
0xFFFF_FFFF_0000_0000 in each 64-bit slice and row 1 gives
0x0000_0000_FFFF_FFFF. Frames written before the run are lost.

With DIAG_EN set, the run expects the inverted word at bank DIAG_BANK and row
DIAG_ROW. On good memories it ends with DONE = 1, FAIL = 1, FAIL_COUNT = 10 and
MBIST_FAIL holding FIRST_VALID = 1, FIRST_BACKGROUND = 0, FIRST_ELEMENT = 1,
FIRST_BANK = DIAG_BANK and FIRST_ROW = DIAG_ROW. For example, DIAG_BANK 7 and
DIAG_ROW 300 (MBIST_CTRL written with 0x4D42_4B1F) end with MBIST_STATUS
0x000A_000A and MBIST_FAIL 0x0002_2F2C. A DIAG_BANK of 12 to 15 matches no bank,
and a good run then passes.

Aborts
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event during a run
     - Outcome
   * - Park request, first seen at axi_clk edge X
     - The run stops at core edge X + 1, also when X + 1 is B. MBIST_STATUS
       takes the result at
       X + 2, so a read at X + 4 or later returns ABORTED = 1 and DONE = 0,
       with the failures counted before the stop in FAIL_COUNT and MBIST_FAIL.
       The park goes on as from idle, so ``pwr_down_ack`` rises at X + 10
       (axi_clk edge X + 5) if nothing else is in flight. A partial block held
       in staging is discarded at X + 1 and counted in DISCARD_COUNT, which
       also sets DATA_LOST.
   * - Park request first seen at W, the start's own edge
     - The run never starts. A read at W + 6 or later returns ABORTED = 1.
   * - Core reset, ``rst_n`` first sampled low at edge t
     - The run stops at t + 3, when the core takes its reset values, and
       MBIST_STATUS reads ABORTED = 1, with FAIL_COUNT and MBIST_FAIL 0, from
       the second axi_clk edge after t + 3 on.
   * - AXI reset
     - MBIST_CTRL, MBIST_STATUS and MBIST_FAIL take their reset values (0).
       The port enable falls, which stops the run at the next core edge, and
       the power controller parks and wakes the core as after every AXI reset.

After an abort, the banks hold whatever the run had written so far.

Firmware sequence
-----------------

1. Stop the sample stream at a block boundary and the read requests, and read
   STATUS until port_enable and cube_idle are both 1. A partial block holds
   cube_idle at 0 until it is completed or a park discards it.
2. Write MBIST_CTRL with 0x4D42_0001, or with DIAG_EN, DIAG_BANK and DIAG_ROW
   set to check the failure path.
3. Read MBIST_STATUS. If REFUSED is 1, the start was refused, and firmware
   goes back to step 1.
4. Read MBIST_STATUS until BUSY is 0, which takes about 0.27 ms. The readies
   are high again by then.
5. DONE and PASS mean that all twelve banks passed. DONE and FAIL give the
   number of failing compares in FAIL_COUNT and the first one in MBIST_FAIL.
   ABORTED means that a park or a core reset cut the run short, and nothing
   can be said about the banks.
6. The cube holds the checkerboard. The next burst writes every frame anew.

Where requests meet
===================

Read against the write of its frame
-----------------------------------

A frame is written at edge W = L + 26. The banks capture one read at each edge
except W, and reads reach them in order. A read accepted at edge A with n reads
ahead of it in the queue (n is 0 or 1, the queue's occupancy in the cycle that
ends at A) reaches the banks at edge A + 1 + n, one edge later if W falls
within A + 1 to A + 1 + n. It returns the new frame exactly when it reaches the
banks after W, and the old frame otherwise. The response is sampled three edges
after the read reaches the banks.

.. list-table::
   :header-rows: 1

   * - Accepted at
     - Reads ahead
     - Reaches the banks
     - Returns
     - Response sampled at
   * - W - 3
     - 0
     - W - 2
     - old frame
     - W + 1
   * - W - 2
     - 0
     - W - 1
     - old frame
     - W + 2
   * - W - 1
     - 0
     - W + 1
     - new frame
     - W + 4
   * - W
     - 0
     - W + 1
     - new frame
     - W + 4
   * - W + 1
     - 0
     - W + 2
     - new frame
     - W + 5
   * - W - 3
     - 1
     - W - 1
     - old frame
     - W + 2
   * - W - 2
     - 1
     - W + 1
     - new frame
     - W + 4
   * - W - 1
     - 1
     - W + 2
     - new frame
     - W + 5
   * - W
     - 1
     - W + 2
     - new frame
     - W + 5
   * - W + 1
     - 1
     - W + 3
     - new frame
     - W + 6

The reads that the write delays by one edge are those accepted at W - 1 with an
empty queue and those accepted at W - 2 or W - 1 behind another read. They
return the new frame, with a latency of 5 or 6 cycles. Two blocks with the same
address leave the later frame, and a read returns whichever was written last
before it reached the banks by the same rule.

Other meetings
--------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - CONFIG write against blocks in flight
     - A block uses the CONFIG value held when its first beat is accepted. A
       CONFIG write completed at axi_clk edge X applies to blocks whose first
       beat is accepted after X. Blocks whose first beat was accepted at X or
       earlier keep the old value to the end, and their frames decode from
       their own headers.
   * - Counter write against an increment at the same edge
     - The counter is cleared and that edge's increment is added, so it holds
       the increment (0, 1 or 2). No event is lost.
   * - Counter read against an increment at the same edge
     - The read returns the value from before the edge.
   * - Write to DROP_COUNT or DISCARD_COUNT against a loss increment of
       either class at the same edge
     - DATA_LOST stays set (the increment wins) and the counter holds the
       increment. No loss goes unseen.
   * - STATUS read against a loss increment or a clearing write at the same
       edge
     - The read returns DATA_LOST from before the edge.
   * - AXI read and write to one register in the same cycle
     - The read returns the value from before the write. The order is fixed,
       not free.
   * - Two reads on the Doppler port
     - Served and answered in request order.
   * - Park request against traffic on both ports
     - The port enable falls at the axi_clk edge X at which the request is
       first seen. ``rfft_ready`` and ``dop_req_ready`` fall at core edge
       X + 1, so transfers accepted at edges up to X + 1 are taken. A block
       completed by then is written, and every read accepted by then is
       answered before isolation. A partial block left at core edge X + 2 is
       discarded and counted in DISCARD_COUNT, and every event raised before
       the park reaches its counter before isolation, so a park discard also
       sets DATA_LOST. The AXI port is not affected.
   * - Park request during a wake
     - While ``pwr_down_ack`` is high the request returns the controller to
       parked at the next axi_clk edge. In the cycle after the ack falls it
       parks again without a drain, because the core is still empty. Once a
       park has begun the request is not looked at until the ack has risen.
   * - Traffic while parked or waking
     - ``rfft_ready`` and ``dop_req_ready`` are low (clamped), no transfer is
       accepted, and ``dop_rsp_valid`` is 0.
   * - Self-test start against traffic on both ports
     - Transfers accepted up to W + 1 are taken, and none from W + 2 until the
       run ends. A read accepted at W - 1 to W + 1 is answered before the run
       and delays it by up to three edges. Beats accepted then stay in staging
       until after the run (section A run at the ports).
   * - Self-test start while a run is busy, while parked or waking, or during
       a core reset
     - Refused. REFUSED is set, and a busy run goes on unchanged.
   * - Park request during a self-test run
     - The run is aborted at the next core edge and the park proceeds
       (section Aborts).
   * - MBIST_STATUS or MBIST_FAIL read while the core is parked
     - The results of the last run, which the always-on side keeps.

Resets
======

Each reset port is sampled by a two-flop synchronizer in its own domain on
assertion and on release, and every control register uses the result as a
synchronous reset. The data registers that are read only behind a valid bit
have no reset. Let t be the first edge of the domain's clock at which the port is
sampled low. The domain's readies are loaded low at edge t + 2, one edge
before the domain takes its reset values at edge t + 3, so no port accepts a
transfer at an edge at which the logic behind it is in reset. Work still in
flight at edge t + 3 is lost. Let s be the first edge at which the port is
sampled high again. Edge s + 2 is the last edge in reset, and a transfer held
valid from the first cycle after it is accepted at edge s + 4, given the port
enable. In scan_mode both resets come straight from their ports. The clock
must run while a reset is asserted, because every register takes its reset at
a clock edge.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset alone
     - Seen at the ports and registers
     - First access after it
   * - ``rst_n`` (core)
     - ``rfft_ready`` and ``dop_req_ready`` low. Blocks and reads in flight
       are lost, so no frame is written for them, no response comes for them
       and their step or raw events are not counted. A partial block is lost
       uncounted, and a drop or discard event that has not reached its
       counter by t + 3 is lost. A frame is either written whole or not at
       all. The bank contents, the registers (DATA_LOST included), the
       counters and the power controller are not changed, and the AXI port
       works throughout. A self-test run is aborted (section Aborts). Apart
       from that abort, the self-test words keep their values.
     - A beat or read request held valid from the first cycle after the reset
       is accepted by core edge s + 4 and handled normally, if the power
       controller is running. A read of a frame written before the reset
       returns it unchanged. A self-test start whose handshake is from
       t + 4 to s + 3 is refused, one at t + 3 or earlier is accepted and
       aborted by the reset, and one at s + 4 or later can be accepted.
   * - ``axi_rst_n`` (AXI)
     - AXI readies low and ``s_axi_bvalid`` and ``s_axi_rvalid`` 0. CONFIG,
       STATUS (DATA_LOST 0), the counters and the three self-test words take
       their reset values, and a self-test run is aborted. The
       power controller goes to parked, so isolation is on from edge t + 3,
       ``pwr_down_ack`` is 1, the core is reset through the controller, and
       responses and blocks in flight are lost. The bank contents are kept as long as
       VDD_CUBE stays up.
     - An AXI access held valid from the first cycle after the reset is
       accepted at axi_clk edge s + 4 and sees the reset values. If
       ``pwr_down_req`` is low the core goes through a full wake, and the
       sample and read ports accept transfers again at the second core edge
       after the port enable rises (axi_clk edge Y + 9, with Y the first edge
       after the reset at which the controller sees the request low).

Test pins
=========

The test pins are ``scan_mode``, ``scan_en``, ``scan_in[15:0]`` and
``scan_out[15:0]``, all on the west edge. ``scan_mode`` must be 0 in
functional operation. While it is 1 both resets come straight from their ports
without the synchronizers and isolation is held off, so the behaviour described
above does not hold. ``scan_en`` must be 0 there too, because it opens every
clock gate and switches every flop to its scan input.

Bit c of ``scan_in`` and ``scan_out`` belongs to chain c. Chain 0 holds the
339 PD_AO flops on axi_clk, and chains 1 to 15 hold the PD_CUBE flops on
core_clk, 371 in each of chains 1 to 14 and 363 in chain 15 (specification,
section Scan). The tester's test cycle is 40 ns on both clocks. Inputs change
at 0 ns, outputs are strobed at 10 ns, and in a cycle with a pulse ``clk`` and
``axi_clk`` are high together from 20 to 30 ns and low otherwise
(specification, section Production test).

.. list-table::
   :header-rows: 1
   :widths: 16 22 31 31

   * - Pin
     - Function
     - Shift (load_unload)
     - Capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``scan_in[c]``
     - not read
     - the bit of chain c's load for this shift cycle, a pad 0 in the first
       371 - n cycles of a chain of n flops
     - the pattern's value, not read by the chains
   * - ``scan_out[c]``
     - follows the last flop of chain c and must be ignored
     - strobed at 10 ns: the bit of chain c's unload for this shift cycle,
       masked in the last 371 - n cycles
     - strobed at 10 ns with the other outputs, before the pulse
   * - ``rst_n``, ``axi_rst_n``
     - as in section Resets
     - 1
     - the pattern's value, taken at the pulse as a reset of the domain's
       registers
   * - ``clk``, ``axi_clk``
     - 6.667 and 13.334 ns
     - one pulse on both in each shift cycle
     - one pulse on both together

The other inputs are 0 in shift and take the pattern's values in capture. Of
a chain's load, the first bit after the pads ends in the flop nearest
``scan_out``. In shift cycle t of an unload the pin shows the value captured
by the flop t places before the chain's end (t = 0 for the last flop). The
values in the STIL file are those at the pins, so a chain that inverts is
already accounted for. A test starts with the chain test
(two load_unloads, 742 cycles with ``scan_en`` at 1), and each pattern's
unload shares its shift cycles with the next pattern's load. ``scan_out[15:1]``
pass their clamps, which ``scan_mode`` holds open, so they read 0 only in
functional operation while isolation is on.
