Ring crossing: the core acknowledges every request of the ring, in reset too, and copies the
sets and marks them valid only out of reset. The request synchroniser has no reset.

diff -ruN a/rtl/ring.sv b/rtl/ring.sv
--- a/rtl/ring.sv
+++ b/rtl/ring.sv
@@ -111,26 +111,30 @@
     rst_q_n <= rst_n;
   end
 
+  // the core answers every request, in reset too, so a transfer always ends
+  // within its bound; only out of reset does it copy and mark the sets valid,
+  // and it asks again through need. the synchroniser has no reset, so a
+  // request that powers up high is acknowledged before the reset ends
   sync_2ff u_sync_req (
     .clk  (clk),
-    .rst_n(rst_q_n),
+    .rst_n(1'b1),
     .d    (request),
     .q    (request_core)
   );
 
-  assign load = request_core & ~ack;
+  assign load = request_core & ~ack & rst_q_n;
+
+  always_ff @(posedge clk) begin
+    ack <= request_core;
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_q_n) begin
-      ack        <= 1'b0;
       sets_valid <= 1'b0;
       need       <= 1'b0;
     end else begin
       if (load) begin
-        ack        <= 1'b1;
         sets_valid <= 1'b1;
-      end else if (!request_core) begin
-        ack <= 1'b0;
       end
       need <= ~(sets_valid | load);
     end
