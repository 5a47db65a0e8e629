--- a/tb/gyantse_rcw_tb.sv
+++ b/tb/gyantse_rcw_tb.sv
@@ -31,6 +31,9 @@
   // A park seen at axi_clk edge X discards a partial block at core edge X + 2
   localparam int PARK_DISCARD_EDGE = 2;
 
+  // STATUS bit of the DATA_LOST flag
+  localparam int DATA_LOST_BIT = 5;
+
   // Ports
   logic         clk;
   logic         rst_n;
@@ -251,6 +254,28 @@
 
   event_t recent_events [$];
 
+  // DATA_LOST: every dropped-beat and discarded-block event, and the edges of the writes
+  // to DROP_COUNT or DISCARD_COUNT. An AXI reset starts both lists again.
+  typedef struct {
+    int  raise_edge;
+    int  count_edge;
+    bit  certain;
+  } loss_t;
+
+  loss_t losses [$];
+  int    loss_clears [$];
+
+  // STATUS reads taken and not yet judged: handshake edge and DATA_LOST
+  typedef struct {
+    int  handshake_edge;
+    logic value;
+  } status_read_t;
+
+  status_read_t status_reads [$];
+  int           status_reads_judged = 0;
+  int           read_handshake_edge = -1;
+  logic [9:0]   read_word_q = '0;
+
   // Block assembly under the beat rules
   bit          block_active = 0;
   int          block_beats = 0;
@@ -349,6 +374,8 @@
 
   function automatic void count_event(int event_class, int event_edge, bit block_event, bit certain);
     event_t entry;
+    if (event_class == EVENT_DROP || event_class == EVENT_DISCARD)
+      note_loss(event_edge, certain);
     if (!certain) begin
       model_slack[event_class]++;
       return;
@@ -365,6 +392,46 @@
       void'(recent_events.pop_front());
   endfunction
 
+  function automatic void note_loss(int raise_edge, bit certain);
+    loss_t entry;
+    entry.raise_edge = raise_edge;
+    entry.count_edge = counter_edge(raise_edge);
+    entry.certain = certain;
+    losses.push_back(entry);
+  endfunction
+
+  // DATA_LOST as a read with its handshake at edge H sees it: 1 when an increment was added
+  // before H and no earlier than the last clearing write before H, since an increment at
+  // the write's own edge wins. An event that a reset may have lost allows 1 as well.
+  function automatic void expected_lost(int read_edge, output bit set, output bit unsure);
+    int clear_edge;
+    clear_edge = -FAR;
+    foreach (loss_clears[i])
+      if (loss_clears[i] < read_edge && loss_clears[i] > clear_edge)
+        clear_edge = loss_clears[i];
+    set = 0;
+    unsure = 0;
+    foreach (losses[i]) begin
+      if (losses[i].certain && losses[i].count_edge >= clear_edge && losses[i].count_edge < read_edge)
+        set = 1;
+      if (!losses[i].certain && losses[i].raise_edge + 3 >= clear_edge && losses[i].raise_edge + 2 < read_edge)
+        unsure = 1;
+    end
+  endfunction
+
+  function automatic void judge_status_reads();
+    bit set;
+    bit unsure;
+    foreach (status_reads[i]) begin
+      expected_lost(status_reads[i].handshake_edge, set, unsure);
+      if (status_reads[i].value !== set && !(unsure && status_reads[i].value === 1'b1))
+        fail($sformatf("STATUS read at edge %0d: DATA_LOST %b, expected %0d%s", status_reads[i].handshake_edge,
+                       status_reads[i].value, set, unsure ? " or 1" : ""));
+      status_reads_judged++;
+    end
+    status_reads.delete();
+  endfunction
+
   // Step from the header: the smallest step with the frame's shift, since rate
   // control takes the first fitting step and equal shifts code alike.
   function automatic int block_class(logic [191:0] frame, int keep_base, int keep_step);
@@ -634,7 +701,9 @@
   function automatic void register_written(int edge_at, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
     int base;
     int step;
-    if (addr == REG_CONFIG) begin
+    logic [11:0] word;
+    word = {addr[11:2], 2'b00};
+    if (word == REG_CONFIG) begin
       base = config_base;
       step = config_step;
       if (strb[0])
@@ -648,14 +717,16 @@
       config_edge = edge_at;
     end
     for (int i = 0; i < T; i++)
-      if (addr == REG_STEP_COUNT + 12'(4 * i))
+      if (word == REG_STEP_COUNT + 12'(4 * i))
         clear_count(i, edge_at);
-    if (addr == REG_RAW_COUNT)
+    if (word == REG_RAW_COUNT)
       clear_count(EVENT_RAW, edge_at);
-    if (addr == REG_DROP_COUNT)
+    if (word == REG_DROP_COUNT)
       clear_count(EVENT_DROP, edge_at);
-    if (addr == REG_DISCARD_COUNT)
+    if (word == REG_DISCARD_COUNT)
       clear_count(EVENT_DISCARD, edge_at);
+    if (word == REG_DROP_COUNT || word == REG_DISCARD_COUNT)
+      loss_clears.push_back(edge_at);
   endfunction
 
   // Monitor
@@ -802,12 +873,22 @@
     if (s_axi_bvalid === 1'b1 && s_axi_bready === 1'b1 && axi_writes_open > 0)
       axi_writes_open--;
 
-    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1)
+    if (s_axi_arvalid === 1'b1 && s_axi_arready === 1'b1) begin
       axi_reads_open++;
+      read_handshake_edge = edge_at;
+      read_word_q = s_axi_araddr[11:2];
+    end
     if (s_axi_rvalid === 1'b1 && checks_on && !axi_window && axi_reads_open == 0 && rvalid_hold !== 1'b1)
       fail("RVALID without an accepted read");
-    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && axi_reads_open > 0)
+    if (s_axi_rvalid === 1'b1 && s_axi_rready === 1'b1 && axi_reads_open > 0) begin
       axi_reads_open--;
+      if (read_word_q == REG_STATUS[11:2] && axi_quiet_from == FAR)
+        status_reads.push_back('{read_handshake_edge, s_axi_rdata[DATA_LOST_BIT]});
+    end
+
+    // A park discard is known only once the ack rises, so reads are judged outside a drain
+    if (!(pwr_down_req === 1'b1 && pwr_down_ack === 1'b0))
+      judge_status_reads();
 
     bvalid_hold = s_axi_bvalid === 1'b1 && s_axi_bready !== 1'b1;
     bresp_hold = s_axi_bresp;
@@ -850,6 +931,9 @@
       end
     end
     recent_events.delete();
+    foreach (losses[i])
+      if (losses[i].raise_edge > edge_at - 8)
+        losses[i].certain = 0;
   endfunction
 
   function automatic void wipe_banks();
@@ -892,6 +976,7 @@
       axi_early_until = edge_at + ((edge_at % 2 == 0) ? 1 : 2) + 5;
       ack_before_reset = pwr_down_ack;
     end
+    judge_status_reads();
     axi_window = 1;
     axi_quiet_from = edge_at + 9;
     lose_writes_after(edge_at);
@@ -914,6 +999,8 @@
       model_slack[c] = 0;
     end
     recent_events.delete();
+    losses.delete();
+    loss_clears.delete();
   endfunction
 
   // Called from the monitor at the edge where pwr_down_ack rose
@@ -1108,10 +1195,13 @@
       fail($sformatf("write of %h to %h answered %b", data, addr, resp));
   endtask
 
+  // In STATUS, value gives every bit but DATA_LOST, which the monitor judges
   task automatic expect_register(logic [11:0] addr, logic [31:0] value, string what);
     logic [31:0] data;
     logic [1:0] resp;
     axi_read(addr, data, resp);
+    if (addr[11:2] == REG_STATUS[11:2])
+      value[DATA_LOST_BIT] = data[DATA_LOST_BIT];
     if (resp !== RESP_OKAY || data !== value)
       fail($sformatf("%s: register %h reads %h (%b), expected %h (OKAY)", what, addr, data, resp, value));
   endtask
@@ -1140,12 +1230,18 @@
     return "DISCARD_COUNT";
   endfunction
 
-  // Compare every counter with the model, within the counts that a reset left open
+  // Compare every counter with the model, within the counts that a reset left open, and
+  // read STATUS for the monitor to judge DATA_LOST
   task automatic check_counters(string what);
     logic [31:0] data;
     logic [1:0] resp;
-    for (int c = 0; c < EVENT_CLASSES; c++) begin
-      axi_read(counter_addr(c), data, resp);
+    for (int c = 0; c <= EVENT_CLASSES; c++) begin
+      axi_read(c < EVENT_CLASSES ? counter_addr(c) : REG_STATUS, data, resp);
+      if (c == EVENT_CLASSES) begin
+        if (resp !== RESP_OKAY)
+          fail($sformatf("%s: STATUS read answered %b", what, resp));
+        continue;
+      end
       if (resp !== RESP_OKAY || $isunknown(data) || int'(data) < model_count[c] ||
           int'(data) > model_count[c] + model_slack[c])
         fail($sformatf("%s: %s reads %0d (%b), expected %0d%s", what, class_name(c), data, resp, model_count[c],
@@ -2322,6 +2418,259 @@
     check_counters("after the counter writes against park discards");
   endtask
 
+  // Run: data_lost
+
+  // Every task call is compiled inline by Verilator, so the bench's build time grows with
+  // its call sites. This run therefore repeats its steps in loops over a list of cases
+  // instead of writing each one out.
+
+  task automatic expect_lost(bit value, string what);
+    logic [31:0] data;
+    logic [1:0] resp;
+    axi_read(REG_STATUS, data, resp);
+    if (resp !== RESP_OKAY || data[DATA_LOST_BIT] !== value)
+      fail($sformatf("%s: STATUS reads %h (%b), expected DATA_LOST %0d", what, data, resp, value));
+  endtask
+
+  task automatic drop_beat(int addr);
+    put_beat(64'h0bad_0000_0000_0000, addr, 1, 1);
+    sample_idle();
+    tick(4);
+  endtask
+
+  function automatic string loss_name(int event_class, int count, bit park);
+    if (park)
+      return "park discard";
+    if (event_class == EVENT_DROP)
+      return count == 1 ? "dropped beat" : $sformatf("%0d dropped beats", count);
+    return count == 1 ? "discarded block" : $sformatf("%0d discarded blocks", count);
+  endfunction
+
+  // The flag by the register's rule alone, as a read at read_edge sees it: the start
+  // value, then an increment at increment_edge and a clearing write at write_edge in
+  // edge order, where an increment at the write's own edge wins
+  function automatic bit lost_rule(bit start, int increment_edge, bit write, int write_edge, int read_edge);
+    bit value;
+    value = start;
+    if (write && write_edge < read_edge && write_edge < increment_edge)
+      value = 0;
+    if (increment_edge < read_edge)
+      value = 1;
+    if (write && write_edge < read_edge && write_edge > increment_edge)
+      value = 0;
+    return value;
+  endfunction
+
+  // Events raised at a planned edge, a clearing write and a STATUS read beside them, both
+  // placed in axi_clk edges from the edge I at which the increment is added
+  typedef struct {
+    int event_class;
+    int count;
+    int phase;
+    bit park;
+    bit start;
+    int clear_class;
+    int write_offset;
+    int read_offset;
+  } lost_case_t;
+
+  task automatic lost_case(lost_case_t plan, int addr);
+    int raise_edge;
+    int increment_edge;
+    int write_edge;
+    int read_edge;
+    bit write;
+    bit beside_expected;
+    bit after_expected;
+    string text;
+    logic [31:0] data;
+    logic [1:0] resp;
+    logic [1:0] write_resp;
+
+    // Starting value
+    if (plan.start)
+      drop_beat(addr);
+    else
+      write_register(REG_DROP_COUNT, 32'h0);
+
+    write = plan.clear_class >= 0;
+    raise_edge = cyc + 16;
+    if (raise_edge % 2 != (plan.phase == 0 ? 1 : 0))
+      raise_edge++;
+    increment_edge = counter_edge(raise_edge);
+    write_edge = increment_edge + 2 * plan.write_offset;
+    read_edge = increment_edge + 2 * plan.read_offset;
+    beside_expected = lost_rule(plan.start, increment_edge, write, write_edge, read_edge);
+    after_expected = lost_rule(plan.start, increment_edge, write, write_edge, FAR);
+    text = $sformatf("DATA_LOST %0d, %s at phase %0d", plan.start, loss_name(plan.event_class, plan.count, plan.park),
+                     plan.phase);
+    if (write)
+      text = {text, $sformatf(", write to %s at I%s", class_name(plan.clear_class),
+                              plan.write_offset == 0 ? "" : offset_text(2 * plan.write_offset))};
+
+    fork
+      if (plan.park)
+        park_discard(raise_edge, addr, 60);
+      else
+        raise_events(plan.event_class, raise_edge, plan.count, addr, 60);
+      if (write) begin
+        while (cyc < write_edge - 3)
+          tick();
+        axi_write(counter_addr(plan.clear_class), 32'h0, write_resp);
+        if (write_resp !== RESP_OKAY)
+          fail($sformatf("%s: write answered %b", text, write_resp));
+      end
+      axi_read_at(REG_STATUS, read_edge, data, resp);
+    join
+    if (resp !== RESP_OKAY || data[DATA_LOST_BIT] !== beside_expected)
+      fail($sformatf("%s: STATUS read at I%s reads %h (%b), expected DATA_LOST %0d", text,
+                     plan.read_offset == 0 ? "" : offset_text(2 * plan.read_offset), data, resp, beside_expected));
+    if (write && class_write_edge[plan.clear_class] != write_edge)
+      fail($sformatf("%s: write taken at edge %0d, planned %0d", text, class_write_edge[plan.clear_class], write_edge));
+    settle(4);
+    expect_lost(after_expected, {text, ", read after"});
+    $display("NOTE data_lost: %s: STATUS read at I%s gave %0d, after %0d", text,
+             plan.read_offset == 0 ? "" : offset_text(2 * plan.read_offset), data[DATA_LOST_BIT], after_expected);
+  endtask
+
+  task automatic run_data_lost();
+    int addr;
+    int set;
+    int index;
+    int loss_classes [2];
+    lost_case_t plan;
+    lost_case_t plans [$];
+    logic [11:0] targets [$];
+    logic [31:0] write_data;
+    logic [3:0] write_strobe;
+    logic [1:0] resp;
+    bit clears;
+    loss_classes = '{EVENT_DROP, EVENT_DISCARD};
+    addr = 1792;
+
+    // Reset value, and no change for blocks coded at a step or stored raw
+    expect_register(REG_STATUS, status_value(1, 0, 0, 0, 1), "STATUS after the first wake");
+    for (int i = 0; i < 16; i++)
+      send_directed(1700 + i, i);
+    sample_idle();
+    settle();
+    if (!find_class_block(EVENT_RAW, set, index))
+      fail("no directed block is stored raw");
+    set_config(SET_BASE[set], SET_STEP[set]);
+    send_directed(1716, index);
+    sample_idle();
+    settle();
+    set_config(KEEP_BASE_RESET, KEEP_STEP_RESET);
+    if (model_count[EVENT_RAW] == 0 || model_count[0] == 0)
+      fail("the blocks raised no step 0 or raw event");
+    check_counters("blocks without loss");
+
+    // Writes elsewhere leave the flag alone. A write to either loss counter clears it,
+    // whatever its data, strobes and byte address.
+    for (int i = 0; i < T; i++)
+      targets.push_back(REG_STEP_COUNT + 12'(4 * i));
+    targets = {targets, REG_CONFIG, REG_STATUS, REG_RAW_COUNT, 12'h02B, 12'h034, 12'h032, 12'h02D};
+    drop_beat(addr);
+    foreach (targets[n]) begin
+      write_data = targets[n] == REG_CONFIG ? 32'h0000_020A : 32'hFFFF_FFFF;
+      write_strobe = targets[n] == 12'h032 ? 4'b0000 : (targets[n] == 12'h02D ? 4'b0001 : 4'b1111);
+      clears = targets[n][11:2] == REG_DROP_COUNT[11:2] || targets[n][11:2] == REG_DISCARD_COUNT[11:2];
+      if (clears)
+        drop_beat(addr);
+      axi_write(targets[n], write_data, resp, write_strobe);
+      if (resp !== (targets[n] == 12'h034 ? RESP_SLVERR : RESP_OKAY))
+        fail($sformatf("write to %h answered %b", targets[n], resp));
+      expect_lost(!clears, $sformatf("after a write to %h with strobes %b", targets[n], write_strobe));
+    end
+
+    // Set by each kind of event, at I and not before. Two events in one increment add 2.
+    foreach (loss_classes[k])
+      for (int phase = 0; phase < 3; phase++)
+        for (int read_offset = 0; read_offset < 2; read_offset++) begin
+          plan = '{loss_classes[k], phase == 2 ? 2 : 1, phase == 2 ? 1 : phase, 0, 0, -1, 0, read_offset};
+          plans.push_back(plan);
+        end
+    // A write to either counter before, at and after I, with the flag set before
+    foreach (loss_classes[k])
+      for (int c = 0; c < 2; c++)
+        for (int phase = 0; phase < 3; phase++)
+          for (int offset = -1; offset <= 1; offset++) begin
+            plan = '{loss_classes[k], phase == 2 ? 2 : 1, phase == 2 ? 1 : phase, 0, 1, loss_classes[c], offset,
+                     offset < 0 ? 0 : 1};
+            plans.push_back(plan);
+          end
+    // The partial block that a park discards, which has one phase
+    for (int read_offset = 0; read_offset < 2; read_offset++) begin
+      plan = '{EVENT_DISCARD, 1, 0, 1, 0, -1, 0, read_offset};
+      plans.push_back(plan);
+    end
+    for (int c = 0; c < 2; c++)
+      for (int offset = -1; offset <= 1; offset++) begin
+        plan = '{EVENT_DISCARD, 1, 0, 1, 1, loss_classes[c], offset, offset < 0 ? 0 : 1};
+        plans.push_back(plan);
+      end
+    foreach (plans[n])
+      lost_case(plans[n], addr++);
+    check_counters("after the clearing writes");
+
+    // Kept through a core reset
+    drop_beat(addr);
+    for (int n = 0; n < 2; n++) begin
+      if (n == 1)
+        write_register(REG_DISCARD_COUNT, 32'h0);
+      core_reset_pulse(6);
+      wait_awake("after a core reset");
+      expect_lost(n == 0, "after a core reset");
+    end
+
+    // Kept through a park and a wake; then cleared while parked, once after a park that
+    // discarded a partial block
+    drop_beat(addr);
+    for (int n = 0; n < 3; n++) begin
+      if (n == 2) begin
+        for (int j = 0; j < 3; j++)
+          put_beat_of(addr, 61, j);
+        sample_idle();
+      end
+      pwr_down_req <= 1'b1;
+      wait_ack(1'b1, 300, "park for DATA_LOST");
+      tick(4);
+      expect_register(REG_STATUS, status_value(0, 1, 1, 1, 0), "STATUS while parked");
+      expect_lost(1, "while parked");
+      if (n > 0) begin
+        write_register(n == 1 ? REG_DROP_COUNT : REG_DISCARD_COUNT, 32'h0);
+        expect_lost(0, "cleared while parked");
+      end
+      pwr_down_req <= 1'b0;
+      wait_awake("wake for DATA_LOST");
+      expect_register(REG_STATUS, status_value(1, 0, 0, 0, 1), "STATUS after the wake");
+      expect_lost(n == 0, "after the wake");
+    end
+    check_counters("after the parks");
+
+    // Reset by the AXI reset
+    drop_beat(addr);
+    expect_lost(1, "before an AXI reset");
+    axi_rst_n <= 1'b0;
+    axi_reset_begin(cyc);
+    tick(16);
+    axi_rst_n <= 1'b1;
+    axi_reset_release();
+    for (int n = 0; n < 2; n++) begin
+      if (n == 1) begin
+        wait_awake("after an AXI reset");
+        axi_window = 0;
+        reads_out.delete();
+        block_active = 0;
+        last_bank_edge = cyc;
+        wipe_banks();
+      end
+      expect_lost(0, n == 0 ? "in the first AXI cycle after an AXI reset" : "after the wake from an AXI reset");
+    end
+    drop_beat(addr);
+    check_counters("end of the data_lost run");
+  endtask
+
   // Run: axi
 
   task automatic expect_error_read(logic [11:0] addr);
@@ -2521,6 +2870,7 @@
 
     if (reads_out.size() > 0)
       fail($sformatf("%0d reads never answered", reads_out.size()));
+    judge_status_reads();
 
     // Write latency found at the ports: per write, the bank edges of the last
     // read that saw the old frame and the first that saw the new one
@@ -2545,6 +2895,7 @@
 
     $display("NOTE run %s: %0d responses, %0d checked against a known frame, %0d writes bracketed by reads",
              test_name, responses, checked_responses, exact);
+    $display("NOTE run %s: DATA_LOST judged in %0d STATUS reads", test_name, status_reads_judged);
     $display("FIGURE cycles %0d", cyc);
     if (print_interval && interval_blocks > 0)
       $display("FIGURE block_interval_cycles %.3f", real'(interval_last - interval_first + 1) / real'(interval_blocks));
@@ -2590,6 +2941,7 @@
       "axi":       run_axi();
       "random":    run_random();
       "counter_write": run_counter_write();
+      "data_lost": run_data_lost();
       default:     fail($sformatf("unknown run %s", test_name));
     endcase
     settle();
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -8,3 +8,4 @@
 +test=random +seed=1
 +test=random +seed=2
 +test=counter_write
++test=data_lost
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -34,6 +34,9 @@
   which its increment reaches the counter (below), and a counter write clears the
   count except for the increments that the write rule keeps. The counters read over
   AXI must equal the bench's counts.
+* DATA_LOST (STATUS bit 5) is judged in every STATUS read from the same increment
+  edges and from the edges of the writes to DROP_COUNT and DISCARD_COUNT (below).
+  Every counter check also reads STATUS for it.
 * While ``pwr_down_ack`` is high, ``rfft_ready``, ``dop_req_ready``,
   ``dop_rsp_valid`` and ``dop_rsp_data`` must be 0. After the first reset no control
   output may be unknown. AXI responses must hold until taken, and AW and W must be
@@ -112,6 +115,22 @@
 The readies must be low from 7 edges after ``rst_n`` falls (2 in scan mode) until it
 rises, and the AXI readies from 9 edges after ``axi_rst_n`` falls.
 
+DATA_LOST
+---------
+
+A STATUS read whose handshake is at edge H must return DATA_LOST = 1 exactly when a
+dropped-beat or discarded-block increment was added at an edge I < H that is no
+earlier than the last write to DROP_COUNT or DISCARD_COUNT before H, so an
+increment at the write's own edge leaves the flag set. An AXI reset clears the
+bench's record, and an event that a reset may have lost allows a 1. A park discard
+is learnt only when the ack rises, so the monitor judges a STATUS read once no park
+is draining.
+
+The ``data_lost`` run pins the edges as ``counter_write`` does, with a STATUS read
+beside each write: after a write at I-2 a read at I must return 0, and after a
+write at I or at I+2 a read at I+2 must return 1. A read at I with no write must
+return 0, which shows that the flag is not set before I.
+
 Runs
 ----
 
@@ -120,37 +139,44 @@
 ================  ============================================================  ======
 run               checks                                                        cycles
 ================  ============================================================  ======
-workload          a whole cube of 2,048 blocks at one beat a cycle with a read  18,628
+workload          a whole cube of 2,048 blocks at one beat a cycle with a read  18,634
                   in every free cycle, reads around each block's write edge,
                   then all 2,048 frames read back
 reads             read latency in a phase without sample traffic, and the        2,843
                   read-after-write cases of the table above
-resets            core reset alone (quiet and in traffic, valid held on both     2,496
+resets            core reset alone (quiet and in traffic, valid held on both     2,538
                   ports), one-cycle accesses on each port 0 to 4 cycles after
                   it ends, AXI reset alone in traffic (registers and counters
                   reset, a full wake, bank contents lost), an AXI write in its
                   first cycle, and the core reset in scan mode
-park              park and wake in traffic at both axi_clk phases with the       2,486
+park              park and wake in traffic at both axi_clk phases with the       2,510
                   request in the cycle of a read handshake, responses before
                   ack, STATUS while parked, park requests 1 to 9 axi cycles
                   into a wake, a frame after each wake
-malformed         a lost beat, a repeated beat 0, chirp, channel and range       2,430
+malformed         a lost beat, a repeated beat 0, chirp, channel and range       2,532
                   block changes, odd bins, then 1, 2, 3 and 8 dropped beats
                   and back-to-back restarts at both axi_clk phases, with the
                   counters read after each
-config            saturation and byte strobes of CONFIG, all 128 directed        9,424
+config            saturation and byte strobes of CONFIG, all 128 directed        9,466
                   blocks under each of the six configurations, and a CONFIG
                   write inside a block in the middle of a stream
-axi               register map, SLVERR, reset values, write-clear of each        1,152
+axi               register map, SLVERR, reset values, write-clear of each        1,200
                   counter, a write and a read together, AW and W apart, BREADY
                   and RREADY held low
-random +seed=N    directed blocks with random faults, reads, CONFIG writes and   8,288
+random +seed=N    directed blocks with random faults, reads, CONFIG writes and   8,324
                   parks at random times over 64 addresses (seed 1 shown)
-counter_write     a write to each counter at the axi_clk edge before, at and     4,148
+counter_write     a write to each counter at the axi_clk edge before, at and     4,196
                   after its increment, with a read beside it, for every step,
                   raw, dropped beats and discarded blocks at both phases, two
                   events in one increment for the beat events, and the park
                   discard
+data_lost         DATA_LOST left clear by step and raw blocks and by writes to   4,054
+                  CONFIG, STATUS, the step and raw counters and an unmapped
+                  word, cleared by any write to either loss counter, set at I
+                  and not before by each kind of event (two in one increment
+                  too), a write to either counter before, at and after I at
+                  both phases, the park discard, kept through a core reset and
+                  a park and wake, cleared while parked, reset by the AXI reset
 ================  ============================================================  ======
 
 The runs print these figures:
@@ -184,7 +210,7 @@
      $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v --Mdir build/tb/obj -o gyantse_rcw_tb
    while read -r run; do build/tb/obj/gyantse_rcw_tb $run +period_ns=8.333; done < tb/runs.txt
 
-``FUNCTIONAL`` selects the SRAM model without timing checks. The ten runs take
+``FUNCTIONAL`` selects the SRAM model without timing checks. The eleven runs take
 about 1 s together. The same sources run in the four-state simulator, through
 ``make bench-fourstate`` (``tools/README.rst`` names the simulator).
 
@@ -195,6 +221,6 @@
   at a clock edge, because a random start state can hold a decision for an empty
   slot. Nothing in the buffer is checked before the first reset.
 * ``TRUNC_STEPS`` comes from the package, so runs at 2 and 6 need a build with the
-  package changed (``make bench-steps``). All ten runs pass at both sizes.
+  package changed (``make bench-steps``). All eleven runs pass at both sizes.
 * The park discard's own edge is known at the ports only as X + 1 or X + 2 (see
   above). Its increment edge, which decides every outcome, is checked.
--- a/design.json
+++ b/design.json
@@ -69,7 +69,8 @@
       "+test=axi",
       "+test=random +seed=1",
       "+test=random +seed=2",
-      "+test=counter_write"
+      "+test=counter_write",
+      "+test=data_lost"
     ],
     "timescale": "1ns/1ps"
   },
