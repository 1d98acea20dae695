Ring crossing, bench: core_reset ends with a ring update made while rst_n is low, and
ring_reset ends with a load shifted into R across the release of rst_n. ring_reset also
powers up at all ones with the core released before the ring's first edge.

diff -ruN a/tb/clary_fdu_tb.sv b/tb/clary_fdu_tb.sv
--- a/tb/clary_fdu_tb.sv
+++ b/tb/clary_fdu_tb.sv
@@ -63,6 +63,20 @@
   localparam int SEQUENCE_WARM_UP = 8;
   localparam int SEQUENCE_RESET_BLOCK = 4;
   localparam int SEQUENCE_AFTER_RESET = 16;
+  // core resets across ring updates, in ring edges from the first update
+  localparam int HELD_RELEASE_EDGE = 22;
+  localparam int LOAD_RELEASE_EDGE = 50;
+  localparam int CROSSING_BLOCKS = 4;
+  localparam int CROSSING_AFTER_BLOCKS = 2;
+  localparam int CROSSING_LIMIT = 400;
+  // the ring reset run releases the core first
+  localparam int MIN_RESET_CYCLES = 3;
+  localparam real FIRST_RING_EDGE_NS = 9.337;
+
+  localparam int CASE_NONE = 0;
+  localparam int CASE_HELD_UPDATE = 1;
+  localparam int CASE_OPEN_LOAD = 2;
+  localparam int CASE_POWER_UP = 3;
 
   localparam int STATE_WAITING = 0;
   localparam int STATE_SENDING = 1;
@@ -197,6 +211,7 @@
   int stream_total = 0;
   int sequence_file = -1;
   int sequence_first = -1;
+  int case_file = -1;
 
   // bench state
   bit failed = 1'b0;
@@ -342,6 +357,15 @@
   int ctx_stray_left = 0;
   bit ctx_stray = 1'b0;
 
+  // core resets across ring updates
+  int power_up_reset_cycles = POWER_UP_RESET_CYCLES;
+  bit power_up_case = 1'b0;
+  bit crossing_hold = 1'b0;
+  real crossing_release_ns = 0.0;
+  real crossing_update_ns = 0.0;
+  int crossing_resets = 0;
+  int block_case [0:MAX_STREAM-1];
+
   // failure
   task automatic fail(input string reason);
     if (!failed) begin
@@ -352,6 +376,15 @@
     $finish;
   endtask
 
+  function automatic string case_name(input int label);
+    case (label)
+      CASE_HELD_UPDATE: return "ring update during rst_n";
+      CASE_OPEN_LOAD: return "ring load during rst_n";
+      CASE_POWER_UP: return "core released before the ring at power-up";
+      default: return "";
+    endcase
+  endfunction
+
   function automatic int unsigned xorshift(input int unsigned x);
     x = x ^ (x << 13);
     x = x ^ (x >> 17);
@@ -499,14 +532,19 @@
         snapshot_filler = 1'b1;
         passes = 2;
         file_names[1] = "exclusion";
-        file_count = 2;
+        file_names[2] = "reload";
+        file_count = 3;
         sequence_file = 1;
+        case_file = 2;
       end
       "ring_reset": begin
         ring_resets = 1'b1;
+        power_up_case = 1'b1;
+        power_up_reset_cycles = MIN_RESET_CYCLES;
         passes = 2;
         file_names[1] = "reload";
         file_count = 2;
+        case_file = 1;
       end
       "stall_offsets": begin
         offset_ready = 1'b1;
@@ -578,7 +616,7 @@
     end else begin
       for (int p = 0; p < passes; p++)
         for (int f = 0; f < file_count; f++)
-          if (f != sequence_file)
+          if (f != sequence_file && f != case_file)
             for (int b = 0; b < file_blocks[f]; b++) add_stream(file_first[f] + b);
     end
     if (sequence_file >= 0) append_sequence();
@@ -600,6 +638,7 @@
       sent_edge[s] = -1;
       rewrite_first_edge[s] = -1;
       late_first_edge[s] = -1;
+      block_case[s] = CASE_NONE;
     end
     for (int e = 0; e < MAX_EDGES; e++) held[e] = 1'b0;
 
@@ -624,9 +663,14 @@
     end
   end
 
-  // ring_clk runs at 10 ns with an offset that keeps its edges off the clk grid
+  // ring_clk runs at 10 ns with an offset that keeps its edges off the clk grid. The ring
+  // reset run starts it 3 ns later, so that rst_n rises well before the first ring edge
   initial begin
-    #1.337;
+    string name = "";
+    real offset = 1.337;
+    void'($value$plusargs("test=%s", name));
+    if (name == "ring_reset") offset = FIRST_RING_EDGE_NS - RING_HALF_NS;
+    #offset;
     forever begin
       #RING_HALF_NS ring_clk = 1'b1;
       #RING_HALF_NS ring_clk = 1'b0;
@@ -670,6 +714,11 @@
     if (n - 1 == rst_release_edge + 1 && !ctx_ready)
       fail("ctx_ready still low on the second edge after rst_n rose");
 
+    // the ring's first edge comes after rst_n has risen, so nothing but a standing request
+    // of the power-up state could raise res_ready before the first update
+    if (power_up_case && res_ready && (ring_updates == 0 || (ring_updates == 1 && $realtime < last_update_ns)))
+      fail($sformatf("%s: res_ready high at %0.3f ns, before the first ring_update after ring_rst_n",
+                     case_name(CASE_POWER_UP), $realtime - period_ns / 2.0));
     if (ring_updates == 0 && res_ready)
       fail("res_ready high before any parameter sets were sent");
 
@@ -730,7 +779,7 @@
 
     if (!power_up_done) begin
       // the core reset run keeps rst_n low until the ring has sent its sets
-      reset = n < POWER_UP_RESET_CYCLES
+      reset = n < power_up_reset_cycles
               || (core_resets && (ring_updates == 0 || $realtime < last_update_ns + 3.0 * RING_PERIOD_NS));
       if (!reset) power_up_done = 1'b1;
     end
@@ -759,6 +808,11 @@
       end
     end
 
+    if (crossing_hold) begin
+      if ($realtime + period_ns / 2.0 < crossing_release_ns - 0.0005) reset = 1'b1;
+      else crossing_hold = 1'b0;
+    end
+
     reset_planned = reset;
     if (!reset) senders_reset = 1'b0;
   endtask
@@ -1332,7 +1386,8 @@
     base = record_base(out_block);
     expected = vec[base + 17 + RESIDUAL_BEATS + out_beat][63:0];
     if (lvl_data !== expected || lvl_cand !== header[37:36] || lvl_last !== (out_beat == 15))
-      fail($sformatf("block %0d (%s block %0d) beat %0d: data %h cand %0d last %b, expected %h cand %0d last %b",
+      fail($sformatf("%sblock %0d (%s block %0d) beat %0d: data %h cand %0d last %b, expected %h cand %0d last %b",
+                     block_case[out_block] == CASE_NONE ? "" : {case_name(block_case[out_block]), ": "},
                      out_block, file_names[file_of(out_block)],
                      stream_record[out_block] - file_first[file_of(out_block)], out_beat, lvl_data,
                      lvl_cand, lvl_last, expected, header[37:36], out_beat == 15));
@@ -1500,7 +1555,7 @@
 
     if (blocks_checked + blocks_dropped != stream_total)
       fail($sformatf("%0d blocks checked and %0d dropped of %0d", blocks_checked, blocks_dropped, stream_total));
-    if (core_resets && (core_reset_count != CORE_RESET_EVENTS || blocks_checked < stream_total / 2))
+    if (core_resets && (core_reset_count != CORE_RESET_EVENTS + crossing_resets || blocks_checked < stream_total / 2))
       fail($sformatf("core resets %0d, blocks checked %0d", core_reset_count, blocks_checked));
     if (core_resets) check_after_reset();
     if (ring_resets && (blocks_before_final_update < 0 || blocks_checked - blocks_before_final_update < 8))
@@ -1664,16 +1719,21 @@
     if (ring_resets) begin
       ring_reset_stages();
       ring_reset_trials();
+      crossing_open_load();
+    end
+    if (core_resets) begin
+      serve_tables(1'b1);
+      crossing_held_update();
     end
     ring_program_done = 1'b1;
-    serve_tables();
+    serve_tables(1'b0);
   end
 
   // the next table is shifted in while the current one flows, and updated once the sender
   // stands at its first block. The first reload switch goes in one bit short and is
   // updated, then moved one bit and updated again while that transfer is in flight, so the
   // core must end on the copy of the held update
-  task automatic serve_tables();
+  task automatic serve_tables(input bit until_drained);
     int next;
     int target;
     int in_flight;
@@ -1685,8 +1745,10 @@
           next = t;
           break;
         end
-      if (next < 0) ring_idle(1);
-      else begin
+      if (next < 0) begin
+        if (until_drained && stream_drained()) return;
+        ring_idle(1);
+      end else begin
         target = table_of(next);
         nudge = nudge_first_switch && table_switches == 0;
         if (ring_table != target) begin
@@ -1722,6 +1784,11 @@
     end
   endtask
 
+  function automatic bit stream_drained();
+    return res_block == stream_total && !res_pending && out_block == stream_total
+           && (!core_resets || reset_event == CORE_RESET_EVENTS);
+  endfunction
+
   // same sets again with a held second update, then a ring reset under a held lvl_ready
   task automatic ring_reset_stages();
     while (blocks_checked < 8) ring_idle(1);
@@ -1814,4 +1881,108 @@
     end
   endtask
 
+  // rst_n falls on a drained datapath and stays low through two updates. The first sends a
+  // set one bit short of the target table, which the shift on the earliest edge that the
+  // settle time allows turns into the target for the second. The target is the reload
+  // file's second table, whose blocks of slot 0 hinge on a greater-1 rate, so that their
+  // levels change under the short copy and under R a few dozen bits into another load
+  task automatic crossing_updates(input int target);
+    trial_state = TRIAL_DRAIN;
+    while (trial_state != TRIAL_IN_RESET) ring_idle(1);
+    crossing_release_ns = 1.0e12;
+    crossing_hold = 1'b1;
+    trial_state = TRIAL_IDLE;
+    crossing_resets++;
+    core_table = -1;
+
+    ring_send({table_bits[target][RING_BITS-2:0], 1'b0});
+    ring_send_update();
+    crossing_update_ns = last_update_ns;
+    ring_idle(SETTLE_RING_CYCLES - 1);
+    ring_cycle(1'b0, 1'b1, 1'b0, table_bits[target][RING_BITS-1]);
+    ring_table = target;
+    ring_send_update();
+    ring_take(target, 1'b1);
+  endtask
+
+  // blocks of slot 0 in a table, all on one snapshot, so that they can follow each other
+  task automatic add_case_blocks(input int table_index, input int count, input int label);
+    int first = -1;
+    int added = 0;
+    while (added < count) begin
+      int previous = added;
+      for (int r = 0; r < record_count && added < count; r++)
+        if (record_table[r] == table_index && vec[record_addr[r]][2:0] == 3'd0
+            && (first < 0 || record_content[r] == record_content[first])) begin
+          if (first < 0) first = r;
+          block_case[stream_total] = label;
+          add_stream(r);
+          added++;
+        end
+      if (added == previous) fail($sformatf("%s: no block of table %0d on slot 0", case_name(label), table_index));
+    end
+  endtask
+
+  task automatic crossing_wait(input int label);
+    int cycles = 0;
+    while (res_block < stream_total || res_pending || out_block < stream_total) begin
+      if ($realtime > crossing_release_ns) cycles++;
+      if (cycles > CROSSING_LIMIT)
+        fail($sformatf("%s: %0d of %0d blocks sent and %0d checked after %0d ring cycles (res_ready %b)",
+                       case_name(label), res_block, stream_total, out_block, CROSSING_LIMIT, res_ready));
+      ring_idle(1);
+    end
+  endtask
+
+  // rst_n rises 12 ring cycles after the second update, while its transfer may still wait
+  // behind the first, and the blocks must take the target table from their first beat on
+  task automatic crossing_held_update();
+    int target = 2 * case_file + 1;
+    crossing_updates(target);
+    crossing_release_ns = crossing_update_ns + HELD_RELEASE_EDGE * RING_PERIOD_NS;
+    add_case_blocks(target, CROSSING_BLOCKS, CASE_HELD_UPDATE);
+    res_pause = 1'b0;
+    crossing_wait(CASE_HELD_UPDATE);
+    $display("%s: rst_n rose %0d ring cycles after the second update, %0d blocks of table %0d followed",
+             case_name(CASE_HELD_UPDATE), HELD_RELEASE_EDGE - SETTLE_RING_CYCLES - 1, CROSSING_BLOCKS, target);
+  endtask
+
+  // after the second update the other table is shifted into R and rst_n rises partway
+  // through. The blocks must keep the updated table until the update that follows the load
+  task automatic crossing_open_load();
+    int target = 2 * case_file + 1;
+    int next = 2 * case_file;
+    int cycles = 0;
+
+    // the core runs on the other table first
+    while ($realtime + RING_HALF_NS < shift_allowed_ns) ring_idle(1);
+    ring_send(table_bits[next]);
+    ring_table = next;
+    ring_send_update();
+    ring_take(next, 1'b1);
+    add_case_blocks(next, CROSSING_AFTER_BLOCKS, CASE_NONE);
+    crossing_wait(CASE_OPEN_LOAD);
+    crossing_updates(target);
+    add_case_blocks(target, CROSSING_BLOCKS, CASE_OPEN_LOAD);
+    res_pause = 1'b0;
+    ring_idle(SETTLE_RING_CYCLES - 1);
+    crossing_release_ns = crossing_update_ns + LOAD_RELEASE_EDGE * RING_PERIOD_NS;
+    ring_send(table_bits[next]);
+    ring_table = next;
+    while (res_block < stream_total || res_pending) begin
+      if (++cycles > CROSSING_LIMIT)
+        fail($sformatf("%s: %0d of %0d blocks sent after the load (res_ready %b)", case_name(CASE_OPEN_LOAD),
+                       res_block, stream_total, res_ready));
+      ring_idle(1);
+    end
+
+    ring_send_update();
+    ring_take(next, 1'b1);
+    add_case_blocks(next, CROSSING_AFTER_BLOCKS, CASE_OPEN_LOAD);
+    crossing_wait(CASE_OPEN_LOAD);
+    $display("%s: rst_n rose %0d bits into the load, %0d blocks kept table %0d, %0d took table %0d after it",
+             case_name(CASE_OPEN_LOAD), LOAD_RELEASE_EDGE - 2 * SETTLE_RING_CYCLES - 1, CROSSING_BLOCKS, target,
+             CROSSING_AFTER_BLOCKS, next);
+  endtask
+
 endmodule
diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -55,7 +55,7 @@
       "+test=workload",
       "+test=stall",
       "+test=core_reset",
-      "+test=ring_reset",
+      "+test=ring_reset +verilator+rand+reset+1",
       "+test=stall_offsets",
       "+test=gaps",
       "+test=reuse",
diff -ruN a/designs/clary_fdu_l4.json b/designs/clary_fdu_l4.json
--- a/designs/clary_fdu_l4.json
+++ b/designs/clary_fdu_l4.json
@@ -55,7 +55,7 @@
       "+test=workload",
       "+test=stall",
       "+test=core_reset",
-      "+test=ring_reset",
+      "+test=ring_reset +verilator+rand+reset+1",
       "+test=stall_offsets",
       "+test=gaps",
       "+test=reuse",
