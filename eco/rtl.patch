--- a/rtl/top/rcu_config.sv
+++ b/rtl/top/rcu_config.sv
@@ -131,9 +131,6 @@
       cfg_cull_bound <= '0;
     end else begin
       go_q <= 1'b0;
-      if (pin_q && !pin_prev_q && !test_mode) begin
-        pin_pending_q <= 1'b1;
-      end
       case (state_q)
         IDLE: begin
           if (packet_valid) begin
@@ -222,6 +219,12 @@
           state_q <= IDLE;
         end
       endcase
+
+      // Take a pin edge after the sequence, so that it wins over the clear of
+      // the pin request that ends in the same cycle
+      if (pin_q && !pin_prev_q && !test_mode) begin
+        pin_pending_q <= 1'b1;
+      end
     end
   end
 
