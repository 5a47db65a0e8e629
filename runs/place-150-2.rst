place-150-2: class fixes at 150 MHz
===================================

Each failing class of place-150-1 was fixed at its cause, and the report was read again on
the same stages (commit ``e822ee3``, with the RTL of ``6e1489f``):

* The isolation register (``u_ao.u_power.isolate_state``) is placed beside the read port
  pins in the south pocket, and the 48 bank control registers (row, enable, write and
  read of each group) in the centre gap just above it, on their own banks' side. Both are
  held there through global placement, so that the logic around them follows, and
  legalized with the rest. Moving them only after global placement left their fan-in
  behind and made both classes worse (-0.716 and -0.426 ns).
* The staging slices' clock-gate enables take the fill state from a one-hot register
  (``slice_armed``), loaded from the fill registers' next state and asserted equal to
  their function, so only the beat decode and the block-tag compare stay behind the
  inputs.
* The bank clock advance went from 1.0 to 1.2 ns (derived in run bank-150-1), and
  placement repair now sees it as ideal latency.
* With those in, the event counters' increment (core_clk to axi_clk, one core period)
  missed by 0.090 ns through the 32-bit carry. The counters now form count+1 and count+2
  from the count alone, and the increment only selects one.

Synthesis gave 22,703 cells (5,693 registers). Worst endpoint per class within 6 ns of
failing, on the database after the tree and its repair (func, slow corner, propagated
clocks, placement estimates), against place-150-1:

========================  ==============  ==============
Class                     place-150-1     place-150-2
========================  ==============  ==============
isolation enable          -0.452          +0.294
group mux                 +0.786          +0.876
bank read                 +0.049          +0.247
bank inputs               +1.653          +1.202
clock-gate enables        -0.021          +0.212
sample stream in          +0.109          +0.097
read port in              -0.088          +0.423
AXI in                    +0.943          +1.148
AXI out                   +3.863          +3.595
power handshake           +5.733          +3.265
scan ports                +0.500          +0.589
resets                    +4.927          +3.865
between the clocks        +0.297          +0.536
datapath                  +0.067          +0.297
========================  ==============  ==============

The read port's and the sample port's outputs have no row of their own because their worst
path starts at the isolation register. No axi_clk endpoint has its worst path inside
axi_clk: each starts at an AXI input or in core_clk.

After placement repair, with ideal clocks and the advance as latency, the worst setup was
+0.26 ns (every class passing); after the tree and its repair +0.09 ns, and hold +0.10 ns
in both modes. So placed timing was met at the slow corner before detailed routing. The
router's timing after the routed ECO step was +0.243 ns setup and +0.094 ns hold (fast
corner).
