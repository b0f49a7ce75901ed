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
@@ -222,11 +219,20 @@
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
 
   // Hold the stream while a pin request waits or runs
-  assign hold = pin_pending_q;
+  // The stream is held from the cycle in which the edge is seen, since
+  // cluster_idle is registered and a beat taken in the next cycle would not
+  // show in it before the request starts.
+  assign hold = pin_pending_q | (pin_q & ~pin_prev_q & ~test_mode);
   assign packet_done = (state_q == FINISH) & from_packet_q;
 
   assign lane_inval_req = {LANES{inval_q}};
