Bench cases for the hold limit of release 1.2.1 (CONTROL bit 2 of the splitter node) in the workload, ring and
reset_clk runs, with the seq_ready and CONTROL checks that follow the bit at the ports. Apply with patch -p1 from the repository root.

diff -ruN base/tb/vsu_tb.sv work/tb/vsu_tb.sv
--- base/tb/vsu_tb.sv	2026-12-24 21:12:21.000000000 +0000
+++ work/tb/vsu_tb.sv	2026-12-24 21:58:53.932077916 +0000
@@ -7,6 +7,7 @@
 
   localparam int HELD_MAX = 1 << TAG_BITS;
   localparam int ISSUE_QUEUE = 4;
+  localparam int HOLD_LIMIT = 4;
   localparam int GENERATION_QUIET = 16;
   localparam int LANES = 4;
   localparam int NODE_SPLITTER = 0;
@@ -15,6 +16,7 @@
   localparam int REG_ID = 0;
   localparam int REG_CONTROL = 1;
   localparam int REG_COUNT0 = 2;
+  localparam bit [7:0] SPLITTER_CONTROL = {3'(NODE_SPLITTER), 5'(REG_CONTROL)};
 
   // ports
   logic clk;
@@ -165,6 +167,7 @@
   bit seq_hold;
   bit seq_expect_ready;
   longint taken_total;
+  int held_peak;
   longint last_generation_cycle;
 
   // register file
@@ -255,6 +258,18 @@
   bit [7:0] ring_busy_addr;
   bit ring_busy_write;
   bit [31:0] ring_busy_data;
+  int ring_take_resets;
+
+  // hold limit, bit 2 of the splitter's CONTROL, and seq_ready in the last clk cycles
+  typedef struct {
+    realtime start;
+    int held;
+    bit ready;
+  } issue_sample;
+  bit hold_bit;
+  bit hold_bit_known;
+  bit hold_limit_reported;
+  issue_sample issue_log[$];
 
   function automatic void fail(string message);
     errors++;
@@ -303,6 +318,7 @@
     seq_hold = 0;
     seq_expect_ready = 0;
     taken_total = 0;
+    held_peak = 0;
     last_generation_cycle = 0;
     data_beat = 0;
     data_offering = 0;
@@ -375,6 +391,11 @@
     ring_busy_addr = '0;
     ring_busy_write = 0;
     ring_busy_data = '0;
+    ring_take_resets = 0;
+    hold_bit = 0;
+    hold_bit_known = 1;
+    hold_limit_reported = 0;
+    issue_log.delete();
     tables = new();
     model = new(tables);
 
@@ -465,6 +486,9 @@
     splitter_run = 1;
     top_run = 1;
     reset_controls();
+    hold_bit = 0;
+    hold_bit_known = 1;
+    hold_limit_reported = 0;
   endfunction
 
   function automatic void drive_chaos();
@@ -758,6 +782,27 @@
     return 1;
   endfunction
 
+  function automatic bit splitter_control_in_flight();
+    return ring_busy && ring_busy_write && ring_busy_addr == SPLITTER_CONTROL;
+  endfunction
+
+  // A write of the bit acts between its take and its coming out, so the
+  // limit is sure only where no write in flight can change it.
+  function automatic bit hold_limit_sure();
+    return hold_bit_known && hold_bit && !(splitter_control_in_flight() && !ring_busy_data[2]);
+  endfunction
+
+  function automatic bit hold_limit_maybe();
+    return !hold_bit_known || hold_bit || (splitter_control_in_flight() && ring_busy_data[2]);
+  endfunction
+
+  function automatic void hold_limit_missed(int count, realtime start);
+    if (hold_limit_reported)
+      return;
+    hold_limit_reported = 1;
+    fail($sformatf("seq_ready with %0d micro-ops held and the hold limit set, in the clk cycle from %t", count, start));
+  endfunction
+
   function automatic void check_issue_ready();
     int queued;
     if (held >= HELD_MAX && seq_ready)
@@ -772,7 +817,12 @@
     end
     if (queued >= ISSUE_QUEUE && seq_ready)
       fail($sformatf("seq_ready with %0d micro-ops queued from the one waiting on its walk", queued));
-    if (held < HELD_MAX && !seq_ready && generation_over())
+    if (hold_limit_sure() && held >= HOLD_LIMIT && seq_ready)
+      hold_limit_missed(held, $realtime - clk_period / 2.0);
+    issue_log.push_back('{$realtime - clk_period / 2.0, held, seq_ready});
+    if (issue_log.size() > 16)
+      void'(issue_log.pop_front());
+    if (held < (hold_limit_maybe() ? HOLD_LIMIT : HELD_MAX) && !seq_ready && generation_over())
       fail($sformatf("seq_ready low with %0d micro-ops held, none of them in address generation", held));
   endfunction
 
@@ -867,6 +917,8 @@
       check_line();
     if (flt_valid)
       check_report();
+    if (held > held_peak)
+      held_peak = held;
   endfunction
 
   task automatic run_clk_domain();
@@ -912,6 +964,46 @@
     ring_in_data = ring_request_data;
   endfunction
 
+  // the limit acts at the latest from the clk cycle in which its write comes out
+  function automatic void check_issue_log();
+    realtime out_edge;
+    out_edge = $realtime - ring_period / 2.0;
+    foreach (issue_log[i])
+      if (issue_log[i].start > out_edge - clk_period && issue_log[i].held >= HOLD_LIMIT && issue_log[i].ready)
+        hold_limit_missed(issue_log[i].held, issue_log[i].start);
+  endfunction
+
+  // Bit 2 of CONTROL is kept by the splitter alone. An access that a clk
+  // reset met leaves the bit unknown until the next clean read.
+  function automatic void track_hold_bit();
+    int node;
+    node = ring_busy_addr[7:5];
+    if (ring_busy_addr[4:0] != REG_CONTROL || node > NODE_TOP || ring_out_error)
+      return;
+    if (node != NODE_SPLITTER) begin
+      if (!ring_busy_write && ring_out_data[2])
+        fail($sformatf("CONTROL of node %0d reads %h, with bit 2 set", node, ring_out_data));
+      return;
+    end
+    if (clk_reset_entries != ring_take_resets || clk_reset_active) begin
+      if (ring_busy_write && ring_busy_data[2] != hold_bit)
+        hold_bit_known = 0;
+      return;
+    end
+    if (!ring_busy_write && hold_bit_known && ring_out_data[2] != hold_bit)
+      fail($sformatf("CONTROL of node 0 reads %h, expected bit 2 %0d", ring_out_data, hold_bit));
+    if (ring_busy_write) begin
+      if (ring_busy_data[2] && !hold_limit_sure()) begin
+        hold_limit_reported = 0;
+        check_issue_log();
+      end
+      hold_bit = ring_busy_data[2];
+    end else begin
+      hold_bit = ring_out_data[2];
+    end
+    hold_bit_known = 1;
+  endfunction
+
   function automatic void sample_ring();
     bit entering;
     entering = ring_reset_active && !ring_reset_previous;
@@ -923,6 +1015,9 @@
         ring_done = 1;
         ring_request = 0;
       end
+      // a write lost in the reset may have been performed
+      if (splitter_control_in_flight() && ring_busy_data[2] != hold_bit)
+        hold_bit_known = 0;
       ring_busy = 0;
       ring_offering = 0;
       ring_in_valid = 0;
@@ -934,8 +1029,11 @@
         fail($sformatf("ring_in_ready %b ring_out_valid %b in the ring reset", ring_in_ready, ring_out_valid));
       return;
     end
-    if (ring_chaos)
+    if (ring_chaos) begin
+      if (ring_in_valid && ring_in_ready && ring_in_write && ring_in_addr == SPLITTER_CONTROL && ring_in_data[2] != hold_bit)
+        hold_bit_known = 0;
       return;
+    end
     if (ring_reset_previous && !ring_in_ready)
       fail("ring_in_ready low in the first cycle after the ring reset");
     if (ring_expect_ready && !ring_in_ready)
@@ -959,6 +1057,7 @@
           fail($sformatf("ring access %0d %h came out as %0d %h", ring_busy_write, ring_busy_addr, ring_out_write, ring_out_addr));
         if (ring_busy_write && ring_out_data != ring_busy_data)
           fail($sformatf("ring write to %h came out with data %h, not %h", ring_busy_addr, ring_out_data, ring_busy_data));
+        track_hold_bit();
         ring_busy = 0;
         ring_result_data = ring_out_data;
         ring_result_error = ring_out_error;
@@ -976,6 +1075,7 @@
       ring_busy_addr = ring_request_addr;
       ring_busy_write = ring_request_write;
       ring_busy_data = ring_request_data;
+      ring_take_resets = clk_reset_entries;
       ring_request = 0;
     end
   endfunction
diff -ruN base/tb/vsu_tb_tasks.svh work/tb/vsu_tb_tasks.svh
--- base/tb/vsu_tb_tasks.svh	2026-12-24 21:12:21.000000000 +0000
+++ work/tb/vsu_tb_tasks.svh	2026-12-24 21:59:27.093800778 +0000
@@ -372,8 +372,9 @@
       fail($sformatf("ring write of node %0d register %0d not performed", node, register_index));
   endtask
 
-  task automatic clear_counters(int node);
-    ring_write(node, REG_CONTROL, control_value[node] | 32'h2);
+  // the splitter's hold limit kept as it is
+  task automatic clear_counters(int node, bit [31:0] extra = 32'h0);
+    ring_write(node, REG_CONTROL, control_value[node] | 32'h2 | extra | (node == NODE_SPLITTER && hold_bit ? 32'h4 : 32'h0));
     if (node == NODE_SPLITTER) begin
       count_taken = 0;
       count_walks = 0;
diff -ruN base/tb/vsu_tb_tests.svh work/tb/vsu_tb_tests.svh
--- base/tb/vsu_tb_tests.svh	2026-12-24 21:12:21.000000000 +0000
+++ work/tb/vsu_tb_tests.svh	2026-12-24 22:03:02.133956554 +0000
@@ -551,6 +551,7 @@
     check_counters();
     case_reset_held();
     traffic(20, 90);
+    case_hold_limit_reset();
   endtask
 
   task automatic test_reset_ring();
@@ -823,6 +824,7 @@
       ring_read(node, REG_CONTROL, value);
     end
     traffic(20, 80);
+    case_hold_limit_control();
   endtask
 
   task automatic test_workload();
@@ -867,6 +869,10 @@
     quiesce();
     for (int k = 0; k < 40; k++)
       issue(make_store(KIND_UNIT, 3, 2048, HUGE_BASE + 48'(k % 8) * 48'h4_0000 + 48'($urandom_range(63)), 0, 100));
+
+    // hold limit of release 1.2.1
+    case_hold_limit_rate();
+    case_hold_limit_held();
   endtask
 
   task automatic test_random();
@@ -1123,3 +1129,187 @@
     check_counters();
     slow_ports();
   endtask
+
+  // One-beat stores with the hold limit set, then cleared. Four stores every
+  // report lifetime of 19 cycles come to release 1.0's 13.69 bytes per cycle
+  // over this window, and one cycle more or less per four stores moves the
+  // rate by 5%, so the bounds are 3% either side.
+  task automatic case_hold_limit_rate();
+    real limited;
+    real restored;
+    quiesce();
+    fast_ports();
+    ring_write(NODE_SPLITTER, REG_CONTROL, 32'h5);
+    held_peak = 0;
+    measure_short(HUGE_BASE + 48'h50_4000, 48'h40, 200, limited);
+    $display("FIGURE short_store_limited_bytes_per_cycle %f", limited);
+    $display("vsu_tb hold limit set, at most %0d micro-ops held", held_peak);
+    if (held_peak > HOLD_LIMIT)
+      fail($sformatf("%0d micro-ops held with the hold limit set", held_peak));
+    if (held_peak < HOLD_LIMIT)
+      fail($sformatf("case not reached: at most %0d micro-ops held with the hold limit set", held_peak));
+    check_rate("one-beat store bytes, consecutive lines, hold limit set", limited, 0.97 * 13.69);
+    if (limited > 1.03 * 13.69)
+      fail($sformatf("one-beat store bytes, consecutive lines, hold limit set rate %f is above %f", limited, 1.03 * 13.69));
+
+    // cleared again
+    ring_write(NODE_SPLITTER, REG_CONTROL, 32'h1);
+    held_peak = 0;
+    measure_short(HUGE_BASE + 48'h50_8000, 48'h40, 200, restored);
+    $display("vsu_tb hold limit cleared, at most %0d micro-ops held", held_peak);
+    if (held_peak <= HOLD_LIMIT)
+      fail($sformatf("at most %0d micro-ops held with the hold limit cleared", held_peak));
+    check_rate("one-beat store bytes, consecutive lines, hold limit cleared", restored, 0.9 * 64.0);
+  endtask
+
+  // The hold limit set in a one-beat stream, and then with every tag held
+  // and the L2 stalled. No micro-op may be taken until fewer than four are
+  // held.
+  task automatic case_hold_limit_held();
+    store_op ahead[$];
+    store_op waiting;
+    int still;
+    quiesce();
+    fast_ports();
+    warm_huge_pages();
+    quiesce();
+
+    // in a stream
+    for (int k = 0; k < 300; k++)
+      issue(one_beat_store(HUGE_BASE + 48'h50_c000 + 48'(k) * 48'h40));
+    wait_held(2 * HOLD_LIMIT);
+    ring_write(NODE_SPLITTER, REG_CONTROL, 32'h5);
+    if (seq_queue.size() == 0)
+      fail("case not reached: the stream ended before the hold limit write came out");
+    quiesce();
+    ring_write(NODE_SPLITTER, REG_CONTROL, 32'h1);
+    // a count in the cycle of a CONTROL write is lost to the write, so the counts start again from 0
+    clear_counters(NODE_SPLITTER);
+
+    // with every tag held
+    stall_l2();
+    for (int k = 0; k < HELD_MAX + 8; k++)
+      issue(one_beat_store(HUGE_BASE + 48'h4c_0000 + 48'(k) * 48'h40));
+    wait_held(HELD_MAX);
+    wait_cycles(40);
+    ring_write(NODE_SPLITTER, REG_CONTROL, 32'h5);
+    if (held != HELD_MAX || !seq_offering)
+      give_up($sformatf("case not reached: %0d held, offering %0d, once the hold limit was set", held, seq_offering));
+    ahead = report_queue;
+    waiting = seq_offer;
+    l2_stalled = 0;
+    quiesce();
+    still = 0;
+    foreach (ahead[i])
+      if (ahead[i].reported_cycle >= waiting.taken_cycle)
+        still++;
+    if (still >= HOLD_LIMIT)
+      fail($sformatf("hold limit set with %0d held, the next micro-op taken in cycle %0d with %0d still held",
+                     HELD_MAX, waiting.taken_cycle, still));
+    ring_write(NODE_SPLITTER, REG_CONTROL, 32'h1);
+  endtask
+
+  // one-beat stores against a stalled L2, which stay held
+  task automatic hold_stores(bit [47:0] base, int count, int expected, string when);
+    stall_l2();
+    for (int k = 0; k < count; k++)
+      issue(one_beat_store(base + 48'(k) * 48'h40));
+    wait_cycles(60);
+    if (held != expected)
+      fail($sformatf("%0d micro-ops held %s, expected %0d", held, when, expected));
+  endtask
+
+  task automatic expect_control(int node, bit [2:0] expected, string when);
+    bit [31:0] value;
+    ring_read(node, REG_CONTROL, value);
+    if (value[2:0] != expected)
+      fail($sformatf("CONTROL of node %0d reads %h %s, expected %0d in bits 2 to 0", node, value, when, expected));
+  endtask
+
+  // The hold limit through clk resets. It reads back as written, a reset
+  // clears it, and a write after the reset that comes out before the first
+  // issue sets it again.
+  task automatic case_hold_limit_reset();
+    quiesce();
+    fast_ports();
+    warm_huge_pages();
+    quiesce();
+    ring_write(NODE_SPLITTER, REG_CONTROL, 32'h5);
+    expect_control(NODE_SPLITTER, 3'h5, "after a write of 5");
+    ring_write(NODE_SPLITTER, REG_CONTROL, 32'h1);
+    expect_control(NODE_SPLITTER, 3'h1, "after a write of 1");
+    ring_write(NODE_SPLITTER, REG_CONTROL, 32'h5);
+    hold_stores(HUGE_BASE + 48'h4d_0000, 8, HOLD_LIMIT, "with the hold limit set");
+
+    // reset with four held, and nothing issued after it until the write is out
+    seq_hold = 1;
+    clk_reset_pulse(64);
+    l2_stalled = 0;
+    wait_clk_reset_done();
+    seq_queue.delete();
+    wait_ring_cycles(8);
+    expect_control(NODE_SPLITTER, 3'h1, "after a clk reset with the hold limit set");
+    ring_write(NODE_SPLITTER, REG_CONTROL, 32'h5);
+    seq_hold = 0;
+    hold_stores(HUGE_BASE + 48'h4d_1000, 8, HOLD_LIMIT, "with the hold limit written after a clk reset");
+    l2_stalled = 0;
+    quiesce();
+
+    // reset at rest, after which the unit holds more than four again
+    clk_reset_pulse(64);
+    wait_clk_reset_done();
+    hold_stores(HUGE_BASE + 48'h4d_2000, 8, 8, "after a clk reset cleared the hold limit");
+    l2_stalled = 0;
+    quiesce();
+    wait_ring_cycles(8);
+    expect_control(NODE_SPLITTER, 3'h1, "after a clk reset at rest with the hold limit set");
+    slow_ports();
+  endtask
+
+  task automatic expect_controls(bit [2:0] splitter, bit [2:0] others, string when);
+    for (int node = 0; node < 6; node++)
+      expect_control(node, node == NODE_SPLITTER ? splitter : others, when);
+  endtask
+
+  // CONTROL writes with bit 2 set at every node. Only the splitter keeps
+  // the bit, and the counters follow bits 0 and 1 as before.
+  task automatic case_hold_limit_control();
+    bit [31:0] start_count[24];
+    bit [31:0] end_count[24];
+    quiesce();
+
+    // counting on
+    for (int node = 0; node < 6; node++)
+      ring_write(node, REG_CONTROL, 32'h5);
+    traffic(20, 80);
+    check_counters();
+    expect_controls(3'h5, 3'h1, "after a write of 5");
+
+    // cleared
+    for (int node = 0; node < 6; node++)
+      clear_counters(node, 32'h4);
+    read_all_counters(start_count);
+    foreach (start_count[i])
+      if (start_count[i] != 0)
+        fail($sformatf("counter %0d of node %0d reads %0d after a clear with bit 2 set", i % 4, i / 4, start_count[i]));
+    expect_controls(3'h5, 3'h1, "after a write of 7");
+    traffic(20, 80);
+    check_counters();
+    check_slice_counters();
+
+    // stopped
+    for (int node = 0; node < 6; node++)
+      ring_write(node, REG_CONTROL, 32'h4);
+    expect_controls(3'h4, 3'h0, "after a write of 4");
+    read_all_counters(start_count);
+    traffic(20, 80);
+    quiesce();
+    read_all_counters(end_count);
+    foreach (start_count[i])
+      if (start_count[i] != end_count[i])
+        fail($sformatf("counter %0d of node %0d moved from %0d to %0d while stopped with bit 2 set", i % 4, i / 4, start_count[i], end_count[i]));
+    for (int node = 0; node < 6; node++)
+      ring_write(node, REG_CONTROL, 32'h1);
+    expect_controls(3'h1, 3'h1, "after a write of 1");
+    check_counters();
+  endtask
