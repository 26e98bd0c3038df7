deliberate test bug: a count of MERGES in the cycle of its clear wins over the clear
--- a/build/eco/counter_clear/src/rtl/top/mz_regs.sv
+++ b/build/eco/counter_clear/src/rtl/top/mz_regs.sv
@@ -178,7 +178,7 @@
       end else if (accepted_pulse) begin
         distances <= count_up(distances, 4'd8);
       end
-      if (clear_merges) begin
+      if (clear_merges && (merge_count == '0)) begin
         merges <= '0;
       end else begin
         merges <= count_up(merges, {1'b0, merge_count});
