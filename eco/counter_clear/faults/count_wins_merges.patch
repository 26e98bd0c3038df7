deliberate test bug: the count of MERGES, written in every cycle, overrides its clear
--- a/build/eco/counter_clear/src/rtl/top/mz_regs.sv
+++ b/build/eco/counter_clear/src/rtl/top/mz_regs.sv
@@ -180,9 +180,8 @@
       end
       if (clear_merges) begin
         merges <= '0;
-      end else begin
-        merges <= count_up(merges, {1'b0, merge_count});
       end
+      merges <= count_up(merges, {1'b0, merge_count});
       if (clear_hits) begin
         hits <= '0;
       end else if (hit_pulse) begin
