place-150-1: first placement at 150 MHz, endpoints by class
============================================================

The folded design (``a628409``) with the constraints at 6.667 and 13.334 ns, synthesized
and laid out by the unchanged flow (bank clock advance 1.0 ns as at 120 MHz). Synthesis
gave 21,648 cells (5,677 registers) and estimated the clock met to within 0.02 ns, on the
bank read path. The class report (``make timing-classes``) was read on the database after
the clock tree and its setup and hold repair, with placement estimates, propagated clocks,
scan flops, clock gates, 5% OCV and the 0.25 ns setup uncertainty. Endpoints within 1.5 ns
of failing, in func at the slow corner:

.. code-block:: text

   Setup endpoints by class at the clock tree (func, slow corner)
   class                  endpoints failing    worst       TNS
   isolation enable             210     210   -0.452    -81.30
   group mux                     84       0   +0.786      0.00
   bank read                    768       0   +0.049      0.00
   bank inputs                    0       0        -      0.00
   clock-gate enables            16       2   -0.021     -0.03
   sample stream in             848       0   +0.109      0.00
   sample stream out              0       0        -      0.00
   read port in                  72       8   -0.088     -0.52
   read port out                  0       0        -      0.00
   AXI in                        48       0   +0.943      0.00
   AXI out                        0       0        -      0.00
   power handshake                0       0        -      0.00
   scan ports                    13       0   +0.500      0.00
   resets                         0       0        -      0.00
   axi_clk to axi_clk             0       0        -      0.00
   between the clocks            88       0   +0.297      0.00
   datapath                     250       0   +0.067      0.00

Worst setup was -0.452 ns (TNS -81.85 ns); hold after repair +0.10 ns. Against the budget
table of the specification (section Timing at 150 MHz):

isolation enable (not in the table)
   All 210 failing endpoints at the ports start at ``u_ao.u_power.isolate_state``, the
   isolation register of the power controller, and end at the clamped outputs
   (``dop_rsp_data``, ``scan_out``, ``rfft_ready``). The register stood in the west region
   (x = 61 um) and its enable ran 2.4 mm to the read port's 195 clamps in the south pocket
   through 16 inverters, 1.74 ns from Q to the clamp, against 2.2 ns of the read port's
   output budget. At 120 MHz the same path had 1.67 ns more.

clock-gate enables
   ``rfft_bin[2]`` to the enable of the staging slices' clock gates, -0.021 ns: the
   enable waited for the expected-beat compare, the restart/continue OR and the buffer
   select, 12 levels behind the input buffer, and the gate's own clock arrives 0.6 ns
   before the mean.

read port in
   ``dop_req_valid`` to the row registers of group 3, -0.088 ns: the request's group
   select and the row mux drive 36 row and 12 enable registers that stood beside their
   banks, up to 2.4 mm from the read port pins.

bank read
   +0.049 ns at an advance of 1.0 ns, so the advance has to grow.

The other classes passed: bank inputs by more than 1.5 ns (the banks' setup is small
against the path), group mux +0.786, sample stream in +0.109, AXI in +0.943, between the
clocks +0.297 and the datapath +0.067. No axi_clk-to-axi_clk path came within 1.5 ns.

The same layout run on through routing reached +0.079 ns in the router's timing, since
the global-route repair rebuffered the isolation enable. Sign-off's slack, electrical and
clocks checks (``--only slack,electrical,clocks``) passed on it with setup +0.073 ns and
hold +0.101 ns, so the margin was thin and rested on repair alone. The classes were fixed
at their causes in place-150-2.
