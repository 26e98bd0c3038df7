--- a/rtl/top/mz_regs.sv
+++ b/rtl/top/mz_regs.sv
@@ -59,6 +59,21 @@
   assign base_taken = write_base && !query_active;
   assign bist_taken = write_ctrl && access_wdata[1] && !run_enable && !query_active && !clear_busy && !bist_busy;
 
+  // Decode counter clears
+  logic clear_distances;
+  logic clear_merges;
+  logic clear_hits;
+  logic clear_misses;
+  logic clear_dropped;
+  logic clear_axi_errors;
+
+  assign clear_distances  = access && access_write && (access_address == ADDRESS_DISTANCES);
+  assign clear_merges     = access && access_write && (access_address == ADDRESS_MERGES);
+  assign clear_hits       = access && access_write && (access_address == ADDRESS_HITS);
+  assign clear_misses     = access && access_write && (access_address == ADDRESS_MISSES);
+  assign clear_dropped    = access && access_write && (access_address == ADDRESS_DROPPED);
+  assign clear_axi_errors = access && access_write && (access_address == ADDRESS_AXI_ERRORS);
+
   // Hold commands from the write that takes a base or a BIST start until the BIST control shows it busy
   assign hold_request = base_taken || bist_taken || clear_request || bist_request;
 
@@ -157,20 +172,35 @@
       axi_errors <= '0;
       merge_max  <= '0;
     end else begin
-      if (accepted_pulse) begin
+      // A clear wins over a count in the same cycle
+      if (clear_distances) begin
+        distances <= '0;
+      end else if (accepted_pulse) begin
         distances <= count_up(distances, 4'd8);
       end
-      merges <= count_up(merges, {1'b0, merge_count});
-      if (hit_pulse) begin
+      if (clear_merges) begin
+        merges <= '0;
+      end else begin
+        merges <= count_up(merges, {1'b0, merge_count});
+      end
+      if (clear_hits) begin
+        hits <= '0;
+      end else if (hit_pulse) begin
         hits <= count_up(hits, 4'd1);
       end
-      if (miss_pulse) begin
+      if (clear_misses) begin
+        misses <= '0;
+      end else if (miss_pulse) begin
         misses <= count_up(misses, 4'd1);
       end
-      if (dropped_pulse) begin
+      if (clear_dropped) begin
+        dropped <= '0;
+      end else if (dropped_pulse) begin
         dropped <= count_up(dropped, 4'd1);
       end
-      if (axi_error_pulse) begin
+      if (clear_axi_errors) begin
+        axi_errors <= '0;
+      end else if (axi_error_pulse) begin
         axi_errors <= count_up(axi_errors, 4'd1);
       end
       merge_max <= (merge_max_low > merge_max_high) ? merge_max_low : merge_max_high;
