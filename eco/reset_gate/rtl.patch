--- a/rtl/top/ecc_top_slice.sv
+++ b/rtl/top/ecc_top_slice.sv
@@ -17,6 +17,8 @@
 
   logic accept;
   logic take;
+  logic up_ready_q;
+  logic down_valid_q;
   logic main_load;
   logic skid_load;
   logic skid_valid;
@@ -25,6 +27,11 @@
   logic main_clk;
   logic skid_clk;
 
+  // The handshakes are low whenever the slice is in reset, from the clk edge
+  // at which its rst_n falls, so that no beat moves into or out of logic in
+  // reset. Both inputs of each gate change only at clk edges.
+  assign up_ready = up_ready_q & rst_n;
+  assign down_valid = down_valid_q & rst_n;
   assign accept = up_valid & up_ready;
   assign take = down_valid & down_ready;
   assign main_load = (~down_valid | take) & (skid_valid | accept);
@@ -34,13 +41,13 @@
   // handshake state
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      down_valid <= 1'b0;
+      down_valid_q <= 1'b0;
       skid_valid <= 1'b0;
-      up_ready <= 1'b0;
+      up_ready_q <= 1'b0;
     end else begin
-      down_valid <= (down_valid & ~take) | skid_valid | accept;
+      down_valid_q <= (down_valid & ~take) | skid_valid | accept;
       skid_valid <= skid_valid_next;
-      up_ready <= accept_enable & ~skid_valid_next;
+      up_ready_q <= accept_enable & ~skid_valid_next;
     end
   end
 
