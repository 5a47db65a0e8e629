--- a/tests/scan_shift.py
+++ b/tests/scan_shift.py
@@ -15,6 +15,7 @@
 INVERTER = re.compile(r"sg13g2_inv_\d+$")
 CLAMP = re.compile(r"sg13g2_(and2|or2)_\d+$")
 CLOCK_GATE = re.compile(r"sg13g2_(slgcp|lgcp)_\d+$")
+TIE = re.compile(r"sg13g2_tie(lo|hi)$")
 
 
 def trace_back(netlist, drivers, net, through):
@@ -51,14 +52,28 @@
     drivers = Drivers(netlist, library)
     chain_clock = ["axi_clk"] + ["clk"] * (chain_count(netlist) - 1)
 
-    # Spare flops stand off the chains, with their scan inputs tied
-    flops = sorted(name for name, (cell, pins) in netlist.instances.items()
-                   if "SCD" in pins and not SPARE.match(name))
+    # A spare flop stands off the chains while its scan input is on its tie net. Once a
+    # metal-only ECO stitches it in, it must be on a chain like any other flop.
+    flops = []
+    stitched = set()
+    for name, (cell, pins) in netlist.instances.items():
+        if "SCD" not in pins:
+            continue
+        if SPARE.match(name):
+            scan_input = pins["SCD"][0] if pins["SCD"] else None
+            kind, source, _ = drivers.driver.get(scan_input, (None, None, None))
+            if kind == "cell" and TIE.match(netlist.instances[source][0]):
+                continue
+            stitched.add(name)
+        flops.append(name)
+    flops.sort()
     gates = {cell: "CLK" for cell, _ in netlist.instances.values() if CLOCK_GATE.match(cell)}
 
     # Successor of every scan source
     following = {}
     for flop in flops:
+        if not netlist.instances[flop][1]["SCD"]:
+            continue
         kind, source, inverted = trace_back(netlist, drivers, netlist.instances[flop][1]["SCD"][0], {})
         if kind == "cell" and "SCD" not in netlist.instances[source][1]:
             continue
@@ -99,9 +114,11 @@
             errors.append(f"chain {chain}: clocked by {sorted(clocks)}, expected {chain_clock[chain]}")
         chains.append((members, inverted ^ out_inverted))
 
-    unchained = [flop for flop in flops if flop not in chained]
+    unchained = [flop for flop in flops if flop not in chained and flop not in stitched]
     if unchained:
         errors.append(f"{len(unchained)} scan flops are on no chain (first {unchained[0]})")
+    for flop in sorted(stitched - chained):
+        errors.append(f"spare flop {flop} has its scan input off its tie net but is on no chain")
     return chains, errors
 
 
--- a/tests/power_cycle_tb.sv
+++ b/tests/power_cycle_tb.sv
@@ -14,6 +14,10 @@
   localparam logic [10:0] BEFORE [4] = '{11'h000, 11'h285, 11'h4C3, 11'h7FF};
   localparam logic [10:0] AFTER [2] = '{11'h5A7, 11'h285};
 
+  // Partial block that the park discards, which sets DATA_LOST (STATUS bit 5)
+  localparam logic [10:0] PARTIAL = 11'h13C;
+  localparam int PARTIAL_BEATS = 3;
+
   logic [63:0] samples [16384];
   logic [191:0] frames [2048];
   int steps;
@@ -118,6 +122,7 @@
     core_cycles(4);
     axi_read(STATUS, data);
     steps = data[15:8];
+    if (data[5] !== 1'b0) fail($sformatf("DATA_LOST is %b after reset", data[5]));
     $readmemh({CASES, "/cube_samples.hex"}, samples);
     $readmemh($sformatf("%s/cube_frames_t%0d.hex", CASES, steps), frames);
     if ($isunknown(frames[11'h7FF]) || $isunknown(samples[16383])) begin
@@ -129,7 +134,12 @@
     for (int index = 0; index < 3; index++) send_block(BEFORE[index]);
     core_cycles(32);
     for (int index = 0; index < 3; index++) check_frame(BEFORE[index], "before the park");
+    axi_read(STATUS, data);
+    if (data[5] !== 1'b0) fail($sformatf("DATA_LOST is %b with no beat lost", data[5]));
     send_block(BEFORE[3]);
+    for (int beat = 0; beat < PARTIAL_BEATS; beat++) begin
+      send_beat(samples[PARTIAL * 8 + beat], PARTIAL[10:9], {PARTIAL[8:6], 3'(beat), 1'b0}, PARTIAL[5:0]);
+    end
     send_read(BEFORE[0]);
     fork
       begin
@@ -156,7 +166,7 @@
     if ((cube_state ^ cube_state) !== {$bits(cube_state){1'bx}}) fail("forces did not reach every PD_CUBE register output");
     axi_cycles(OFF_CYCLES / 2);
     axi_read(STATUS, data);
-    if (data !== {16'h0, 8'(steps), 8'h0E}) fail($sformatf("STATUS 0x%08h while off", data));
+    if (data !== {16'h0, 8'(steps), 8'h2E}) fail($sformatf("STATUS 0x%08h while off", data));
     axi_cycles(OFF_CYCLES / 2);
 
     // Supply back: the forces go, the registers and banks stay unknown as after power-up
@@ -177,6 +187,8 @@
     wait_ack(1'b0, 40);
     watch_clamps = 1'b0;
     core_cycles(4);
+    axi_read(STATUS, data);
+    if (data !== {16'h0, 8'(steps), 8'h31}) fail($sformatf("STATUS 0x%08h after the wake", data));
     for (int index = 0; index < 2; index++) send_block(AFTER[index]);
     core_cycles(32);
     for (int index = 0; index < 2; index++) check_frame(AFTER[index], "after the wake");
@@ -196,7 +208,14 @@
     axi_read(DROP_COUNT, data);
     if (data !== 0) fail($sformatf("DROP_COUNT %0d", data));
     axi_read(DISCARD_COUNT, data);
-    if (data !== 0) fail($sformatf("DISCARD_COUNT %0d", data));
+    if (data !== 1) fail($sformatf("DISCARD_COUNT %0d, expected 1", data));
+
+    // A write to the counter of the loss clears DATA_LOST
+    axi_write(DISCARD_COUNT, 32'h0);
+    axi_read(STATUS, data);
+    if (data !== {16'h0, 8'(steps), 8'h11}) fail($sformatf("STATUS 0x%08h after DISCARD_COUNT was written", data));
+    axi_read(DISCARD_COUNT, data);
+    if (data !== 0) fail($sformatf("DISCARD_COUNT %0d after its write", data));
     core_cycles(16);
 
     $display("POWER %0d clamps watched, %0d always-on registers watched, %0d clamp faults, %0d register faults",
