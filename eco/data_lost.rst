DATA_LOST on the release 1.1 spares
===================================

The change list ``data_lost.txt`` builds STATUS bit 5 (DATA_LOST) from spare cells of the
release 1.1 layout. This page derives it: the base nets that carry the patch's inputs, the
gate equations, and the spares that they use. The RTL change is in
``patches/data_lost_rtl.patch``:

.. code-block:: systemverilog

   if (reset) data_lost <= 1'b0;
   else if (|event_increment[2*EVENT_DROP +: 2] || |event_increment[2*EVENT_DISCARD +: 2]) data_lost <= 1'b1;
   else if (write_counter[EVENT_DROP] || write_counter[EVENT_DISCARD]) data_lost <= 1'b0;
   ...
   read_data[5] = data_lost;   // in the STATUS branch of the read mux

Everything the flag reads already exists in the always-on logic of ``u_ao``, and the event
increments are taken after their clamps, so the patch needs no spare clamp and uses only the
always-on cluster ``ao_00`` in the west region. Its cells lie 20 to 80 um from the drivers of
the nets they join, except the STATUS select and the counters' read bit, which are driven 250
and 130 um away (the read mux of the register block spreads up the west region).

Base nets
---------

Synthesis left most of these nets without RTL names, so each was found by its cone and is
checked by ``eco/base_nets.py`` on the base netlist. A function row evaluates the net's whole
fan-in cone, down to ports and register outputs, over every assignment of those inputs, and
compares it with the RTL expression. A structural row checks the driver or the load.

==============================================  ============================  =====================================================
RTL signal                                      Base net                      How the net was matched
==============================================  ============================  =====================================================
``event_increment[10]``, drop, bit 0            ``_01488_``                   output of clamp ``u_iso.gen_event_increment[10]``
``event_increment[11]``, drop, bit 1            ``_01492_``                   output of clamp ``u_iso.gen_event_increment[11]``
``event_increment[12]``, discard, bit 0         ``_01374_``                   output of clamp ``u_iso.gen_event_increment[12]``
``event_increment[13]``, discard, bit 1         ``_01379_``                   output of clamp ``u_iso.gen_event_increment[13]``
``write_counter[EVENT_DROP]``                   ``_01486_``                   function of 13 inputs, equal
``write_counter[EVENT_DISCARD]``, inverted      ``_01372_``                   function of 13 inputs, equal
``reset`` of ``rcw_ao``                         ``_01930_``                   function of 3 inputs, equal
``read_word == STATUS_WORD && !reset``          ``_01087_``                   function of 13 inputs, equal
``read_data[5] && !reset``                      ``_01159_``                   function of 20 inputs, equal
``scan_en``                                     ``net1700``                   buffer of the port
``axi_clk``                                     ``clknet_leaf_21_axi_clk``    leaf of the axi_clk tree, 7 sinks, all in ``u_ao``
chain 0, source of ``event_count[0][0]``        ``event_count[0][1]``         load ``event_count[0][0]/SCD``
``s_axi_rdata[5]`` next state                   ``_16743_`` pin ``A1``        the load of ``_01159_``
==============================================  ============================  =====================================================

Synthesis folded the reset into the read path: ``_01159_`` is the counters' bit 5 gated by
``!reset``, and the read-data register loads ``_01159_`` through ``_16743_`` when a read is
accepted. The STATUS select ``_01087_`` carries the same ``!reset``.

The clock leaf is the nearest one with a free sink. The leaf that clocks most of the
counters (``clknet_leaf_20_axi_clk``) already has 8 sinks, the SDC's fanout limit, and
``clknet_leaf_21_axi_clk`` had 7. The reset comes from ``_01930_``, a buffer of the reset
tree 24 um from the cluster with 5 loads, through a spare inverter, so the patch adds one
load to the tree.

Gate equations
--------------

With ``q`` the flop's output:

===================================  ==============================================  ============================
Net                                  Equation                                        Spare
===================================  ==============================================  ============================
``eco_drop_none``                    ``!(_01488_ | _01492_)``                        ``spare_ao_00_nor2_1_0``
``eco_discard_none``                 ``!(_01374_ | _01379_)``                        ``spare_ao_00_nor2_1_1``
``eco_data_lost_set``                ``!(eco_drop_none & eco_discard_none)``         ``spare_ao_00_nand2_1_0``
``eco_data_lost_kept_n``             ``!(q & _01372_)``                              ``spare_ao_00_nand2_1_1``
``eco_reset_n``                      ``!_01930_``                                    ``spare_ao_00_inv_1_0``
``eco_data_lost_hold_or_reset``      ``!((kept_n | _01486_) & reset_n)``             ``spare_ao_00_o21ai_1_0``
``eco_data_lost_next_n``             ``!(set & reset_n | hold_or_reset & reset_n)``  ``spare_ao_00_a22oi_1_0``
``eco_data_lost_next``               ``!next_n``                                     ``spare_ao_00_inv_1_1``
``u_ao.u_regs.data_lost`` (``q``)    flop, D = ``eco_data_lost_next``                ``spare_ao_00_sdfrbpq_1_0``
``eco_read_data_5``                  ``_01087_ ? q : _01159_``                       ``spare_ao_00_mux2_1_0``
===================================  ==============================================  ============================

``hold_or_reset`` is ``q & !clear | reset``, where ``clear`` is either counter write, so
``next`` = ``!reset & (set | q & !clear)``. An increment at a clearing edge therefore leaves
the flag set, and the reset wins over both. The flop's ``RESET_B`` stays on its cluster's tie
high, as the spare plan has it, and the reset acts through ``D`` like every other register of
the design.

The read needs no OR gate. ``_01087_`` is high only for the STATUS word, where no counter is
read and ``_01159_`` is 0, so the mux gives ``_01159_ | _01087_ & q``, which is
``read_data[5] & !reset`` of the patched RTL. It then drives ``_16743_/A1`` in place of
``_01159_``.

Scan
----

The flop's ``SCE`` joins ``net1700``, one of the buffered ``scan_en`` nets of chain 0, and
the flop goes between ``event_count[0][1]`` and ``event_count[0][0]``, both 21 um away.
Chain 0 grows from 285 to 286 flops.

Spares used and left
--------------------

The patch uses ten spares of ``ao_00``: both nor2, both nand2, both inv_1, the o21ai, the
a22oi, the mux2 and the flop. The cluster keeps its inv_4, xor2, buf_8 and both and2 clamps,
and the other eight always-on clusters are untouched, two of them with a spare flop
(``ao_01`` and ``ao_02``). No PD_CUBE spare is used.
