deliberate test bug: the count of DISTANCES in the cycle of its clear is kept
--- a/build/eco/counter_clear/src/rtl/top/mz_regs.sv
+++ b/build/eco/counter_clear/src/rtl/top/mz_regs.sv
@@ -174,7 +174,7 @@
     end else begin
       // A clear wins over a count in the same cycle
       if (clear_distances) begin
-        distances <= '0;
+        distances <= accepted_pulse ? 32'd8 : 32'd0;
       end else if (accepted_pulse) begin
         distances <= count_up(distances, 4'd8);
       end
