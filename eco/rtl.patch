--- a/rtl/mwl_pkg.sv
+++ b/rtl/mwl_pkg.sv
@@ -14,7 +14,7 @@
   // write buffer entries per port, 1 to 3 are allowed
   localparam int WBUF_DEPTH = 3;
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D574C01;
+  localparam logic [31:0] BLOCK_ID = 32'h4D574C02;
 
   // register word offsets (paddr[11:2])
   localparam logic [9:0] REG_ID = 10'd0;
--- a/rtl/mwl_write_xbar.sv
+++ b/rtl/mwl_write_xbar.sv
@@ -118,6 +118,7 @@
     logic [31:0] data_mux;
     logic [7:0]  row_mux;
     logic [2:0]  source_mux;
+    logic        drop_mux;
     logic        valid;
     logic [31:0] data;
     logic [7:0]  row;
@@ -146,10 +147,12 @@
       data_mux = '0;
       row_mux = '0;
       source_mux = '0;
+      drop_mux = 1'b0;
       for (int p = 0; p < NUM_PORTS; p++) begin
         data_mux = data_mux | ({32{grant_raw[p]}} & head_data[p][32*k +: 32]);
         row_mux = row_mux | ({8{grant_raw[p]}} & head_addr[p][7:0]);
         source_mux = source_mux | ({3{grant_raw[p]}} & 3'(p));
+        drop_mux = drop_mux | (grant_raw[p] & (|head_addr[p][10:8]));
       end
     end
 
@@ -166,11 +169,13 @@
       source <= source_mux;
     end
 
+    // a primitive write with wr_addr[10:8] set takes its grants and leaves
+    // its port as usual, but the lane register stays empty and no bank is written
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         valid <= 1'b0;
       end else begin
-        valid <= load | (valid & read_busy);
+        valid <= (load & !drop_mux) | (valid & read_busy);
       end
     end
 
