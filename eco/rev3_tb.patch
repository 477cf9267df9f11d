--- a/tb/vanth_mwl_tb.sv
+++ b/tb/vanth_mwl_tb.sv
@@ -40,6 +40,10 @@
   localparam int ORDER_FIRST_LAST = 3;
   localparam int ORDER_BANK_FIRST = 4;
 
+  localparam int EMPTY_NONE = 0;
+  localparam int EMPTY_VERTICES = 1;
+  localparam int EMPTY_MIXED = 2;
+
   // ports
   logic clk = 1'b0;
   logic pclk = 1'b0;
@@ -221,6 +225,9 @@
   logic [255:0] wg_vtx_expect [RECORDS][64];
   logic [47:0] wg_prim_expect [RECORDS][128];
   logic [31:0] wg_prim_unknown [RECORDS];
+  bit wg_planned [RECORDS];
+  int wg_plan_vcount [RECORDS];
+  int wg_plan_pcount [RECORDS];
 
   // ring and stream model
   int seq_next;
@@ -385,6 +392,13 @@
   int prim_last_count;
   int drop_other_count;
   int drop_own_count;
+  int vtx_idle_edges;
+  int prim_idle_edges;
+  int vtx_idle_at [1024];
+  int prim_idle_at [1024];
+  int empty_turn;
+  int empty_cases;
+  int empty_over;
 
   // retirements whose last write is in the completion's cycle or the one before
   bit latency_tail;
@@ -534,6 +548,8 @@
     first_prim_beat_edge = -1;
     vtx_beats = 0;
     prim_beats = 0;
+    vtx_idle_edges = 0;
+    prim_idle_edges = 0;
     last_task_edge = 0;
     for (int r = 0; r < RECORDS; r++) begin
       wg_done[r] = 1'b0;
@@ -541,6 +557,7 @@
       wg_cpl_release[r] = 1'b0;
       wg_write_release[r] = 1'b0;
       wg_launch_edge[r] = 0;
+      wg_planned[r] = 1'b0;
     end
     for (int w = 0; w < 2048; w++) begin
       vtx_ring[w] = '0;
@@ -1285,6 +1302,14 @@
       vtx_ready_run = ras_vtx_ready ? vtx_ready_run + 1 : 0;
       prim_ready_run = ras_prim_ready ? prim_ready_run + 1 : 0;
 
+      // idle edges so far, kept per edge for gaps measured afterwards
+      if (ras_vtx_ready && !ras_vtx_valid)
+        vtx_idle_edges = vtx_idle_edges + 1;
+      if (ras_prim_ready && !ras_prim_valid)
+        prim_idle_edges = prim_idle_edges + 1;
+      vtx_idle_at[cycle % 1024] = vtx_idle_edges;
+      prim_idle_at[cycle % 1024] = prim_idle_edges;
+
       // the watched last write waiting beside its completion
       if (watch_core >= 0 && watch_write_edge < 0 && wr_valid[watch_core / 2] && cpl_valid[watch_core / 2]
           && cpl_busy[watch_core / 2] && cpl_owner[watch_core / 2] == watch_core && !wr_ready[watch_core / 2]) begin
@@ -1415,6 +1440,10 @@
       vcount = override_vcount[core];
       pcount = override_pcount[core];
       override_valid[core] = 1'b0;
+    end else if (wg_planned[r]) begin
+      vcount = wg_plan_vcount[r];
+      pcount = wg_plan_pcount[r];
+      wg_planned[r] = 1'b0;
     end else if (full_counts) begin
       vcount = wg_maxv[r];
       pcount = wg_maxp[r];
@@ -2792,6 +2821,269 @@
     check_idle_registers();
   endtask
 
+  // idle edges of one stream after edge first and before edge last
+  function automatic int idle_edges(input bit vertex, input int first, input int last);
+    if (last <= first + 1)
+      return 0;
+    if (cycle - first >= 1024) begin
+      fail($sformatf("bench: idle edges after edge %0d are no longer kept", first));
+      return 0;
+    end
+    if (vertex)
+      return vtx_idle_at[last % 1024] - vtx_idle_at[first % 1024];
+    return prim_idle_at[last % 1024] - prim_idle_at[first % 1024];
+  endfunction
+
+  function automatic string workgroups_word(input int count);
+    if (count == 1)
+      return "workgroup";
+    return "workgroups";
+  endfunction
+
+  function automatic void plan_counts(input int seq, input int vcount, input int pcount);
+    wg_planned[seq % RECORDS] = 1'b1;
+    wg_plan_vcount[seq % RECORDS] = vcount;
+    wg_plan_pcount[seq % RECORDS] = pcount;
+  endfunction
+
+  // vertex count of empty workgroup i of a row, 1 to 8 in turn when not 0
+  function automatic int empty_vertices(input int kind, input int i);
+    if (kind == EMPTY_NONE || (kind == EMPTY_MIXED && i % 2 == 1))
+      return 0;
+    empty_turn = empty_turn + 1;
+    return (empty_turn - 1) % 8 + 1;
+  endfunction
+
+  // plans a row of empties from seq on and returns their counts as text
+  function automatic string plan_empties(input int seq, input int empties, input int kind);
+    string counts = "";
+    int vertices;
+    if (empties == 0)
+      counts = "none";
+    for (int i = 1; i <= empties; i++) begin
+      vertices = empty_vertices(kind, i);
+      plan_counts(seq + i - 1, vertices, 0);
+      counts = {counts, i > 1 ? ", " : "", $sformatf("%0d/0", vertices)};
+    end
+    return counts;
+  endfunction
+
+  function automatic void check_empty_idle(input int empties, input int vertex_idle, input int prim_idle,
+                                           input string where);
+    empty_cases = empty_cases + 1;
+    if (vertex_idle > empties || prim_idle > empties) begin
+      empty_over = empty_over + 1;
+      fail($sformatf("%0d idle vertex and %0d idle primitive cycles across %0d empty %s %s",
+                     vertex_idle, prim_idle, empties, workgroups_word(empties), where));
+    end
+  endfunction
+
+  task automatic wait_completed(input int first_seq, input int last_seq, input int limit);
+    int waited = 0;
+    bit all_done = 1'b0;
+    while (!all_done) begin
+      all_done = 1'b1;
+      for (int s = first_seq; s <= last_seq; s++)
+        if (!wg_done[s % RECORDS])
+          all_done = 1'b0;
+      if (!all_done) begin
+        @(negedge clk);
+        waited = waited + 1;
+        if (waited > limit) begin
+          fail($sformatf("timed out waiting for the completions of workgroups %0d to %0d", first_seq, last_seq));
+          dump_state();
+          break;
+        end
+      end
+    end
+  endtask
+
+  // a workgroup, a row of empties and one of 19 vertices and 19 primitives.
+  // all of them are done before the streams are let go, or with streaming
+  // set the rest complete once the first one streams. with waited set each
+  // stream counts from the later of the two last beats of the first
+  // workgroup, since the stream that finished it early waits for the other
+  task automatic empty_gap(input int empties, input int kind, input int maxv, input int maxp,
+                           input int before_v, input int before_p, input bit waited, input bit streaming);
+    int first_seq;
+    int last_seq;
+    int latest;
+    int vertex_from;
+    int prim_from;
+    int vertex_idle;
+    int prim_idle;
+    int a;
+    int b;
+    string counts;
+    string where;
+
+    first_seq = seq_next;
+    last_seq = first_seq + empties + 1;
+    plan_counts(first_seq, before_v, before_p);
+    counts = plan_empties(first_seq + 1, empties, kind);
+    plan_counts(last_seq, 19, 19);
+
+    if (streaming) begin
+      cpl_hold_all = 1'b1;
+      push_task(empties + 2, maxv, maxp);
+      wait_launched(last_seq + 1, 1000);
+      for (int s = first_seq; s <= last_seq; s++)
+        wait_written(s, 1000);
+      wait_cycles(30);
+      wg_cpl_release[first_seq % RECORDS] = 1'b1;
+      while (wg_vfirst_edge[first_seq % RECORDS] < 0)
+        @(negedge clk);
+      release_all(first_seq + 1, last_seq);
+      wait_idle(2000);
+      cpl_hold_all = 1'b0;
+    end else begin
+      vtx_ready_percent = 0;
+      prim_ready_percent = 0;
+      wait_cycles(2);
+      push_task(empties + 2, maxv, maxp);
+      wait_launched(last_seq + 1, 1000);
+      wait_completed(first_seq, last_seq, 1000);
+      wait_cycles(16);
+      vtx_ready_percent = 100;
+      prim_ready_percent = 100;
+      wait_idle(2000);
+    end
+
+    a = first_seq % RECORDS;
+    b = last_seq % RECORDS;
+    if (wg_vlast_edge[a] < 0 || wg_plast_edge[a] < 0 || wg_vfirst_edge[b] < 0 || wg_pfirst_edge[b] < 0) begin
+      fail($sformatf("bench: workgroups %0d and %0d around the empties did not both stream", first_seq, last_seq));
+      return;
+    end
+    vertex_from = wg_vlast_edge[a];
+    prim_from = wg_plast_edge[a];
+    where = "";
+    if (waited) begin
+      if (wg_vlast_edge[a] - wg_plast_edge[a] < 32 && wg_plast_edge[a] - wg_vlast_edge[a] < 32)
+        fail($sformatf("bench: the streams finished workgroup %0d only %0d edges apart", first_seq,
+                       wg_vlast_edge[a] - wg_plast_edge[a]));
+      vertex_from = larger(wg_vlast_edge[a], wg_plast_edge[a]);
+      prim_from = vertex_from;
+      where = $sformatf(" after %0d/%0d, from the later last beat", before_v, before_p);
+    end
+    if (streaming) begin
+      latest = 0;
+      for (int s = first_seq + 1; s <= last_seq; s++)
+        latest = larger(latest, wg_cpl_edge[s % RECORDS]);
+      if (latest > smaller(wg_vlast_edge[a], wg_plast_edge[a]) - 16)
+        fail($sformatf("bench: the last completion came %0d edges before the end of workgroup %0d",
+                       smaller(wg_vlast_edge[a], wg_plast_edge[a]) - latest, first_seq));
+      where = {where, " done while the one before streams"};
+    end
+    vertex_idle = idle_edges(1'b1, vertex_from, wg_vfirst_edge[b]);
+    prim_idle = idle_edges(1'b0, prim_from, wg_pfirst_edge[b]);
+    $display("empties: %0d empty %s (%s)%s, vertex stream %0d idle, primitive stream %0d idle, bound %0d",
+             empties, workgroups_word(empties), counts, where, vertex_idle, prim_idle, empties);
+    check_empty_idle(empties, vertex_idle, prim_idle,
+                     $sformatf("between workgroups %0d and %0d%s", first_seq, last_seq, where));
+  endtask
+
+  // empties at the head of idle streams and a workgroup of 19 vertices and
+  // 19 primitives behind them. the workgroup and the later empties complete
+  // first and the oldest empty last, so all of them are done from its done
+  // edge on. idle edges from that completion to the first beats are compared
+  // with those of the workgroup completing alone
+  task automatic empty_head(input int empties, input int kind, inout int alone_vertex, inout int alone_prim);
+    int first_seq;
+    int last_seq;
+    int trigger;
+    int latency;
+    int vertex_idle;
+    int prim_idle;
+    int b;
+    string counts;
+
+    first_seq = seq_next;
+    last_seq = first_seq + empties;
+    counts = plan_empties(first_seq, empties, kind);
+    plan_counts(last_seq, 19, 19);
+
+    cpl_hold_all = 1'b1;
+    push_task(empties + 1, 40, 40);
+    wait_launched(last_seq + 1, 1000);
+    for (int s = first_seq; s <= last_seq; s++)
+      wait_written(s, 1000);
+    wait_cycles(30);
+    if (empties > 0) begin
+      release_all(first_seq + 1, last_seq);
+      wait_completed(first_seq + 1, last_seq, 1000);
+      wait_cycles(30);
+    end
+    wg_cpl_release[first_seq % RECORDS] = 1'b1;
+    wait_idle(1000);
+    cpl_hold_all = 1'b0;
+
+    b = last_seq % RECORDS;
+    if (wg_vfirst_edge[b] < 0 || wg_pfirst_edge[b] < 0) begin
+      fail($sformatf("bench: workgroup %0d behind the empties did not stream", last_seq));
+      return;
+    end
+    trigger = wg_cpl_edge[first_seq % RECORDS];
+    latency = wg_vfirst_edge[b] - trigger;
+    vertex_idle = idle_edges(1'b1, trigger, wg_vfirst_edge[b]);
+    prim_idle = idle_edges(1'b0, trigger, wg_pfirst_edge[b]);
+    if (empties == 0) begin
+      alone_vertex = vertex_idle;
+      alone_prim = prim_idle;
+    end
+    $display("empties: %0d empty %s (%s) at the head of idle streams, vertex stream %0d idle, primitive stream %0d idle, %0d and %0d more than alone, bound %0d",
+             empties, workgroups_word(empties), counts, vertex_idle, prim_idle,
+             vertex_idle - alone_vertex, prim_idle - alone_prim, empties);
+    check_empty_idle(empties, vertex_idle - alone_vertex, prim_idle - alone_prim,
+                     $sformatf("at the head ahead of workgroup %0d, more than alone", last_seq));
+    if (latency > LATENCY_BOUND + empties)
+      fail($sformatf("first vertex beat of workgroup %0d came %0d edges after the completion of the %0d empty %s ahead of it",
+                     last_seq, latency, empties, workgroups_word(empties)));
+  endtask
+
+  task automatic run_empties();
+    int alone_vertex = 0;
+    int alone_prim = 0;
+    empty_turn = 0;
+    empty_cases = 0;
+    empty_over = 0;
+    launch_ready_percent = 100;
+    vtx_ready_percent = 100;
+    prim_ready_percent = 100;
+    write_hold_all = 1'b0;
+    cpl_hold_all = 1'b0;
+    for (int c = 0; c < 16; c++)
+      write_limit[c] = LIST_MAX;
+
+    // empties of no vertices and no primitives
+    for (int k = 0; k <= 4; k++)
+      empty_gap(k, EMPTY_NONE, 40, 40, 24, 24, 1'b0, 1'b0);
+
+    // empties of 1 to 8 vertices and no primitives
+    for (int k = 1; k <= 4; k++)
+      empty_gap(k, EMPTY_VERTICES, 40, 40, 24, 24, 1'b0, 1'b0);
+
+    // one stream far ahead of the other on the workgroup before
+    for (int k = 0; k <= 4; k++)
+      empty_gap(k, EMPTY_MIXED, 64, 128, 8, 120, 1'b1, 1'b0);
+    for (int k = 0; k <= 4; k++)
+      empty_gap(k, EMPTY_MIXED, 64, 128, 64, 8, 1'b1, 1'b0);
+
+    // done while the workgroup before streams
+    for (int k = 1; k <= 4; k++)
+      empty_gap(k, EMPTY_MIXED, 40, 40, 24, 24, 1'b0, 1'b1);
+
+    // empties at the head of idle streams
+    empty_head(0, EMPTY_NONE, alone_vertex, alone_prim);
+    for (int k = 1; k <= 4; k++)
+      empty_head(k, EMPTY_NONE, alone_vertex, alone_prim);
+    for (int k = 1; k <= 4; k++)
+      empty_head(k, EMPTY_VERTICES, alone_vertex, alone_prim);
+
+    $display("empties: %0d cases, %0d of them over the bound", empty_cases, empty_over);
+    check_idle_registers();
+  endtask
+
   task automatic run_errors();
     logic [31:0] data;
     bit error;
@@ -3648,7 +3940,7 @@
 
     started = 1'b1;
     if (!(test_name inside {"workload", "latency", "capacity", "burst", "conflict", "order", "pair", "rate",
-                            "errors", "core_reset", "apb_reset", "random", "cull", "refill"})) begin
+                            "errors", "core_reset", "apb_reset", "random", "cull", "refill", "empties"})) begin
       fail($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -3730,6 +4022,15 @@
     wait (started);
     if (test_name == "rate") begin
       run_rate();
+      run_empties();
+      end_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "empties") begin
+      run_empties();
       end_run();
     end
   end
