eco-wrong-1: equivalence against a wrong patch
==============================================

This run shows that the ECO's equivalence check catches a wrong gate mapping. A copy of
``eco/data_lost.txt`` was written with the clear term left out: the nand2 that ANDs the
flag with the inverted DISCARD_COUNT write decode was tied high in place of ``_01372_``,
and the o21ai's input for the DROP_COUNT write decode (``_01486_``) was left on its tie low.
The flag then holds until reset, whatever is written. The copy was made from the committed
list with::

    sed -e 's|^connect spare_ao_00_nand2_1_1 B _01372_$|connect spare_ao_00_nand2_1_1 B spare_ao_00_tie_high|' \
        -e '/^connect spare_ao_00_o21ai_1_0 A2 _01486_$/d' \
        eco/data_lost.txt > build/eco_wrong/data_lost_no_clear.txt

``make metal-eco ECO_LIST=build/eco_wrong/data_lost_no_clear.txt`` applied it to the
release 1.1 base at commit ``cfef70f`` like the real list, and the stage itself accepted
it::

    ECO: 10 nets made, 25 nets and 12 cells touched, 10 of them spare cells
    ECO: 0 cells added, removed, resized or moved
    ECO: router DRC markers 0
    ECO: antenna violations 0

``signoff run signoff/gyantse_rcw_eco.toml -D layout=build/eco/data_lost_no_clear --only
equiv`` then failed on the flag's next state, against the netlist synthesized from the
patched RTL (51 s)::

    FAIL  equiv        5 of 6 items passed, 51 s
            fail registers: 1 of 5677 registers' next states differ from the synthesised netlist: u_ao.u_regs.data_lost
    SIGNOFF FAIL gyantse_rcw-eco (not signed off): 0 passed; failed: equiv

With the committed list the same check passes (run signoff-eco-1). Only equiv was run on
the wrong layout, and the wrong list is not kept in the repository.
