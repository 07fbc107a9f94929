diff -ruN a/rtl/tce_ingress.sv b/rtl/tce_ingress.sv
--- a/rtl/tce_ingress.sv
+++ b/rtl/tce_ingress.sv
@@ -64,15 +64,26 @@
   logic       skip_accept_q;
   logic [6:0] occupancy_q;
 
+  // code_ready comes from the far east pin at the end of the input budget,
+  // so it selects last between the two next counts, each formed without it.
+  // Both are kept through synthesis: flat mapping sees every input as early
+  // and would otherwise fold the select back into the head of the carry.
+  logic       release_armed;
+  (* keep *) logic [6:0] occupancy_stay;
+  (* keep *) logic [6:0] occupancy_leave;
+
   assign tile_ready    = rst_n && !bist_active && !flush && !occupancy_q[6] && !hold;
   assign accept        = tile_valid && tile_ready;
-  assign release_entry = code_accept && accept_owns_entry && !skip_accept_q;
+  assign release_armed   = accept_owns_entry && !skip_accept_q;
+  assign release_entry   = code_accept && release_armed;
+  assign occupancy_stay  = occupancy_q + 7'(accept);
+  assign occupancy_leave = occupancy_q + 7'(accept) - 7'd1;
 
   always_ff @(posedge clk) begin
     if (!rst_n || flush) begin
       occupancy_q <= '0;
     end else begin
-      occupancy_q <= occupancy_q + 7'(accept) - 7'(release_entry);
+      occupancy_q <= release_entry ? occupancy_leave : occupancy_stay;
     end
   end
 
