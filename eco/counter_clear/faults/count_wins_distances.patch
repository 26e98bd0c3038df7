deliberate test bug: a count of DISTANCES in the cycle of its clear wins over the clear
--- a/build/eco/counter_clear/src/rtl/top/mz_regs.sv
+++ b/build/eco/counter_clear/src/rtl/top/mz_regs.sv
@@ -173,10 +173,10 @@
       merge_max  <= '0;
     end else begin
       // A clear wins over a count in the same cycle
-      if (clear_distances) begin
-        distances <= '0;
-      end else if (accepted_pulse) begin
+      if (accepted_pulse) begin
         distances <= count_up(distances, 4'd8);
+      end else if (clear_distances) begin
+        distances <= '0;
       end
       if (clear_merges) begin
         merges <= '0;
