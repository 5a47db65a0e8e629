signoff-2: whole run after the hold and port-buffer fixes
=========================================================

Commit ``5a713ca`` (layout built by ``make final``), ``signoff run
signoff/gyantse_rcw.toml -j 8``, 28 minutes, with the kit's extra DRC rules left out.

Verdict SIGNOFF FAIL, with every check passing but three. ``slack`` and ``electrical``
failed only on the rows of ``signoff/pending`` that signoff-1 had left, because nothing
failed under them any more; the rows are gone. ``record`` failed because
``runs/signoff.csv`` did not exist yet. DRC passed (the supply taps are on the drawing
grid now), LVS passed, and structure and crossings passed with the fixes of signoff-1.

The hold miss came from extraction, not from legalization: on the path
``u_banks.write_data[150]`` to ``u_bank_g3_s2/A_DIN[22]`` the flow read +0.038 ns and
sign-off -0.009 ns, because sign-off takes 0.88 times the nominal capacitance at the fast
corner and 20 ohm a via cut where the platform's estimate has 2. The bank inputs are the
longest nets on the die, so they lost most. Hold repair now gives the bank pins 0.1 ns
more margin, and the fix stage on the routed database checks them again.

=============================  ===========  ===========
Figure                         signoff-1    signoff-2
=============================  ===========  ===========
setup, func, slow (ns)         +0.752       +0.697
hold, func, fast (ns)          -0.009       +0.076
hold, shift, fast (ns)         -0.009       +0.040
bank input hold, worst (ns)    -0.009       +0.117
port buffers missing           1            0
DRC markers (main rules)       48           0
cells (without fill)           30,910       31,007
cell area (um2)                595,733      600,670
power, typical (mW)            38.4         38.9
=============================  ===========  ===========

Still open after this run: the floorplan check failed on the final DEF, where 11 antenna
diodes on input-port nets stood in PD_CUBE rows, whose wells would conduct from a powered
neighbour while VDD_CUBE is off. The next layout puts a diode beside every input pin in
an always-on row before antenna repair (commit ``49b05ff``).
