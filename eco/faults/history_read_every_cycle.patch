deliberate test bug: the history read register reloads in every cycle (hist_rd & ~write_enable stuck at 1)

--- a/rtl/txeq_history.sv
+++ b/rtl/txeq_history.sv
@@ -65,7 +65,7 @@
 
   // Read register, held for the whole sweep
   always_ff @(posedge clk) begin
-    read_q <= hist_rd & ~write_enable;
+    read_q <= 1'b1;
   end
 
   always_ff @(posedge clk) begin
