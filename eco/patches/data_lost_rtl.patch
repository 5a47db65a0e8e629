--- a/rtl/rcw_regs.sv
+++ b/rtl/rcw_regs.sv
@@ -1,7 +1,8 @@
 // Configuration, status and event counters. Each counter adds the core's
 // 0 to 2 increment for its event class at every edge, and a write to the
-// counter clears it at that edge while the increment is still added. Reads and
-// write decodes are combinational and are registered in the AXI slave.
+// counter clears it at that edge while the increment is still added. The
+// sticky DATA_LOST flag follows the drop and discard counters in the same way.
+// Reads and write decodes are combinational and are registered in the AXI slave.
 
 module rcw_regs
   import rcw_pkg::*;
@@ -53,6 +54,7 @@
   logic write_config;
   logic [EVENT_CLASSES-1:0] write_counter;
   logic [31:0] event_count [EVENT_CLASSES];
+  logic data_lost;
 
   assign write_word = write_address[11:2];
   assign read_word = read_address[11:2];
@@ -109,6 +111,18 @@
     end
   end
 
+  // Data loss since the last clear. An increment at the clearing edge sets the
+  // flag, so no loss goes unseen.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      data_lost <= 1'b0;
+    end else if (|event_increment[2*EVENT_DROP +: 2] || |event_increment[2*EVENT_DISCARD +: 2]) begin
+      data_lost <= 1'b1;
+    end else if (write_counter[EVENT_DROP] || write_counter[EVENT_DISCARD]) begin
+      data_lost <= 1'b0;
+    end
+  end
+
   // Read mux
   always_comb begin
     read_data = '0;
@@ -124,6 +138,7 @@
       read_data[2] = cube_reset;
       read_data[3] = pwr_down_ack;
       read_data[4] = cube_idle;
+      read_data[5] = data_lost;
       read_data[15:8] = 8'(TRUNC_STEPS);
       read_error = 1'b0;
     end
