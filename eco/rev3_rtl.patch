--- a/rtl/mwl_desc_table.sv
+++ b/rtl/mwl_desc_table.sv
@@ -14,17 +14,22 @@
   output desc_entry_t info [2]
 );
 
-  // prefetch registers for the head and the one after it
-  logic [1:0]  info_pending;
-  desc_word_t  info_word [2];
-  logic [5:0]  info_rows [2];
-  logic [1:0]  filled_valid;
-  logic [1:0]  filled_pending;
-  desc_word_t  filled [2];
-  logic [5:0]  filled_rows [2];
-  logic [1:0]  need_read;
-  logic [1:0]  queue_hit;
-  logic [1:0]  bypass;
+  // prefetch registers for the head, head+1 and head+2
+  logic [2:0]  slot_valid;
+  logic [2:0]  slot_pending;
+  desc_word_t  info_word [3];
+  logic [5:0]  info_rows [3];
+
+  // positions head to head+3, the last one entering on a retirement
+  logic [3:0]       filled_valid;
+  desc_word_t       filled [4];
+  logic [5:0]       filled_rows [4];
+  logic [3:0][4:0]  position_row;
+  logic [3:0]       want_read;
+  logic [3:0]       need_read;
+  logic [3:0]       issued;
+  logic [3:0]       queue_hit;
+  logic [3:0]       bypass;
 
   // own copy of the head's parity, which steers every word select below, so
   // that head_desc keeps only the fanout of the retirement's count multiplexers
@@ -49,41 +54,62 @@
   logic [1:0][27:0] table_wdata;
   logic [1:0][27:0] table_rdata;
 
-  for (genvar i = 0; i < 2; i++) begin : g_slot
-    logic [5:0] slot_desc;
+  assign position_row[0] = head_desc[5:1];
+  assign position_row[1] = next_desc[5:1];
+  assign position_row[2] = head_desc[5:1] + 5'd1;
+  assign position_row[3] = next_desc[5:1] + 5'd1;
+
+  for (genvar k = 0; k < 4; k++) begin : g_position
     logic       parity;
+    logic       valid;
+    logic       pending;
     logic       empty_slot;
     logic [8:0] rows_rounded;
 
-    assign slot_desc = (i == 0) ? head_desc : next_desc;
-    assign parity = (i == 0) ? head_odd : !head_odd;
-    assign empty_slot = !info_valid[i] & !info_pending[i];
+    assign parity = (k % 2 == 0) ? head_odd : !head_odd;
+    assign valid = (k < 3) ? slot_valid[k % 3] : 1'b0;
+    assign pending = (k < 3) ? slot_pending[k % 3] : 1'b0;
+    assign empty_slot = !valid & !pending;
 
-    assign queue_hit[i] = queue_valid[parity] & (queue_addr[parity] == slot_desc[5:1]);
+    assign queue_hit[k] = queue_valid[parity] & (queue_addr[parity] == position_row[k]);
 
     // a descriptor still in its queue is taken from there, a new one straight from the launch
-    assign bypass[i] = empty_slot & fire & (in_flight == 7'(i));
-    assign need_read[i] = empty_slot & (in_flight > 7'(i)) & !queue_hit[i];
+    assign bypass[k] = empty_slot & fire & (in_flight == 7'(k));
+    assign want_read[k] = empty_slot & (in_flight > 7'(k)) & !queue_hit[k];
 
     // a read returns its word in the cycle after it is issued
     always_comb begin
-      filled_valid[i] = info_valid[i] | info_pending[i] | (empty_slot & (queue_hit[i] | bypass[i]));
-      if (info_pending[i]) begin
-        filled[i] = desc_word_t'(table_rdata[parity][$bits(desc_word_t)-1:0]);
-      end else if (empty_slot & queue_hit[i]) begin
-        filled[i] = queue_word[parity];
-      end else if (bypass[i]) begin
-        filled[i] = alloc_word;
+      filled_valid[k] = valid | pending | (empty_slot & (queue_hit[k] | bypass[k]));
+      if (pending) begin
+        filled[k] = desc_word_t'(table_rdata[parity][$bits(desc_word_t)-1:0]);
+      end else if (empty_slot & queue_hit[k]) begin
+        filled[k] = queue_word[parity];
+      end else if (bypass[k]) begin
+        filled[k] = alloc_word;
+      end else if (k < 3) begin
+        filled[k] = info_word[k % 3];
       end else begin
-        filled[i] = info_word[i];
+        filled[k] = alloc_word;
       end
     end
 
-    assign filled_pending[i] = need_read[i];
-    assign rows_rounded = {1'b0, filled[i].max_prims} + 9'd3;
-    assign filled_rows[i] = rows_rounded[7:2];
+    assign rows_rounded = {1'b0, filled[k].max_prims} + 9'd3;
+    assign filled_rows[k] = rows_rounded[7:2];
   end
 
+  // reads go to the positions that the registers hold after this edge, so a
+  // retirement already fetches the descriptor three places behind the new head
+  assign need_read[0] = want_read[0] & !retire;
+  assign need_read[1] = want_read[1];
+  assign need_read[2] = want_read[2];
+  assign need_read[3] = want_read[3] & retire;
+
+  // positions two apart share a macro, and the nearer one reads first
+  assign issued[0] = need_read[0];
+  assign issued[1] = need_read[1];
+  assign issued[2] = need_read[2] & !need_read[0];
+  assign issued[3] = need_read[3] & !need_read[1];
+
   // retirement view, head+1 starts where the head's reservation ends
   always_comb begin
     for (int i = 0; i < 2; i++) begin
@@ -98,48 +124,52 @@
     info[1].prim_row = head_prim_row + {2'd0, info_rows[0]};
   end
 
+  assign info_valid = slot_valid[1:0];
+
+  // a retirement moves every register down one place
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      info_valid <= 2'b00;
-      info_pending <= 2'b00;
+      slot_valid <= 3'b000;
+      slot_pending <= 3'b000;
       head_odd <= 1'b0;
       head_vert_base <= 10'd0;
       head_prim_row <= 8'd0;
     end else begin
-      // a retirement moves the head+1 register down
       if (retire) begin
-        info_valid <= {1'b0, filled_valid[1]};
-        info_pending <= {1'b0, filled_pending[1]};
+        slot_valid <= filled_valid[3:1];
+        slot_pending <= issued[3:1];
         head_odd <= !head_odd;
         head_vert_base <= info[1].vert_base;
         head_prim_row <= info[1].prim_row;
       end else begin
-        info_valid <= filled_valid;
-        info_pending <= filled_pending;
+        slot_valid <= filled_valid[2:0];
+        slot_pending <= issued[2:0];
       end
     end
   end
 
   always_ff @(posedge clk) begin
-    if (retire) begin
-      info_word[0] <= filled[1];
-      info_rows[0] <= filled_rows[1];
-    end else begin
-      info_word[0] <= filled[0];
-      info_rows[0] <= filled_rows[0];
-      info_word[1] <= filled[1];
-      info_rows[1] <= filled_rows[1];
+    for (int j = 0; j < 3; j++) begin
+      if (retire) begin
+        info_word[j] <= filled[j + 1];
+        info_rows[j] <= filled_rows[j + 1];
+      end else begin
+        info_word[j] <= filled[j];
+        info_rows[j] <= filled_rows[j];
+      end
     end
   end
 
-  // the head and head+1 always have different parities, so each macro has at most one read
   for (genvar m = 0; m < 2; m++) begin : g_table
     logic own_head;
+    logic near_read;
     logic load;
 
     assign own_head = head_odd == 1'(m);
-    assign table_read[m] = own_head ? need_read[0] : need_read[1];
-    assign read_addr[m] = own_head ? head_desc[5:1] : next_desc[5:1];
+    assign near_read = own_head ? need_read[0] : need_read[1];
+    assign table_read[m] = near_read | (own_head ? need_read[2] : need_read[3]);
+    assign read_addr[m] = near_read ? (own_head ? position_row[0] : position_row[1])
+                                    : (own_head ? position_row[2] : position_row[3]);
 
     // prefetch reads go first, the queue drains in the other cycles
     assign drain[m] = !table_read[m] & queue_valid[m];
