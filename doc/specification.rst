=========================
gyantse_rcw specification
=========================

gyantse_rcw is the radar-cube writer of a 77 GHz corner-radar SoC. It takes the
range FFT's output for one cube (4 receive channels, 128 range bins, 64 chirps),
cuts it into blocks of 16 complex samples of one channel and chirp, and
compresses every block into a frame of exactly 192 bits. The 2,048 frames of a
cube are stored in twelve 512x64 SRAM banks, from which the Doppler engine reads
them back by address. A block arrives every 8 cycles at 150 MHz and a frame
leaves for the banks every 8 cycles, so nothing after the input stage ever
stalls. The design is one flat level in IHP SG13G2 with two power domains. The
switched domain (banks and datapath) is powered down between bursts, and the
always-on domain keeps the configuration, the counters, the power handshake and
the clamps.

The cube is written in range order and read back in chirp order, because the
Doppler FFT runs across the chirps of each range bin after the range FFT has
run along each chirp (*Embedded Data Compression in Automotive FMCW Radar
System*, L. Li, section 2.2.2 and chapter 3). Every frame has the same size,
so a frame's place in the banks follows from its address alone and the cube
never overflows. The same thesis makes the case for fitting compressed data
into a regular memory of fixed size (sections 5.5 and 5.7). Each block carries
its own exponent, which is the per-block scaling of *LTE/LTE-A Signal
Compression on the CPRI Interface* (B. Guo, W. Cao, A. Tao, D. Samardzija,
section "Block Scaling").

Targets
=======

These are the specification's limits for the 150 MHz grade (releases 2.0, 2.1
and 2.2), which ``signoff/gyantse_rcw_150.limits.toml`` also holds. Release 1.2 is the 120 MHz
grade of the same function and keeps its own limits in its commit
(``be0096f``). Every limit below other than the two functional clock periods is
the same for both grades.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Limit
   * - Core clock, AXI clock
     - 150 MHz (6.667 ns), 75 MHz (13.334 ns), synchronous
   * - Scan shift clock
     - 25 MHz (40 ns) on both clocks
   * - Throughput
     - one block every 8 core cycles, sustained
       (``bench_block_interval_cycles`` at most 8.0)
   * - Write latency without contention
     - at most 32 cycles from a block's last beat to its frame written
       (``bench_max_write_latency_cycles``)
   * - Read latency without contention
     - at most 6 cycles from read address to frame
       (``bench_max_read_latency_cycles``)
   * - Timing corners
     - setup at the slow corner (1.08 V, 125 C), hold at the slow and fast
       corners, 5% OCV
   * - Clock uncertainty
     - 250 ps setup, 50 ps hold
   * - Static IR drop
     - 2% on each rail at 1.25 times peak power, so 1.6% at peak power
   * - Size
     - about 31,000 cells (estimate) and the twelve banks (1,801,228.8 um2 of
       macro)

Function
========

Samples and blocks
------------------

Each beat on the sample stream carries two complex samples of one channel and
chirp, with 16-bit I and Q in two's complement. Beat j of a block (j = 0 to 7)
carries range bins 16*rblk + 2j and 16*rblk + 2j + 1, where rblk is the range
block (bin divided by 16). We number a block's 32 components c0 to c31 in the
order I0, Q0, I1, Q1, up to I15, Q15, so beat j carries c(4j) to c(4j+3). The
exact beat layout and the rules for beats that break this order are in the
interface specification.

Compression rule
----------------

Every component of a block is treated alike. The rule is exact, and the
reference model in ``model/rcw_model.py`` is its executable form.

1. The block exponent E is the number of magnitude bits that the largest
   component needs. We OR together ``x ^ {16{x[15]}}`` over the 32 components.
   E is the index of the leading one plus 1, or 0 when the OR is zero, so E is
   0 to 15 and every component fits in E + 1 bits.
2. The configuration (KEEP_BASE and KEEP_STEP) is sampled when the block's
   first beat is accepted and travels with the block. Truncation step i
   (0 to T - 1) keeps q_i = max(1, KEEP_BASE - i * KEEP_STEP) magnitude bits.
   Its shift is r_i = max(0, E - q_i), and each component becomes
   v = x >>> r_i (arithmetic shift, which rounds toward minus infinity).
3. v is mapped to u = 2v for v >= 0 and u = -2v - 1 for v < 0. u is coded with
   the exponential-Golomb code of order k (0 to 7), which is the value
   u + 2^k written MSB first in len_k(u) = 2 * floor(log2(u + 2^k)) - k + 1
   bits. KEEP_BASE is at most 14, so u is at most 2^15 - 1 and no code is
   longer than 31 bits.
4. The raw format keeps 4 magnitude bits. Its shift is r_raw = max(0, E - 4),
   and it stores every v in 5-bit two's complement (160 bits), so it always
   fits.
5. For every step i and order k we form S(i, k), the sum of len_k over the 32
   components. Step i fits when some k gives S(i, k) <= 180. Let i* be the
   smallest step that fits. Because r_i never decreases with i, i* has the
   smallest shift among the fitting steps.

   * If i* exists and r_i* <= r_raw, the block is coded at step i* with
     r = r_i*, and k is the order with the smallest S(i*, k). A tie between
     orders goes to the smaller k.
   * Otherwise the block is stored raw with r = r_raw and k = 0.

   A coded step therefore wins a tie with raw, and a step that would shift
   further than raw is never taken, because raw would keep more bits.
6. The frame holds a 12-bit header and then the 32 codes (or the 32 raw
   values) in component order. All bits after the last code are 0. A frame
   decodes from its own header, whatever the registers hold later.

T is the parameter ``TRUNC_STEPS`` in ``rcw_pkg`` (4 in this design, 2 to 6
allowed). It sets the number of steps searched in parallel, and with it the
granularity of rate control, but never the throughput. Every block raises one
event, "step i*" when it is coded and "raw" otherwise, which the step and raw
counters count.

The hardware searches the orders k = 0 to 4 only (``SEARCH_ORDERS`` = 5 in
``rcw_pkg``, which is 180 / 32 rounded down). A code of order k is at least
k + 1 bits long, so the 32 codes of a block at order 5 or more take at least
32 x 6 = 192 bits and never fit the 180-bit budget. Such an order can never be
chosen, and searching it would add cells that cannot change a decision. The
result is therefore the same as a search over all eight orders, which the
reference model does. The header keeps 3 bits for k, so the frame format is
unchanged.

Frame format
------------

Bit 191 is the first bit of the frame. Bank slice s holds frame bits 64s + 63
to 64s, so slice 2 holds the header.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Bits
     - Field
     - Content
   * - 191:188
     - E
     - block exponent
   * - 187:184
     - r
     - shift applied to every component
   * - 183
     - raw
     - 1 when the block is stored raw
   * - 182:180
     - k
     - exponential-Golomb order (0 when raw)
   * - 179 down
     - codes
     - c0 to c31, each MSB first, the first code's MSB at bit 179 and every
       later code directly below the previous one (coded blocks use at most
       180 bits)
   * - 179:20
     - raw values
     - when raw, value j (5 bits) at bits 179 - 5j to 175 - 5j
   * - below the last code
     - padding
     - 0 (bits 19:0 in a raw frame)

To decode a coded frame, read the header, then for each component count the
leading zeros z, take the next z + k + 1 bits (starting at the first one) as w,
and set u = w - 2^k. Then v is u / 2 for even u and -(u + 1) / 2 for odd u,
and the decoded value is v * 2^r.

Worked example
--------------

The numbers below were computed by the reference model (``rcw_model.py block``)
and checked against a separate calculation. The block is channel 1, chirp 5,
range bins 32 to 47 (rblk 2), under the reset configuration (KEEP_BASE 10,
KEEP_STEP 2) with T = 4. It holds low noise with one strong target at bin 37 and
some leakage into bin 38.

.. list-table::
   :header-rows: 1

   * - Sample
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - I
     - 23
     - -8
     - 14
     - -29
     - 37
     - 1430
     - -310
     - 19
     - -6
     - 25
     - -15
     - 3
     - -21
     - 30
     - -4
     - 11
   * - Q
     - -17
     - 31
     - 5
     - -12
     - 26
     - -870
     - 520
     - -44
     - 12
     - -33
     - 9
     - 28
     - -11
     - 16
     - -38
     - 7

The first beat carries bin 32 and ``rfft_data`` = 0x001F_FFF8_FFEF_0017
(Q1 = 31, I1 = -8, Q0 = -17, I0 = 23).

The largest component is 1430 (0x596), whose leading one is bit 10, so
E = 11. The four steps keep q = 10, 8, 6, 4 bits, so r = 1, 3, 5, 7, and the
raw format would shift by r_raw = 7. The length sums are:

.. list-table::
   :header-rows: 1

   * - Step
     - q
     - r
     - k = 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - Fits
   * - 0
     - 10
     - 1
     - 300
     - 278
     - 256
     - 240
     - 230
     - 232
     - 248
     - 272
     - no
   * - 1
     - 8
     - 3
     - 184
     - 176
     - **166**
     - 168
     - 184
     - 208
     - 236
     - 262
     - yes
   * - 2
     - 6
     - 5
     - 104
     - 104
     - 120
     - 144
     - 172
     - 198
     - 226
     - 256
     - yes
   * - 3
     - 4
     - 7
     - 80
     - 80
     - 108
     - 134
     - 162
     - 192
     - 224
     - 256
     - yes

The columns k = 5 to 7 can never be below 192, and the hardware does not
compute them. Step 0 misses the 180-bit budget by 50 bits. Step 1 is the first
that fits,
and its shift of 3 is below r_raw, so the block is coded at step 1 with r = 3.
The smallest sum of step 1 is 166 at k = 2. The header is E = 11, r = 3,
raw = 0, k = 2, which is 1011 0011 0 010 (0xB32) in bits 191 to 180. The
block raises the event "step 1".

The first codes are:

.. list-table::
   :header-rows: 1

   * - Component
     - x
     - v = x >>> 3
     - u
     - Code (u + 4)
     - Length
     - Frame bits
   * - c0 (I0)
     - 23
     - 2
     - 4
     - 01000
     - 5
     - 179:175
   * - c1 (Q0)
     - -17
     - -3
     - 5
     - 01001
     - 5
     - 174:170
   * - c2 (I1)
     - -8
     - -1
     - 1
     - 101
     - 3
     - 169:167
   * - c3 (Q1)
     - 31
     - 3
     - 6
     - 01010
     - 5
     - 166:162
   * - c4 (I2)
     - 14
     - 1
     - 2
     - 110
     - 3
     - 161:159
   * - c10 (I5)
     - 1430
     - 178
     - 356
     - 000000101101000
     - 15
     - 137:123
   * - c11 (Q5)
     - -870
     - -109
     - 217
     - 0000011011101
     - 13
     - 122:110

Note that -17 >>> 3 is -3, not -2, because the shift rounds toward minus
infinity. The codes take 166 bits (bits 179 to 14), and bits 13 to 0 are zero.
The frame is written to address 0x285 (group 1, row 133):

.. list-table::
   :header-rows: 1

   * - Slice
     - Frame bits
     - Value
   * - 2
     - 191:128
     - 0xB32426AB45F6280B
   * - 1
     - 127:64
     - 0x403742882190FB94
   * - 0
     - 63:0
     - 0xDFA293D48ADD0000

A decoder recovers 178 * 8 = 1424 for the target's I component and keeps the
noise to within 7 counts. Raw would have shifted by 7 and left the noise as
0 or -1.

The second example is a block that just misses the budget. Its components are
uniform integers in -16 to 15 (c0 to c31 = -1, 3, 11, 0, 3, 5, -16, 10, 4, -15,
8, -8, -13, 5, 13, 6, 6, 1, 15, -15, -13, -15, 7, 0, 13, 3, 4, -5, 7, -5, 4,
7). E is 4, every step shifts by 0, and so does raw. The best sum of every step
is 184 (at k = 4), 4 bits over, so no step fits and the block is stored raw
with r = 0. The header is 0x408 and the frame is
0x408F8D601960A24518995A6305F19C4E068C9B3EC8700000, which holds every
component exactly.

Events
------

The design counts seven event classes for T = 4, which are one per step, raw,
dropped beats and discarded partial blocks. Every block raises exactly one step
or raw event when rate control decides. Dropped beats and discarded blocks are
raised by the input stage, and may come in consecutive cycles. The counters are
in the always-on domain on axi_clk. The core counts each class over each pair of
core cycles that ends on an axi_clk edge and sends a 0 to 2 increment, which the
counter adds at the next axi_clk edge. The core learns the axi_clk phase from a toggle
register in the always-on domain. Outside a core reset no event is lost or
counted twice. The
increment leaves a core_clk register and must land within one core period. A
carry through 32 bits did not fit that at 6.667 ns, so each counter forms
count + 1 and count + 2 from its own value, and the increment only selects one
of them.

STATUS bit 5 holds a sticky flag, DATA_LOST, so that firmware learns from one
STATUS read whether any sample data was lost since it last cleared the
counters, without reading DROP_COUNT and DISCARD_COUNT and comparing them
with earlier values. The flag is a register in ``rcw_regs`` on
axi_clk. It is set at the edge at which a nonzero dropped-beat or
discarded-block increment is added to its counter, and cleared by a write to
DROP_COUNT or DISCARD_COUNT. When both come at one edge the increment wins, as
it does in the counter. The flag takes the increments after their clamps, so
it lies wholly in the always-on domain and keeps its value through a park and
a wake. Of the two resets only the AXI reset clears it. The interface
specification gives the rule at the ports (section Data loss flag).

Units and pipeline
==================

Every unit was estimated before the RTL existed. The table keeps that estimate
beside the cells of each unit synthesized alone at T = 4
(``make unit-counts``). The whole design synthesized at once has 21,520 cells,
5,676 of them registers, and 440,394 um2 of cell area besides the banks (first
synthesis, ``make synth``). Layout then adds buffers, the clock trees and
repair cells. In signoff-1, 30,898 cells are placed and routed, with
595,733 um2 of area, so layout added 9,378 cells against the 2,500 estimated for
the clock tree and repair. At 150 MHz, in signoff-150-1, 33,740 cells are
placed besides fill, 22,691 of them from synthesis, with 626,532 um2 of cell
area.

.. list-table::
   :header-rows: 1
   :widths: 16 14 42 12 16

   * - Unit
     - Module
     - Work
     - Estimate before RTL
     - Synthesized alone, T = 4
   * - input staging
     - ``rcw_stage``
     - valid/ready stream, two 512-bit block buffers, beat rules, running OR
       for E
     - 3,500
     - 2,355
   * - block scaling
     - ``rcw_scale``
     - exponent and the shift of every step
     - 600
     - 273
   * - parameter search
     - ``rcw_search``
     - code lengths for 4 components x T steps x 5 orders per cycle, T x 5
       accumulators
     - 7,000
     - 5,069
   * - rate control
     - ``rcw_rate``
     - smallest sum per step, first fitting step, raw fallback
     - 1,000
     - 832
   * - alignment buffer
     - ``rcw_align``
     - three block slots that hold the samples until the decision
     - 3,700
     - 3,091
   * - encoder
     - ``rcw_encode``
     - mapping and code words, 4 per cycle
     - 1,500
     - 935
   * - packer
     - ``rcw_pack``
     - bit pointer, four lengths, barrel shift into the 192-bit frame
     - 8,000
     - 4,596
   * - cube banks
     - ``rcw_banks``
     - 12 ``rcw_sram``, write priority, write bus register, group registers
     - 1,500
     - 1,179
   * - read port
     - ``rcw_read``
     - request queue, 4:1 group select, response register
     - 1,800
     - 1,037
   * - event increments
     - ``rcw_events``
     - a 0 to 2 increment per event class for every axi_clk edge
     -
     - 78
   * - always-on control
     - ``rcw_ao``
     - AXI4-Lite slave ``rcw_axil``, registers ``rcw_regs``, power
       controller ``rcw_power``
     - 2,000
     - 1,403
   * - clamps
     - ``rcw_iso``
     - one ``rcw_clamp`` per signal leaving VDD_CUBE
     - 250
     - 260
   * - memory self-test (release 2.1)
     - ``rcw_mbist``, with parts in ``rcw_banks``, ``rcw_ao`` and ``rcw_iso``
     - controller, source select, twelve compares, always-on words and 37
       clamps
     - 2,500
     - 1,913 (414 in ``rcw_mbist``)
   * - sum of the units
     -
     -
     - 33,350
     - 23,021

The memory self-test row is the difference that release 2.1 makes to the
units synthesized alone, measured against release 2.0's RTL in the same run
(section Memory built-in self-test), and the other rows are those of the first
synthesis. Layout adds to it as it does to the rest, so release 2.1 should
place about 36,000 cells (estimate), well under the specification's ceiling of
62,000.

Release 2.2's clock gating moves the units synthesized alone from 23,278 to
23,135 cells at T = 4, both RTLs in the same run (``make unit-counts``). A fine
gate replaces its group's hold multiplexers, which saves 64 cells in the scale,
146 in the search and 50 in the alignment buffer, while the gates of the
always-on counters and words add 95 and the coarse gates' history registers add
a few. The registers stay 5,888 but for the eight history bits, so the placed
count stays near release 2.1's 36,381.

The hierarchy is ``gyantse_rcw`` with ``u_ao`` (``rcw_ao``), ``u_iso``
(``rcw_iso``) and ``u_cube`` (``rcw_cube``), and ``u_cube`` holds every
datapath unit, the banks and the MBIST controller ``u_mbist``
(``rcw_mbist``). SRAMs, clock gates, synchronizers and clamps sit
behind the wrappers ``rcw_sram`` (RM_IHPSG13_1P_512x64_c2_bm_bist with A_BM all
ones, the BIST inputs low and A_DLY high), ``rcw_clock_gate`` (sg13g2_slgcp_1,
test enable from ``scan_en``), ``rcw_sync`` (two flops without reset) and
``rcw_clamp`` (sg13g2_and2_1).

Size of the search
------------------

T is the only parameter that moves the size, and the statement of work asks
for about 31,000 cells as placed. T was set at the first synthesis to come
nearest that figure. Only the search, rate control, scaling, the counters and
their clamps change with T.

.. list-table::
   :header-rows: 1

   * - T
     - Units synthesized alone (``make unit-counts``)
     - Change against T = 4
     - Placed and routed
   * - 2
     - 18,002
     - -3,106
     - about 27,800 (estimate)
   * - 4
     - 21,108
     - 0
     - 30,898 (signoff-1)
   * - 6
     - 24,206
     - +3,098
     - about 34,000 (estimate)

The estimates for T = 2 and 6 add the same change to the placed count of
T = 4, which assumes that layout adds the same cells at every T. At T = 4 the
placed count is within 0.4% of 31,000, and either neighbor would be about 3,000
cells away, so T = 4.

The search does not add code lengths directly. For a component u and order k
the length is 2 * floor(log2((u >> k) + 1)) + k + 1, so over a block
S(i, k) = 32 + 2 * (sum of floor(log2((u >> k) + 1)) + 16k). The search
accumulates the half cost (S(i, k) - 32) / 2 in 10 bits, and rate control
compares it with (180 - 32) / 2 = 74.

Cycle budget
------------

Edge 0 is the core_clk edge that accepts a block's last beat (L). The table
gives the edge at which each result is registered in the RTL. The rows marked
fixed are the interfaces between units, which the testbench sees through W.

.. list-table::
   :header-rows: 1
   :widths: 16 64 20

   * - Edge
     - Result
     - Kind
   * - -7 to 0
     - beats 0 to 7 accepted at full rate, running OR over the block,
       configuration sampled with beat 0
     - fixed
   * - 1
     - E and the shifts r_i registered in ``rcw_scale``
     - fixed
   * - 1 to 8
     - search registers beat j from staging at edge 1 + j, which frees the
       staging buffer for the block after next
     - internal
   * - 2 to 9
     - alignment buffer stores beat j at edge 2 + j
     - internal
   * - 12
     - all T x 5 half costs complete
     - internal
   * - 13
     - decision (E, r, raw, k) registered by the alignment buffer with beat 0,
       and the block's step or raw event registered
     - fixed
   * - 13 to 20
     - alignment buffer presents beat j to the encoder at edge 13 + j, with the
       decision and the frame address
     - fixed
   * - 14 to 21
     - encoder registers the code words and lengths of beat j at edge 14 + j
     - internal
   * - 24
     - packer's frame register loaded (one-cycle ``frame_valid``)
     - fixed
   * - 25
     - write bus register loaded near the packer, driving the group's bank pins
     - fixed
   * - 26 (W)
     - banks capture the frame
     - fixed
   * - 32
     - latency limit
     - limit

Rate control is combinational between the half costs at edge 12 and the
alignment buffer's registers at edge 13. The write latency D is 26 cycles, 6
below the limit, and W = L + 26 for every block. The testbench measures it at
the ports (``write_latency_cycles`` = 26 in signoff-1).

The alignment buffer has three slots, so a slot is rewritten 24 cycles after it
was filled. Slice j of a slot is written at edge 2 + j, read by the encoder at
edge 13 + j and written again for the block three places later at edge 26 + j.
The data would stay correct with up to 13 stages added before the encoder.
The assertion ``slot_reuse`` is stricter. It fires when a slot's first write
(edge 26) comes before the eighth read of the block that the slot holds
(edge 20), which leaves room for 5 added stages.

The input stage writes each beat into its slice of a block buffer through a
clock gate of its own, and the gate's enable must settle behind the port inputs
within the cycle. The part of every enable that depends only on the fill state
(which buffer, whether a block is open and which beat comes next) is therefore
a one-hot register ``slice_armed``, loaded from the same next state as the fill
registers, and the assertion ``slice_armed_state`` checks in every bench run
that it equals the function of those registers. Only the beat decode and the
block-tag compare are left behind the inputs.

The packer keeps its bit pointer update p' = p + (l0 + l1 + l2 + l3) to one
cycle, with the sum of the four lengths formed a stage earlier. The move of a
beat's codes into the 192 bit slices is spread over registered stages, a coarse
shift by whole bytes and then a fine shift of 0 to 7 bits.

Cube banks and address map
==========================

The frame address is ``{chan[1:0], rblk[2:0], chirp[5:0]}`` (11 bits). Group
g is the channel, and the row in each bank of the group is ``{rblk, chirp}``,
so the 64 chirps of one channel and range block sit in consecutive rows of one
group. Bank (g, s) holds frame bits 64s + 63 to 64s. A write drives all three
banks of one group in one cycle, and so does a read. The twelve banks hold
12 x 512 x 64 = 393,216 bits, which is exactly 2,048 frames of 192 bits, and the
compression ratio is fixed at 512:192 (2.67:1).

.. list-table::
   :header-rows: 1

   * - Instance
     - Group (channel)
     - Frame bits
     - Place
     - Orientation
   * - ``u_bank_g0_s0`` to ``u_bank_g0_s2``
     - 0
     - s0 63:0, s1 127:64, s2 191:128
     - north row, west half
     - R0 (pins face south)
   * - ``u_bank_g1_s0`` to ``u_bank_g1_s2``
     - 1
     - as group 0
     - north row, east half
     - R0
   * - ``u_bank_g2_s0`` to ``u_bank_g2_s2``
     - 2
     - as group 0
     - south row, west half
     - MX (pins face north)
   * - ``u_bank_g3_s0`` to ``u_bank_g3_s2``
     - 3
     - as group 0
     - south row, east half
     - MX

Within each group, slice 0 is the bank next to the center gap and slice 2 the
outer one. Writes take priority over reads, and a read takes the next cycle
without a write. The read port's request queue, the
response timing and the outcome of a read against the write of its own frame
are specified in the interface specification.

The banks' clock-to-output is about 6.5 ns at the slow corner (estimate), so the
group registers sit at each bank's output pins. The banks' clock pins are
advanced from the registers by useful skew, which gives the read path its setup
and the bank inputs their address and data hold of about 1 ns without hold
buffers (section Bank clock).

Memory built-in self-test
=========================

Release 2.1 adds a memory built-in self-test (MBIST) that tests the twelve banks
at speed through their functional pins, on the tester and at power-on. Firmware
starts it with a keyed write to MBIST_CTRL. The controller ``rcw_mbist`` in
``u_cube`` then runs March C- over the four groups with two backgrounds, one
operation per core cycle on the three banks of one group, and the result is
kept in always-on registers until the next start. The register words, the
refusal rules and the cycles at the ports are in the interface specification.
While no run is busy, every port and register behaves on the same cycle as in
release 2.0. The macros' own BIST port stays unused (``A_BIST_EN`` low), so
``A_BIST_CLK`` and its select never enter timing.

Algorithm
---------

A run goes through the groups 0 to 3. For each group it runs March C- once
with the solid background and then once with the checkerboard, so the order is
group, then background, then element. "0" and "1" below are the polarity P
that is applied to the background, and A is the word address (row) in the
bank. Each element reads and writes row by row, so in elements 1 to 4 a row is
read in one cycle and written in the next.

.. list-table::
   :header-rows: 1
   :widths: 12 22 30 36

   * - Element
     - Rows
     - Operations on each row
     - Operations per group and background
   * - 0
     - 0 to 511
     - write 0
     - 512
   * - 1
     - 0 to 511
     - read 0, write 1
     - 1,024
   * - 2
     - 0 to 511
     - read 1, write 0
     - 1,024
   * - 3
     - 511 to 0
     - read 0, write 1
     - 1,024
   * - 4
     - 511 to 0
     - read 1, write 0
     - 1,024
   * - 5
     - 0 to 511
     - read 0
     - 512

That is 5,120 operations per group and background, and 4 x 2 x 5,120 = 40,960
in a run, of which 20,480 are reads. All three banks of the group get the same
operation and the same data, so no more than three banks are active in a cycle,
as in functional use. Every read is compared in each of the three banks.

Backgrounds
-----------

The solid background is all bits equal to P. The checkerboard puts opposite
values in every two neighbouring bit cells of the array, along the word line
and along the bit line. Its word at row A is

* bits 31:0 = P xor (A[0] xor A[2])
* bits 63:32 = P xor not (A[0] xor A[2])

and the same 64-bit word goes to the three banks of the group.

The word follows the address and data scrambling in the
RM_IHPSG13_1P_512x64_c2_bm_bist datasheet, section Physical Layout. The macro
has a column mux of four. Its 7 row address bits are ya = A[8:2] with
ya[j] = not y[j], and its column address is x = A[1:0]. Each data bit d owns
four adjacent columns. In the left sub-array they are mirrored
(x_topo = 4d + 3 - x), and in the right one they are not (x_topo = 4d + x). The
bank's LEF puts DIN and DOUT 31:0 to the left of the address pins (x from
about 3 to 360 um) and 63:32 to the right (x from about 425 to 781 um), so the
left sub-array holds bits 31:0. The split that the datasheet prints (d < 12,
and a factor of 32) does not fit a 64-bit macro with four columns per bit,
which we take to be copied from another size, so we take the split from the pin
positions. A cell at column x_topo and row y_topo gets x_topo[0] xor y_topo[0]
xor P. With y_topo[0] = not A[2], x_topo[0] = not A[0] on the left and A[0] on
the right, this is the word above. A[1] does not enter, because the four
columns of a bit are an even number.

For example, with P = 0 rows 0 to 7 hold bits 31:0 = 0, 1, 0, 1, 1, 0, 1, 0,
and bits 63:32 the opposite. Rows 0 to 3 share one physical row and alternate
along it, and rows 4 to 7 are the physical row next to it, which starts with the
opposite value. A background keyed to the address parity A[0] alone would
repeat along the bit lines, because consecutive physical rows hold the same
column pattern, and would give stripes rather than a checkerboard.

Pipeline
--------

The controller drives the requests of ``rcw_banks`` through a source select
ahead of the bank control registers, the row registers and the write data
register, so a run tests the same register-to-pin paths and the same bank clock
window as frame writes and reads. The select is a register that changes only at
an edge at which the bank control registers hold no access and no frame or
MBIST operation is being loaded into them. The controller asks for it only once
the read port is empty and its ready is held low, so no read can be loaded
then either. While it is set, the bank control registers take the MBIST's access,
the row registers take its row and the write data register takes its
background. The write data is formed at the register's input from the
background, P, A[0] and A[2], so there is no 192-bit pattern bus, and the
register's clock gate is enabled by a frame write or an MBIST write.

An MBIST read has its own pending bit. It enables the group registers at the
banks' outputs like a functional read, but it never raises ``group_loaded``, so
nothing reaches the read port's response register or its count of outstanding
reads. The assertion ``outstanding_floor`` in ``rcw_read`` checks in every
bench run that this count never goes below zero. Each bank compares its group
register with the expected word (64 XNORs and an AND tree) and registers one
fail bit. The expected word is formed at the compare from the background, the
polarity and A[0] and A[2], which travel with the read as a few pipeline bits,
and it is inverted for the bank and row of the diagnostic inversion. Only the
twelve fail bits go back to the controller.

For an operation loaded into the bank control registers at core edge k:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Action
   * - k
     - bank control, row and write data registers loaded, together with the
       read's pipeline bits
   * - k + 1
     - the banks capture the operation. A read sets its MBIST pending bit.
   * - k + 2
     - the group registers load the read data
   * - k + 3
     - each bank's fail bit registers the compare of its group register
   * - k + 4
     - the controller adds the fail bits to the failure count and records the
       first failure

The compare starts from the group register's output and has the whole cycle.
Started from ``A_DOUT`` it would have missed the period by about 0.7 ns at the
slow corner.

Run control
-----------

Let W be the core edge at which the AXI write of an accepted start completes.
The always-on start register is high for one axi_clk cycle from W, and the
controller acts at the first core edge that sees it, W + 1. There it clears
its results, holds both readies low from that edge on (their registers load 0,
as in reset) and starts to wait for the banks. The start is accepted only while
the core is idle, so the only work that can be on its way to the banks is a
read accepted at edge W - 1, W or W + 1. The controller asks for the select
once no read is queued or outstanding and no frame is on its way, and the
operations then follow one per cycle. A few beats of a block accepted at W - 1
to W + 1 do not hold the run. They stay in staging while the ready is low, and
the block completes when its remaining beats come after the run.

With d = 0 when no read was accepted at W - 1 to W + 1, and d = A + 2 - W
for the last read accepted at edge A otherwise (1 to 3), the run takes these
core edges:

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Edge
     - Event
   * - W
     - start accepted, MBIST_STATUS reads BUSY from here on
   * - W + 1
     - controller busy, ``rfft_ready`` and ``dop_req_ready`` registers and
       the idle status loaded low (W + 1 is the last edge that accepts a
       transfer)
   * - W + 2 + d
     - source select set
   * - W + 3 + d to W + 40,962 + d
     - the 40,960 operations
   * - B = W + 40,966 + d
     - last compare counted, controller busy falls and done rises
   * - B + 1
     - ready registers and idle status loaded high again (B + 2 is the first
       edge that accepts a transfer)
   * - first axi_clk edge after B
     - MBIST_STATUS captures DONE, PASS or FAIL, the count and the first
       failure, and BUSY falls

Without a read at the start (d = 0) the readies are low at the 40,966 edges
W + 2 to W + 40,967 (273.12 us at 150 MHz), 40,960 cycles carry an operation
(273.08 us), and an MBIST_STATUS read whose handshake is at W + 40,970 or
later returns DONE, 40,970 cycles (273.15 us) after the write. The select
returns to the functional side two edges after the last operation, once the
banks have captured it.

After a run, every bank holds the checkerboard with P = 0, because each group's
last write is element 4's write 0 of its checkerboard pass, and element 5 only
reads. The frames written before the run are gone. A Doppler read of frame
address (g, A) then returns the same word in all three banks,
{word(A), word(A), word(A)} with word(A) = {32 x not (A[0] xor A[2]),
32 x (A[0] xor A[2])}. For example, address 0 returns 0xFFFF_FFFF_0000_0000 in
each 64-bit slice and address 1 returns 0x0000_0000_FFFF_FFFF. The next cube
overwrites every frame, so firmware needs to do nothing about it. A run leaves
DATA_LOST and the event counters alone.

Aborts
------

A park request aborts a run. The port enable falls at the axi_clk edge X at
which the power controller sees the request, and the controller stops at core
edge X + 1. The operation loaded there is the last one, busy falls without
done, and the compares still in the pipeline are not counted. The select
returns to the functional side once the banks have captured that operation,
the idle status rises and the park proceeds as from idle, so ``pwr_down_ack``
rises at axi_clk edge X + 5 when nothing else is in flight. A partial block
held in staging is discarded at core edge X + 1, one edge earlier than a park
without a run, because its ready is already low. A park request seen at the
start's own edge W means that the controller never starts, and the run reads as
aborted.

A core reset aborts a run at the edge at which the core takes its reset values,
and the MBIST's own state resets with the rest of PD_CUBE. An AXI reset clears
the always-on words and starts a full wake sequence, which parks the core
first, so a run in progress is aborted through the port enable. The bank
contents are then those of a partial run.

The controller also keeps a PD_CUBE out-of-reset register, reset to 0 and set
at the first edge after the core reset is released, which the always-on side
reads through a clamp. A start whose handshake comes after the edge at which
the core takes its reset values, and before that register is set, is therefore
refused and not lost. A start accepted before the reset takes effect is aborted
by it. The controller's last start level resets high, so a start level still
high when the reset ends starts nothing.

Results
-------

The controller's busy, done, failure count and first failure (bank, row,
element, background and a valid bit) are registers in PD_CUBE. They are
cleared by a start and hold their values until the next one, so the always-on
side on axi_clk samples levels and never a one-cycle pulse. The failure count
adds one for each bank and read that fails, saturating at 65,535 (a run can
fail at most 61,440 times). When several banks fail in the same cycle, the
first failure records the lowest bank number. All of them cross into PD_AO through
clamps like every other output of ``u_cube``, and ``rcw_regs`` captures them
when busy falls, so the results survive a park and read the same while the
core is isolated.

With the diagnostic inversion enabled, the compare of bank DIAG_BANK at row
DIAG_ROW expects the inverted word. On good memories the run then fails with
the first failure at that bank and row, element 1 and the solid background, and
a failure count of 10 (five reads of the row in each background). This checks
the compare, the failure path and the registers from the ports, on the tester
and in the testbench. A DIAG_BANK of 12 to 15 matches no bank.

Faults found and not found
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Faults
     - Found by a run
   * - stuck-at 0 and 1
     - yes, every cell is read with both values
   * - transition up and down
     - yes
   * - address decoder (no access, wrong row, two rows on one address)
     - yes, from the up and down elements
   * - coupling between cells of different rows (state, idempotent and
       inversion)
     - yes, March C- covers them in both address orders
   * - bridges between neighbouring cells
     - yes, the checkerboard puts opposite values on every pair of neighbours
   * - data retention
     - no, a run has no pause
   * - deceptive or disturbing reads
     - no, a cell is never read twice without a write in between
   * - coupling between bits of one word
     - only as far as the solid and checkerboard words reach, since a word is
       always written whole
   * - the macros' BIST port and its input select
     - no, the port is unused and tied off

The read path is tested up to the group registers. The read port's group mux
and response register are ordinary logic that scan tests.

Power, timing and test
----------------------

In a run the banks take about 223 pJ a cycle against 211 pJ at the functional
peak (estimates, with three banks active in every cycle in both), and the
checkerboard toggles the write bus while the datapath is idle. These figures
are not measured. The run's power and IR drop are measured on the final
netlist with the bench's MBIST run as the workload, windowed on the run, and
held to the same 1.6% limit as the peak workload.

No MBIST path gets a timing exception. Every one of them is a func path on
core_clk at 6.667 ns, or a timed path between the two synchronous clocks for
the start, the diagnostic fields and the results. The select adds one level
ahead of the bank control, row and write data registers, which are in the
classes bank inputs and read port in. The MBIST's accesses are ORed into the
bank control registers rather than muxed, because the select is only set once
the read port is empty, so the read port's late request only meets one more OR
input. In our first synthesis of release 2.1 (``make synth``, ideal clocks)
the read port's worst paths to the row and control registers had 1.08 to
1.54 ns of slack, up to 0.41 ns less than release 2.0's RTL in the same
synthesis, so the class is read again at the first placement. Every
MBIST register is a plain flop that the layout swaps for a scan flop in the
PD_CUBE chains, and shift mode is unchanged.

``rcw_mbist`` synthesized alone has 414 cells, 120 of them registers. Against
release 2.0's units synthesized in the same run (``make unit-counts``, T = 4)
the MBIST adds 1,913 cells: 414 in ``rcw_mbist``, 1,235 in ``rcw_banks`` (the
select, the twelve compares and the pending bits), 221 in ``rcw_ao`` (the
three words and the start), 41 in ``rcw_iso`` (37 clamps) and 2 in
``rcw_stage``. The whole design synthesized at once (``make synth``) has 24,935
cells with 5,888 registers, against 22,703 and 5,693 for release 2.0's RTL in
the same run.

Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
   * - core_clk
     - ``clk``
     - 6.667 ns
     - 40 ns
   * - axi_clk
     - ``axi_clk``
     - 13.334 ns, rising edges on every other core_clk rising edge
     - 40 ns

The two clocks are synchronous and timed together, and no synchronizer sits
between them. The configuration, port enable, idle status and event increments
cross between them as ordinary timed paths, so the two trees must arrive
together. The axi_clk tree is much smaller, and the clock tree step delays it
with buffers at the ``axi_clk`` port until its mean latency is within 0.1 ns of
the core_clk tree's (1.73 ns against 1.81 ns at the slow corner in the
signoff-1 database, and 2.194 ns against 2.158 ns at the port registers in
signoff-150-1). Every output and every AXI response comes from a register
(through its clamp and output buffer), and no path runs combinationally from an
input to an output.

Each reset port passes a ``rcw_sync`` in its own domain on assertion and on
release, and one more register delays it by an edge, so that the domain's
readies are already low at the first edge in reset. Every control register in
the design uses the result as a synchronous reset, the data registers that are
read only behind a valid bit have none, and only the first flop of each
synchronizer sees the raw port. The core reset is ``rst_n`` low or the power
controller's core reset, which is an axi_clk register and therefore joins
behind the synchronizer. Because the registers that drive the bank pins, the
event increments and the status change only at clock edges, a reset can never
leave a bank with part of a frame or a counter with part of an increment. A
frame that has reached the write bus register before the reset takes effect is
written whole, and a later one is not written at all.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset alone
     - Cleared
     - Kept
   * - core (``rst_n``)
     - datapath, read port and MBIST controller, so blocks and reads in flight
       are lost and their events are not counted, and a self-test run is
       aborted, readies low while in reset
     - bank contents, registers, counters, power controller state
   * - AXI (``axi_rst_n``)
     - registers, counters and the self-test words to their reset values, a
       self-test run aborted through the park, power controller to
       PARKED (isolation on, core reset on, ``pwr_down_ack`` high), AXI
       readies low while in reset
     - bank contents while VDD_CUBE stays up

After an AXI reset the core goes through a full wake sequence as soon as
``pwr_down_req`` is low (see below), because after an always-on reset the
controller cannot know whether VDD_CUBE is up. The cycle-by-cycle view at the
ports is in the interface specification.

The modes are func and shift. In shift, ``scan_mode`` and ``scan_en`` are 1 and
both clocks run at 25 MHz. In func both are 0. The production test's capture
cycle keeps ``scan_mode`` at 1 with ``scan_en`` at 0 (section Production test).
``scan_mode`` takes both resets straight from their ports, bypassing the
synchronizers, and holds isolation off. Every clock gate's test enable is
``scan_en``.

Bank clock
----------

The banks' clock pins arrive 1.2 ns ahead of the mean clock arrival at the
registers at the slow corner, which is about 0.5 ns at the fast corner. The
value is set once in ``flow/bank_clock.tcl``. Placement repair takes it as an
ideal latency on the banks' ``A_CLK`` pins, so that it leaves alone the read
paths that the advance will cover, and the clock tree step asks for the same
latency, which the tree builds as skew (section Clock tree).

Let E be how far the bank clock runs ahead of the registers at the slow corner.
The read path starts at the bank clock and ends at a group register, so its
setup slack grows with E and its hold slack shrinks. The paths into the banks'
address, data and enable pins end at the bank clock, so their setup slack
shrinks with E and their hold slack grows. E also costs latency. A branch from
the clock root reaches the banks in about 0.8 ns at the slow corner, so any E
beyond that delays the whole register tree instead.

The layouts at 8.333 ns used E = 1.0 ns, derived in run bank-1. At 6.667 ns
that left the read path +0.049 ns in run place-150-1, so we built E = 1.0, 1.2 and
1.4 ns on the same netlist and floorplan, with the timing fixes of run
place-150-2, through the routed ECO step (run bank-150-1). Its figures are the
router's extraction, scaled per corner as sign-off scales it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure (ns)
     - E = 1.0
     - E = 1.2
     - E = 1.4
   * - banks ahead of the registers, slow corner
     - 0.94 to 0.99
     - 1.13 to 1.20
     - 1.33 to 1.36
   * - banks ahead of the registers, fast corner
     - 0.38 to 0.42
     - 0.47 to 0.50
     - 0.52 to 0.56
   * - mean register arrival, slow corner
     - 1.822
     - 1.986
     - 2.263
   * - mean register arrival, fast corner
     - 0.797
     - 0.883
     - 0.973
   * - read path setup, slow corner
     - +0.048
     - +0.243
     - +0.407
   * - read path hold, fast corner
     - +1.797
     - +1.736
     - +1.643
   * - bank input setup, slow corner
     - +1.188
     - +1.222
     - +0.460
   * - bank input hold, fast corner
     - +0.120
     - +0.224
     - +0.257
   * - hold buffers at the bank inputs
     - 0
     - 0
     - 0
   * - hold buffers in the block
     - 112
     - 104
     - 137
   * - worst setup of the block
     - +0.048
     - +0.243
     - +0.136

The read path follows E closely and keeps more than 1.6 ns of hold at the fast
corner. The bank inputs' setup does not follow E alone, because each build
placed and repaired the input paths anew. Their own path is short, since the
registers launch straight onto the pins, so their setup is set by where the
registers land. Their hold at the fast corner grows with E, and no build put a
hold buffer in front of a bank.

We chose E = 1.2 ns. At the slow corner the read path then has +0.243 ns of
setup and the bank inputs +1.222 ns, and at the fast corner the read path has
+1.736 ns of hold and the bank inputs +0.224 ns. The window has room on both
sides. Interpolated between the 1.0 and 1.2 ns builds, the read path would reach
zero setup slack near E = 0.95 ns, about 0.25 ns below the choice, and the
1.4 ns build still met the bank inputs with +0.460 ns of setup and +0.257 ns of
hold. We did not go to 1.4 ns, because it gives the read path slack that it
doesn't need, delays the register tree by another 0.28 ns and adds 33 hold
buffers, and the block's worst setup then falls to +0.136 ns on another path.
At 1.2 ns the read path is still the block's worst setup path in the router's
timing, and it stays so at sign-off. In run signoff-150-1 the block's worst
setup is +0.2035 ns at the slow corner, on the read path from ``u_bank_g3_s0``
to its group register, about 0.04 ns below the router's figure. The worst hold
is +0.0670 ns at the fast corner, on a scan input. The slack check passed at
every corner, so the read path and the bank inputs have at least these
margins, but the run gives no figure of their own for the bank inputs.

Clock gating
============

Between chirps and during the Doppler read-out the block waits with its clocks
running and VDD_CUBE up, and in release 2.1 two thirds of its power went to the
clock tree and the registers even then. Release 2.2 puts nearly every register
behind a clock gate that is closed whenever its registers would only load the
value they already hold. The gates are the kit's ``sg13g2_slgcp_1`` integrated
gate, instantiated through ``rcw_clock_gate``, and each one covers at least
eight registers with one enable. Of the 5,896 registers, 191 on core_clk and
20 on axi_clk stay on the free clock (release 2.1 had 1,976).

There are two kinds of gate. A coarse gate stops a whole branch of PD_CUBE,
and the gates of release 2.1 inside that branch now hang below it. A fine gate
covers registers that load rarely and only from registered state. No enable of
a new gate depends on a port input within the cycle. Registers that load at a
port's accept edge keep their hold multiplexers or their present gates: the
block fields and tags of staging, its 16 slice gates, the bank control and row
registers, the read queue and the always-on words written at the AXI
handshake.

Gates
-----

Each coarse gate is named with its opener, the register that opens it, and
its first gated register. The opener is set at least one edge before any
register of the branch can load.

.. list-table::
   :header-rows: 1
   :widths: 24 8 24 24 20

   * - Gate (below ``u_cube`` or ``u_ao``)
     - Kind
     - Registers
     - Enable
     - Opener, first gated register
   * - ``u_datapath_gate``
     - coarse
     - 1,158 of the search, rate control, alignment, encoder and packer,
       and the 31 gates below
     - ``reset`` or any of ``datapath_history[3:0]``
     - ``datapath_history[0]``, loaded from the block-open state
       ``fill_partial``; ``u_search.beat_valid``
   * - ``u_read_gate``
     - coarse
     - 29 (``read_pending``, ``mbist_pending``, ``group_loaded``,
       ``check_valid``, the 12 compare results, ``dop_rsp_valid``) and the
       13 gates below
     - ``reset``, any bank read or group register pending, a compare due or
       ``dop_rsp_valid``
     - ``bank_read``, loaded at the request's accept edge;
       ``read_pending``
   * - ``u_mbist.u_gate``
     - coarse
     - 118 of the controller (run state, operation tags, results)
     - ``reset``, the always-on ``start``, ``active``, ``issuing`` or any of
       ``run_history[3:0]``
     - the always-on start level; ``active`` and ``issuing``
   * - ``u_scale.u_gate``
     - fine
     - 35 (block exponent, shifts, address)
     - ``block_start``
     -
   * - ``u_search.u_context_gate``
     - fine, below the datapath gate
     - 35 (the block's shifts and address at its first beat)
     - ``beat_valid`` and ``beat_index`` 0
     -
   * - ``u_search.u_sums_context_gate``
     - fine, below the datapath gate
     - 35 (the same fields for rate control)
     - ``mapped_last``
     -
   * - ``u_align.u_header_gate``
     - fine, below the datapath gate
     - 23 (exponent, shift, raw flag, order, address)
     - ``decision_valid``
     -
   * - ``u_events.u_gate``
     - fine
     - 21 (event pairs and increments)
     - ``reset``, an event pulse or an increment pending
     -
   * - ``u_regs.gen_counter[i].u_gate``, seven
     - fine, axi_clk
     - 32 each (one event counter)
     - ``reset``, the AXI write ready or an increment of that class
     -
   * - ``u_regs.u_control_gate``
     - fine, axi_clk
     - 61 (CONFIG, DATA_LOST, the self-test start, diagnostic fields, run
       state and results)
     - ``reset``, the AXI write ready, ``mbist_start``, ``run_busy`` or a
       drop or discard increment
     -
   * - ``u_axil.u_response_gate``
     - fine, axi_clk
     - 34 (read data and response)
     - ``reset`` or the AXI read ready
     -
   * - ``u_stage.gen_buffer[b].gen_beat[n].u_gate``, sixteen
     - release 2.1's
     - 64 each (one slice of a block buffer)
     - an accepted beat for that slice, with ``slice_armed``
     -
   * - ``u_banks.u_write_gate``
     - release 2.1's
     - 192 (write data)
     - ``frame_valid`` or an MBIST write
     -
   * - ``u_align.gen_slot[s].gen_beat[n].u_gate``, 24
     - release 2.1's, below the datapath gate
     - 64 each (one slice of a slot)
     - ``copy_valid`` at that slot and beat
     -
   * - ``u_search.gen_cost_step[i].u_gate``, four
     - release 2.1's, below the datapath gate
     - 50 each (the costs of one step)
     - ``beat_sum_valid``
     -
   * - ``u_banks.gen_group[g].gen_slice[s].u_dout_gate``, twelve
     - release 2.1's, below the read gate
     - 64 each (one bank's output register)
     - ``read_pending`` or ``mbist_pending`` of the group
     -
   * - ``u_read.u_response_gate``
     - release 2.1's, below the read gate
     - 192 (response data)
     - any ``group_loaded``
     -

Release 2.1's 58 gates stay as they were: the 16 slice gates of staging and
the write data gate on the free clock, the 24 slot gates of the alignment
buffer and the 4 cost gates of the search below the datapath gate, and the 12
group register gates and the response gate below the read gate.

The datapath branch opens from staging's block-open state. A block opens at
edge a with its beat 0, and its read-out reaches the search's first register
at edge a + 8 at the earliest, since beats 1 to 7 must be accepted first. The
history register takes ``fill_partial`` at a + 1, so the branch passes every
edge from a + 2 on. The busy term also holds the staging read-out, the search,
alignment and encoder stages and the blocks between the encoder and the
packer's frame (``packing_blocks``), and the history keeps the branch open
four edges after all of them have cleared. By then the packer's idle beat has
loaded 0 into its group and placement words, the frame register has ORed in
that 0, and every data register of the branch loads what it holds.

The read branch opens on the bank control registers that a read request loads
at its accept edge. The group registers capture the frame two edges later and
the response register one edge after that, and the enable stays high while
any of those is on its way. The MBIST branch opens on the always-on start,
which is high for two core edges from the write edge W, so the branch passes
W + 1, where the start pulse acts. Its busy levels hold it open through the
run and the history four edges beyond it, so that the operation tags have
shifted their last values through.

Held values
-----------

A gate may only stop a register whose next value equals its held value, or
whose value is not read before it is loaded again. Every fine gate's enable is
the load condition of its registers, or contains it, so a closed gate holds
exactly what the hold multiplexer held in release 2.1. The read branch is
closed only when every register in it is 0 and its inputs are 0, which is its
next value.

The datapath and MBIST branches hold a different value in two cases. Staging's
``read_buffer`` has no reset, so before the first block after a reset it can
equal ``fill_buffer``, and the first beat written then changes the search's
``beat_data`` one edge before the branch opens. An AXI reset clears the
diagnostic fields of MBIST_CTRL between runs, which would change the
controller's ``track_invert`` tags. Neither value is read before it loads
again, since the search's data registers are read only with their valid bits
and the tags only at a compare. The RTL checks both branches in simulation
against ungated copies of the same modules on the same inputs
(``datapath_gate_hidden`` and ``mbist_gate_hidden`` in ``rcw_cube``), whose
outputs must match wherever they are used. ``make bench-assert`` runs every
testbench run with these assertions, and ``make bench-assert-fault`` shows
that a datapath branch closing before the packer has emptied stops on the
first one.

Reset, wake and test
--------------------

Synchronous resets need clock edges. Every new gate above a register with a
reset, or above registers that release 2.1 clocked in every cycle, has its
domain's reset in its enable, and the history registers of the datapath and
MBIST branches reset to ones, so each of those branches passes every edge in
reset and four more after it. A wake from park is a core reset as well, so
every register of PD_CUBE is cleared whatever the gates' latches held while
VDD_CUBE was off.

The fine gates of the scale, the search's two context copies and the
alignment header, and release 2.1's 58 gates, cover data registers without a
reset, which release 2.1 loaded only on their load condition. Their enables
stay that condition in reset too. Forcing them open would load those
registers in reset, which release 2.1 never did, and they have nothing to
clear. Where such a gate hangs below a coarse gate, the coarse gate is still
open in reset.

The test enable of every gate is ``scan_en``, so in shift every gate is
transparent and the 16 chains are unchanged. In capture the enables are
functional, and a fault in an enable shows in the captured values of the
registers below it.

Clock tree
----------

Release 2.2 keeps release 2.1's kind of clock tree. The tree builder builds
one tree for each clock, balances every register, those behind nested gates
included, and builds the banks' advance as skew, with the bank pins' latency
set to the advance (``flow/cts.tcl``). The gates therefore sit high in the tree,
at 0.6 to 0.8 ns of insertion at the slow corner, and most of the delay that the
advance forces on the registers lies below them. The register groups arrive
within about 0.1 ns of one another at sign-off, except the bank output
registers, which sit two gates down below the read gate. In the first gated
layout sign-off clocked them about 0.23 ns ahead of the registers' mean, so
the worst bank read path kept only 0.90 ns of the advance and had +0.155 ns.
One buffer right below the read gate delays the whole read branch, which gives
the read paths that time back and leaves every path inside the branch as it
was.

The plan put the advance's delay into a common trunk above the gates instead,
so that it would cost little while idle and the common path pessimism removal
would give its OCV back. That tree stays in the flow as an option
(``make CLOCK_TREE=trunk``, ``flow/clock_trunk.tcl``). The banks take their own
branch from the port, every other sink hangs below a chain of delay stages
beside the port, each gate gets its own short subtree of leaf and root
buffers at the centre of its registers, ungated registers are grouped under
alike subtrees, and the tree builder balances the rest. On release 2.1's
netlist, with every gate at a leaf, it met sign-off at +0.2915 ns setup and
+0.0808 ns hold with 137 hold cells (run tree-trunk-1). On the gated netlist
the registers behind the nested gates did not balance with the rest. As first
written it got no trunk stage at all and read -0.42 ns at the tree stage on a
bank read path, and with each coarse branch's own registers grouped like its
nested gates the routed block read -0.146 ns on an MBIST compare path. A
second version balances the mean register arrival of every leaf, nested gate
and top branch with delay stages, deepest first, and splits register groups
by spread (run tree-trunk-2). It met sign-off setup and hold at +0.188 and
+0.121 ns, but only after the hold repair added 1,304 buffers (2,028 hold
cells in the block against 282 in release 2.1), since the balancing works at
the slow corner alone, and seven register clock pins below small groups broke
the 150 ps clock slew limit. That is why the release uses the tree builder's
tree, and why the trunk's idle saving is not taken (section Power states).

``make clock-report`` gives the depth of every gate and the cells and load of
every level for either tree.

Power states
------------

The table gives the block's power at the typical corner in each state, each
measured by the sign-off command's power check on the final netlist with its
extracted parasitics, over the same window of the locked testbench on both
releases (run power-base-1 for release 2.1, rebuilt from ``8a62667``, and run
release-2.2). The windows are given as times of the bench's run, because the
bench is cycle-exact and prints no figure for them.

.. list-table::
   :header-rows: 1
   :widths: 20 38 14 14 14

   * - State
     - Window
     - Release 2.1 (mW)
     - Release 2.2 (mW)
     - Target
   * - peak
     - the whole workload run: the full-rate stream with a read in every
       free cycle, then the read-back
     - 52.17
     - 47.04
     - at most 52.17
   * - read-out
     - the workload run's read-back of all 2,048 frames, 109,921 to
       123,605 ns, no sample traffic
     - 35.95
     - 20.72 (58%)
     - at most 85%
   * - idle
     - the axi run from 3,620 ns to its end at 8,001 ns, clocks running, port
       enabled, no sample, read or MBIST traffic, with 19 AXI writes and 75
       reads
     - 19.83
     - 3.96 (20%)
     - at most 50%
   * - MBIST run
     - the mbist run's whole self-test, from its start to DONE
     - 39.48
     - 25.30
     -
   * - parked, VDD_AO
     - VDD_AO's share of the idle window (the ``u_ao`` cells and the axi_clk
       tree), which bounds the parked figure from above, since a park has no
       AXI traffic
     - 2.13
     - 0.75
     -

In idle, release 2.2 spends 2.41 mW in the clock tree, 1.44 mW in
registers and 0.10 mW in logic, against 8.05, 11.68 and 0.10 mW. What is
left is the tree above the gates, which runs in every cycle, and the 211
registers on the free clocks. The peak stays the larger of the workload and the
MBIST run, so the IR check runs at the workload's power. No parked window was
measured. The VDD_AO row gives that domain's share of the idle window instead,
which is an upper bound, because a park has no AXI traffic.

Timing at 150 MHz
=================

Release 2.0 runs both functional clocks at periods a fifth shorter than
release 1.2's, while the uncertainty, the OCV, the corners and every port
budget in ns stay as they were. The whole loss therefore falls inside the
block. Every port and every
register must behave on exactly the same cycle as in release 1.2, so timing is
closed by placement, by the clock plan and by moving logic across existing
register boundaries, and never by a register stage that a port can see.

Port budgets
------------

The internal share of a port path is the period less the setup uncertainty and
the external delay, and the 5% OCV comes out of what is left. It shrinks by
1.666 ns on a core_clk port and by 3.332 ns on an axi_clk port.

.. list-table::
   :header-rows: 1
   :widths: 30 14 16 20 20

   * - Ports
     - Clock
     - External delay (ns)
     - Internal share at 8.333 and 16.666 ns
     - Internal share at 6.667 and 13.334 ns
   * - sample stream, in and out
     - core_clk
     - 3.3
     - 4.783
     - 3.117
   * - Doppler read port, in
     - core_clk
     - 3.75
     - 4.333
     - 2.667
   * - Doppler read port, out
     - core_clk
     - 4.2
     - 3.883
     - 2.217
   * - AXI4-Lite, in and out
     - axi_clk
     - 8.3
     - 8.116
     - 4.784
   * - power handshake, in and out
     - axi_clk
     - 4.6
     - 11.816
     - 8.484

The SDC counts every external delay from the mean clock arrival at the block's
registers (``at_mean_arrival``), so a register tree that is later as a whole
does not eat into the budgets. The chip balances its own tree to the block's
insertion delay instead, which moves with the bank clock advance, and the
integration notes give it for each corner.

Timing classes
--------------

``make timing-classes`` takes the worst path of every setup endpoint and sorts
it into a class by its start point, end point and clocks. The table gives the
worst slack of each class in ns, in func at the slow corner, on the database
after the clock tree and its repair, with propagated clocks and placement
estimates. Run place-150-1 is the flow of release 1.2 at the new periods, with
E = 1.0 ns, and run place-150-2 has the fixes.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 52

   * - Class
     - place-150-1
     - place-150-2
     - Fix
   * - isolation enable
     - -0.452
     - +0.294
     - isolation register placed by query beside the read port pins
   * - group mux
     - +0.786
     - +0.876
     -
   * - bank read
     - +0.049
     - +0.247
     - bank clock advance from 1.0 to 1.2 ns (section Bank clock)
   * - bank inputs
     - +1.653
     - +1.202
     -
   * - clock-gate enables
     - -0.021
     - +0.212
     - staging slice enables from the registered ``slice_armed`` state
   * - sample stream in
     - +0.109
     - +0.097
     -
   * - read port in
     - -0.088
     - +0.423
     - bank control registers placed by query in the center gap
   * - AXI in
     - +0.943
     - +1.148
     -
   * - AXI out
     - +3.863
     - +3.595
     -
   * - power handshake
     - +5.733
     - +3.265
     -
   * - scan ports
     - +0.500
     - +0.589
     -
   * - resets
     - +4.927
     - +3.865
     -
   * - between the clocks
     - +0.297
     - +0.536
     - event counters select a precomputed sum
   * - datapath
     - +0.067
     - +0.297
     -

The outputs of the sample stream and the read port have no row of their own,
because their worst path starts at the isolation register. No axi_clk endpoint
has its worst path inside axi_clk. Each starts at an AXI input or in core_clk.

The isolation enable was not among the classes that we expected to fail from
the 8.333 ns figures. In place-150-1 the power controller's isolation register stood in the west region, and its
enable ran 2.4 mm through 16 inverters to the read port's clamps in the south
pocket, 1.74 ns from the register to the clamp against 2.217 ns of the read
port's output share. The read request, for its part, loaded the row and enable
registers of its group, which stood beside their banks up to 2.4 mm from the
read port pins, although they have more than 4 ns on to the banks. Both sets are
now placed by query (``flow/place.tcl``, section "Registers placed by query").
The isolation register stands beside the read port pins in the south pocket,
and the 48 bank control registers stand in the center gap just above it, each
group on its own banks' side. They are held there through global placement, so
that the logic around them follows, and legalized with the rest. Moving them
only after global placement left their fan-in behind and made both classes
worse (-0.716 and -0.426 ns).

The staging clock-gate enables waited for the expected-beat compare and the
restart or continue decision behind ``rfft_bin``. They now take the fill state
from the ``slice_armed`` register (section Cycle budget). With those fixes in,
an intermediate layout of place-150-2 showed the event increment from core_clk
into the axi_clk counters 0.090 ns short through the counters' 32-bit carry,
which the precomputed sums remove (section Events).

After placement repair, with ideal clocks and the advance as latency, the worst
setup of place-150-2 was +0.26 ns with every class passing, and after the tree
and its repair +0.09 ns, with +0.10 ns of hold in both modes. The router's
timing after the routed ECO step was +0.243 ns setup and +0.094 ns hold at the
fast corner. The layout of place-150-1, routed on, had reached +0.079 ns only
because the global-route repair rebuffered the isolation enable, so its classes
were fixed at their causes instead.

No fix adds a cycle that a port can see. The placements and the clock advance
move no logic between registers. ``slice_armed`` is loaded from the same next
state as the fill registers and holds the value that the fill registers would
give, and the counters reach the same count at the same edge as before. The
latency constants that the testbench takes from ``rcw_pkg``
(``WRITE_LATENCY`` 26) and the cycles that it states itself are unchanged. The
locked testbench of release 1.2 passed at 6.667 ns on the RTL of commit
``6e1489f`` (the sign-off command's bench check, 15 of 15), and the layouts of
place-150-2 and bank-150-1 were built from that RTL. The sign-off command's
mutant sample of the same RTL (commit ``e822ee3``) caught 29 of 30 and 19 of
20, and the testbench notes list the two survivors (section Surviving
mutants). The sample of run signoff-150-1 left one survivor, the same
``beat_last`` mutant.

Sign-off
--------

Run signoff-150-1 signed off the layout of commit ``0bb3217``, built with the
fixes above. The worst slack of each mode and corner, in ns, is:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Output setup
     - Hold
   * - func
     - slow
     - +0.2035
     - +0.943
     - +0.224
   * - func
     - typical
     - +1.356
     - +1.424
     - +0.122
   * - func
     - fast
     - +1.808
     - +1.670
     - +0.0670
   * - shift
     - slow
     - +13.856
     - +21.107
     - +0.224
   * - shift
     - fast
     - +20.225
     - +22.61
     - +0.0670

The worst setup path is a bank read (section Bank clock), the worst output
path runs from the isolation enable to ``dop_rsp_data[35]``, and the worst hold
is a scan input in both modes. The skew at the port registers is at most
0.131 ns.

Run views-6 read the hand-off views of that layout back and timed the ports
through the Liberty models with the interface specification's delays. Every
model figure is within 22 ps of the block's own. The least slack of each port
group, in ns, is:

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, slow
     - Late output, slow
     - Hold, fast
     - Early output, fast
   * - sample stream
     - +0.273
     - +1.196
     - +0.134
     - +0.373
   * - Doppler read port
     - +0.567
     - +0.922
     - +0.144
     - +0.195
   * - AXI4-Lite
     - +0.960
     - +3.434
     - +0.095
     - +0.243
   * - power handshake
     - +3.229
     - +7.501
     - +0.265
     - +0.285
   * - scan
     - +0.619
     - +1.123
     - +0.067
     - +0.310

Constraints
-----------

``constraints/gyantse_rcw.sdc`` sets core_clk to 6.667 ns and axi_clk to
13.334 ns in func and leaves both at 40 ns in shift. Every exception was read
again at the new periods and keeps its reason:

* The reset ports keep their bound of one core period to the synchronizer's
  first stage, without clock latency, which follows the core period (6.667 ns),
  and their hold false path, because they enter only through two-flop
  synchronizers.
* The scan ports in func keep 40% of their own clock's period each way
  (2.667 ns on core_clk, 5.334 ns on chain 0's axi_clk), so the budgets follow
  the clocks and keep the scan wires short.
* The banks' ``A_DOUT`` pins keep their capacitance limit of 0.064 pF in place
  of the Liberty's unit slip, which has nothing to do with the period.
* The case analysis of each mode is unchanged (``scan_mode`` and ``scan_en`` 0
  in func and 1 in shift).

Power domains
=============

.. list-table::
   :header-rows: 1

   * - Domain
     - Supply
     - Contents
   * - PD_AO
     - VDD_AO
     - ``u_ao``, ``u_iso``, the output port buffers, and every inserted cell
       that drives an always-on cell
   * - PD_CUBE
     - VDD_CUBE
     - ``u_cube`` with the twelve banks

VSS is common. Every signal from ``u_cube`` to ``u_ao`` or to an output port
passes one ``rcw_clamp`` in ``u_iso``, placed on VDD_AO, which holds it at 0
while isolation is on. The clamped signals are ``rfft_ready``,
``dop_req_ready``, ``dop_rsp_valid``, ``dop_rsp_data[191:0]``, the idle status,
the 14 event increment bits (2 x (T + 3)), the scan outputs of the 15
PD_CUBE chains and the 37 bits of the memory self-test's status and results
(out of reset, busy, done, the first failure's 9-bit row, 4-bit bank, 3-bit
element, background and valid bit, and the 16-bit failure count), which is
262 clamps. The UPF lists every one of them. Signals
from VDD_AO into PD_CUBE need no clamp.

A cell belongs to a domain by what it drives, not by its instance name. Every
cell whose output reaches an always-on cell's input is on VDD_AO, except the
PD_CUBE cells that drive clamp inputs. The flow assigns the buffers, clock
buffers and repair cells that it inserts by this rule before every
legalization.

Park and wake
-------------

The power controller ``rcw_power`` runs on axi_clk and drives four registers:
the port enable into PD_CUBE, the isolation enable to ``u_iso``, the core reset
and ``pwr_down_ack``. The input stage and the read port accept transfers only
while the port enable is high. Its next value becomes the ports' ready, so a
ready falls one core edge after the enable.

To park, the power manager raises ``pwr_down_req``. The controller drops the
port enable, waits two axi_clk cycles so that a transfer accepted in the core
cycle after the enable fell shows in the idle status, and then waits for the
core to be idle (no partial block, no block in the pipeline, no read accepted
and not yet answered, no event on its way to a counter). A partial block is
discarded and counted. Then it turns isolation on, asserts the core reset and
raises ``pwr_down_ack``. Only then may VDD_CUBE be removed.

To wake, the manager restores VDD_CUBE and, once it is stable, lowers
``pwr_down_req``. The controller holds the core reset for 4 more axi_clk cycles,
which fills the core's reset synchronizer from ``rst_n`` (its flops have no
reset and power up unknown) and resets every core register. It releases the
reset, waits 4 cycles while the core leaves reset, lowers ``pwr_down_ack``, and
one cycle later turns isolation off and raises the port enable. The bank
contents are lost in every park.

.. list-table::
   :header-rows: 1
   :widths: 14 7 7 7 7 12 46

   * - State
     - Isolate
     - Core reset
     - Port enable
     - Ack
     - Cycles
     - Next
   * - PARKED (reset state)
     - 1
     - 1
     - 0
     - 1
     - while req = 1
     - WAKE_RESET when req = 0
   * - WAKE_RESET
     - 1
     - 1
     - 0
     - 1
     - 4
     - PARKED at once if req = 1, else WAKE_SYNC
   * - WAKE_SYNC
     - 1
     - 0
     - 0
     - 1
     - 4
     - PARKED at once if req = 1 (the core reset is asserted again), else
       WAKE_ACK
   * - WAKE_ACK
     - 1
     - 0
     - 0
     - 0
     - 1
     - PARK_RESET if req = 1 (the core is empty), else RUN
   * - RUN
     - 0
     - 0
     - 1
     - 0
     - while req = 0
     - DRAIN_WAIT when req = 1
   * - DRAIN_WAIT
     - 0
     - 0
     - 0
     - 0
     - 2
     - DRAIN
   * - DRAIN
     - 0
     - 0
     - 0
     - 0
     - until idle
     - ISOLATE when the core is idle
   * - ISOLATE
     - 1
     - 0
     - 0
     - 0
     - 1
     - PARK_RESET
   * - PARK_RESET
     - 1
     - 1
     - 0
     - 0
     - 1
     - PARKED

Once a park has begun (DRAIN_WAIT onward) the request is not looked at until
PARKED. While ``pwr_down_ack`` is high, isolation is always on, so a manager
that removes VDD_CUBE on a stale ack after an AXI reset is safe. A request that
comes while the ack is high returns the controller to PARKED, and the ack falls
one cycle before isolation is released. The timing of the handshake at the
ports is in the interface specification.

Floorplan
=========

The outline is long and flat, because the range FFT sits along the north edge
and the Doppler engine along the south edge. The long axis runs east to west.
Its width is set by six banks in a row, a center gap and the always-on region
at the west end, and its height follows from 50% utilization at the first
synthesis's cell area. The figures below are those of the layout as built for
signoff-1 (commit 43075a1), and ``flow/floorplan.tcl`` derives them the same
way. Floorplan coordinates are in um from the core's southwest corner unless
they are marked as die coordinates.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Width, west to east
     - um
   * - PD_AO west region (``u_ao`` has 23,800 um2 of cells synthesized alone
       with ``make unit-counts``, about 48,000 um2 at half density, and the
       region's 80 x 899.64 = 71,971 um2 leave room for the west port buffers)
     - 80.00
   * - halo west of every bank but the first east of the gap (5 x 5)
     - 25.00
   * - six banks (6 x 784.48)
     - 4,706.88
   * - center gap between the two halves
     - 200.00
   * - sum
     - 5,011.88
   * - core width, rounded up to 10,442 sites of 0.48 um
     - 5,012.16

.. list-table::
   :header-rows: 1
   :widths: 58 24 18

   * - Height and area
     - Value
     - Run
   * - macro area (12 x 784.48 x 191.34 um)
     - 1,801,228.8 um2
     -
   * - cell area
     - 440,394 um2
     - ``make synth``
   * - core area at 50% utilization (2 x 2,241,622.8)
     - 4,483,245.6 um2
     -
   * - core height (4,483,245.6 / 5,012.16 = 894.47 um, or 236.6 rows, rounded
       up to an even count of 238 rows of 3.78 um)
     - 899.64 um
     -
   * - core area (5,012.16 x 899.64)
     - 4,509,139.6 um2
     -
   * - utilization at the first synthesis (2,241,622.8 / 4,509,139.6)
     - 49.7%
     - ``make synth``
   * - utilization placed and routed, 30,898 cells
       ((595,733 + 1,801,229) / 4,509,139.6)
     - 53.2%
     - signoff-1
   * - utilization placed and routed at 150 MHz, 33,740 cells
     - 54%
     - signoff-150-1
   * - die (core plus 10.08 um east and west, 11.34 um north and south)
     - 5,032.32 x 922.32 um
     -
   * - die area
     - 4.64 mm2
     -
   * - aspect ratio, die (5,032.32 / 922.32) and core (5,012.16 / 899.64)
     - 5.46:1 and 5.57:1
     -

The aspect ratio is somewhat above the intended 5:1, because the always-on
region and the 200 um gap add to the width while the banks alone fix it. The
center gap is wider than the 150 um minimum so that the 206 read port pins, the
read port's clamps and its output buffers fit in it. Placed utilization is
3.5 points above the floorplan's, because layout adds 9,378 cells and
155,339 um2 of area (buffers, clock trees, repair) to the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Core y (um)
     - West half
     - Center gap and east half
   * - 888.30 to 899.64
     - north corridor (PD_AO, 3 rows)
     - north corridor, and in the gap the north pocket (PD_AO) down to 880.74
   * - 691.96 to 883.30
     - group 0 banks (R0)
     - in the gap PD_CUBE rows 684.18 to 876.96, group 1 banks (R0)
   * - 215.46 to 684.18
     - datapath band (PD_CUBE, 124 rows)
     - datapath band (PD_CUBE)
   * - 16.34 to 207.68
     - group 2 banks (MX)
     - in the gap PD_CUBE rows 60.48 to 215.46, group 3 banks (MX)
   * - 0 to 11.34
     - south corridor (PD_AO, 3 rows)
     - south corridor, and in the gap the south pocket (PD_AO) up to 56.70

The two bank rows, their halos and the corridors take 425.36 um of the height
(2 x 11.34 + 2 x 191.34 + 4 x 5), which leaves 474.28 um between the halos
(212.68 to 686.96). The band's region is cut to whole rows inside that, which
gives 124 rows (468.72 um) from 215.46 to 684.18. The PD_CUBE rows start at
x = 82.56, six sites east of the west region, because a vertical domain edge
would join the two supplies' rails. The band's 4,929.28 x 468.72 um of rows
(2.31 mm2) would be 26% full even if every placed cell of signoff-1 sat in it,
which leaves room for the 192-bit buses and their repeaters.

In x, the west region spans 0 to 79.68 (80 um cut to whole sites), the west
bank half 85.00 to 2,448.44, the center gap 2,448.44 to 2,648.44 and the east bank half 2,648.44 to
5,011.88. Rows are cut 5 um around every bank. The stages run north to south
below the north gap (staging, search, then the packer). The write bus runs
from the packer west and east along the band to the banks' pin edges, and the
read data returns along the same band to the group select and the response
register just north of the south gap.

PD_AO is one connected region. The west region runs the full core height, and
a corridor of three rows (11.34 um) along the north and the south core edge
runs the full core length from the west region to the east edge, through both
gaps. The pockets sit in the gaps between the bank halos (2,453.76 to
2,643.36). Every edge between two PD_AO boxes that crosses rows stands on a
site boundary, on the side away from the bank beside it, so the rows of the two
boxes meet and fill cells close them. An empty site there would leave the
implants of the cells on either side closer than the kit's pSD spacing (rule
pSD.b), since some cells' pSD reaches 0.16 um past their outline. The south pocket is 15 rows deep with its corridor and the north
pocket 5 rows. One row above the south pocket and one below the north pocket
are left empty, because the grid generator can't strap a rail that two domains
share. The isolation enable, the axi_clk tree and every buffer on an always-on
net are placed in PD_AO rows only. The south pocket holds the read port's 194
clamps, their output buffers and the isolation enable buffers, about 410 cells
or 3,750 um2 (estimate), so it is about 35% full in its 15 rows of 190 um
(10,773 um2). In release 2.0 it also holds the power controller's isolation
register, and the bank control registers stand in the PD_CUBE rows of the gap
just above it (section Timing at 150 MHz). The north pocket holds the
``rfft_ready`` output buffer and the antenna diodes of the sample stream pins. The ``rfft_ready`` clamp itself was
placed in the south pocket with the other clamps, from where its always-on
wire crosses the center band. The rest of the core is PD_CUBE, drawn as a region with its own rows'
rails.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - Edge
     - Pins
     - Ports
   * - north
     - 83
     - ``clk``, ``rst_n`` and the sample stream (81), in the north gap
   * - south
     - 206
     - the read port (``dop_req_valid``, ``dop_req_ready``,
       ``dop_req_addr[10:0]``, ``dop_rsp_valid``, ``dop_rsp_data[191:0]``), in
       the south gap
   * - west
     - 144
     - ``axi_clk``, ``axi_rst_n``, AXI4-Lite (106), ``pwr_down_req``,
       ``pwr_down_ack``, ``scan_mode``, ``scan_en``, ``scan_in[15:0]``,
       ``scan_out[15:0]``
   * - east
     - 0
     -

The north and south pins are on Metal2 and Metal4, within the gap less 10 um at
each side (180 um, die x = 2,468.52 to 2,648.52). The 206 read port pins
therefore sit at 0.87 um on average over the two layers, or 1.75 um on each.
The west pins are on Metal3 along the west region. The supplies enter through
TopMetal2 taps, described below.

Power grid
----------

Metal1 follow-pin rails (0.44 um) carry VDD_CUBE in PD_CUBE rows and VDD_AO in
PD_AO rows, with VSS in both. TopMetal1 straps (4 um at a 40 um pitch) run
north to south over every region, with separate straps for each of the three
nets. TopMetal2 straps (4 um) run east to west over the full core length. Each
corridor has a VSS strap centered 2 um and a VDD_AO strap 8 um inside the
core edge,
so VDD_AO reaches the west region and both pockets from any tap. Between the
corridors, VDD_CUBE and VSS straps alternate every 20 um, 21 of each. Over the
banks, Metal5 stripes (2 um at a 16 um pitch) cross the banks' Metal4 supply
pins (VDD! and VDDARRAY! to VDD_CUBE, VSS! to VSS) and are tied up to
TopMetal1. Signals use Metal1 to Metal5 only.

Each net enters through five TopMetal2 taps (8 x 4 um pins) on its full-length
strap nearest the middle of the core (die y = 461.16 um), one at the center of
each fifth of the core length. In die coordinates the taps are at
x = 10.08 + (j + 0.5) x 5,012.16 / 5 for j = 0 to 4.

.. list-table::
   :header-rows: 1

   * - Net
     - Die y (um)
     - Die x of the five taps (um)
   * - VDD_CUBE
     - 442.68
     - 511.30, 1,513.73, 2,516.16, 3,518.59, 4,521.02
   * - VSS
     - 462.68
     - as VDD_CUBE
   * - VDD_AO
     - 19.34
     - as VDD_CUBE

VDD_AO has straps only over the corridors (die y = 19.34 and 902.98), which are
equally far from the middle, and the grid script takes the south one. The taps
are the sources of the IR analysis. The limit of 2% at 1.25 times peak power
becomes 1.6% on every rail at the peak workload (full-rate writes with a read
in every free cycle, 7 reads per 8 cycles). In signoff-150-1 the static drop
is 0.378% on VDD_AO, 0.190% on VDD_CUBE and 0.231% on VSS, with 50.21 mW at
the typical corner in the workload run. Signoff-1, at 120 MHz, had 0.22%,
0.15% and 0.17%. The design is one flat level, so it does not share this
budget with a level below.

Scan
====

The design has full scan with muxed scan flops. Synthesis builds plain flops,
and layout swaps every one for its scan twin and stitches the chains by
location after the first global placement. There are 16 chains, one for each
bit of the scan ports, whose width is ``SCAN_CHAINS`` in ``rcw_pkg``. The
placement script and the scan shift check take the count from those ports, and
the UPF check fails when the UPF's own count of scan-output clamps differs from
the netlist's. Chain 0 holds
the PD_AO flops on axi_clk, and chains 1 to 15 hold the PD_CUBE flops on
core_clk, so no chain crosses a domain or a clock. The PD_CUBE flops are cut
into 15 chains by x, and each chain snakes over 60 um bands of y.

.. list-table::
   :header-rows: 1

   * - Chain
     - Domain and clock
     - Flops (release-2.2)
   * - 0
     - PD_AO, axi_clk
     - 339
   * - 1 to 15
     - PD_CUBE, core_clk
     - 363 to 371 (371 in chains 1 to 14, 363 in chain 15)
   * - all
     -
     - 5,896

No chain exceeds about 600 flops, and at 25 MHz the longest chain shifts in
371 x 40 ns = 14.84 us. In the RTL ``scan_in`` is unread and ``scan_out[0]``
is tied low. ``u_cube`` has a scan output for each of chains 1 to 15, tied low,
which leaves through its clamp in ``u_iso`` (``gen_scan_out[N]``) to
``scan_out[N]``, like every other PD_CUBE output. The layout connects
``scan_out[0]`` straight to the last flop of chain 0, and the last flop of each
PD_CUBE chain to the data input of that chain's clamp in place of the tie. It
adds no clamp of its own. A chain never ends on the first flop of a
synchronizer. The spare flops are on no chain (section Spare cells) unless a
metal-only ECO stitches one in. The DATA_LOST flop is a register of
``rcw_regs`` like any other, so layout stitches it into chain 0 with the rest
of PD_AO. At 150 MHz the scan check of signoff-150-1 shifted through the
16 chains with 5,693 flops in total, and the length of each chain was not
recorded. Release 2.1 adds 195 flops in synthesis, 142 in PD_CUBE (120 in
``rcw_mbist`` and 22 in ``rcw_banks``) and 53 in PD_AO (``rcw_regs``), which
the layout stitches into the chains of their domains like the rest. The table
gives the chains of release 2.5's layout, through which the scan check of its
release run shifted. The layouts of releases 2.2 and 2.4 had the same lengths. In signoff-1
there were 285 flops in chain 0, before the DATA_LOST flag, and 351 to 360 in
the others, 5,676 in all.

Production test
===============

The production test of the 150 MHz grade runs on the final netlist of the
release layout. Stuck-at patterns from
the project's own generator are shifted through the 16 chains at 25 MHz and
captured with one slow pulse on both clocks. The MBIST run (section Memory
built-in self-test) screens the banks, and a fault simulation of that run
credits the logic next to the banks that scan cannot see. The patterns, the
protocol and the chains leave the block as a STIL file.

Protocol
--------

A test cycle is 40 ns long and always has the same waveform. The clocks are
return-to-zero, so in a cycle without a pulse they stay at 0.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Time in the cycle
     - Event
   * - 0 ns
     - the inputs other than ``clk`` and ``axi_clk`` take their new values
   * - 10 ns
     - the outputs are strobed
   * - 20 ns
     - ``clk`` and ``axi_clk`` rise together, in a cycle with a pulse
   * - 30 ns
     - ``clk`` and ``axi_clk`` fall
   * - 40 ns
     - the next cycle starts

A pattern is one load_unload of 371 shift cycles, the length of the longest
chain, followed by one capture cycle.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Input or output
     - load_unload (each shift cycle)
     - capture (one cycle)
   * - ``scan_mode``
     - 1
     - 1
   * - ``scan_en``
     - 1
     - 0
   * - ``clk``, ``axi_clk``
     - one pulse on both
     - one pulse on both
   * - ``rst_n``, ``axi_rst_n``
     - 1
     - from the pattern
   * - ``scan_in[15:0]``
     - one bit of each chain's load
     - from the pattern
   * - other inputs
     - 0
     - from the pattern
   * - strobed
     - ``scan_out[15:0]``, one bit of each chain's unload
     - all outputs, before the pulse

A chain shorter than 371 flops takes pad zeros first (32 in chain 0 and 8 in
chain 15), and its last strobes are masked. The unload of a pattern shares its
shift cycles with the load of the next one, so a pattern costs 372 cycles, and
one more load_unload with pad data unloads the last pattern. Values are those
at the pins, so an inverting chain has its data inverted in the file.

The sign-off modes are func and shift, so the capture cycle is timed by the
project's own STA in a capture case (``make capture-sta``, with
``constraints/gyantse_rcw_capture.sdc``) on the final netlist and its SPEF at
the slow and fast corners. Both clocks have a 40 ns period and rise at 20 ns,
``scan_mode`` is 1 and ``scan_en`` 0 by case analysis, the inputs change at
0 ns and the outputs are strobed at 10 ns. The tester's skew between the two
clock pins, 0.20 ns, is added to the setup and hold
uncertainty between core_clk and axi_clk. The case covers the paths that exist
only while ``scan_mode`` is 1, from ``rst_n`` and ``axi_rst_n`` through the
reset bypass to the flops' D pins and the gates' enables, and through the
clamps held open. Since the resets are synchronous, there is no recovery or
removal check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Capture case (release 2.5 layout, runs/release-2.5.rst)
     - Slow corner
     - Fast corner
   * - worst setup (ns)
     - +15.828
     - +18.437
   * - worst hold (ns)
     - +0.183
     - +0.084
   * - worst path that exists only with ``scan_mode`` at 1, setup / hold (ns)
     - +15.828 / +0.777
     - +18.437 / +0.114
   * - worst clock gate enable hold with ``scan_en`` at 0 (ns)
     - +0.829
     - +0.207

Hold between the two clocks keeps +0.070 ns with up to 0.244 ns of skew
between the clock pins, and passes with up to 0.314 ns. The layout flow puts a
delay cell in front of each register end between the clocks whose functional
hold at the fast corner would keep less than the 0.20 ns of skew plus
0.070 ns and a 0.02 ns margin (six counter bits in release 2.5). On release
2.4's layout the two figures were 0.217 and 0.287 ns, and on release 2.2's
0.203 and 0.273 ns (run capture-sta-1).

Chain test
----------

The chain test comes before the first pattern. It loads the first 371 bits of
a 9-stage maximal-length shift register sequence, turned to begin with 0011,
into all chains and unloads them with a second load_unload, with ``scan_en``
held at 1 and no capture cycle, which takes 742 cycles. The bits repeat
nowhere within a chain, so a loop of cells that a scan enable stuck at 0
closes cannot give back what a good shift would, as a loop of four could with
0011 repeated. All ``scan_out`` strobes are
compared. A broken or stuck scan path, a clock that does not reach a flop and
a scan enable stuck at 0 all change the sequence that comes out, so these
faults are counted as found by the chain test (class DI below).

Capture frame
-------------

The generator, the validation and the second-engine proofs model the capture
cycle in the same way, as one combinational frame between the scan cells.

* The scan cells hold their loaded values, and the inputs hold the pattern's
  values with ``scan_mode`` at 1 and ``scan_en`` at 0. The clocks are not
  data.
* Each clock gate's latch is transparent while its clock is low, so at the
  pulse it holds GATE or SCE as computed in the frame. SCE is ``scan_en``, so
  in capture the latch holds the functional enable. A flop is clocked only if
  every gate on its clock path is open, and a flop behind a closed gate keeps
  its loaded value, which the unload then shows.
* ``scan_mode`` takes both resets straight from the ports, so a pattern with
  ``rst_n`` or ``axi_rst_n`` at 0 loads the reset values of that domain's
  registers at the pulse. The resets are synchronous and the flops' RESET_B
  pins are tied high, so they act through the flops' D logic and the gates'
  enables like any other data.
* ``scan_mode`` holds isolation off, so the clamps pass their PD_CUBE signals.
* The banks are black boxes. Their outputs are unknown, and a cell's output is
  known only if every completion of its unknown inputs gives the same value.
  A strobe of an output or a captured value that stays unknown is masked.
  The banks' inputs are not observed.

The observed points are the outputs at the strobe and the chained flops' next
states at the unload. The next state is the loaded value if the clock path
is closed, and SCD or D by SCE otherwise. The banks'
outputs reach only the group registers' D pins, so in one frame only the group
registers capture unknown values.

Fault model and classes
-----------------------

The faults are single stuck-at 0 and 1 faults at every pin of every standard
cell of the final netlist and at every port bit. A macro pin counts as a site
on the net that reaches it. Faults are collapsed by equivalence (a fanout-free
net's driver and its one reader, and the input and output rules of inverters,
buffers and the AND, NAND, OR and NOR cells), and each collapsed fault carries
the number of pin faults it stands for. The universe has
257,530 pin faults and 179,200 collapsed
faults on release 2.5's netlist (runs/release-2.5.rst), and the counts below are
of collapsed faults.

Each fault is in one class.

.. list-table::
   :header-rows: 1
   :widths: 8 76 16

   * - Class
     - Rule
     - In the test coverage denominator
   * - DT
     - Detected by a pattern: at some observed point the frame gives a known
       value without the fault and the opposite known value with it. The
       first detecting pattern is recorded.
     - yes
   * - DM
     - Left AU, AB or ND by the generator and detected by the fault
       simulation of the MBIST run (below).
     - yes
   * - DI
     - Detected by the chain test, by rule: faults on the scan path (SCD
       pins, buffers that only the scan path uses, ``scan_in`` and
       ``scan_out`` and the clamps' pins on the scan path), on the clock
       paths (flop CLK pins, clock buffers, the gates' CLK and GCLK pins),
       and SCE stuck at 0 on scan flops and gates, each only where the chain
       test sees its effect. The scan enable faults are checked by a
       three-valued simulation of the chain test, with the flops starting
       unknown and the banks' outputs unknown, and only those that give a
       known wrong value at ``scan_out`` are DI.
     - yes
   * - UU
     - On a spare cell, on a tie that feeds only spares, or on an antenna
       diode.
     - no
   * - TI
     - A fault at the value that its tie already gives.
     - no
   * - RE
     - Redundant: untestable in the frame with every input free,
       ``scan_mode`` and ``scan_en`` included, the banks' outputs as free
       inputs and the banks' inputs observed (design review, row T1).
     - no
   * - AU
     - Untestable under the protocol but not redundant, with its cause:
       ``bank_output`` (blocked by a bank's unknown output),
       ``bank_input`` (reaches only bank inputs), ``scan_mode`` (held by
       ``scan_mode`` at 1) or ``protocol`` (any other part of the
       protocol, such as a group register's scan enable stuck at 0, which
       in shift takes the bank's unknown output).
     - yes
   * - AB
     - The generator gave up at its stated limit
       (20,000 conflicts a SAT call).
     - yes
   * - ND
     - Not detected and in no class above. This holds the faults that only
       ``scan_en`` at 1 lets through and that the chain test rule does not
       credit (cause ``shift_only``). They act in shift, where the loads of
       the patterns can show them, so they are not called untestable.
     - yes

A fault that only the protocol or the black-box banks make untestable is AU,
never RE. The group registers' D pins, the branches from the write data and
bank control registers to the macro pins and the clamps' enables are the usual
examples. An RE fault is one that no input at all can show, such as an AXI
address bit that the register decode never reads. The two coverage figures are

* test coverage = (DT + DM + DI) / (all - UU - TI - RE),
* fault coverage = (DT + DM + DI) / all,

so AU and AB stay in both denominators. The target is a test coverage of at
least 98.0%.

MBIST credit
------------

Scan cannot see the branches from the write data and bank control registers to
the macro pins, nor the group registers' D pins behind the banks' outputs. The
MBIST run drives the banks through the same registers, writes and reads every
address, data and enable pin of every bank as 0 and as 1, and compares at the
group registers. Those faults are credited by a fault simulation of that run on
the final netlist in the gate-level simulator (``make mbist-faultsim``), not by
the frame model.

Every AU, AB and ND fault is simulated. The banks are the kit's models and have
no fault. With ``scan_mode`` and ``scan_en`` at 0 the block is reset and woken,
the run is started with MBIST_CTRL = 0x4D42_0001, MBIST_STATUS is polled and
MBIST_FAIL is read at the end, all at the AXI port and at the fixed times of
the fault-free run, as a tester applies it. The result is read with a margin of
2,048 core cycles (5% of the run) after the fault-free run's end, so a fault
that delays DONE by more than that reads BUSY. A fault is detected when a
strobe at the AXI port reads a known value other than the fault-free run's (the
PASS flag, the failure count or the first failure). An unknown value is no
detection, and a simulation that crashes or times out is never credited.

A fault that leaves a result unknown is run again twice, with the banks'
storage and every register without a reset first at 0 and then at 1 (the
registers are set by shifting the chains full of that value before the reset),
and is credited only if both runs detect it. On silicon the cells and those
registers hold whatever they powered up with, and March C- reads every bit as
0 and as 1, so a bank that is never written (``A_WEN`` stuck, or ``A_MEN``
stuck at 0) or a group register that captures an unloaded register instead of
its bank (its scan enable stuck at 1) fails whatever that value is. To keep the run time down, faults whose cones share no cell and
reach the port only through the banks' fail registers share one simulation,
up to 12 at a time, and each is decided at the first edge at which its own fail
registers leave 0. A sample of these decisions is run again with the fault
alone and must agree.

The fault-free run must read PASS with a failure count of 0, and five control
faults of one bank (``A_MEN`` stuck at 0, ``A_WEN`` stuck at 1, an address bit
and a data bit at the macro pins, and a group register's D pin) must all be
detected. ``make atpg-coverage`` then merges the credit into the fault list,
where only a detected fault moves to DM.

Test points
-----------

Test points are added only if the test coverage with the MBIST credit stays
below 98.0%, and only for a cause that the coverage record names. A control
point in front of the group registers is not used, because the bank output
behind it is still unknown, its own select faults are untestable too, and it
takes slack from the read path. An observe point serves only on the net that
reaches a macro pin, after the last buffer and beside its bank, and a check
must then fail on a bank input net without its tap. Test logic runs on
``scan_mode`` alone, and none is added to a port path or to the bank read path.

The test coverage with the MBIST credit is 98.19% on release 2.2's and
release 2.4's final netlists (run atpg-base-1, runs/release-2.4.rst) and
98.17% on release 2.5's (runs/release-2.5.rst), so the design has no test
point.

Coverage
--------

The table gives the classes of the collapsed faults from the generator alone
and after the MBIST credit on release 2.5's netlist (runs/release-2.5.rst).
The split by unit and by domain is in the release record.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Class
     - Generator
     - With the MBIST credit
   * - DT
     - 113,584
     - 113,584
   * - DM
     - 0
     - 5,867
   * - DI
     - 44,525
     - 44,525
   * - UU
     - 2,630
     - 2,630
   * - TI
     - 9,117
     - 9,117
   * - RE
     - 425
     - 425
   * - AU, ``bank_output``
     - 2,437
     - 32
   * - AU, ``bank_input``
     - 5,198
     - 1,744
   * - AU, ``scan_mode``
     - 341
     - 333
   * - AU, ``scan_en``
     - 0
     - 0
   * - AU, ``protocol``
     - 859
     - 859
   * - AB
     - 0
     - 0
   * - ND
     - 84
     - 84
   * - all
     - 179,200
     - 179,200
   * - test coverage
     - 94.66%
     - 98.17%
   * - fault coverage
     - 88.23%
     - 91.50%

Generator
---------

The generator (``dft/atpg.py``, ``make atpg``) reads the final netlist, takes
each cell's function from the kit's typical Liberty, and stops on a cell that it
cannot model. It traces the chains from ``scan_in`` to ``scan_out`` and builds
the capture frame above, levelized. A bit-parallel three-valued simulator (one
known-1 and one known-0 mask per net) runs random patterns with fault dropping
until a batch finds few new faults. Each remaining fault then goes to a SAT
solver (python-sat) on its cone, in a dual-rail ternary form with the banks'
outputs unknown and the protocol's constants. A satisfiable cone gives a test
cube, whose free inputs are filled at random. An unsatisfiable one makes the
fault untestable under the protocol, and the cone is tried again in the free
model of class RE, which makes it RE or AU with its cause. A fault that reaches
the conflict limit is AB. Compatible cubes are merged into one pattern, each new
pattern is simulated against all remaining faults, and a reverse-order pass at
the end drops patterns that detect nothing new. The final set is simulated once
more in its written order to give each DT fault its first detecting pattern.

The run writes the fault list, the STIL file and a report with the counts and
coverage by class, cause, unit and domain, the pattern count and the test time.
It stops on a chain that does not trace, a scan string that is not 371
characters long and a DT fault without a pattern. A small netlist of kit cells
in ``tests/atpg_small`` (two chains, a clock gate, a black-box stand-in, a
redundant fault and a fault held by ``scan_mode``) checks the class counts in
CI and is seen to fail on a planted bad input. On release 2.5's final netlist
the run gives 3,212 patterns in 5.5 min with 4 processes (runs/release-2.5.rst).

Validation
----------

The generator is judged by the gate-level simulator and by a second engine,
neither of which shares its code.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Check
     - What is run and what it must show
     - Seen to fail on
   * - ``make atpg-validate``
     - Every pattern, chain test included, is applied serially from the STIL
       file through the chains of the final netlist, with the banks' outputs
       unknown as in the frame, and each unmasked strobe matches. At least
       500 DT faults, sampled over the units, are injected one at a time with their first detecting pattern alone, and
       each changes an unmasked strobe. A sample of 12 AU faults over their
       causes and 4 RE faults are injected over the whole set, and none
       changes a strobe. At least 100 DI faults are injected into the chain
       test alone, each after a fault-free chain test, and each changes a
       ``scan_out`` strobe.
     - one expected bit flipped in the STIL file, and an AU fault relabelled
       DT with a pattern
   * - ``make atpg-proofs``
     - Every RE fault and at least 100 AU faults over their causes are proved
       untestable again on the fault's cone with and without the fault, under
       the constraints of their class, by the equivalence checker. A
       counterexample, an undecided proof or a time-out fails, and ten DT
       faults run as controls must each give a counterexample.
     - a DT fault relabelled RE, and one relabelled AU
   * - ``make mbist-faultsim``
     - the fault-free run, the control faults and the sample of shared runs
       above
     - the MBIST compare tied off in a copy of the netlist
   * - ``make capture-sta``
     - setup, hold and the clock-gating checks of the capture case at both
       corners
     - the tester's skew raised far past the hold margin

On release 2.5's final netlist ``make atpg-validate`` took 6.0 min and
``make atpg-proofs`` 31 s, and ``make mbist-faultsim`` simulated 8,919 faults
in 21.1 min, each with 8 jobs on a loaded machine (runs/release-2.5.rst).

Tester view
-----------

The STIL file (IEEE 1450) holds all ports as signals, scan ports by bit, with
the groups ``pi`` (the inputs other than the clocks) and ``po`` (the
outputs). It names the 16 chains with their length, scan input and output,
inversion, master clock and cells from ``scan_in`` to ``scan_out``, the 40 ns
waveform above and the procedures ``load_unload`` and ``capture``. The pattern
block holds the chain test and then each pattern as one load_unload and one
capture, ending with a load_unload that only unloads. Each scan string is 371
characters in shift order. A masked strobe is X. The file's first lines name
the generator and the SHA-256 of the netlist that it was made from.

With N patterns the test takes 742 + 372 N + 371 cycles of 40 ns. For the
3,212 patterns of release 2.5 that is 1,195,977 cycles, or 47.84 ms at
25 MHz, to which the MBIST
sequence on the tester adds 0.27 ms at the functional clocks.

Not covered
-----------

* Transition and other at-speed patterns, which need the SoC's clocking. The
  capture pulse is slow, so delay defects are not targeted. Only the MBIST run
  exercises the bank paths at the functional clocks.
* IDDQ.
* Faults inside the banks beyond what March C- finds, such as retention and
  read disturbs (section Memory built-in self-test), and the macros' own BIST
  port, which is tied off.

Spare cells
===========

The base layers hold clusters of spare cells, so that a logic fix found after
the base masks are made can be done in metal alone. Each cluster is a small
kit of the gates that this netlist uses most, placed and fixed before global
placement, with every input tied and every output open. A spare goes by the
prefix ``spare_`` followed by its cluster (``cube_NN`` on VDD_CUBE, ``ao_NN``
on VDD_AO), its cell and an index, for example ``spare_cube_14_inv_1_0``, and
its ties by ``spare_<cluster>_tielo_<k>`` and ``spare_<cluster>_tiehi_0``. The
plan lives in ``flow/spare_plan.tcl``, which the flow places from and the
spare-cell check counts against.

Cluster
-------

The mix follows the cell counts of the release 1.0 netlist (31,621 placed
cells). An ECO here most often gates or inverts a control signal, adds a term
to a compare or a select, or fixes a bit of a bus, so a cluster holds the
common two-input gates, the complex gates that the datapath is built from, a
select, a parity gate, a strong buffer and, where its clock is near, one
register.

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Cell
     - Per cluster
     - Why (count in the release 1.0 netlist)
   * - ``sg13g2_nand2_1``
     - 2
     - most used two-input gate (1,320)
   * - ``sg13g2_nor2_1``
     - 2
     - second two-input gate (959)
   * - ``sg13g2_inv_1``
     - 2
     - most used inverter (2,765), and two make a delay or a polarity fix
   * - ``sg13g2_inv_4``
     - 1
     - stronger inverter (485) for a fanout of four to eight
   * - ``sg13g2_a22oi_1``
     - 1
     - most used complex gate (3,361), the read and bus selects
   * - ``sg13g2_o21ai_1``
     - 1
     - most used OR-AND-invert gate (1,689)
   * - ``sg13g2_mux2_1``
     - 1
     - a two-input select without building it from gates
   * - ``sg13g2_xor2_1``
     - 1
     - parity and compare terms (295, and 541 XNOR)
   * - ``sg13g2_buf_8``
     - 1
     - drives a frame bus wire across a bank (362 in the netlist)
   * - ``sg13g2_sdfrbpq_1``
     - 1, where the cluster's clock runs
     - the scan flop with reset that the chains use (5,571)
   * - ``sg13g2_and2_1``
     - 0 to 2, always-on clusters near the isolation enable
     - the clamp cell of ``rcw_clamp``

The twelve gates have 24 inputs and the flop five more. A PD_CUBE spare that
comes to drive an always-on signal must pass a spare clamp, enabled by the
inverted ``isolate`` as the other clamps are, or it would float while VDD_CUBE
is off. The isolation enable's buffers stand in the west region and along the
south edge, so the spare clamps do too. The axi_clk tree stays in the west
region, so only the west clusters of PD_AO hold a flop.

Number and placement
--------------------

We planned about 1.5% of the placed cells as spares. That is enough for one
cluster near every place where logic lives, which is what a metal-only fix
needs, since a spare more than a few hundred microns away costs the fix its
timing. More clusters would take area that the 50% utilization of the outline
was not sized for. There are 35 clusters.

.. list-table::
   :header-rows: 1
   :widths: 12 18 46 10 14

   * - Domain
     - Where
     - Anchor
     - Clusters
     - Flops, clamps
   * - PD_CUBE
     - bank interfaces
     - at the middle of each bank's pin edge, in the center band, four rows
       from the halo (north row) or two rows (south row), three in each group
     - 12
     - 12, 0
   * - PD_CUBE
     - datapath
     - center band, 300 and 900 um each side of the center gap, at a quarter,
       half and three quarters of the band's height, over search, alignment,
       staging and packing
     - 12
     - 12, 0
   * - PD_CUBE
     - center gaps
     - the PD_CUBE part of the north gap (staging) and of the south gap (read
       path)
     - 2
     - 2, 0
   * - PD_AO
     - west region
     - at 20%, 50% and 80% of the height, by the AXI registers, counters,
       power controller and the status clamps
     - 3
     - 3, 4
   * - PD_AO
     - corridors
     - a quarter and three quarters of the core width in the north and south
       corridors
     - 4
     - 0, 2 (south, west quarter)
   * - PD_AO
     - pockets
     - the north pocket, and the south pocket beside the read port's clamps
     - 2
     - 0, 2 (south)

That gives 35 x 12 gates, 29 flops and 8 clamps, 457 spare cells, held by 136
low ties and 29 high ties (165). In run signoff-6 the layout has 31,837 placed
cells, of which the spares are 1.4% (2.0% with their ties), with 6,359 um2 of
spare and 1,198 um2 of tie area. The routed utilization is 53.4%, as without
spares, and the layout keeps the specification's outline and cell count limits.
At 150 MHz, in signoff-150-1, the same 457 spares and 165 ties are 1.4% and
1.8% of the 33,740 placed cells, and the utilization is 54%.
The map of the clusters is in ``runs/spare-map.rst``.

Each cluster stands in two rows of about equal width on rows of its own
domain's region, so its cells sit on that domain's supply. The flow puts them
into the domain's group before global placement and marks them fixed and
don't-touch, so that placement, the clock tree and repair work around them.
A bank cluster sits at the middle of a bank's 780 um pin edge, so a fix on an
edge bit of read data goes after its group register, since the bank's
``A_DOUT`` pins are held to 0.064 pF.

Ties, clock and reset
---------------------

Every spare input but a flop's reset is held low by a ``sg13g2_tielo`` of its
own cluster, and so of its own domain, with at most eight inputs on one tie,
which is the SDC's fanout limit. The flop's ``RESET_B`` is held high by the
cluster's ``sg13g2_tiehi``, as on every register of the design, which resets
synchronously through its data input. No input floats and no gate draws
current through a half-open input.

The spare flops are tied off, with the clock held low. On the tree, 29 flops
would add about 3 fF of clock pin each plus their leaf wires and a few leaf
buffers, about 0.05 mW at 150 MHz for pins and wires alone, and the tree would
have to balance them. Tied off they cost nothing, and an ECO that uses one
must connect its ``CLK`` to a leaf net of its clock near the cluster and its
data input to the new logic, reset term included. That moves the leaf's
arrival by a few picoseconds, which the ECO's own sign-off run times. The
spare flops are on no scan chain, because an unclocked flop would stop a chain
and the chains would then depend on the spare plan. A used spare flop is
therefore not scanned unless the ECO also stitches it into a chain, which is a
metal change too (``SCD`` from the chain, ``SCE`` to ``scan_en``).

Power intent and checks
-----------------------

The UPF puts the PD_CUBE spares into PD_CUBE by their prefix, and the
always-on ones fall to PD_AO with the top scope. A spare clamp that an ECO
uses joins the UPF's list of isolation cells, and the domain rule counts its
pin A as a clamp data input, so that the cells behind it stay on VDD_CUBE.

``make check-spares`` holds the final layout to this plan: every ``spare_``
cell has its inputs tied and its outputs open, lies on its own domain's rows
with that domain's supply, and the counts by domain and cell match the plan.
After a metal-only ECO it is given the change list, and leaves the spares that
the list wires out of the tie and open-output rules.
The spares are in the final netlist that equivalence, structure, LVS and the
power check read.

Metal-only ECO
--------------

A fix on the base layers is written as a change list in ``eco/`` (format in
``eco/README.rst``), which names the spares to use and the pins to connect and
disconnect. ``make metal-eco ECO_LIST=eco/NAME.txt`` applies it to the routed
database of ``build/pnr`` and refuses any edit that would add, move, resize or
remove a cell, or let a cell other than a spare drive a net. Only the touched
nets lose their wires, the router joins them again incrementally and cures
antennas with metal alone, and the stage then checks that no cell changed,
that the router left no marker and no antenna, and times both modes at both
corners. The layout goes to ``build/eco/NAME``, and
``signoff/gyantse_rcw_eco.toml`` signs it off under the same limits with a
``[frozen]`` table that keeps the base layers, pins and outline of
``build/pnr``::

  make metal-eco ECO_LIST=eco/NAME.txt
  make check-spares SPARE_DEF=build/eco/NAME/final.def SPARE_NETLIST=build/eco/NAME/final.v SPARE_ECO=eco/NAME.txt
  signoff run signoff/gyantse_rcw_eco.toml -D layout=build/eco/NAME

The stage was first tried with a change list that keeps the function
(``eco/trial.txt``, run eco-trial-1), and release 1.2 was its first functional
use (section Change record). A functional ECO changes the RTL too, and its
sign-off then reads a changed copy of the design, so that the design's own
files still rebuild the base. A change list names the nets and cells of the
layout it was written against and holds for that layout alone, so a list
must be written again for every new base.

Verification figures
====================

The testbench runs are named workload, reads, resets, park, malformed, config,
axi, random, counter_write and data_lost. The counter_write run writes every
event counter one axi_clk edge before, on and after its increment, at both
axi_clk phases. The data_lost run sets DATA_LOST by each kind of loss, the
park discard included, and clears it by a write to either loss counter one
edge before, on and after the increment. It also checks that
writes to other registers, a core reset and a park and wake leave the flag,
that a write while parked clears it and that the AXI reset clears it. Every
STATUS read of every run checks the flag against the bench's own record of loss
increments and clearing writes. The workload run streams a whole cube at full
rate with a read request in every free cycle and prints
``FIGURE block_interval_cycles`` (the span of accepted beats divided by the
blocks, 8.0 when sustained), which also gives the activity for the power analysis. Runs
with sample traffic print ``FIGURE write_latency_cycles`` (the largest D, found
at the ports through the read-after-write rule), and runs without sample
traffic print ``FIGURE read_latency_cycles`` (the largest request-to-response
latency). In signoff-1 they are 8.0, 26 and 4, against limits of 8, 32 and 6.

Three gate-level checks run on the final netlist (``make netsim``). The power
check parks the block, forces every instance on VDD_CUBE (taken from the DEF)
unknown while the supply is off, checks that every clamp holds its value and
that ``scan_out[15:1]`` read 0, and after the wake compares a compressed frame
with the reference model bit for bit. It also leaves a partial block for the
park to discard, reads STATUS as 0x42E while the supply is off and 0x431 after
the wake and DISCARD_COUNT as 1, and clears DATA_LOST by a write to
DISCARD_COUNT. The reset check starts every flop unknown and requires
every control output to be known after reset. The scan check shifts through
every chain, and fails on a spare flop whose scan input has left its tie but
which is on no chain.

Change record
=============

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Release
     - Change
     - Made on
   * - 1.0
     - first release
     - all layers
   * - 1.1
     - 457 spare cells in 35 clusters, the metal-only ECO stage, hold repair
       in the scan shift mode as well as the functional one. The RTL is that
       of release 1.0.
     - all layers
   * - 1.2
     - STATUS bit 5, DATA_LOST
     - metal layers only, on the release 1.1 layout
   * - 2.0
     - the 150 MHz grade (core_clk 6.667 ns, axi_clk 13.334 ns), cycle-exact
       with release 1.2 at every port. DATA_LOST in the RTL, the reference
       model and the testbench. The ``slice_armed`` register in staging,
       counters that select a precomputed sum, the isolation register and
       bank control registers placed by query, and a bank clock advance of
       1.2 ns.
     - all layers, a new base layout in the outline, pins, domains, grid and
       bank placement of release 1.2
   * - 2.1
     - release 2.1 adds the MBIST: the controller ``rcw_mbist``, the source
       select and the twelve compares in ``rcw_banks``, the words MBIST_CTRL,
       MBIST_STATUS and MBIST_FAIL at 0x044 to 0x04C, and 37 clamps
     - all layers, in the outline and pins of release 2.0
   * - 2.2
     - release 2.2 cuts idle power: 17 new clock gates (three coarse gates on
       the datapath, the read path and the MBIST controller, and fine gates on
       rarely loaded fields, the event pairs and the always-on words), with
       the same function and cycles at every port and register
     - all layers, in the outline, pins, domains, grid and bank placement of
       release 2.1
   * - 2.3
     - production test of the 150 MHz grade: stuck-at patterns from the
       project's own generator, their coverage with the MBIST's credit, the
       capture case timed, and the STIL file as a hand-off view
     - all layers unchanged, the layout of release 2.2
   * - 2.4
     - STATUS cube_idle counts a dropped beat or a discarded block from the
       edge that raises its event to the axi_clk edge that adds it, a
       self-test start that a core reset aborts no longer starts the
       controller when the reset ends, and MBIST_STATUS reads ABORTED from the
       second axi_clk edge after t + 3 also when the reset takes effect at W
       or W + 1. Every other port and register behaves on the same cycle as in
       release 2.3.
     - all layers, a new layout in the outline, pins, domains, grid and bank
       placement of release 2.2
   * - 2.5
     - the RTL and synthesized netlist of release 2.4, laid out again with
       the always-on boxes' edges on site boundaries, so that no empty site
       is left between two rows of PD_AO (section Floorplan)
     - all layers, a new layout in the outline, pins, domains, grid and bank
       placement of release 2.4

Release 1.2 (commit ``be0096f``) answered one change request. Firmware must
learn from one STATUS read whether any sample data was lost since it last
cleared the counters, without reading two counters and comparing them with
earlier values. The flag is described in section Events and, at the ports, in
the interface specification. Nothing else changed: the register addresses,
the other STATUS bits, STATUS's reset value (0x0000040E), the responses and
the edge at which a counter sees its event are those of release 1.1.

Release 1.2 made the flag as a metal-only ECO on release 1.1's layout. Its
flop and nine gates were spares of the always-on cluster ao_00, the flop was
stitched into chain 0 between ``event_count[0][1]`` and
``event_count[0][0]`` (286 flops, run eco-1), and the RTL, model and test
changes were kept as patches on a copy of the design. That build stays in
release 1.2's commit. From release 2.0 the flag is part of the RTL, the model
and the testbench, with release 1.2's function and cycles at the ports, and
the base layout is built with it.

Release 1.1 and earlier have no flag and read 0 in STATUS bit 5. Firmware
that must also run on them cannot take a 0 there as "no loss" and has to
compare the counters as before.

Release 2.5 removes a violation of the kit's rule pSD.b at a row end of the
always-on region, which the sign-off run does not check, and lays the block
out again (runs/release-2.5.rst). The production test was generated again for
the new netlist. The test coverage with the MBIST's credit is 98.17%, with
3,212 patterns in 47.84 ms at 25 MHz.

Release 2.4 mends three behaviours at the registers (row 2.4 above) and is
laid out anew in release 2.3's outline, pins, domains, grid and bank placement.
The production test was generated again for its netlist, with a chain test that
loads a sequence that repeats nowhere within a chain (section Chain test). The
test coverage with the MBIST's credit is 98.19%, with 3,254 patterns in
48.46 ms at 25 MHz (runs/release-2.4.rst).

Release 2.3 adds the production test (section Production test) to release
2.2's final netlist. The RTL and the layout of release 2.2 are unchanged, and
the STIL file of the patterns joins its hand-off views. The
test coverage with the MBIST's credit is 98.19% against the
target of 98.0%, with 2,986 patterns in 44.48 ms at
25 MHz (run atpg-base-1). The interface specification gains the test pins'
protocol, and the integration notes what the SoC's test controller drives.

Release 2.2 cuts the power of the states in which the block waits with its
clocks running (section Clock gating). Idle power falls to 20% of release
2.1's, read-out power to 58% and the workload's peak by 10% (section Power
states). Every port and register behaves on the same cycle as in release 2.1,
whose testbench, locked, passes its twelve runs unchanged on the new RTL, as
release 2.0's passes its eleven. The register map, the interface
specification and the firmware sequences are unchanged.

Release 2.1 adds the memory built-in self-test (section Memory built-in
self-test) to the 150 MHz grade. While no run is busy, every port and register
behaves on the same cycle as in release 2.0, and the words that release 2.0
answered with SLVERR (0x034 to 0x040 among them) still do. Release 2.0's
testbench, kept unchanged, passes its eleven runs on the new RTL. The 120 MHz
part stays release 1.2.

Release 2.0 is a faster grade of release 1.2's function and a drop-in for it.
The interface specification is unchanged, and every port and register behaves
on the same cycle as in release 1.2, which the locked testbench of release 1.2
checks. Its timing is described in section Timing at 150 MHz. Release 1.2
stays the part for the slower clock and is rebuilt from its commit.
