fold-1: release 1.2 folded into the design, checked at 120 MHz
================================================================

Commit ``a628409`` applies release 1.2's four patches (the DATA_LOST flag in ``rcw_regs``,
the reference model and its tests, the testbench with its ``data_lost`` run, and the
power and scan tests) to the design itself. The locked testbench and cases were copied in
beside them, and the patched testbench equals the locked one (``signoff lock``: 0 of 28
locked files missing or changed).

The clock was still 120 MHz in that commit. The sign-off command's function checks on it
(``--only lock,design,bench,mutants,coverage``):

==========  ==========================================================
Check       Result
==========  ==========================================================
lock        3 of 3
design      14 of 14
bench       15 of 15 runs, block interval 8 cycles, write latency 26,
            read latency 4
coverage    lines 99.659 % (584 of 586), branches 99.541 % (217 of 218),
            both misses in ``rcw_power.sv`` lines 115 and 116
mutants     30 of 30 caught (all), 20 of 20 (control)
==========  ==========================================================

The reference model's unit tests pass on the folded model. Release 1.2's own mutants of
the flag's RTL lines (34 of 34 caught, run eco-1) were a tool on the patch and are not
run again here.
