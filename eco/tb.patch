--- a/tb/vanth_mwl_tb.sv
+++ b/tb/vanth_mwl_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [11:0] REG_LAUNCH_COUNT = 12'h020;
   localparam logic [11:0] REG_RETIRE_COUNT = 12'h024;
   localparam logic [11:0] REG_WAIT_COUNT = 12'h028;
-  localparam logic [31:0] ID_VALUE = 32'h4D574C01;
+  localparam logic [31:0] ID_VALUE = 32'h4D574C02;
 
   localparam int RECORDS = 256;
   localparam int TASK_LOG = 2048;
@@ -220,6 +220,7 @@
   bit wg_write_release [RECORDS];
   logic [255:0] wg_vtx_expect [RECORDS][64];
   logic [47:0] wg_prim_expect [RECORDS][128];
+  logic [31:0] wg_prim_unknown [RECORDS];
 
   // ring and stream model
   int seq_next;
@@ -342,6 +343,7 @@
   int order_bank;
   int rewrite_percent;
   int wraddr_error_percent;
+  bit wraddr_late;
   int cpl_with_last_percent;
   bit replay_waiting;
   int cpl_order;
@@ -381,6 +383,8 @@
   int window_tasks;
   int vtx_last_count;
   int prim_last_count;
+  int drop_other_count;
+  int drop_own_count;
 
   // retirements whose last write is in the completion's cycle or the one before
   bit latency_tail;
@@ -575,6 +579,9 @@
     order_bank = 0;
     rewrite_percent = 0;
     wraddr_error_percent = 0;
+    wraddr_late = 1'b0;
+    drop_other_count = 0;
+    drop_own_count = 0;
     cpl_with_last_percent = 0;
     replay_waiting = 1'b0;
     last_write_edge = -100;
@@ -770,7 +777,7 @@
                               10'((wg_vbase[r] + int'(value[17:12])) % 1024),
                               10'((wg_vbase[r] + int'(value[11:6])) % 1024),
                               10'((wg_vbase[r] + int'(value[5:0])) % 1024)};
-      if (prim_tag[entry] != seq)
+      if (prim_tag[entry] != seq && !wg_prim_unknown[r][i / 4])
         fail($sformatf("bench: primitive %0d of workgroup %0d was not written by its core", i, seq));
     end
   endfunction
@@ -910,6 +917,7 @@
     wg_done[r] = 1'b0;
     wg_vcount[r] = 0;
     wg_pcount[r] = 0;
+    wg_prim_unknown[r] = '0;
     wg_launch_edge[r] = cycle;
     wg_cpl_release[r] = 1'b0;
     wg_write_release[r] = 1'b0;
@@ -1006,9 +1014,16 @@
     end
     r = prim_seq % RECORDS;
     expect_data = wg_prim_expect[r][prim_idx];
-    if (ras_prim_data != expect_data)
+
+    // a row left unwritten by a dropped write holds stale or random entries
+    if (wg_prim_unknown[r][prim_idx / 4]) begin
+      if (ras_prim_data[47:44] != expect_data[47:44])
+        fail($sformatf("primitive %0d of workgroup %0d (entry %0d, row unwritten) names core %0d, expected %0d",
+                       prim_idx, prim_seq, (wg_pbase[r] + prim_idx) % 1024, ras_prim_data[47:44], expect_data[47:44]));
+    end else if (ras_prim_data != expect_data) begin
       fail($sformatf("primitive %0d of workgroup %0d (entry %0d) carries %h, expected %h",
                      prim_idx, prim_seq, (wg_pbase[r] + prim_idx) % 1024, ras_prim_data, expect_data));
+    end
     if (ras_prim_last != (prim_idx == wg_pcount[r] - 1))
       fail($sformatf("primitive %0d of workgroup %0d has last flag %b", prim_idx, prim_seq, ras_prim_last));
     if (prim_idx == 0)
@@ -1045,9 +1060,10 @@
       watch_old = vtx_ring[address];
       watch_old_tag = vtx_tag[address];
     end
-    if (wr_prim[port]) begin
-      if (address[10:8] != 3'd0)
-        error_flags[3] = 1'b1;
+    if (wr_prim[port] && address[10:8] != 3'd0) begin
+      // dropped at the lane register, so no ring entry changes
+      error_flags[3] = 1'b1;
+    end else if (wr_prim[port]) begin
       row = int'(address[7:0]);
       for (int k = 0; k < 4; k++) begin
         prim_ring[4*row + k] = data[32*k +: 32];
@@ -1344,6 +1360,30 @@
     end
   end
 
+  // a bad primitive write takes the place of the good write of row q, and is
+  // aimed at a row of another live workgroup or at another row of its own
+  function automatic int bad_row(input int seq, input int q, input int rows, input bit own);
+    int r = seq % RECORDS;
+    int row0 = wg_pbase[r] / 4;
+    int live [$];
+    int victim;
+    if (!own) begin
+      for (int s = head_seq; s < seq_next; s++)
+        if (s != seq)
+          live.push_back(s);
+      if (live.size() > 0) begin
+        victim = live[pick(0, live.size() - 1)] % RECORDS;
+        drop_other_count = drop_other_count + 1;
+        return (wg_pbase[victim] / 4 + pick(0, (wg_maxp[victim] + 3) / 4 - 1)) % 256;
+      end
+    end
+    if (rows > 1) begin
+      drop_own_count = drop_own_count + 1;
+      return (row0 + (q + pick(1, rows - 1)) % rows) % 256;
+    end
+    return (row0 + q) % 256;
+  endfunction
+
   // core model
   function automatic void start_workgroup(input int core, input int slot);
     int seq;
@@ -1360,6 +1400,7 @@
     int bank0;
     int target;
     int j;
+    int bad;
     logic [10:0] swap_addr;
     bit swap_prim;
     logic [127:0] swap_data;
@@ -1394,8 +1435,15 @@
         n = n + 1;
       end
     end
+    bad = 0;
     for (int q = 0; q < rows; q++) begin
-      list_addr[core][n] = {chance(wraddr_error_percent) ? 3'(pick(1, 7)) : 3'd0, 8'((row0 + q) % 256)};
+      if (chance(wraddr_error_percent)) begin
+        list_addr[core][n] = {3'(pick(1, 7)), 8'(bad_row(seq, q, rows, bad % 2 == 1))};
+        wg_prim_unknown[r][q] = 1'b1;
+        bad = bad + 1;
+      end else begin
+        list_addr[core][n] = {3'd0, 8'((row0 + q) % 256)};
+      end
       list_prim[core][n] = 1'b1;
       list_data[core][n] = random_word();
       n = n + 1;
@@ -1481,6 +1529,26 @@
       end
     end
 
+    // bad primitive writes after every good one
+    if (wraddr_late) begin
+      j = 0;
+      for (int pass = 0; pass < 2; pass++) begin
+        for (int i = 0; i < n; i++) begin
+          if ((list_prim[core][i] && list_addr[core][i][10:8] != 3'd0) == (pass == 1)) begin
+            sorted_addr[j] = list_addr[core][i];
+            sorted_prim[j] = list_prim[core][i];
+            sorted_data[j] = list_data[core][i];
+            j = j + 1;
+          end
+        end
+      end
+      for (int i = 0; i < n; i++) begin
+        list_addr[core][i] = sorted_addr[i];
+        list_prim[core][i] = sorted_prim[i];
+        list_data[core][i] = sorted_data[i];
+      end
+    end
+
     list_len[core] = n;
     list_next[core] = 0;
     list_done[core] = 0;
@@ -2729,6 +2797,7 @@
     bit error;
     int first_seq;
     int port;
+    int done;
 
     // reset values
     apb_expect(REG_ID, ID_VALUE, "ID");
@@ -2908,11 +2977,43 @@
     apb_write(REG_ERROR_CLEAR, 32'h4);
     wait_cycles(settle_cycles);
 
-    // WR_ADDR
-    wraddr_error_percent = 100;
-    push_task(2, 4, 40);
-    wait_idle(1000);
+    // WR_ADDR, with the bad writes aimed at rows of workgroups that are
+    // written and held, and at rows of their own that are already written
+    cpl_hold_all = 1'b1;
+    first_seq = seq_next;
+    push_task(8, 4, 24);
+    wait_launched(first_seq + 8, 500);
+    for (int s = first_seq; s < first_seq + 8; s++)
+      wait_written(s, 500);
+    wraddr_error_percent = 50;
+    wraddr_late = 1'b1;
+    cpl_with_last_percent = 50;
+    drop_other_count = 0;
+    drop_own_count = 0;
+    push_task(8, 4, 40);
+    wait_launched(first_seq + 16, 500);
+    release_all(first_seq + 8, first_seq + 15);
+    for (int waited = 0; waited <= 1000; waited++) begin
+      done = 0;
+      for (int s = first_seq + 8; s < first_seq + 16; s++)
+        done = done + int'(wg_done[s % RECORDS]);
+      if (done == 8)
+        break;
+      if (waited == 1000)
+        fail($sformatf("bench: only %0d of 8 workgroups with bad writes completed", done));
+      @(negedge clk);
+    end
+    release_all(first_seq, first_seq + 7);
+    cpl_hold_all = 1'b0;
+    wait_idle(2000);
     wraddr_error_percent = 0;
+    wraddr_late = 1'b0;
+    cpl_with_last_percent = 0;
+    if (drop_other_count == 0 || drop_own_count == 0)
+      fail($sformatf("bench: %0d bad writes aimed at other workgroups and %0d at own rows",
+                     drop_other_count, drop_own_count));
+    if (!error_flags[3])
+      fail("bench: WR_ADDR not expected");
     check_idle_registers();
 
     // all four flags
@@ -3046,6 +3147,47 @@
     check_idle_registers();
   endtask
 
+  // a full task store refilled through a gapped task port while launches
+  // are held back. a task taken while the store reads the same macro waits
+  // in the port skid, so the skid fills and idle port cycles meet it
+  task automatic run_refill();
+    int first_seq;
+    int first_task;
+    int quiet;
+    int stored;
+
+    // store full with launches stopped
+    apb_write(REG_CTRL, 32'd0);
+    wait_cycles(settle_cycles);
+    full_counts = 1'b0;
+    task_gap_percent = 40;
+    first_seq = seq_next;
+    first_task = task_count;
+    for (int t = 0; t < 720; t++)
+      push_task(1, pick(1, 4), pick(1, 8));
+    quiet = 0;
+    while (quiet < 64) begin
+      @(negedge clk);
+      quiet = task_busy && cycle - last_task_edge > 1 ? quiet + 1 : 0;
+    end
+    stored = task_count - first_task;
+    $display("refill: the task store took %0d tasks with gaps on the task port", stored);
+    if (stored < 512 || stored > 516)
+      fail($sformatf("task port took %0d tasks with gaps before it stopped", stored));
+    if (seq_next != first_seq)
+      fail("workgroups launched while CTRL.ENABLE was 0");
+
+    // drain at about half the launch rate, the port still taking tasks
+    launch_ready_percent = 50;
+    apb_write(REG_CTRL, 32'd1);
+    wait_idle(12000);
+    launch_ready_percent = 100;
+    task_gap_percent = 0;
+    if (seq_next - first_seq != 720)
+      fail($sformatf("%0d of 720 single-workgroup tasks launched", seq_next - first_seq));
+    check_idle_registers();
+  endtask
+
   // random tasks
   task automatic traffic(input int tasks);
     for (int t = 0; t < tasks; t++)
@@ -3506,7 +3648,7 @@
 
     started = 1'b1;
     if (!(test_name inside {"workload", "latency", "capacity", "burst", "conflict", "order", "pair", "rate",
-                            "errors", "core_reset", "apb_reset", "random", "cull"})) begin
+                            "errors", "core_reset", "apb_reset", "random", "cull", "refill"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -3539,6 +3681,15 @@
     wait (started);
     if (test_name == "capacity") begin
       run_capacity();
+      run_refill();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "refill") begin
+      run_refill();
       end_run();
     end
   end
