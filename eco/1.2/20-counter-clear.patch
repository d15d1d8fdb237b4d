Release 1.2: in the cycle in which a write of CTRL bit 1 clears the counters, each
counter takes that cycle's count instead of 0, so that no event of that cycle is
lost (design review, the counters' clear).

--- a/rtl/cfg_regs.sv
+++ b/rtl/cfg_regs.sv
@@ -211,7 +211,8 @@
     end
   end
 
-  // counters, the clear wins over an increment in the same cycle
+  // counters; in the clear's cycle each counter takes that cycle's count, so
+  // that no event of the cycle in which the clear lands is lost
   assign clear_counters = write_enable && (access_addr == ADDR_CTRL) && access_wdata[1];
 
   always_ff @(posedge clk or negedge rst_n) begin
@@ -221,10 +222,10 @@
       hits_written <= 32'd0;
       triggers <= 32'd0;
     end else if (clear_counters) begin
-      lost_hits <= 32'd0;
-      dropped_triggers <= 32'd0;
-      hits_written <= 32'd0;
-      triggers <= 32'd0;
+      lost_hits <= {28'd0, lost_count};
+      dropped_triggers <= {31'd0, trigger_dropped};
+      hits_written <= {31'd0, hit_written};
+      triggers <= {31'd0, trigger_accepted};
     end else begin
       lost_hits <= saturating_add(lost_hits, lost_count);
       dropped_triggers <= saturating_add(dropped_triggers, {3'd0, trigger_dropped});
