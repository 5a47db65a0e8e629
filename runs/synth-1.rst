synth-1: first synthesis and the size of the search
===================================================

Commit ``681ee3b``, ``make synth`` and ``make unit-counts``.

The whole design synthesized at the slow corner to 21,520 cells, 5,676 of them registers,
and 428,989 um2 of cell area beside the banks. The synthesis estimate met 8.333 ns with
0.13 ns to spare, and its latest path ran from ``u_align.enc_shift`` into the encoder's
code length. Its own timing report, which leaves high-fanout nets unbuffered, read
-1.11 ns on the packer's group stage, so we judged timing at placement instead.

The units, each synthesized alone, decide the size parameter. Only the scaling, search,
rate control and register block change with ``TRUNC_STEPS``:

.. list-table::
   :header-rows: 1

   * - Unit
     - T = 2
     - T = 4
     - T = 6
   * - rcw_stage
     - 2,355
     - 2,355
     - 2,355
   * - rcw_scale
     - 166
     - 273
     - 360
   * - rcw_search
     - 2,808
     - 5,069
     - 7,307
   * - rcw_rate
     - 430
     - 832
     - 1,233
   * - rcw_align
     - 3,091
     - 3,091
     - 3,091
   * - rcw_encode
     - 935
     - 935
     - 935
   * - rcw_pack
     - 4,596
     - 4,596
     - 4,596
   * - rcw_banks (registers and control)
     - 1,179
     - 1,179
     - 1,179
   * - rcw_read
     - 1,037
     - 1,037
     - 1,037
   * - rcw_events
     - 78
     - 78
     - 78
   * - rcw_ao
     - 1,072
     - 1,403
     - 1,771
   * - rcw_iso
     - 238
     - 243
     - 247
   * - sum
     - 17,985
     - 21,091
     - 24,189

At T = 4 the routed design holds 30,898 cells (route-1), 1.44 times the synthesized
count, mostly scan, port and repair buffers, the clock trees and tie cells for the banks'
constant pins. The same factor gives about 25,900 cells at T = 2 and 34,800 at T = 6, so
T = 4 comes nearest the planned 31,000 and stays.

The search covers Golomb orders 0 to 4 only. A code of order k is at least k+1 bits, so
32 codes of order 5 or more need 192 bits or more and never fit the 180-bit budget, and
cells that searched them could never change a decision.
